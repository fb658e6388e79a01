Run 33: where the power and area of release 1.5 go
===================================================

``make power-breakdown`` split the workload power at TT and the
standard-cell area of release 1.5's two ECO layouts, the ones that runs 31
and 32 signed off, by group, unit and kind. It read the layouts already
built on this machine and sign-off's outputs of them (``report.json``, the
power table of every instance, the activity of every pin from the workload
run on the final netlist, and the TT parasitics), and built nothing. The
generator printed each DEF's SHA-256 in full: a606c8d8...fdeed046d at
1,000 MHz and 0ffdabf6...ac298946d2 at 1,200 MHz, those of runs 31 and 32.
The patched sources of the release's build equal this commit's RTL and
model, and its testbench but for the probe module added here. The commands
were::

    make power-breakdown BREAKDOWN_BUILD=BUILDS/akagi_zrc_eco2 \
      BREAKDOWN_SIGNOFF=BUILDS/signoff/akagi_zrc_eco2 LAYOUT_CPUS=9-10
    make GRADE=1200 power-breakdown BREAKDOWN_BUILD=BUILDS/akagi_zrc_1200_eco2 \
      BREAKDOWN_SIGNOFF=BUILDS/signoff/akagi_zrc_1200_eco2 LAYOUT_CPUS=9-10
    make power-breakdown-bad BREAKDOWN_BUILD=BUILDS/akagi_zrc_eco2 \
      BREAKDOWN_SIGNOFF=BUILDS/signoff/akagi_zrc_eco2

where ``BUILDS`` is the folder that holds the release builds, and the
same bad input with ``GRADE=1200`` and that grade's folders. Each took
about half a minute. ``power-breakdown-bad`` gives the generator a power
table with line 1000 cut to two fields, and it stopped as it must, in both
grades::

    FAIL power_breakdown: build/akagi_zrc/power_breakdown/bad_signoff/power/instances.tsv line 1000 unparsed
    power-breakdown-bad: the generator stopped on the short line, as it must

How the figures are made
------------------------

The groups sum sign-off's power table by instance. Macros are the
``fakeram`` instances, to which the limits add their ``[power] macro_mw``
for each macro (3 mW, and 3.6 mW at 1,200 MHz). The clock network is the
tree builder's ``clkbuf_*`` buffers (those named ``clkbuf_macro_*`` feed
the macros' branches), the ICG cells and the registers' clock pins.
Registers are the SDF cells. Every other cell counts as combinational and
is given the unit of the first named register, gate or macro that it
drives, or failing that of the first that drives it. The generator stops
unless its groups add up to sign-off's ``power_mw`` less
``macro_power_mw`` within 5 uW, the macros to ``macro_power_mw``, and
cells and macros to ``leakage_power_mw``. They add up in both grades.

The register clock pins are not in the power table, so their power is an
estimate from a second power run by the layout tool
(``scripts/power_clock_pins.tcl``): the same database, TT parasitics and
activity, every pin annotated as in sign-off's run. The run reports each
register's power once as annotated, which equals sign-off's table within
1e-8 W for all 9,838 registers (the generator checks it), and again with
every register pin but the clock at zero toggles. Those pins keep their
workload duty, so that the clock pin's state-dependent tables see the
states of the workload. The register internal power of the second report
is taken as the clock pins' power. With the duty held at 0 as well (an
earlier version of the script), the estimate was 3.782 mW at 1,000 MHz
and 4.536 mW at 1,200 MHz, 11% lower, so the split between clock pins and
the rest of the registers is good to about that.

The cycle view comes from the testbench's workload run on the RTL with
``tb/power_probe.sv`` bound into the design (``make power-probes``). It
counts 23,535 cycles after reset, against sign-off's window of
23,540.5 ns at 1,000 MHz (19,632.8 ns at 1,200 MHz), and it agrees with sign-off's gate-level activity: the chip
enable shares match the macros' ``ce_in`` duty to 0.1%, and the toggle
rates of the broadcast, slope_x and R1 registers match the summed rates of
their outputs to 0.2% (tables below). The cycle counts are the same at
both periods. A gate's open share is its GCLK toggle rate against the
clock's (2e9 a second at 1,000 MHz, 2.398e9 at 1,200 MHz). Areas are the
LEF sizes of the DEF's components, and the kinds are recognised by the
names and masters that the area table lists. The standard cells less taps
and fill add up to sign-off's ``cell_area_um2`` in both grades.

Results
-------

