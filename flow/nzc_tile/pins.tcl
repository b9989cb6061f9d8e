set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $micron}]
set die_east [expr {double([$die xMax]) / $micron}]
set die_south [expr {double([$die yMin]) / $micron}]
set centre [expr {($die_west + $die_east) / 2}]
set corner_keepout 2.0
set clock_gap 1.0

proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {![llength $names]} {
    utl::error FLW 921 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc pin_size {tech layer_name} {
  set layer [$tech findLayer $layer_name]
  set micron [$tech getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $micron}]
  set length [expr {max([$layer getArea] / $width, 10 * $width)}]
  return [list $width $length]
}

# every signal pin is on the south edge, which faces the channel to the hub, or
# north when the top places the tile MX. clk sits at the centre with feed lanes 0
# to 3 west of it and lanes 4 to 7 east of it, in order.
set feed [port_names {feed_data[*]}]
set west [concat \
  [port_names {scan_in[*]}] [port_names scan_en] [port_names rst_n] \
  [port_names coef_commit] [port_names coef_wr_en] \
  [port_names {coef_wr_addr[*]}] [port_names {coef_wr_data[*]}] \
  [lrange $feed 0 63]]
set east [concat \
  [lrange $feed 64 end] [port_names {lane_data[*]}] [port_names {scan_out[*]}]]

# neighbouring pins alternate between the vertical layers
set layers {M5 M3}
set sizes [dict create M5 [pin_size $tech M5] M3 [pin_size $tech M3]]

# clock
place_pin -pin_name clk -layer M5 -location [list $centre $die_south] \
  -pin_size [dict get $sizes M5] -force_to_die_boundary

# west half, evenly spread up to the clock gap
set span [expr {$centre - $clock_gap - $die_west - $corner_keepout}]
set pitch [expr {$span / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set layer [lindex $layers [expr {$index % 2}]]
  set x [expr {$die_west + $corner_keepout + $index * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_south] \
    -pin_size [dict get $sizes $layer] -force_to_die_boundary
  incr index
}

# east half, mirrored spacing from the clock gap
set span [expr {$die_east - $corner_keepout - $centre - $clock_gap}]
set pitch [expr {$span / ([llength $east] - 1)}]
set index 0
foreach name $east {
  set layer [lindex $layers [expr {$index % 2}]]
  set x [expr {$centre + $clock_gap + $index * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_south] \
    -pin_size [dict get $sizes $layer] -force_to_die_boundary
  incr index
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "pin [$bterm getName] has no place in pins.tcl"
  }
  incr placed
}
utl::info FLW 923 "placed $placed signal pins on the south edge"
