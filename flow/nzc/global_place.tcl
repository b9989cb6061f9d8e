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