==================================================  ==============  ==============
Figure (workload at TT)                             1,000 MHz       1,200 MHz
==================================================  ==============  ==============
power, sign-off's ``power_mw``                      46.780 mW       56.599 mW
macros, Liberty power on the workload               17.294 mW       20.547 mW
macros, the limits' figure                          18.000 mW       21.600 mW
standard cells                                      11.485 mW       14.452 mW
clock tree buffers, branches and gates              3.406 mW        3.815 mW
register clock pins (estimate)                      4.272 mW        5.123 mW
registers less their clock pins                     2.352 mW        2.568 mW
combinational logic                                 1.455 mW        2.946 mW
of it, the lanes                                    0.510 mW        1.274 mW
leakage of the standard cells                       16.5 uW         43.9 uW
register bits behind a clock gate                   6,704 of 9,838  6,704 of 9,838
standard-cell area less taps and fill               5,703.7 um2     6,593.6 um2
of it, registers                                    3,586.3 um2     3,586.2 um2
of it, repair buffers and inverters                 88.4 um2        597.9 um2
==================================================  ==============  ==============

The figures that were known before this run hold. At 1,000 MHz sign-off's
split is sequential 6.624, clock 3.406 and combinational 1.455 of
11.485 mW, and the generator's groups give the same three sums. The
lanes' ``r2_pixel``, ``r3_pixel`` and ``r4_pixel`` registers are 384
flip-flops each and take 0.667, 0.666 and 0.672 mW, and ``r3_product`` and
``r4_product`` take 0.229 and 0.233 mW, 0.462 mW together. Sign-off's
clock figure leaves the register clock pins in its sequential one. With
them, the clock network takes 7.68 mW, 67% of the standard cells' power at
1,000 MHz (8.94 mW and 62% at 1,200 MHz), and the lanes' 2,586 register
bits, none behind a gate, take 4.215 mW (4.904 mW).

The macros' Liberty views put 2.69 mW (3.23 mW at 1,200 MHz) on each
macro's clock pin whatever its chip enable: the mask macro, enabled on
43.5% of cycles, has the same internal power as a depth macro enabled on
97.9%. With the limits' fixed 3 mW a macro, 34.2 of the 35.3 mW of macro
power at 1,000 MHz does not follow the accesses, so a change in access
counts hardly shows in the reported power. Standard-cell leakage is small
(16.5 uW at 1,000 MHz); sign-off's ``leakage_power_mw`` of 0.790 mW is
almost all the macros' (773.4 uW). SLVT cells, 2.2% and 5.7% of the cells,
leak 46% of the standard cells' leakage at 1,000 MHz and 73% at 1,200 MHz.

Every candidate whose plane is not valid (1,087 of 5,120, 21.2%) goes
through the whole evaluation for nothing: its entry is written and read,
its plane is broadcast, its four depth reads are evaluated in all lanes,
and an empty mask is written and read again by the selector. The packer
reads four entries for every record and uses 506 of its 1,280 reads. The
fitter's 1,280 depth reads also pass the depth bus into the lanes, 6.1% of
that bus's toggles, with no use there.

Causes of waste
---------------

The five largest causes, by power at 1,000 MHz. The first two rest on the
macros' typical-only views and the limits' figure, and are estimates.
Causes 3 and 5 are among the loads of the buffers of cause 4.

==  ========================================================  =========  =========
#   Cause                                                     1,000 MHz  1,200 MHz
==  ========================================================  =========  =========
1   macro clock pins on cycles with chip enable low (est.)    3.13 mW    3.75 mW
2   candidates with a plane that is not valid: their macro    2.77 mW    3.33 mW
    accesses at the limits' figure (est.)
3   the lanes' ``r2_pixel`` to ``r4_pixel``, 1,152 flip-      2.01 mW    2.38 mW
    flops that wait for the coefficient work
4   clock tree buffers whose loads are free registers alone   1.89 mW    1.97 mW
5   ``r3_product`` and ``r4_product``, 384 flip-flops         0.46 mW    0.55 mW
    clocked every cycle for a per-candidate constant
==  ========================================================  =========  =========

1. The Liberty views charge each macro's clock pin on every cycle. The
   mask and candidate macros are idle on 56.5% and 51.1% of cycles, the
   depth macros on 2.1%, and those cycles carry 3.128 mW of the views'
   internal power (the generator's figure, in proportion to cycles). A
   gate on each macro's clock branch would save it to the extent that the
   real macros behave as their views do.
2. The 4,348 depth reads of candidates without a valid plane take 18.5%
   of all cycles on four macros, and the 2,174 candidate and 2,174 mask
   accesses 9.2% on two more; at 3 mW a macro at full access that is
   2.22 + 0.55 mW. In the lanes the same candidates bring 23.9% of the
   depth bus's toggles and 44 to 46% of the broadcast and slope_x
   toggles, which this figure leaves out.
3. The pixel passes R2 to R4 unchanged, only to meet the product and row
   base at R5; 1.27 mW of the 2.01 mW is their clock pins (1.52 of 2.38 mW
   at 1,200 MHz).
4. 267 tree buffers (141 at 1,200 MHz) feed only registers without a gate,
   58% of the tree's power (55%). The 3,134 free register bits' clock pins
   take another 3.50 mW (4.19 mW), which the causes above share.
5. slope_x changes once every four reads, when a candidate's first read
   enters, and the two product stages copy it on every cycle; 0.43 mW of
   their 0.46 mW is clock pin power (0.52 of 0.55 mW).

In area, registers are 63% of the standard cells at 1,000 MHz and 54% at
1,200 MHz. The selector's mask file (1,024 bits behind gates open on 1.4%
of cycles) and the fetch unit's side table (1,216 bits, open on 0.04%)
hold 2,240 of the 9,838 register bits. The 1,200 MHz grade carries 8,139 repair
buffers and inverters (597.9 um2) against 1,287 (88.4 um2) at 1,000 MHz.

