create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # functional mode holds scan_en low. The flow sets SCAN_ENABLE_FREE and leaves it
  # switching, so that the shift paths into SI get hold repair with the rest.
  set_case_analysis 0 [get_ports scan_en]
}

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n feed_data[*] coef_* scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {lane_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs
