source $::env(SCRIPTS_DIR)/load.tcl

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

proc timing_line {label} {
  # after many swaps the incremental worst slack can be stale
  sta::delays_invalid
  puts [format "eco: %-8s setup %8.2f ps (SS)  hold %7.2f ps (SS) %7.2f ps (FF)  slew misses %d" \
          $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
          [sta::worst_slack -min -corner fast] [llength [slew_violators]]]
  return [list [sta::worst_slack -max -corner slow] [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]]
}

# recovered top with the parasitics of its routing
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
lassign [timing_line before] setup_before hold_before

# Rerouting the whole routed top proved unsafe here: an incremental route lost shapes of
# nets that it did not touch, and a full one lost 78 ps on the test port paths. For timing
# the ECO therefore only swaps cells for faster flavours of the same footprint, which
# keeps every wire. The driver of each pin over its slew limit goes one step from RVT to
# LVT to SLVT per round.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  set count 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> function flavour]} continue
    set master [$db findMaster ${function}_ASAP7_75t_[dict get {R L L SL} $flavour]]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr count
  }
  utl::info FLW 983 "slew round $round: $count of [dict size $drivers] drivers swapped"
  incr swapped $count
  if {!$count} break
}
lassign [timing_line after] setup_after hold_after

if {$setup_after < $setup_before - 0.01 || $hold_after < min($hold_before, 0.0) - 0.01} {
  error "eco: timing got worse (setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps)"
}
utl::info FLW 984 "$swapped cells swapped for slew"

# The detailed router may end with a violation that it could not mend. Top route 13 left
# one short on M6 between net11737 and u_tile2, where the wire ended 0.31 um inside the
# tile's M6 obstruction at the edge of the 1.08 um margin that the obstruction leaves at
# the tile's east side; sign-off's routing check failed it (KLayout's deck and LVS passed,
# as the tile has no metal there). The nets that the router's report names lose their
# wires and are routed again, on the routed database that keeps every other wire, and the
# router must then end with none.
set repair_nets {}
set report [open $::env(ECO_ROUTE_DRC)]
foreach line [split [read $report] "\n"] {
  foreach {whole name} [regexp -all -inline {net:(\S+)} $line] { lappend repair_nets $name }
}
close $report
set repair_nets [lsort -unique $repair_nets]
if {[llength $repair_nets]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach name $repair_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: the router's report names $name, which the database does not hold" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  set left 0
  if {[file exists $drc]} {
    set f [open $drc]
    set left [llength [regexp -all -inline {violation type:} [read $f]]]
    close $f
  }
  if {$left} { error "eco: the router left $left violations after routing [join $repair_nets {, }] again" }
  utl::info FLW 990 "[llength $repair_nets] nets named by the router's report routed again: [join $repair_nets {, }]; no violation left"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
