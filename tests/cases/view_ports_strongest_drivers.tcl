# a BUFx16f at every input, clocks included
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_R -pin Y [all_inputs]
