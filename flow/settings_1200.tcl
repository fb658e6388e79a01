# the 1,200 MHz grade: read at the end of flow/settings.tcl, over the 1,000 MHz grade's settings, and
# holding only what differs. Outline, macros, pins, reserved tracks, power grid and scan stay as they are,
# so that a top takes either grade's abstract without moving a wire

# the clock period in ps, which the constraints read
set ::clock_period_ps 833

# timing repair aims above sign-off's bar. With repair at sign-off's bar alone, the first layout of the
# grade met setup by 17 ps in the flow, but the top's M7 wires took 35 ps more than that from the port
# path rst_n to u_fetch.axi_arvalid and 7 ps more from scan_in[0], and the split clock tree up to 40 ps
# more (make m7-coupling, make m7-clock-split). Those input nets were driven by a two-fold buffer and a
# hold delay cell at slews of 118 and 380 ps, which the top's wires then slowed most
set cts_setup_margin 40
set route_setup_margin 70
set routed_setup_margin 70
set repair_max_slew 90
# the cells behind the broadcast registers are kept as they are: after the tree, cones that setup repair
# rebuilt in the row base and the products (remap cells) took slope_y and slope_x copy 3 from 23 and 24
# loads at placement to 26 on release 1.6's netlist, past the specification's 24 (make check-fanout on
# each stage's database). With no repair rebuilding or copying any gate, the top's wires took setup to
# +10.93 ps on u_fetch.reads_outstanding to u_eval_seq.depth_slot (make m7-coupling)
set keep_broadcast_loads 1

# no full-adder cells: the view writer leaves out the arc from a full adder's inner carry output CON to
# its sum output SN, which the timer follows, so a view whose hold paths pass a full adder's sum came out
# up to 3.9 ps optimistic against flat timing at TT (cmd_valid)
lappend dont_use_cells FAx1_ASAP7_75t_*

# this grade places release 1.5's spare clusters of its own placement from a table, as the 1,000 MHz
# grade does, and keeps its clock tree aim, which was measured on the 1,000 MHz grade alone
set spare_site_table flow/spare_sites_1200.txt
set spare_clusters 27
set clock_leaf_slew ""

# setup with the top's wires: on release 1.6's netlist those wires took up to 81 ps from the fetch unit's
# tag paths (u_fetch.fit_pointer to u_fetch.filled_tag, make m7-coupling +44.45 ps, split +17.09 ps,
# against +65.83 and +44.77 ps in release 1.5). The split ECO's one repair pass, judged without the
# top's wires, stops 5 to 10 ps short of its bound: bounds of 45 and 50 ps gave +38.01 and +39.43 ps at
# the split, and 60 ps gives +46.80 ps, with +74.01 ps on the whole tree
set split_setup_target 60

# the outline is the 1,000 MHz grade's, fixed at RTL freeze from 48% starting utilization. This grade's
# larger netlist fills it to what the floorplan check reports, which may be up to two points over that
# target, as long as the routed layout passes sign-off's routing and placement checks
set start_utilization_max 0.50

