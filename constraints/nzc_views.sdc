create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

# The Liberty views carry no port driver, because write_timing_model would fold the
# driving cell of each clock into every arc, and no derate or uncertainty, which the
# chip applies to the block as to any other cell. They carry no output load either: the
# model anchors each output table at the port's own wire capacitance, so a load set here
# was counted again at the chip (8 ps of hold at SS, measured against flat timing).
set_input_transition 10 [all_inputs]
set_case_analysis 0 [get_ports scan_en]
