# clocks, both at the shift rate
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and axi_clk pins may arrive up to 20 ps apart at the block, and nothing inside
# removes that skew, so every path between the two clocks carries it on top of the margin.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Shift mode holds every scan flop on SI. The constant goes on the flops' SE pins, not on
# scan_en, because OpenSTA passes no rising edge through an ICG whose SE is held at 1 and
# would leave every gated flop unclocked. scan_en itself is then timed to the gates' SE
# pins. It is set ahead of the port budgets, which refer to the mean register clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan chains; chain 37 shifts on axi_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max 3000 [get_ports {scan_in[37]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$axi -max 3000 [get_ports {scan_out[37]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[37]}]

# functional ports, held to the same budget while the chains shift
set core_inputs [get_ports {scan_en in_data[*] in_valid}]
set core_outputs [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# rst_n is asynchronous to clk and drives only the first stage of its synchronizer, so the
# wire to that stage is bounded instead of given a port budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# A late rst_n is only taken one clk edge later by its synchronizer, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous to axi_clk and drives only the first stage of its synchronizer,
# so the wire to that stage is bounded instead of given a port budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports axi_rst_n]
# A late axi_rst_n is only taken one axi_clk edge later by its synchronizer, so it has no hold check.
set_false_path -hold -from [get_ports axi_rst_n]
