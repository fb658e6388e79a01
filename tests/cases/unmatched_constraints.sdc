# a clock alone leaves every port and register path but the clock's unconstrained
create_clock -name clk -period 1000 [get_ports clk]

# names that match nothing in the design
set_input_delay 100 -clock clk [get_ports cmd_valid_typo]
set_false_path -from [get_cells no_such_register]
