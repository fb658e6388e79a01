set design akagi_zrc
# threads of the layout tool; LAYOUT_THREADS in the environment sets another count for a run on fewer cores
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# the speed grade in MHz, from make's GRADE: 1000 by default. The settings below are the 1,000 MHz grade's;
# another grade's file, flow/settings_GRADE.tcl, is read at the end and overrides what differs. The clock
# period is set here for the constraints, which read it
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1000}]
set ::clock_period_ps 1000

# synthesis: options of its build command, and the margin over the sign-off derates for what placement
# adds to wires
set synth_options {}
# defines of the RTL, which choose what the top-level parameters do not
set rtl_defines {}
set synth_wire_derate 0.05
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)

# steps that differ between place-and-route tools come from a file of the tool's own
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# the SRAM macros, whose views every stage reads
set macro_masters {fakeram_256x128 fakeram_256x64}

# floorplan
# halos: 40 sites beside a macro leave room for the macro grid's edge straps and the M4 pin
# escapes at 0.288 um, 4 rows above and below it
# channels: 8 lanes, their read and write registers and the anchor registers of one macro pair,
# about 1,150 um2 with scan, at 60% over the 84 um macro height, plus both halos
# centre: the candidate macro (16.72 um) between two halos, under the fitter and broadcast logic
set target_utilization 0.48
# core outline fixed at RTL freeze (the derivation at 48% gave it); later netlists keep it
set frozen_core_size {158.382 159.840}
# the netlist at RTL freeze (commit 4d641db) derived the outline at 48%, and release 1.5's filled it to
# 47.97%. Release 1.6's power changes took 736 lane registers out, so its netlist fills the same outline
# to less: the floorplan check reports that figure and bounds it from above
set start_utilization_max 0.485
set max_aspect_ratio 1.3
set core_margin 2.16
set macro_halo_x 2.16
set macro_halo_y 1.08
set channel_width 27.0
set centre_width 21.6
# the north row from the west strip eastward: each depth macro by its wrapper with its orientation, and
# the lane channels and the centre column between them
set depth_row {
  u_depth_ram0 MY
  channel -
  u_depth_ram1 R0
  centre -
  u_depth_ram2 MY
  channel -
  u_depth_ram3 R0
}

# cells left out, as in synthesis; scan flip-flops come in by swap only
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQNx1_ASAP7_75t_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# buffers and inverters by the prefix of their master, which a walk from a driver to its loads passes
# through, and those of them that invert
set repeater_prefixes {BUF INV CKINV HB}
set inverter_prefixes {INV CKINV}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set reserved_m7_period 3
set reserved_m7_phase 0

# the table of pin positions that both grades share; empty places the pins anew by the port sides below
set pin_table flow/pin_table.txt

# port sides
set port_sides {
  axi_* top
  cmd_* left
  meta_* left
  clk left
  rst_n left
  scan_* bottom
}

# scan
set scan_chain_count 16
set scan_chain_file $results_dir/scan_chains.txt

