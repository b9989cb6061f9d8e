source $::env(PROJECT_ROOT)/constraints/nzc_func.sdc

# The flow leaves scan_en free so that repair also sees the shift paths into SI and the
# clock gates' test pins. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# One register drove the SRAM read-data select over 108 loads, and six of them read
# 321.9 ps at FF behind a BUFx24 against the cells' 320 ps. The flow's repairs split
# every net above this fanout into a buffer tree.
set_max_fanout 32 [current_design]

# scan_en only switches at the shift rate, so its paths get the 10 ns of the shift period
# at their capture clock, with hold kept at the launch edge. This holds in the flow alone.
set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]

# Flat timing of route 9 read -0.87 ps of hold at FF in shift on s_axi_wdata[14], where its
# session referred the AXI ports' budget to another register near the mean of axi_clk
# than sign-off did (+6.4 ps there). The flow repairs the AXI inputs' hold 10 ps beyond
# the budget, so that the choice of reference register cannot take the path under.
# Their setup keeps about half of axi_clk's period.
set_input_delay {*}[at_mean_arrival axi_clk] -min -10 $axi_inputs
