create_clock -name clk -period 10000 [get_ports clk]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
