Run 31: release 1.5, the 1,000 MHz grade
========================================

A clean clone of commit 7554053, beside the locked sign-off limits and with
an empty build folder, ran ``make signoff`` in 66 minutes (3,969 s) with
exit status 0. It rebuilt release 1.4's layout of the grade from the RTL,
signed it off at the release bars and ran its project checks and their 19
bad inputs, then built ECO 2 on that layout in metal alone (``RELEASE_ECOS
= eco2``), signed the ECO layout off at the release bars and ran the ECO's
checks and their 20 bad inputs. Every check passed and every bad input
failed as it must. The release's routed DEF is byte for byte run 28's
(SHA-256 0a3cec3b...fd52fd16), so release 1.4 still rebuilds exactly, and
the ECO's routed DEF (a606c8d8...fdeed046d) equals the development build's.

.. image:: run31_eco_spares.png
   :width: 400
   :alt: ECO 2's layout with the free spares in yellow and the used ones in green

.. image:: run31_eco_detail.png
   :width: 400
   :alt: cluster c24 close up, two used spares among the free ones

Sign-off's lines::

    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  frozen       13 of 13 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 562 s
            note: survivor 9 (all): build/akagi_zrc_eco2/src/rtl/zrc_bcast.sv:27: '~rst_n' stuck at 0, in the logic of u_bcast.u_staging_gate.en
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS akagi_zrc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release's own mutant check still lists ``limit[2]`` stuck at 1 as
survivor 4; on the patched RTL it is caught, and survivor 9 (the staging
gate's reset term, row N6) is the only one left.

The ECO's project checks::

    PASS  m7_reserved_tracks           0 of 22646 M7, V6 and V7 shapes of the block on the top's tracks
    reference: 999 spares in build/akagi_zrc/3_place.def; 0 moved or changed, 0 removed, 0 added
    PASS check_spares: 27 clusters of 999 spares where placement put them, 13 used and wired, the others tied and unloaded, all within reach
    PASS evaluation latency 12 cycles, limit 12
    PASS every broadcast register drives at most 24 loads (worst 20, u_bcast.bc_sy\[22\]$_DFF_P_)
    PASS lane stages within 159.3 ps (629.4 to 788.7), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 33.38 ps, TNS 0.00 ps; without the top's wires 44.60 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 7.15 ps, TNS 0.00 ps; without the top's wires 10.10 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 12.45 ps at g_lane[5].u_lane.g_product.g_multiply.r3_product[26]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 4.01 ps at u_eval_seq.ram_wdata[10]$_DFF_P_/SI, 20613 endpoints
    worst difference 0.79 ps at port cmd_data[63] setup fall: view 112.45, flat 111.66, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    scan shift: 16 passed, 0 failed
    reset x: pass

Spares used, by function and cluster, with the new net each drives and its
routed length (``check-spares``):

=======  =========  ================  ===============  ===========
Cluster  Spare      Function          Net              Length (um)
=======  =========  ================  ===============  ===========
c05      g15        OAI22x1           eco2_net08       1.30
c05      g28        AND4x1            eco2_net03       0.97
c05      g31        AO221x1           eco2_n30         8.03
c17      g02        INVx1             eco2_net07       3.14
c17      g03        INVx1             eco2_net05       3.98
c17      g07        BUFx8             eco2_n43         35.86
c17      g20        OA331x2           eco2_n39         36.08
c17      g21        OA331x2           eco2_n41         36.33
c17      g29        AND5x1            eco2_net04       2.50
c17      g31        AO221x1           eco2_n43_drive   1.98
c17      g33        OR3x1             eco2_net06       4.37
c24      g29        AND5x1            eco2_net02       29.05
c24      g30        AO21x1            eco2_net01       0.76
=======  =========  ================  ===============  ===========

``eco2_n30`` feeds ``u_pack.meta_data[21]``, and ``eco2_n39``, ``eco2_n41``
and ``eco2_n43`` the three bits of ``u_cmd.plane_limit``; the three nets
past 30 um are driven by the x2 copies and the BUFx8. The change needs M1
to M5 and V1 to V4 (two reused nets lost their old M5 wires); M6 to M9 and
V5 to V8 keep every shape.

Against release 1.4 (run 28):

==========================================  ==============  ================
Figure                                      Run 28 (1.4)    Run 31 (ECO 2)
==========================================  ==============  ================
setup at SS, hold at SS and FF (ps)         +51.9, +28.9,   +51.9, +28.9,
                                            +8.5            +8.5
with the top's wires, setup and hold (ps)   +33.38, +7.15   +33.38, +7.15
with the tree split, setup and hold (ps)    +12.45, +4.01   +12.45, +4.01
power on the workload at TT                 46.78 mW        46.78 mW
IR drop, VDD and VSS                        1.56%, 1.01%    1.56%, 1.01%
cells added, removed, moved, resized        --              0, 0, 0, 0
nets rerouted (goal at most 108)            --              55
spare gates used, free                      0, 945          13, 932
wire length                                 221,271 um      222,252 um
==========================================  ==============  ================

Nothing failed in this run. A first attempt from a clone in another folder
gave SIGNOFF PASS for the release layout with ``lock`` not applicable, since
the locked limits were not beside it; it was stopped and run again from a
clone beside them. ``.ci/run`` on 7554053 ran during that attempt. On the
way to it, the stage's first route, with
every untouched wire held, left router violations in the packed clusters,
and the first sign-off of the 1,200 MHz ECO configuration read the wrong
design file and then the wrong period (run 30 and run 32).
