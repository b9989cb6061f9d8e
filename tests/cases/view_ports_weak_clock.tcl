# the SDC's drivers at the data inputs, a weak HB1xp67 at each clock
set_driving_cell -lib_cell HB1xp67_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