What was not checked
--------------------

- The register clock pins are an estimate of the timer's state-dependent
  tables, not a measured figure, and causes 1 and 2 rest on the macros'
  typical-only Liberty views and the limits' figure.
- The unit of a combinational cell follows its connections, so logic
  shared between units goes to the first unit that it reaches.
- The cycle view runs on the RTL with the testbench's own period; the
  power figures come from sign-off's gate-level activity, which it was
  compared with only through the chip enables and the three register groups
  above.
- Savings are not measured: no change was made to the design, and the
  figures of the causes are what the present layouts spend, not what a
  change would recover.

Generated tables, 1,000 MHz grade
---------------------------------

Tables generated by ``scripts/power_breakdown.py`` (``make power-breakdown``)
for the 1,000 MHz grade, from the layout whose DEF has SHA-256 a606c8d8 and
sign-off's outputs of it.

Power by group
~~~~~~~~~~~~~~

==========================================  ======  ==============
Group                                           mW  Share of cells
==========================================  ======  ==============
macros, Liberty power on the workload       17.294              --
macros, the limits' figure (6 x 3 mW)       18.000              --
clock tree buffers                           3.146           27.4%
clock tree buffers of the macros' branches   0.108            0.9%
clock gates                                  0.152            1.3%
register clock pins (estimate)               4.272           37.2%
registers, less their clock pins             2.352           20.5%
combinational, fetch                         0.148            1.3%
combinational, depth_port                    0.065            0.6%
combinational, fitter                        0.413            3.6%
combinational, bcast                         0.012            0.1%
combinational, row_base                      0.104            0.9%
combinational, lanes                         0.510            4.4%
combinational, mask_acc                      0.042            0.4%
combinational, select                        0.066            0.6%
combinational, pack                          0.036            0.3%
combinational, cmd                           0.018            0.2%
combinational, eval_seq                      0.040            0.3%
combinational, top                           0.000            0.0%
scan enable tree and spare cells             0.000            0.0%
standard cells, sum of the groups           11.485          100.0%
==========================================  ======  ==============

Sign-off gives power_mw 46.780 and macro_power_mw 35.294, so 11.485 mW of
standard cells; the groups add up to 11.485 mW. Its own split is clock 3.406,
sequential 6.624 and combinational 1.455 mW.

Leakage by threshold class
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ============  ======
Class               Cells  Leakage (uW)   Share
==================  =====  ============  ======
R                   27629          4.27   25.9%
L                    2444          4.66   28.2%
SL                    688          7.59   45.9%
all standard cells  30761         16.52  100.0%
macros                  6        773.40      --
==================  =====  ============  ======

Registers by unit
~~~~~~~~~~~~~~~~~

==========  ====  =============  ===============  =========
Unit        Bits  Workload (mW)  Clock pins (mW)  Rest (mW)
==========  ====  =============  ===============  =========
fetch       1785          0.264            0.190      0.074
depth_port   779          0.731            0.426      0.305
fitter      1389          0.384            0.149      0.235
bcast        248          0.090            0.061      0.029
row_base     156          0.250            0.176      0.074
lanes       2586          4.215            2.872      1.343
mask_acc     359          0.219            0.157      0.062
select      1592          0.229            0.078      0.151
pack         501          0.057            0.031      0.026
cmd          250          0.021            0.012      0.009
eval_seq     192          0.162            0.118      0.043
top            1          0.001            0.001      0.000
all         9838          6.624            4.272      2.352
==========  ====  =============  ===============  =========

