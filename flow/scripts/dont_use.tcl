# floorplan.tcl repairs timing without the dont-use list, which would let it
# choose flops without a scan twin or move flops off RVT
set_dont_use $::env(DONT_USE_CELLS)
