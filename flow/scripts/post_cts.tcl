# port budgets follow the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