Register groups of most power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================  ====  =============  ===============
Register group (all copies)                           Bits  Workload (mW)  Clock pins (mW)
====================================================  ====  =============  ===============
``g_lane[*].u_lane.r4_pixel``                          384          0.672            0.424
``g_lane[*].u_lane.r2_pixel``                          384          0.667            0.424
``g_lane[*].u_lane.r3_pixel``                          384          0.666            0.424
``g_lane[*].u_lane.r5_pixel``                          304          0.549            0.336
``u_depth_port.g_channel[*].r1_row_odd``               192          0.342            0.195
``g_lane[*].u_lane.g_product.r5_middle``               168          0.334            0.186
``u_depth_port.g_channel[*].r1_row_even``              192          0.331            0.195
``g_lane[*].u_lane.g_product.g_multiply.r4_product``   192          0.233            0.216
``g_lane[*].u_lane.g_product.g_multiply.r3_product``   192          0.229            0.216
``g_lane[*].u_lane.g_product.r6_high``                 154          0.224            0.174
``g_lane[*].u_lane.g_product.r5_high``                 154          0.213            0.174
``g_lane[*].u_lane.r6_pixel``                          128          0.207            0.141
====================================================  ====  =============  ===============

Clock gates
~~~~~~~~~~~

6704 of 9838 register bits (68.1%) are behind one of the 132 clock gates, and
3134 are clocked from the tree without a gate. A gate is open on the share of
cycles that its GCLK toggle rate gives against the clock's 2e9 toggles a
second. The clock pins of the free registers take 3.498 mW and those of the
gated ones 0.774 mW (estimate).

================================================  =====  ====  =====  ==============
Gate (all copies)                                 Gates  Bits   Open           Range
================================================  =====  ====  =====  ==============
``u_fetch.g_side[*].u_side_gate``                    64  1216  0.04%  0.04% to 0.04%
``u_select.g_file[*].u_entry_gate``                  16  1024   1.4%    1.4% to 1.4%
``u_fitter.g_pair[*].g_channel[*].u_pixel_gate``      8   960   1.4%    1.4% to 1.4%
``u_depth_port.g_channel[*].u_r1_gate``               2   384  92.5%  92.5% to 92.5%
``u_depth_port.g_channel[*].u_wdata_gate``            2   384   5.5%    5.5% to 5.5%
``u_pack.g_plane[*].u_plane_gate``                    4   336   1.4%    1.4% to 1.4%
``u_cmd.g_entry[*].u_entry_gate``                     4   232   1.4%    1.4% to 1.4%
``u_select.u_result_gate``                            1   211   4.2%              --
``u_fetch.g_channel[*].u_beat_gate``                  2   195  10.9%  10.9% to 10.9%
``u_fetch.g_even[*].u_even_gate``                     2   192   5.5%    5.5% to 5.5%
``u_select.u_count_gate``                             1   192   2.8%              --
``u_fitter.u_f3_gate``                                1   139  21.8%              --
``u_pack.u_output_gate``                              1   129   4.0%              --
``u_select.u_sum_gate``                               1   112   2.8%              --
``u_eval_seq.u_wdata_gate``                           1   105  21.8%              --
``u_bcast.g_copy[*].u_copy_gate``                     4   104  21.8%  21.8% to 21.8%
``u_fitter.u_f4_gate``                                1    90  21.8%              --
``u_fitter.u_f2_gate``                                1    87  21.8%              --
``u_bcast.u_staging_gate``                            1    85  21.8%              --
``u_fitter.u_f1_gate``                                1    81  21.8%              --
``u_mask_acc.u_r10_gate``                             1    72  21.8%              --
``u_mask_acc.u_r9_gate``                              1    72  21.8%              --
``u_mask_acc.g_group[*].u_group_gate``                4    64  21.8%  21.8% to 21.8%
``u_mask_acc.u_wdata_gate``                           1    64  21.8%              --
``u_bcast.u_broadcast_gate``                          1    59  21.8%              --
``u_fetch.u_ar_gate``                                 1    51   1.4%              --
``u_pack.u_side_gate``                                1    20   1.4%              --
``u_select.u_pick_gate``                              1    17   2.8%              --
``u_cmd.u_attr_gate``                                 1    11  0.03%              --
``u_eval_seq.u_address_gate``                         1     8  49.0%              --
``u_mask_acc.u_address_gate``                         1     8  43.5%              --
================================================  =====  ====  =====  ==============

Clock tree buffers by load
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =====  =====  =============
Clock tree buffers             Cells     mW  Share of tree
=============================  =====  =====  =============
ahead of free registers alone    267  1.894          58.2%
ahead of clock gates alone        36  0.383          11.8%
ahead of macros alone              6  0.108           3.3%
ahead of a mixture (trunk)        31  0.455          14.0%
behind a clock gate              265  0.414          12.7%
=============================  =====  =====  =============

Macros
~~~~~~

The cycle view counts 23535 cycles of the workload run after reset.

