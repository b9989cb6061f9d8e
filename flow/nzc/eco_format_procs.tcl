set ::new_cells {}
set ::touched [dict create]
set ::removed_fill {}
set ::chain_rows {}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set count 0
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} { incr count }
  }
  return $count
}

proc eco_timing {label} {
  sta::delays_invalid
  set values [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
                [sta::worst_slack -min -corner fast] [slew_violators]]
  lassign $values setup hold_slow hold_fast slews
  utl::info FLW 1001 [format "eco_format %-6s setup %7.2f ps (SS)  hold %6.2f ps (SS) %6.2f ps (FF)  slew misses %d" \
                        $label $setup $hold_slow $hold_fast $slews]
  return $values
}

# names and places
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {args} {
  set x 0
  set y 0
  foreach inst $args {
    lassign [location $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers are looked up by their RTL name, as the database's names carry escaped
# brackets and the type suffix that synthesis gives. Spare flops are left out, so that
# the round neither anchors on them nor chains behind them.
proc index_registers {block} {
  set ::registers [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set ::registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 1004 "eco_format: register $name not found"
  }
  return [dict get $::registers $name]
}

proc qn_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc port_driver {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 1005 "eco_format: port $name not found"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 1006 "eco_format: port $name has no driver"
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
  }
  return {}
}

# netlist edits
proc touch {net} {
  if {![string match eco_fmt_* [$net getName]]} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

proc gate {name master target args} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] eco_fmt_$name]
  set out [odb::dbNet_create $block eco_fmt_${name}_net]
  [$inst findITerm Y] connect $out
  foreach {pin net} $args {
    connect $inst $pin $net
  }
  lappend ::new_cells [list $inst $target]
  return $out
}

proc use_slvt {name} {
  set inst [[ord::get_db_block] findInst eco_fmt_$name]
  set master [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc flop {name clock target} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} label
  regsub -all {[^A-Za-z0-9]+} $label _ label
  [$inst findITerm QN] connect [odb::dbNet_create $block eco_fmt_[string trim $label _]_qn]
  connect $inst CLK $clock
  lappend ::new_cells [list $inst $target]
  return $inst
}

# The net of the wanted polarity nearest to the target, in the tree of buffers and
# inverters under a register's output. An inverter is added where the tree has none.
proc tap {root inverted target} {
  set best ""
  set best_distance 0
  set pending [list [list $root 1 [driver_location $root]]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net polarity place
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$polarity == $inverted && [llength $place]} {
      set gap [distance $place $target]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [$next getSigType] eq "CLOCK"} continue
      lappend pending [list $next [expr {$kind eq "INV" ? !$polarity : $polarity}] [location $inst]]
    }
  }
  if {$best ne ""} { return $best }
  incr ::tap_count
  return [gate tap$::tap_count INVx1 $target A [tap $root [expr {!$inverted}] $target]]
}

# A tap whose driver has under 40 ps of setup slack takes the new loads through a buffer
# placed at that driver, so that the wire to the new logic hangs on the buffer. On the top
# with spares, the address decode's loads on req_addr[11] cost a path into the active
# clock gate 38 ps of its 20 ps, and a buffer at the new logic did not help.
proc quiet_tap {name root inverted target} {
  set net [tap $root $inverted $target]
  set slack INF
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} { set slack [get_property $pin slack_max] }
  }
  if {$slack eq "INF" || $slack > 40} { return $net }
  set place [driver_location $net]
  if {![llength $place]} { set place $target }
  return [gate $name BUFx2 $place A $net]
}

