# the shift clock at the functional period, which scan_en's buffer tree cannot meet
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