================  ================  ==================  ==============  =============  ==================  ============
Macro             CE high (cycles)  CE duty (activity)  CE cycles used  Internal (mW)  Switching, leakage  Liberty (mW)
================  ================  ==================  ==============  =============  ==================  ============
``u_depth_ram0``             97.9%               97.9%           81.1%          2.691               0.235         2.927
``u_depth_ram1``             97.9%               97.9%           81.1%          2.691               0.195         2.886
``u_depth_ram2``             97.9%               97.9%           81.1%          2.691               0.146         2.837
``u_depth_ram3``             97.9%               97.9%           81.1%          2.691               0.141         2.833
``u_cand_ram``               48.9%               48.9%           74.4%          2.696               0.215         2.910
``u_mask_ram``               43.5%               43.5%           78.8%          2.700               0.202         2.901
================  ================  ==================  ==============  =============  ==================  ============

The Liberty views' internal power, which their clock pins carry whatever the
chip enable, is 3.128 mW on the cycles with chip enable low (estimate, in
proportion to those cycles).

Macro accesses
~~~~~~~~~~~~~~

=========  ======================================  ======
Port       Access                                  Cycles
=========  ======================================  ======
depth      fill writes                               1280
depth      evaluation reads, plane valid            16132
depth      evaluation reads, plane not valid         4348
depth      fitter reads                              1280
candidate  fitter writes, plane valid                4033
candidate  fitter writes, plane not valid            1087
candidate  plane reads broadcast, plane valid        4033
candidate  plane reads broadcast, plane not valid    1087
candidate  plane reads staged and overwritten           0
candidate  packer reads used in the record            506
candidate  packer reads not used                      774
mask       writes of a mask with a pixel             4033
mask       writes of an empty mask                   1087
mask       selector reads of a mask with a pixel     4033
mask       selector reads of an empty mask           1087
=========  ======================================  ======

Lane input toggles
~~~~~~~~~~~~~~~~~~

============================================  ====  =========  =============  ============  =====  ====================  =====
Inputs                                        Bits  Toggles/s  Activity (/s)  No read (/s)  Share  Plane not valid (/s)  Share
============================================  ====  =========  =============  ============  =====  ====================  =====
broadcast registers (offset, slope_y, valid)    59    2.066e9        2.068e9             0   0.0%               9.137e8  44.2%
slope_x copies into g_multiply                 104    3.926e9        3.928e9             0   0.0%               1.809e9  46.1%
depth bus rd_q into the lanes                  384   1.382e11       1.382e11       8.448e9   6.1%              3.299e10  23.9%
============================================  ====  =========  =============  ============  =====  ====================  =====

Of the depth bus's toggles on cycles without an evaluation read, 198816 of
198816 come with a fitter read.

Area by kind
~~~~~~~~~~~~

