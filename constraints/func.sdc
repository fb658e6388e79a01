# the speed grade's clock period in ps: 1000 for the 1,000 MHz grade, which is the default; another
# grade's flow settings and sign-off mode set ::clock_period_ps before this file is read
if {![info exists ::clock_period_ps]} {
  set ::clock_period_ps 1000
}
set grade_period $::clock_period_ps

# a port budget is a share of the period in percent, rounded up to 0.1 ps so that it never falls short
# of that share: 550 ps of 1000 for 55%, 458.2 ps of 833
set budget_55 [expr {ceil($grade_period * 55 / 10.0) / 10.0}]
set budget_50 [expr {ceil($grade_period * 50 / 10.0) / 10.0}]
set budget_40 [expr {ceil($grade_period * 40 / 10.0) / 10.0}]
set budget_35 [expr {ceil($grade_period * 35 / 10.0) / 10.0}]

# core clock
create_clock -name clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the clock stays ideal until the tree is built; later stages set ::clock_tree_built first
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# the layout flow sets ::scan_enable_free for timing repair, so that the scan shift paths get hold
# repair in the same session; sign-off leaves it unset
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # functional mode: scan shift disabled, so the scan multiplexers and the clock gates' test enables hold still
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, never at the functional clock, so its own paths stay
  # untimed here. They are timed in mode shift by the project's scan-enable check, which meets by 6.1 ns
  set_false_path -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the layout flow sets ::input_hold_extra for timing repair. The top's wires on the reserved M7 tracks
# can delay the block's clock by up to 16 ps at FF, while the top launches its inputs against the
# arrival that the views give, so hold repair asks that much more of every input. Sign-off leaves it unset
set input_hold_min [expr {[info exists ::input_hold_extra] ? -$::input_hold_extra : 0}]

# axi read data channel: 55% of the period
set axi_r_inputs [get_ports {axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set_input_delay {*}$outside -max $budget_55 $axi_r_inputs
set_input_delay {*}$outside -min $input_hold_min $axi_r_inputs
set_output_delay {*}$outside -max $budget_55 [get_ports axi_rready]
set_output_delay {*}$outside -min 0 [get_ports axi_rready]

# axi read address channel: 50% of the period
set axi_ar_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arqos[*]}]
set_input_delay {*}$outside -max $budget_50 [get_ports axi_arready]
set_input_delay {*}$outside -min $input_hold_min [get_ports axi_arready]
set_output_delay {*}$outside -max $budget_50 $axi_ar_outputs
set_output_delay {*}$outside -min 0 $axi_ar_outputs

# command port: 35% of the period
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $budget_35 $command_inputs
set_input_delay {*}$outside -min $input_hold_min $command_inputs
set_output_delay {*}$outside -max $budget_35 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# metadata port: 40% of the period
set metadata_outputs [get_ports {meta_valid meta_data[*] meta_last}]
set_input_delay {*}$outside -max $budget_40 [get_ports meta_ready]
set_input_delay {*}$outside -min $input_hold_min [get_ports meta_ready]
set_output_delay {*}$outside -max $budget_40 $metadata_outputs
set_output_delay {*}$outside -min 0 $metadata_outputs

# reset and test ports: 50% of the period
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget_50 $other_inputs
set_input_delay {*}$outside -min $input_hold_min $other_inputs
set_output_delay {*}$outside -max $budget_50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# the layout flow sets ::repair_slew_limit for its repairs from the clock tree on: a grade may ask them
# for a data slew below the libraries' limits, in ps (repair_max_slew of the flow's settings), and an
# empty value leaves those limits. Sign-off, synthesis and the views leave it unset
if {[info exists ::repair_slew_limit] && $::repair_slew_limit ne ""} {
  set_max_transition $::repair_slew_limit [current_design]
}
