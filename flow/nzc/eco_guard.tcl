# Timing of one database in a session with one corner loaded, as sign-off times it: with
# several corners in one session the clock latencies and the port budgets that follow the
# tree mix corners, which moved the fast corner's worst hold by 8 ps on the released top.
# Writes one line to GUARD_OUT: corner, worst setup, worst hold, slew misses.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/nzc/eco_format_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1030 "eco_guard: one corner per session, got '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
read_db $::env(GUARD_ODB)
set ::clock_tree_built 1
read_sdc $::env(GUARD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GUARD_SPEF)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [slew_violators]
report_checks -path_delay min -group_path_count 3 -digits 2
report_checks -path_delay max -group_path_count 3 -digits 2
set out [open $::env(GUARD_OUT) w]
puts $out [format "%s %.3f %.3f %d" $corner [expr {$setup * 1.0}] [expr {$hold * 1.0}] $slews]
close $out
utl::info FLW 1031 [format "eco_guard %s: setup %.2f ps hold %.2f ps slew misses %d" $corner $setup $hold $slews]
