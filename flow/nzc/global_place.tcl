source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [lmap v $nzc_notch { expr {round($v * $micron)} }] notch_x0 notch_y0 notch_x1 notch_y1
lassign [lmap v $nzc_hub { expr {round($v * $micron)} }] hub_x0 hub_y0 hub_x1 hub_y1

# Global placement leaves some cells in the notch, although the floorplan blocks it, and
# lets the soft blockages draw some of the netlist's cells into the channels toward the
# tiles and pins. Both kinds are moved to the nearest point of the hub before the chains
# are stitched by location and the cells are legalized. Buffers added by the flow may
# stay in the channels.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set in_notch [expr {[$box xMax] > $notch_x0 && [$box yMin] < $notch_y1}]
  set in_hub [expr {[$box xMin] >= $hub_x0 && [$box xMax] <= $hub_x1 && [$box yMin] >= $hub_y0 && [$box yMax] <= $hub_y1}]
  set own [expr {[odb::dbBoolProperty_find $inst nzc_hub] ne "NULL"}]
  if {!$in_notch && ($in_hub || !$own)} continue
  set x [expr {min(max([$box xMin], $hub_x0), $hub_x1 - [$box getDX])}]
  set y [expr {min(max([$box yMin], $hub_y0), $hub_y1 - [$box getDY])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 961 "moved $moved cells into the hub"

source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# The shared stitch ends both chain ends on the south edge of each strip, while the top's
# test pins lie on the die's north edge, so the last flop drove a 300 um wire to its port
# inside the half-cycle output budget. Each top chain is walked again down its west half
# and up its east half, so that both ends lie on the hub's north edge.
proc chain_members {block index} {
  set link [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
  set members {}
  while {1} {
    set next ""
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    lappend members $next
    set link [[$next findITerm QN] getNet]
  }
  return $members
}

proc northward_order {members band_height upward} {
  set keyed {}
  foreach inst $members {
    set box [$inst getBBox]
    set band [expr {int(([$box yMin] + [$box yMax]) / 2 / $band_height)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {clock count first} $::env(SCAN_CHAIN_PLAN) {
  for {set index $first} {$index < $first + $count} {incr index} {
    set members {}
    foreach inst [chain_members $block $index] {
      lappend members [list [[$inst getBBox] xMin] $inst]
    }
    set members [lmap entry [lsort -integer -index 0 $members] { lindex $entry 1 }]
    set half [expr {[llength $members] / 2}]
    set chain [concat \
      [northward_order [lrange $members 0 [expr {$half - 1}]] $band_height 0] \
      [northward_order [lrange $members $half end] $band_height 1]]

    set link [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $link
      set link [[$inst findITerm QN] getNet]
    }
    set out_input [[$block findInst scan_out_buffer_$index] findITerm A]
    $out_input disconnect
    $out_input connect $link

    puts $report "chain $index clock $clock flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    utl::info FLW 962 "scan chain $index restitched to end at the north edge, [llength $chain] flops"
  }
}
close $report
