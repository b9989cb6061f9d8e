set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

if {$view eq "lef"} {
  read_db $::env(TOP_ODB)
  write_abstract_lef -bloat_occupied_layers $out/nzc.lef

  # The bloated blockages cover the whole bounding box, notch included, so each one is cut
  # back to the outline to leave the notch free for the chip.
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [expr {[$point getX] / $scale}] [expr {[$point getY] / $scale}]]
  }
  set xs [lsort -real -unique [lmap corner $outline { lindex $corner 0 }]]
  set ys [lsort -real -unique [lmap corner $outline { lindex $corner 1 }]]
  set slabs {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2}]
    set crossings {}
    foreach first [lrange $outline 0 end-1] second [lrange $outline 1 end] {
      lassign $first x1 y1
      lassign $second x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend slabs [list $left $bottom $right $top]
    }
  }

  set channel [open $out/nzc.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set obstructions [lsearch -exact $lines "  OBS"]
  if {$obstructions < 0 || [llength $slabs] == 0} {
    error "views: no blockage or no outline to cut it to"
  }
  set edited [lrange $lines 0 $obstructions]
  foreach line [lrange $lines [expr {$obstructions + 1}] end] {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        || $x0 > [lindex $xs 0] || $y0 > [lindex $ys 0] || $x1 < [lindex $xs end] || $y1 < [lindex $ys end]} {
      lappend edited $line
      continue
    }
    foreach slab $slabs {
      lassign $slab left bottom right top
      if {$left == [lindex $xs 0]} { set left $x0 }
      if {$bottom == [lindex $ys 0]} { set bottom $y0 }
      if {$right == [lindex $xs end]} { set right $x1 }
      if {$top == [lindex $ys end]} { set top $y1 }
      lappend edited [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $left $bottom $right $top]
    }
  }
  set channel [open $out/nzc.lef w]
  puts -nonewline $channel [join $edited "\n"]
  close $channel
  exit
}

# one corner in this session, the SRAM's typical view at every corner
set process [dict get {slow SS typ TT fast FF} $view]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${process}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TILE_VIEWS)/nzc_tile_$view.lib
read_db $::env(TOP_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 $view
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nzc_$view.spef
read_spef $out/nzc_$view.spef

report_checks -path_delay min_max -format end
set work $out/views_$view
file mkdir $work
set model $work/nzc_$view.lib
write_timing_model -library_name nzc_$view -cell_name nzc $model

# write_timing_model picks the earliest and latest clock sink by its latency with the
# tile's own tree, but writes only the arrival at the sink's pin. A tile clock pin is the
# latest sink, so its max_clock_tree_path fell below the min. Every clock tree path is
# therefore rewritten from report_clock_latency with the internal latency included.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
puts $report
set latencies {}
foreach line [split $report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} { set edges "" }
  if {[regexp {^(rise|fall) -> (rise|fall)\s*$} $line -> from to]} { set edges "$from $to" }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late] && $edges ne ""} {
    dict set latencies $clock $edges [dict create min $early max $late]
  }
}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
}

set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set side ""
set rewritten 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set side "" }
  if {[regexp {timing_sense\s*:\s*(\w+)\s*;} $line -> sense]} {}
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {}
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set side "" }
  if {[regexp {^\s*cell_(rise|fall)} $line -> table]} {}
  if {$side ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set to $table
    set from [expr {$sense eq "negative_unate" ? [dict get {rise fall fall rise} $to] : $to}]
    if {![dict exists $clock_of $pin] || ![dict exists $latencies [dict get $clock_of $pin] "$from $to"]} {
      error "views: no clock latency for $side clock tree path of $pin ($from to $to)"
    }
    set value [dict get $latencies [dict get $clock_of $pin] "$from $to" $side]
    set line [format {%svalues("%.5f");} $indent $value]
    incr rewritten
  }
  lappend edited $line
}
if {$rewritten == 0} { error "views: no clock tree path in $model" }
puts "views: $rewritten clock tree path values rewritten"
set channel [open $model w]
puts -nonewline $channel [join $edited "\n"]
close $channel


# The chip applies its derates to the delay arcs of this view but not to its check arcs,
# and takes the single clock-to-output arc of write_timing_model, the latest path, for
# the earliest too, so the hold at the channel ports would be up to 56 ps optimistic at
# SS. As for the tile's views, each hold constraint is measured from a zero input delay on
# its related clock, plain and with the functional derates, and each output gets an early
# arc, which merge_view_edges.py puts in the view.
set related {}
set pin ""
set type ""
foreach line [split [read [set channel [open $model]]] "\n"] {
  regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
  regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock_pin
  regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
  if {[string match hold_* $type] && [info exists clock_pin]} { dict set related $pin $clock_pin 1; unset clock_pin }
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set type ""; unset -nocomplain clock_pin }
}
close $channel
dict for {pin clocks} $related {
  if {[dict size $clocks] != 1} { error "views: $pin has hold constraints to [dict keys $clocks]" }
  set_input_delay 0 -clock [dict get $clock_of [dict keys $clocks]] [get_ports $pin]
}

proc hold_constraints {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    foreach transition {rise fall} {
      set slack [get_property [get_ports $pin] slack_min_$transition]
      if {$slack ne "INF"} { dict set found $pin $transition [expr {-$slack}] }
    }
  }
  return $found
}
proc output_arrivals {side} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
      if {$path ne "NULL"} { dict set arrivals [get_full_name $port] $transition [sta::time_sta_ui [$path arrival]] }
    }
  }
  return $arrivals
}
set late [output_arrivals max]
set early [output_arrivals min]
set plain [hold_constraints [dict keys $related]]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set derated [hold_constraints [dict keys $related]]

set channel [open $work/early.tsv w]
puts $channel [join {pin transition early_ps late_ps} \t]
dict for {pin times} $late {
  dict for {transition time} $times {
    puts $channel [join [list $pin $transition [format %.5f [dict get $early $pin $transition]] [format %.5f $time]] \t]
  }
}
close $channel
set channel [open $work/checks.tsv w]
puts $channel [join {pin check transition plain_ps derated_ps} \t]
dict for {pin transitions} $plain {
  dict for {transition value} $transitions {
    puts $channel [join [list $pin hold $transition [format %.5f $value] [format %.5f [dict get $derated $pin $transition]]] \t]
  }
}
close $channel
exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/scripts/merge_view_edges.py $model $model - $out/nzc_$view.lib \
  --early $work/early.tsv --checks $work/checks.tsv >@ stdout
file delete -force $work

# The kit has a typical view only for fakeregfile_128x64, which this session reads at every
# corner, so the library group says so and the SS and FF views are marked as estimates.
set note "fakeregfile_128x64 timed with its typical-only view"
if {$view ne "typ"} {
  set note "estimate at $process: $note"
}
set channel [open $out/nzc_$view.lib]
set liberty [read $channel]
close $channel
if {![regsub {comment\s*:\s*"";} $liberty "comment : \"$note\";" liberty]} {
  error "views: no comment attribute in $out/nzc_$view.lib"
}
set channel [open $out/nzc_$view.lib w]
puts -nonewline $channel $liberty
close $channel
