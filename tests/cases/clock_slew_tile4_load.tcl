# 100 fF more on the net into u_tile4/clk, far past what the last tree buffer can drive
set_load 100 [get_nets -of_objects [get_pins u_tile4/clk]]
