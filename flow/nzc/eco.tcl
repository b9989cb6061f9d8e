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

# The detailed router of top route 13 ended with one short that it could not mend: net11737
# (an in_data repeater hop to u_delay_buffer.in_word[27]) climbs on M7 at x = 82.064 um,
# over u_tile2, where M6 is the tile's obstruction up to x = 82.35 um, and turns to M6
# there, since the routing stops at M7 and M7 runs only north-south. The free M7 track
# over the tile's 1.08 um east margin, x = 82.512 um, was taken by lane_data[34] up to
# y = 185.872 um. Routing the net again, with every other wire kept, gave the same short
# after 64 rounds (318 markers down to 1, 30 minutes). The repair draws the net's wire
# again with the climb on the M7 track x = 82.768 um, over the margin, where no wire lies
# between y = 184 and 218 um: M6 from the net's M5 stub east to that track below the tile,
# M7 up to y = 216.336 um, and M6 east to the existing rest. Every other segment and via is
# the router's. The repair applies only to the report that it was written for; any other
# report stops the stage, and the sign-off routing check judges the result.
set route_13_report "violation type: Short
\tsrcs: inst:u_tile2 net:net11737
\tbbox = (82.0370, 216.8320) - (82.3500, 216.8640) on Layer M6
"
set route_13_net11737 {
  {M3 {79209 184761} {* 185388}}
  {M5 {109692 216336} {* 217452}}
  {M4 {109521 217452} {109692 *}}
  {M3 {109521 217452} {* 217503}}
  {M2 {66681 184761} {79209 *}}
  {M3 {66681 183015} {* 184761}}
  {M6 {82768 216336} {109692 *}}
  {M5 {82092 184848} {* 185388}}
  {M6 {82092 184848} {82768 *}}
  {M4 {79209 185388} {82092 *}}
  {M7 {82768 184848} {* 216336}}
  {M2 {66681 184761} VIA23}
  {M2 {79209 184761} VIA23}
  {M3 {79209 185388} VIA34}
  {M6 {82768 216336} VIA67}
  {M5 {109692 216336} VIA56}
  {M4 {109692 217452} VIA45}
  {M3 {109521 217452} VIA34}
  {M2 {109521 217503} VIA23}
  {M1 {66681 183015} VIA12}
  {M2 {66681 183015} VIA23}
  {M4 {82092 185388} VIA45}
  {M5 {82092 184848} VIA56}
  {M6 {82768 184848} VIA67}
  {M2 {66681 183015} RECT {-23 -9 0 9}}
}

# draws a net's wire from DEF-style path statements: {layer {x y} {x y}}, {layer {x y} VIA}
# or {layer {x y} RECT {dx1 dy1 dx2 dy2}}, a star repeating the previous coordinate
proc draw_wire {net statements} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    lassign $statement layer_name start what extra
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "eco: no layer $layer_name" }
    $encoder newPath $layer ROUTED
    lassign $start x y
    $encoder addPoint $x $y
    if {$what eq "RECT"} {
      $encoder addRect {*}$extra
    } elseif {[llength $what] == 2} {
      lassign $what x2 y2
      $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
    } else {
      set via [$tech findVia $what]
      if {$via eq "NULL"} { error "eco: no via $what" }
      $encoder addTechVia $via
    }
  }
  $encoder end
}

set route_report ""
if {[file exists $::env(ECO_ROUTE_DRC)]} {
  set report [open $::env(ECO_ROUTE_DRC)]
  set route_report [read $report]
  close $report
}
if {$route_report eq $route_13_report} {
  draw_wire [$block findNet net11737] $route_13_net11737
  utl::info FLW 990 "net11737 drawn again with its M7 climb on x = 82.768 um, over u_tile2's east margin"
} elseif {[string trim $route_report] ne ""} {
  error "eco: the router's report names violations that no repair here covers:\n$route_report"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
