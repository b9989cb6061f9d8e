# the SDC's BUFx2 at every input, itself driven by a 40 ps edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise 40 -input_transition_fall 40 [all_inputs]
