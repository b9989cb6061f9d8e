# 20 fF at every output instead of 4 fF
set_load 20 [all_outputs]
