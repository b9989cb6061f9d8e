create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds every scan flop on SI. The constant goes on the flops' SE pins, not on
# scan_en, because OpenSTA passes no rising edge through an ICG whose SE is held at 1 and
# would leave every gated flop unclocked. scan_en itself is then timed to the gates' SE
# pins. It is set ahead of the port budgets, which refer to the mean register clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n feed_data[*] coef_*}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {lane_data[*]}]
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