# spare cells, placed in clusters after global placement (the plan, section Spare cells). A cluster holds
# the functions of ECO 1's cones and a general set, all RVT, with x2 copies of the main
# functions and BUFx8 for nets past 30 um; each input goes to whichever of the two ties has fewer so far
set spare_prefix spare_
set spare_cluster {
  INVx1_ASAP7_75t_R 4
  INVx3_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx8_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 1
  NAND3x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  NOR3x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  OA331x1_ASAP7_75t_R 2
  OA331x2_ASAP7_75t_R 2
  OA22x2_ASAP7_75t_R 3
  OA332x1_ASAP7_75t_R 1
  OA332x2_ASAP7_75t_R 1
  AND3x1_ASAP7_75t_R 1
  AND4x1_ASAP7_75t_R 1
  AND5x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AO221x1_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  OR3x1_ASAP7_75t_R 1
  OA222x2_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# clusters that the placement derives for this grade's netlist, which the spare check holds it to: the
# table's 27 and one for a selector file register at the south edge east of the candidate macro
set spare_clusters 28
# clusters stand about this far apart over each unit's region, in um; every register of a control unit
# has a cluster within the reach (Manhattan, um) and three within twice the reach
set spare_pitch 30.0
set spare_reach 30.0
set spare_clusters_in_reach 3
set spare_control_units {u_cmd u_fetch u_eval_seq u_select u_mask_acc u_pack}
# the clusters of release 1.5, by name and place, from scripts/write_spare_sites.py; sites derived from the
# regions moved with the netlist and gave the sources of ECO 2 26 clusters. A register out of reach of the
# table's clusters still gets a site of its own, which the spare check then counts
set spare_site_table flow/spare_sites.txt

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 60
# the leaves aim at 48 ps at SS, the most that the limit above lets the tree builder aim at, in place of the
# libraries' 37.5 ps: the RVT scan flip-flops, 99% of the registers, draw the same clock pin power from 5 to
# 80 ps of slew, so the slower edge costs them nothing, while each leaf drives more registers and the tree
# needs fewer buffers and levels. Sign-off's clock slew limit is 60 ps at TT
set clock_leaf_slew 48
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_feed_candidates 12

# timing repair after the tree
# a grade may ask the repairs for a data slew below the libraries' limits, in ps, so that long nets get
# drivers stiff enough for the top's M7 wires beside them; empty leaves the libraries' limits. The stages
# from the tree on hand it to the constraints as ::repair_slew_limit
set repair_max_slew ""
# whether the repairs keep the cells behind the broadcast registers as they are
set keep_broadcast_loads 0
# setup repair aims at +70 ps at SS, as the 1,200 MHz grade's does. With a margin of 0 the repairs stop
# wherever the last one leaves the worst path: the routed builds of release 1.5's netlist read 29 and 45 ps
# without and with the spares, and ECO 2's netlist 23 ps, and the paths near the worst lose 14 to 28 ps to
# the skew between their launch and capture branches
set cts_setup_margin 40
set cts_hold_margin 5
# hold repair asks this much more of every input path: the largest change of a register's clock arrival
# at FF between the top's M7 wires switching along and against the clock tree, 16.1 ps on the layout of run 08
set repair_input_hold_extra 16
set hold_delay_cells */HB*xp67_ASAP7_75t_R

# timing repair on global routes, and the worst slack from which detailed routing may start
set route_setup_margin 70
set route_setup_limit -30
# global routes put the clock's skew 20 to 25 ps above what extraction finds, so hold reads that much worse here
set route_hold_limit -50

# timing repair on extracted wires after detailed routing; sign-off read hold up to 6 ps worse than the
# flow on input ports, by its own extraction and its choice of the mean register over three corners
set routed_setup_margin 70
# hold keeps 11 ps: the top's M7 wires, with the clock tree at their factor 2, took up to 3.5 ps from
# register paths that the repairs had left at 10 ps (10.05 to 6.56 ps, make m7-coupling), and release 1.5
# read 7.15 ps there
set routed_hold_margin 11
# power recovery on the routed wires: slack above these margins goes to higher thresholds and smaller cells,
# and a hold buffer goes where hold keeps the removal guard above the margin once its delay is gone, since
# the top's M7 wires took 3 ps of hold from the worst end of release 1.5 (10.10 to 7.15 ps)
set power_recovery 1
set power_setup_margin 75
set power_hold_margin 10
set hold_removal_guard 10
# a smaller or slower cell may not take its output slew past 90 ps at SS, the data slew that the 1,200 MHz
# grade's repairs keep for the top's M7 wires. A recovery without this bound, judged without the top's
# wires, left setup with those wires at -62.9 ps on rst_n to u_fetch.axi_arvalid (make m7-coupling)
set power_max_slew 90

# bounds with the clock tree split (the top's wires on the reserved tracks, each branch of the tree at
# its own factor) that the split ECO after detailed routing gives every endpoint. Paths whose clocks
# part at the root lost up to 24 ps of hold and 48 ps of setup that way, more than the margins above cover
set split_setup_target 10
# hold with the top's wires: the recovered layout of release 1.6's netlist read 5.54 ps at FF on the
# candidate macro's write data (u_eval_seq.ram_wdata[100], make m7-coupling) against 7.15 ps in release
# 1.5, with 4.39 ps at the split. A split bound of 7.5 ps holds both at or above release 1.5's figures
set split_hold_target 7.5

# final
# each threshold voltage has its own fillers, which fill next to cells of that implant;
# decaps take the wide gaps, so the rows hold a tenth of the instances that plain fillers need
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*}

# pictures of the routed design, in pixels across
set small_picture_width 600
set large_picture_width 1800

# the other grade's or the derivative's settings
if {$grade != 1000} {
  source flow/settings_$grade.tcl
}

# the depth macros' wrappers, in the north row's order
set depth_wrappers {}
foreach {name orientation} $depth_row {
  if {$name ni {channel centre}} {
    lappend depth_wrappers $name
  }
}