==========================================  =======================================================================  =====  ==========  ======
Kind                                        Recognised by                                                            Cells  Area (um2)   Share
==========================================  =======================================================================  =====  ==========  ======
registers                                   master SDF*, DFF*, DHL*, DLL*                                             9838     3,586.3   62.9%
logic from synthesis                        name _N_ (synthesis's own names)                                         15364     1,520.9   26.7%
logic remapped by repair                    name remapN                                                                 13         1.5    0.0%
buffers and inverters inserted by repair    name rebufferN, inputN, outputN, load_slewN, splitN, wireN, max_lengthN   1287        88.4    1.6%
hold buffers                                name holdN                                                                1832       132.6    2.3%
clock tree buffers                          name clkbuf_* other than clkbuf_macro_*                                    599       106.8    1.9%
clock tree buffers of the macros' branches  name clkbuf_macro_*                                                          6         1.4    0.0%
clock gates                                 master ICG*                                                                132        84.4    1.5%
scan enable tree buffers                    name scan_enable_*                                                         529        54.6    1.0%
spare cells                                 name spare_c*                                                              999       119.7    2.1%
tie cells                                   master TIEHI*, TIELO* outside the spares                                   162         7.1    0.1%
tap and row-end cells                       master TAPCELL*                                                           4168       121.5      --
fill and decap cells                        master FILLER*, DECAP*                                                   58164     9,902.3      --
macros                                      master fakeram*                                                              6     7,724.6      --
standard cells less taps and fill                                                                                    30761     5,703.7  100.0%
==========================================  =======================================================================  =====  ==========  ======

Sign-off's cell_area_um2 is 5,703.7.

Area by unit
~~~~~~~~~~~~

==========  =========  =====  =================  ===========  =========  =====
Unit        Registers  Logic  Repair, hold, tie  Clock gates  All (um2)  Share
==========  =========  =====  =================  ===========  =========  =====
fetch           650.6  136.1               57.6         46.7      891.1  15.6%
depth_port      283.9   37.5               48.2          1.6      371.2   6.5%
fitter          506.4  204.8               31.2          7.1      749.5  13.1%
bcast            90.4    4.4                3.3          4.2      102.3   1.8%
row_base         56.9   64.0                2.0          0.0      122.8   2.2%
lanes           942.6  330.1               17.9          0.0    1,290.6  22.6%
mask_acc        130.9   20.6                9.6          3.6      164.7   2.9%
select          580.5  583.0               20.0         13.2    1,196.8  21.0%
pack            182.6   82.6               13.2          3.8      282.2   4.9%
cmd              91.1   33.9               12.1          3.1      140.2   2.5%
eval_seq         70.0   23.7               13.0          1.0      107.7   1.9%
top               0.4    1.6                0.2          0.0        2.2   0.0%
==========  =========  =====  =================  ===========  =========  =====

Generated tables, 1,200 MHz grade
---------------------------------

Tables generated by ``scripts/power_breakdown.py`` (``make power-breakdown``)
for the 1,200 MHz grade, from the layout whose DEF has SHA-256 0ffdabf6 and
sign-off's outputs of it.

Power by group
~~~~~~~~~~~~~~

==========================================  ======  ==============
Group                                           mW  Share of cells
==========================================  ======  ==============
macros, Liberty power on the workload       20.547              --
macros, the limits' figure (6 x 3.6 mW)     21.600              --
clock tree buffers                           3.466           24.0%
clock tree buffers of the macros' branches   0.131            0.9%
clock gates                                  0.218            1.5%
register clock pins (estimate)               5.123           35.4%
registers, less their clock pins             2.568           17.8%
combinational, fetch                         0.233            1.6%
combinational, depth_port                    0.135            0.9%
combinational, fitter                        0.707            4.9%
combinational, bcast                         0.028            0.2%
combinational, row_base                      0.239            1.7%
combinational, lanes                         1.274            8.8%
combinational, mask_acc                      0.059            0.4%
combinational, select                        0.129            0.9%
combinational, pack                          0.048            0.3%
combinational, cmd                           0.028            0.2%
combinational, eval_seq                      0.066            0.5%
combinational, top                           0.000            0.0%
scan enable tree and spare cells             0.001            0.0%
standard cells, sum of the groups           14.452          100.0%
==========================================  ======  ==============

Sign-off gives power_mw 56.599 and macro_power_mw 42.147, so 14.452 mW of
standard cells; the groups add up to 14.452 mW. Its own split is clock 3.814,
sequential 7.691 and combinational 2.946 mW.

Leakage by threshold class
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ============  ======
Class               Cells  Leakage (uW)   Share
==================  =====  ============  ======
R                   34690          5.13   11.7%
L                    4243          6.91   15.7%
SL                   2333         31.89   72.6%
all standard cells  41266         43.92  100.0%
macros                  6        773.40      --
==================  =====  ============  ======

Registers by unit
~~~~~~~~~~~~~~~~~

==========  ====  =============  ===============  =========
Unit        Bits  Workload (mW)  Clock pins (mW)  Rest (mW)
==========  ====  =============  ===============  =========
fetch       1785          0.318            0.229      0.089
depth_port   779          0.836            0.511      0.325
fitter      1389          0.445            0.179      0.266
bcast        248          0.103            0.073      0.030
row_base     156          0.279            0.214      0.065
lanes       2586          4.904            3.439      1.465
mask_acc     359          0.257            0.188      0.069
select      1592          0.270            0.094      0.177
pack         501          0.067            0.037      0.031
cmd          250          0.025            0.014      0.011
eval_seq     192          0.183            0.142      0.041
top            1          0.002            0.002      0.000
all         9838          7.691            5.123      2.568
==========  ====  =============  ===============  =========

Register groups of most power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================  ====  =============  ===============
Register group (all copies)                             Bits  Workload (mW)  Clock pins (mW)
======================================================  ====  =============  ===============
``g_lane[*].u_lane.r4_pixel``                            384          0.796            0.507
``g_lane[*].u_lane.r2_pixel``                            384          0.793            0.507
``g_lane[*].u_lane.r3_pixel``                            384          0.792            0.507
``g_lane[*].u_lane.r5_pixel``                            304          0.620            0.402
``u_depth_port.g_channel[*].r1_row_even``                192          0.384            0.234
``u_depth_port.g_channel[*].r1_row_odd``                 192          0.383            0.234
``g_lane[*].u_lane.g_product.r5_middle``                 168          0.361            0.222
``g_lane[*].u_lane.g_product.g_multiply.r3_product``     192          0.274            0.259
``g_lane[*].u_lane.g_product.g_multiply.r4_product``     192          0.273            0.259
``g_lane[*].u_lane.g_product.r6_high``                   154          0.255            0.209
``g_lane[*].u_lane.g_product.r5_high``                   154          0.254            0.209
``u_fitter.g_pair[*].g_channel[*].g_pixel[*].pixel_q``   960          0.236            0.017
======================================================  ====  =============  ===============

Clock gates
~~~~~~~~~~~

6704 of 9838 register bits (68.1%) are behind one of the 132 clock gates, and
3134 are clocked from the tree without a gate. A gate is open on the share of
cycles that its GCLK toggle rate gives against the clock's 2.398e9 toggles a
second. The clock pins of the free registers take 4.193 mW and those of the
gated ones 0.930 mW (estimate).

================================================  =====  ====  =====  ==============
Gate (all copies)                                 Gates  Bits   Open           Range
================================================  =====  ====  =====  ==============
``u_fetch.g_side[*].u_side_gate``                    64  1216  0.04%  0.04% to 0.04%
``u_select.g_file[*].u_entry_gate``                  16  1024   1.4%    1.4% to 1.4%
``u_fitter.g_pair[*].g_channel[*].u_pixel_gate``      8   960   1.4%    1.4% to 1.4%
``u_depth_port.g_channel[*].u_r1_gate``               2   384  92.5%  92.5% to 92.5%
``u_depth_port.g_channel[*].u_wdata_gate``            2   384   5.5%    5.5% to 5.5%
``u_pack.g_plane[*].u_plane_gate``                    4   336   1.4%    1.4% to 1.4%
``u_cmd.g_entry[*].u_entry_gate``                     4   232   1.4%    1.4% to 1.4%
``u_select.u_result_gate``                            1   211   4.2%              --
``u_fetch.g_channel[*].u_beat_gate``                  2   195  10.9%  10.9% to 10.9%
``u_fetch.g_even[*].u_even_gate``                     2   192   5.5%    5.5% to 5.5%
``u_select.u_count_gate``                             1   192   2.8%              --
``u_fitter.u_f3_gate``                                1   139  21.8%              --
``u_pack.u_output_gate``                              1   129   4.0%              --
``u_select.u_sum_gate``                               1   112   2.8%              --
``u_eval_seq.u_wdata_gate``                           1   105  21.8%              --
``u_bcast.g_copy[*].u_copy_gate``                     4   104  21.8%  21.8% to 21.8%
``u_fitter.u_f4_gate``                                1    90  21.8%              --
``u_fitter.u_f2_gate``                                1    87  21.8%              --
``u_bcast.u_staging_gate``                            1    85  21.8%              --
``u_fitter.u_f1_gate``                                1    81  21.8%              --
``u_mask_acc.u_r10_gate``                             1    72  21.8%              --
``u_mask_acc.u_r9_gate``                              1    72  21.8%              --
``u_mask_acc.g_group[*].u_group_gate``                4    64  21.8%  21.8% to 21.8%
``u_mask_acc.u_wdata_gate``                           1    64  21.8%              --
``u_bcast.u_broadcast_gate``                          1    59  21.8%              --
``u_fetch.u_ar_gate``                                 1    51   1.4%              --
``u_pack.u_side_gate``                                1    20   1.4%              --
``u_select.u_pick_gate``                              1    17   2.8%              --
``u_cmd.u_attr_gate``                                 1    11  0.03%              --
``u_eval_seq.u_address_gate``                         1     8  49.0%              --
``u_mask_acc.u_address_gate``                         1     8  43.5%              --
================================================  =====  ====  =====  ==============

Clock tree buffers by load
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =====  =====  =============
Clock tree buffers             Cells     mW  Share of tree
=============================  =====  =====  =============
ahead of free registers alone    141  1.973          54.9%
ahead of clock gates alone        17  0.404          11.2%
ahead of macros alone              6  0.131           3.6%
ahead of a mixture (trunk)        28  0.634          17.6%
behind a clock gate              331  0.454          12.6%
=============================  =====  =====  =============

Macros
~~~~~~

The cycle view counts 23535 cycles of the workload run after reset.

================  ================  ==================  ==============  =============  ==================  ============
Macro             CE high (cycles)  CE duty (activity)  CE cycles used  Internal (mW)  Switching, leakage  Liberty (mW)
================  ================  ==================  ==============  =============  ==================  ============
``u_depth_ram0``             97.9%               97.9%           81.1%          3.227               0.230         3.457
``u_depth_ram1``             97.9%               97.9%           81.1%          3.227               0.198         3.425
``u_depth_ram2``             97.9%               97.9%           81.1%          3.227               0.148         3.375
``u_depth_ram3``             97.9%               97.9%           81.1%          3.227               0.146         3.373
``u_cand_ram``               48.9%               48.9%           74.4%          3.232               0.230         3.462
``u_mask_ram``               43.5%               43.5%           78.8%          3.237               0.217         3.454
================  ================  ==================  ==============  =============  ==================  ============

The Liberty views' internal power, which their clock pins carry whatever the
chip enable, is 3.750 mW on the cycles with chip enable low (estimate, in
proportion to those cycles).

Macro accesses
~~~~~~~~~~~~~~

=========  ======================================  ======
Port       Access                                  Cycles
=========  ======================================  ======
depth      fill writes                               1280
depth      evaluation reads, plane valid            16132
depth      evaluation reads, plane not valid         4348
depth      fitter reads                              1280
candidate  fitter writes, plane valid                4033
candidate  fitter writes, plane not valid            1087
candidate  plane reads broadcast, plane valid        4033
candidate  plane reads broadcast, plane not valid    1087
candidate  plane reads staged and overwritten           0
candidate  packer reads used in the record            506
candidate  packer reads not used                      774
mask       writes of a mask with a pixel             4033
mask       writes of an empty mask                   1087
mask       selector reads of a mask with a pixel     4033
mask       selector reads of an empty mask           1087
=========  ======================================  ======

Lane input toggles
~~~~~~~~~~~~~~~~~~

============================================  ====  =========  =============  ============  =====  ====================  =====
Inputs                                        Bits  Toggles/s  Activity (/s)  No read (/s)  Share  Plane not valid (/s)  Share
============================================  ====  =========  =============  ============  =====  ====================  =====
broadcast registers (offset, slope_y, valid)    59     2.48e9         2.48e9             0   0.0%               1.097e9  44.2%
slope_x copies into g_multiply                 104    4.713e9         4.71e9             0   0.0%               2.171e9  46.1%
depth bus rd_q into the lanes                  384   1.659e11       1.657e11      1.014e10   6.1%               3.96e10  23.9%
============================================  ====  =========  =============  ============  =====  ====================  =====

Of the depth bus's toggles on cycles without an evaluation read, 198816 of
198816 come with a fitter read.

Area by kind
~~~~~~~~~~~~

==========================================  =======================================================================  =====  ==========  ======
Kind                                        Recognised by                                                            Cells  Area (um2)   Share
==========================================  =======================================================================  =====  ==========  ======
registers                                   master SDF*, DFF*, DHL*, DLL*                                             9838     3,586.2   54.4%
logic from synthesis                        name _N_ (synthesis's own names)                                         18268     1,866.6   28.3%
logic remapped by repair                    name remapN                                                                352        35.2    0.5%
buffers and inverters inserted by repair    name rebufferN, inputN, outputN, load_slewN, splitN, wireN, max_lengthN   8139       597.9    9.1%
hold buffers                                name holdN                                                                2341       156.2    2.4%
clock tree buffers                          name clkbuf_* other than clkbuf_macro_*                                    517        92.9    1.4%
clock tree buffers of the macros' branches  name clkbuf_macro_*                                                          6         1.4    0.0%
clock gates                                 master ICG*                                                                132        88.3    1.3%
scan enable tree buffers                    name scan_enable_*                                                         513        42.3    0.6%
spare cells                                 name spare_c*                                                              999       119.7    1.8%
tie cells                                   master TIEHI*, TIELO* outside the spares                                   161         7.0    0.1%
tap and row-end cells                       master TAPCELL*                                                           4168       121.5      --
fill and decap cells                        master FILLER*, DECAP*                                                   57312     9,012.4      --
macros                                      master fakeram*                                                              6     7,724.6      --
standard cells less taps and fill                                                                                    41266     6,593.6  100.0%
==========================================  =======================================================================  =====  ==========  ======

Sign-off's cell_area_um2 is 6,593.6.

Area by unit
~~~~~~~~~~~~

==========  =========  =====  =================  ===========  =========  =====
Unit        Registers  Logic  Repair, hold, tie  Clock gates  All (um2)  Share
==========  =========  =====  =================  ===========  =========  =====
fetch           650.6  140.4              114.7         47.9      953.5  14.5%
depth_port      283.9   38.1              107.3          2.0      431.3   6.5%
fitter          506.3  221.5              113.9          8.0      849.7  12.9%
bcast            90.4    4.8               19.1          4.2      118.6   1.8%
row_base         56.9   84.2               18.9          0.0      160.0   2.4%
lanes           942.6  433.4              132.9          0.0    1,508.9  22.9%
mask_acc        130.9   21.1               24.6          4.0      180.5   2.7%
select          580.5  812.7              121.1         14.0    1,528.3  23.2%
pack            182.6   85.4               41.3          4.2      313.5   4.8%
cmd              91.1   33.9               30.9          3.1      159.0   2.4%
eval_seq         70.0   24.7               36.1          1.0      131.7   2.0%
top               0.4    1.6                0.3          0.0        2.3   0.0%
==========  =========  =====  =================  ===========  =========  =====
