source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# pins
foreach pin $nzc_pins {
  lassign $pin name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 931 "floorplan names port $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 932 "port [$bterm getName] has no place in the floorplan"
  }
}

# the netlist's own cells, which placement keeps in the hub
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  odb::dbBoolProperty_create $inst nzc_hub 1
}
