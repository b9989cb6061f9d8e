create_clock -name clk -period 1000 [get_ports clk]

# The Liberty views carry no port driver, because write_timing_model would fold the
# driving cell of clk into every arc, and no derate or uncertainty, which the top
# applies to the tile as to any other cell.
set_input_transition 10 [all_inputs]
set_load 4 [all_outputs]
