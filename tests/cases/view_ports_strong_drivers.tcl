# every data input on a BUFx6f, each clock on a BUFx12f
set_driving_cell -lib_cell BUFx6f_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
