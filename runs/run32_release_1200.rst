Run 32: release 1.5, the 1,200 MHz grade
========================================

A clean clone of commit 7554053, beside the locked sign-off limits and with
an empty build folder, ran ``make GRADE=1200 signoff`` in 64 minutes (3,814 s)
with exit status 0, on cores 8 to 14 (``LAYOUT_CPUS``) beside the last part
of run 31. It rebuilt release 1.4's layout of the grade from the RTL, signed
it off at the release bars with its project checks and their 20 bad inputs,
then built ECO 2 on that layout in metal alone, signed the ECO layout off at
the release bars and ran the ECO's checks and their 20 bad inputs. Every
check passed and every bad input failed as it must. The release's routed
DEF is byte for byte run 29's (SHA-256 30e0f906...2e2c137d), and the ECO's
(0ffdabf6...c298946d2) equals the development build's.

.. image:: run32_eco_spares.png
   :width: 400
   :alt: ECO 2's layout with the free spares in yellow and the used ones in green

Sign-off's lines::

    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       13 of 13 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       16 of 16 items passed
            note: survivor 9 (all): build/akagi_zrc_1200_eco2/src/rtl/zrc_bcast.sv:27: '~rst_n' stuck at 0, in the logic of u_bcast.u_staging_gate.en
    SIGNOFF PASS akagi_zrc_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's project checks::

    PASS  m7_reserved_tracks           0 of 21090 M7, V6 and V7 shapes of the block on the top's tracks
    PASS check_spares: 27 clusters of 999 spares where placement put them, 12 used and wired, the others tied and unloaded, all within reach
    MET  setup at SS, data factor 2, clock factor 2: WNS 65.83 ps, TNS 0.00 ps; without the top's wires 78.67 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 7.22 ps, TNS 0.00 ps; without the top's wires 10.09 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 44.77 ps at u_pack.u_output_gate.u_icg/ENA, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 4.08 ps at u_fitter.f1_d0[18]$_DFF_P_/D, 20613 endpoints
    PASS every broadcast register drives at most 24 loads (worst 23, u_bcast.g_copy\[3\].bc_sx_copy\[18\]$_DFF_P_)
    PASS lane stages within 81.9 ps (529.7 to 611.6), limit 250 ps
    PASS evaluation latency 12 cycles, limit 12
    worst difference 1.47 ps at port meta_data[90] min_slew fall: view 42.44, flat 43.91, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    scan shift: 16 passed, 0 failed
    reset x: pass

Spares used, by function and cluster, with the new net each drives and its
routed length (``check-spares``):

=======  =========  ================  ===============  ===========
Cluster  Spare      Function          Net              Length (um)
=======  =========  ================  ===============  ===========
c03      g28        AND4x1            eco2_net04       24.03
c05      g15        OAI22x1           eco2_net08       0.99
c05      g31        AO221x1           eco2_n30         21.49
c17      g29        AND5x1            eco2_net03       24.77
c24      g00        INVx1             eco2_net07       4.36
c24      g03        INVx1             eco2_net05       5.04
c24      g18        OA331x1           eco2_n39         14.65
c24      g19        OA331x1           eco2_n41         13.03
c24      g29        AND5x1            eco2_net02       29.00
c24      g30        AO21x1            eco2_net01       0.93
c24      g31        AO221x1           eco2_n43         8.42
c24      g33        OR3x1             eco2_net06       5.92
=======  =========  ================  ===============  ===========

No new net passes 30 um, so no strong driver was needed. The change needs
M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 keep every shape.

Against release 1.4 (run 29):

==========================================  ==============  ================
Figure                                      Run 29 (1.4)    Run 32 (ECO 2)
==========================================  ==============  ================
setup at SS, hold at SS and FF (ps)         +91.6, +24.4,   +91.6, +24.4,
                                            +8.5            +8.5
with the top's wires, setup and hold (ps)   +66.63, +7.22   +65.83, +7.22
with the tree split, setup and hold (ps)    +45.57, +4.08   +44.77, +4.08
power on the workload at TT                 56.60 mW        56.60 mW
IR drop, VDD and VSS                        1.86%, 1.21%    1.86%, 1.21%
cells added, removed, moved, resized        --              0, 0, 0, 0
nets rerouted (goal at most 108)            --              58
spare gates used, free                      0, 945          12, 933
wire length                                 228,593 um      229,345 um
==========================================  ==============  ================

With the top's wires the ECO layout's worst setup path runs from
``meta_ready`` to the enable of the packer's output clock gate, and meets
its bound with 65.83 ps to spare against run 29's 66.63 ps; nothing was
changed for it.

What failed on the way: the first development sign-off of this ECO
configuration named the patched copy's ``design.json`` and failed ``sdc``
on its 1 ns clock, and the second lacked the grade's ``clock_period_ps`` in
mode ``func``; both were mended in the configuration (commits 269ebcf and
af19e70) before the figures of ``runs/signoff.csv`` were taken.