# clocks and scan
proc clock_is_plain {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc plain_clock_net {target} {
  set flops {}
  dict for {name inst} $::registers {
    lappend flops [list [distance [location $inst] $target] $name $inst]
  }
  foreach entry [lsort -integer -index 0 $flops] {
    set net [clock_net [lindex $entry 2]]
    if {[clock_is_plain $net]} { return $net }
  }
  utl::error FLW 1007 "eco_format: no flop on a plain clk leaf"
}

proc scan_successor {flop} {
  set loads {}
  foreach iterm [[qn_net $flop] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Flops of one gated clock: up the buffers to the gate or port, then down every buffer.
proc gated_clock_flops {clock} {
  set net $clock
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set flops {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend work [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# The new flops go behind a flop whose QN drives the next SI straight, so no buffer
# on the chain has to move. Spare flops are passed over. Where no flop of the leaf
# qualifies (every one on the top with spares drove its chain through a hold buffer),
# the nearest one of the same gated clock is taken.
proc chain_neighbour {clock target} {
  set candidates {}
  foreach scope {leaf gate} {
    if {$scope eq "leaf"} {
      set flops {}
      foreach iterm [$clock getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops [$iterm getInst] }
      }
    } else {
      set flops [gated_clock_flops $clock]
    }
    foreach inst $flops {
      if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} continue
      if {[string match spare_* [$inst getName]]} continue
      if {[llength [scan_successor $inst]] == 1} {
        lappend candidates [list [distance [location $inst] $target] [$inst getName] $inst]
      }
    }
    if {[llength $candidates]} break
    utl::warn FLW 1018 "eco_format: no chain neighbour on [$clock getName], taking one of its gated clock"
  }
  if {![llength $candidates]} {
    utl::error FLW 1008 "eco_format: no chain neighbour on [$clock getName] or its gated clock"
  }
  return [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 2]
}

proc insert_in_chain {flops after} {
  set next [lindex [scan_successor $after] 0]
  if {$next eq ""} {
    utl::error FLW 1019 "eco_format: [$after getName] drives no scan input straight"
  }
  set link [qn_net $after]
  set enable [[$after findITerm SE] getNet]
  foreach flop $flops {
    connect $flop SI $link
    connect $flop SE $enable
    set link [qn_net $flop]
  }
  touch [$next getNet]
  $next disconnect
  $next connect $link
  lappend ::chain_rows [list [$after getName] [llength $flops] [[$next getInst] getName]]
}

# Chain elements reached from a net through buffers and inverters: SI pins and scan ports.
proc chain_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend loads [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend loads [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# chain index and length of every flop on a chain that is traced from its scan_in port
proc trace_chains {} {
  set ::chain_of [dict create]
  set ::chain_length [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL" && $length <= 5000} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} break
      set inst [lindex $loads 0 1]
      dict set ::chain_of [$inst getName] $index
      incr length
      set net [qn_net $inst]
    }
    dict set ::chain_length $index $length
  }
}

# fill by row, as segments {xmin xmax name}; an empty name is a gap already freed
proc index_fill {block} {
  set ::fill_rows [dict create]
  set ::row_orient [dict create]
  set ::row_base ""
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    dict set ::row_orient $y [$row getOrient]
    if {$::row_base eq "" || $y < $::row_base} { set ::row_base $y }
  }
  set fills {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend fills [list [$box yMin] [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach fill [lsort -integer -index 1 $fills] {
    lassign $fill y xmin xmax name
    dict lappend ::fill_rows $y [list $xmin $xmax $name]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set ::row_height [$site getHeight]
}

# M2 shapes of the routed nets by row. A new cell under them takes tracks that its pins
# need, and the router then moves those nets, so sites under fewer M2 wires are preferred.
proc index_m2 {block} {
  set ::m2_rows [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        if {$layer eq "M2" && [llength $previous]} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set low [expr {(min($y0, $y1) - $::row_base) / $::row_height}]
          set high [expr {(max($y0, $y1) - $::row_base) / $::row_height}]
          for {set row $low} {$row <= $high} {incr row} {
            dict lappend ::m2_rows $row [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
          }
        }
        set previous $point
      }
    }
    $decoder -delete
  }
}

proc m2_overlaps {y start end} {
  set row [expr {($y - $::row_base) / $::row_height}]
  if {![dict exists $::m2_rows $row]} { return 0 }
  set count 0
  foreach segment [dict get $::m2_rows $row] {
    if {[lindex $segment 1] >= $start && [lindex $segment 0] <= $end} { incr count }
  }
  return $count
}

# Cheapest spot for a cell of this width: an x where abutting fill or freed gaps cover
# the whole cell, by distance to the target and by the M2 wires above it.
proc free_spot {width target radius} {
  lassign $target tx ty
  set best {}
  dict for {y segments} $::fill_rows {
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$dy > $radius} continue
    set count [llength $segments]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $segments $first 0]
      set dx [expr {abs($start + $width / 2 - $tx)}]
      if {$dx > $radius || ([llength $best] && $dx + $dy >= [lindex $best 0])} continue
      set end $start
      set last $first
      while {$last < $count && [lindex $segments $last 0] == $end && $end - $start < $width} {
        set end [lindex $segments $last 1]
        incr last
      }
      if {$end - $start < $width} continue
      set cost [expr {$dx + $dy + $::m2_penalty * [m2_overlaps $y $start [expr {$start + $width}]]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $y $first [expr {$last - 1}] $start]
      }
    }
  }
  return $best
}

proc take_spot {inst spot} {
  lassign $spot cost y first last start
  set width [[$inst getMaster] getWidth]
  set segments [dict get $::fill_rows $y]
  set block [ord::get_db_block]
  foreach segment [lrange $segments $first $last] {
    set name [lindex $segment 2]
    if {$name ne ""} {
      lappend ::removed_fill $name
      odb::dbInst_destroy [$block findInst $name]
    }
  }
  set rest {}
  set tail [lindex $segments $last 1]
  if {$tail > $start + $width} {
    lappend rest [list [expr {$start + $width}] $tail {}]
  }
  dict set ::fill_rows $y [lreplace $segments $first $last {*}$rest]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
}

proc place_new_cells {} {
  set flops {}
  set gates {}
  foreach entry $::new_cells {
    if {[string match SDFH* [[[lindex $entry 0] getMaster] getName]]} {
      lappend flops $entry
    } else {
      lappend gates $entry
    }
  }
  set ::placed [dict create]
  foreach entry [concat $flops $gates] {
    lassign $entry inst target
    set spot {}
    foreach radius {20000 40000} {
      set spot [free_spot [[$inst getMaster] getWidth] $target $radius]
      if {[llength $spot]} break
    }
    if {![llength $spot]} {
      utl::error FLW 1009 "eco_format: no free sites near [$inst getName]"
    }
    take_spot $inst $spot
    dict set ::placed [$inst getName] [$inst getLocation]
  }
}

# Every start cell is locked while the legaliser runs, so that only new cells can move.
proc lock_start_cells {} {
  set ::start_status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::placed [$inst getName]]} continue
    dict set ::start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_start_cells {} {
  set block [ord::get_db_block]
  dict for {name status} $::start_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Fill is no obstacle to the legaliser, so a new cell that it moved could sit on fill.
proc check_new_cells_stayed {} {
  set block [ord::get_db_block]
  dict for {name place} $::placed {
    if {[[$block findInst $name] getLocation] ne $place} {
      utl::error FLW 1010 "eco_format: detailed_placement moved $name from $place"
    }
  }
}

proc touched_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $::touched] {
    lappend nets [$block findNet $name]
  }
  return $nets
}

# routing
proc check_route_clean {drc_report} {
  if {![file exists $drc_report]} {
    utl::error FLW 1011 "eco_format: no router report $drc_report"
  }
  set file [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$count} {
    utl::error FLW 1012 "eco_format: $count routing violations, see $drc_report"
  }
}

# An incremental detailed route also rips up nets beside the changed ones, and it can
# lack access points for the pins of those nets. On top route 12's build C it stopped with
# DRT-1231 at the SE pin of a register-file flop whose scan-enable net the round had not
# touched. Running the router again in the same session, with that net's wire destroyed
# and routed globally again, got past the pin but rerouted 10,334 other nets of the hub and
# lost 57 ps of setup. So the net is written to ECO_ACCESS_NETS and the round stops; the
# round is then made again from the start in a new session (mk/eco.mk), with each net of
# that file taken up as its own from the beginning. Any other error, or a message that
# names no connected pin, fails the round.
proc read_access_nets {block} {
  set ::access_nets {}
  if {![file exists $::env(ECO_ACCESS_NETS)]} return
  set file [open $::env(ECO_ACCESS_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1020 "eco_format: $::env(ECO_ACCESS_NETS) names $name, which is no net"
    }
    utl::info FLW 1021 "eco_format: $name taken up for pin access"
    touch $net
    lappend ::access_nets $name
  }
  close $file
}

proc route_eco_nets {route_args} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} return
  if {$message ne "DRT-1231" ||
      ![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
    utl::error FLW 1020 "eco_format: detailed_route failed: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 1020 "eco_format: DRT-1231 names $name/$pin, which is no connected pin"
  }
  if {[dict exists $::touched [$net getName]]} {
    utl::error FLW 1020 "eco_format: DRT-1231 at $name/$pin, on [$net getName], which the round already routes"
  }
  set file [open $::env(ECO_ACCESS_NETS) a]
  puts $file [$net getName]
  close $file
  utl::error FLW 1019 "eco_format: [$net getName] written to $::env(ECO_ACCESS_NETS) for the pin access of $name/$pin; the round is to be made again"
}

proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

# An earlier incremental route here lost shapes of nets that it had not been given, so
# every other net is compared with its start wiring. A net without wiring fails the
# round, and one rerouted by the router's repair is listed.
proc check_untouched_wires {block start} {
  set now [wire_signatures $block]
  set ::rerouted_untouched {}
  set lost {}
  dict for {name signature} $start {
    if {[dict exists $::touched $name]} continue
    if {![dict exists $now $name]} {
      lappend lost $name
    } elseif {[dict get $now $name] ne $signature} {
      lappend ::rerouted_untouched $name
    }
  }
  utl::info FLW 1013 "eco_format: [dict size $::touched] nets touched, [llength $::rerouted_untouched] others rerouted, [llength $lost] lost"
  if {[llength $lost]} {
    utl::error FLW 1014 "eco_format: wiring lost on [join [lrange $lost 0 9] {, }]"
  }
}

proc write_eco_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts $file "new cells"
  foreach entry $::new_cells {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    puts $file [format "  %-36s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  puts $file "scan insertions"
  trace_chains
  foreach row $::chain_rows {
    lassign $row after count next
    if {![dict exists $::chain_of $after] || ![dict exists $::chain_of $next]} {
      utl::error FLW 1015 "eco_format: the flops behind $after are on no traced chain"
    }
    set index [dict get $::chain_of $after]
    set length [dict get $::chain_length $index]
    puts $file "  $count behind $after, before $next: chain $index, $length flops"
    if {$length > $::env(SCAN_CHAIN_LIMIT)} {
      utl::error FLW 1017 "eco_format: chain $index holds $length flops"
    }
  }
  set fill_list [open $::env(REPORTS_DIR)/eco_format_fill.txt w]
  puts $fill_list [join $::removed_fill "\n"]
  close $fill_list
  puts $file "removed fill [llength $::removed_fill]"
  foreach name $::removed_fill { puts $file "  $name" }
  puts $file "touched nets [dict size $::touched]"
  foreach name [dict keys $::touched] { puts $file "  $name" }
  puts $file "of which taken up for pin access [llength $::access_nets]"
  foreach name $::access_nets { puts $file "  $name" }
  puts $file "other nets rerouted [llength $::rerouted_untouched]"
  foreach name $::rerouted_untouched { puts $file "  $name" }
  utl::info FLW 1016 "eco_format: [llength $::new_cells] cells added, [llength $::removed_fill] fill cells removed"
}
