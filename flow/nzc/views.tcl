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

# The model takes every input at an ideal 10 ps edge, with the port's wire inside each
# constraint and the tiles through their views, and writes setup without derates, while
# the chip drives the view's pin capacitance, which holds that wire, from its own cell.
# Release 1.2's SS view was 71 ps optimistic in input setup and 16.5 ps in input hold
# against flat timing. Each constraint and clock-to-output arc is therefore set from flat
# timing of the channel (both netlists, this SPEF and the tile's) at every port, in both
# modes, with the SDC's drivers and load, with stronger data drivers and a larger load,
# and with a stronger clock driver, as tables over the edges at the pins and the load.
# Where data and clock drivers are both strong, their shifts are taken to add.
set calibration $out/ports_$view
file delete -force $calibration
file mkdir $calibration
set script $::env(PROJECT_ROOT)/scripts/view_port_check.tcl
set sdc_load 4.0
set strong_load 10.0
set probes [dict create sdc {} \
              middle "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]" \
              data "set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]\nset_load $strong_load \[all_outputs\]" \
              clock "foreach clock \[all_clocks\] {\n  set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y \[get_ports \[lmap source \[get_property \$clock sources\] { get_full_name \$source }\]\]\n}"]

proc calibration_settings {folder mode probe} {
  global view out platform
  return [list VIEW_CHECK_CORNER=$view VIEW_CHECK_MODE=$mode VIEW_CHECK_DIR=$folder VIEW_CHECK_LIMIT_PS=0 \
            PLATFORM_DIR=$platform VIEW_CHECK_VIEW=$out/nzc_$view.lib VIEW_CHECK_PROBE=$probe \
            VIEW_CHECK_TOP_NETLIST=$::env(TOP_NETLIST) VIEW_CHECK_TILE_NETLIST=$::env(TILE_NETLIST) \
            VIEW_CHECK_TOP_SPEF=$out/nzc_$view.spef VIEW_CHECK_TILE_SPEF=$::env(TILE_VIEWS)/nzc_tile_$view.spef \
            VIEW_CHECK_FLAT_TABLE=$folder/$mode.flat.tsv VIEW_CHECK_TABLE=$folder/$mode.tsv]
}

# flat sessions, as many at a time as the session has threads
set jobs {}
dict for {round commands} $probes {
  file mkdir $calibration/$round
  set probe ""
  if {$commands ne ""} {
    set probe $calibration/$round/probe.tcl
    set channel [open $probe w]
    puts $channel $commands
    close $channel
  }
  dict set probe_files $round $probe
  foreach mode {func shift} { lappend jobs [list $round $mode] }
}
set width [expr {max(1, [ord::thread_count])}]
for {set first 0} {$first < [llength $jobs]} {incr first $width} {
  set sessions {}
  foreach job [lrange $jobs $first [expr {$first + $width - 1}]] {
    lassign $job round mode
    set settings [calibration_settings $calibration/$round $mode [dict get $probe_files $round]]
    lappend sessions $job [open "|env VIEW_CHECK_SIDE=flat $settings sta -no_init -exit $script 2>@1" r]
  }
  foreach {job session} $sessions {
    lassign $job round mode
    set log [open $calibration/$round/${mode}_flat.log w]
    puts -nonewline $log [read $session]
    close $log
    if {[catch {close $session} message]} { error "views: flat session failed, see $calibration/$round/${mode}_flat.log ($message)" }
  }
}

# The draft timed as one cell fails the comparison, but must give every figure. Each
# check keeps the larger difference of the two modes.
set deltas {}
set slews {}
foreach job $jobs {
  lassign $job round mode
  set folder $calibration/$round
  catch {exec env VIEW_CHECK_SIDE=view {*}[calibration_settings $folder $mode [dict get $probe_files $round]] \
           sta -no_init -exit $script > $folder/${mode}_view.log 2>@1}
  set channel [open $folder/${mode}_view.log]
  set log [read $channel]
  close $channel
  if {![regexp {view_ports: \S+ \S+ (\d+) port checks compared, \d+ optimistic by more than \S+ ps, 0 without a figure} $log -> compared]} {
    error "views: the $mode comparison of the draft did not give every figure, see $folder/${mode}_view.log"
  }
  set channel [open $folder/$mode.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin group clock direction check transition view_slack flat_slack optimism slew clock_slew
    set key [list $round $pin $check $transition]
    if {![dict exists $deltas $key] || $optimism > [dict get $deltas $key]} { dict set deltas $key $optimism }
    dict set slews $key [list $slew $clock_slew]
  }
  close $channel
  puts "views: $round, $mode, $compared port checks of the draft compared with flat timing"
  if {$round eq "sdc"} { puts [join [regexp -all -inline -line {^view_ports: .* worst optimism .*$} $log] "\n"] }
}

proc figure {table round pin check transition} {
  if {![dict exists $table [list $round $pin $check $transition]]} {
    error "views: no $round figure for the $check of $pin ($transition)"
  }
  return [dict get $table [list $round $pin $check $transition]]
}

# Index points in rising order, where two closer than half a picosecond become one with
# the larger of their values, or the smaller for an early arc, which holds at both.
proc axis {points {pick max}} {
  set kept {}
  foreach point [lsort -real -index 0 $points] {
    lassign $point edge values
    if {[llength $kept] && $edge < [lindex $kept end 0] + 0.5} {
      lassign [lindex $kept end] last previous
      set kept [lreplace $kept end end [list $last [lmap a $previous b $values { tcl::mathfunc::$pick $a $b }]]]
    } else {
      lappend kept $point
    }
  }
  return [list [lmap point $kept { lindex $point 0 }] [lmap point $kept { lindex $point 1 }]]
}

# The resets have no port budget in either mode, so flat timing gives them no figure and
# their constraints stay as the timing model wrote them. A check arc is not derated by
# the chip, so a constraint takes the difference itself, while a clock-to-output arc
# takes it over the late derate for the latest arc and over the early derate for the
# early arc. An arc's load axis counts the output pin's own capacitance, which holds the
# port's wire, on top of the load at the port.
set compared [lsort -unique [lmap key [dict keys $deltas] { lindex $key 1 }]]
set kept {}
set derate {late 1.05 early 0.95}
set channel [open $out/nzc_$view.lib]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set type ""
set early 0
set table ""
set loads {}
set constraints 0
set arcs 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set type "" }
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set type ""
    set early 0
  }
  regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
  regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_capacitance
  if {[regexp {sdf_cond\s*:\s*"early"} $line]} { set early 1 }
  regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table
  set constraint [expr {$pin in $compared && [regexp {^(setup|hold)_} $type]}]
  set arc [expr {$pin in $compared && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}}]
  if {$pin ni $compared && [regexp {^(setup|hold)_|^(rising|falling)_edge$} $type]} { dict set kept $pin 1 }

  if {$constraint && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$} $line -> indent transition]} {
    set line "${indent}${transition}_constraint(port_transitions) \{"
  } elseif {$arc && [regexp {^(\s*)(cell_rise|cell_fall)\(template_1\)\s*\{\s*$} $line -> indent name]} {
    set line "${indent}$name\(arc_transitions\) \{"
  } elseif {$arc && [regexp {^(\s*)index_1\("([^"]*)"\);\s*$} $line -> indent numbers]} {
    set loads [lmap number [split $numbers ,] { string trim $number }]
    continue
  } elseif {$constraint && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent value rest]} {
    regexp {^(setup|hold)_} $type -> check
    set transition [dict get {rise_constraint rise fall_constraint fall} $table]
    set value [string trim $value]
    foreach round {sdc middle data clock} {
      set constraint_of($round) [expr {$value + [figure $deltas $round $pin $check $transition]}]
      lassign [figure $slews $round $pin $check $transition] data_edge($round) clock_edge($round)
    }
    set clock_shift [expr {$constraint_of(clock) - $constraint_of(sdc)}]
    set points {}
    foreach round {data middle sdc} {
      lappend points [list $data_edge($round) [list [expr {$constraint_of($round) + $clock_shift}] $constraint_of($round)]]
    }
    lassign [axis $points] data_edges columns
    set points {}
    foreach round {clock sdc} row [list [lmap column $columns { lindex $column 0 }] [lmap column $columns { lindex $column 1 }]] {
      lappend points [list $clock_edge($round) $row]
    }
    lassign [axis $points] clock_edges rows
    lappend edited "${indent}index_1(\"[join [lmap edge $clock_edges { format %.3f $edge }] {, }]\");"
    lappend edited "${indent}index_2(\"[join [lmap edge $data_edges { format %.3f $edge }] {, }]\");"
    set line "${indent}values([join [lmap row $rows { format {"%s"} [join [lmap number $row { format %.5f $number }] {, }] }] {, }])$rest"
    incr constraints
  } elseif {$arc && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent numbers rest]} {
    set check [expr {$early ? "hold" : "setup"}]
    set transition [dict get {cell_rise rise cell_fall fall} $table]
    set factor [expr {$early ? -1.0 / [dict get $derate early] : 1.0 / [dict get $derate late]}]
    set sdc [figure $deltas sdc $pin $check $transition]
    set loaded [figure $deltas data $pin $check $transition]
    set clocked [figure $deltas clock $pin $check $transition]
    set clock_fast [lindex [figure $slews clock $pin $check $transition] 1]
    set clock_slow [lindex [figure $slews sdc $pin $check $transition] 1]
    set rows {}
    foreach shift [list [expr {$clocked - $sdc}] 0.0] {
      set row {}
      foreach number [split $numbers ,] load $loads {
        set difference [expr {$sdc + ($loaded - $sdc) * ($load - $pin_capacitance - $sdc_load) / ($strong_load - $sdc_load) + $shift}]
        lappend row [format %.5f [expr {[string trim $number] + $factor * $difference}]]
      }
      lappend rows [join $row ,]
    }
    lassign [axis [list [list $clock_fast [split [lindex $rows 0] ,]] [list $clock_slow [split [lindex $rows 1] ,]]] \
               [expr {$early ? "min" : "max"}]] clock_edges rows
    lappend edited "${indent}index_1(\"[join [lmap edge $clock_edges { format %.3f $edge }] {, }]\");"
    lappend edited "${indent}index_2(\"[join $loads {, }]\");"
    set line "${indent}values([join [lmap row $rows { format {"%s"} [join $row ,] }] {, }])$rest"
    incr arcs
  }
  lappend edited $line
}
if {$constraints == 0 || $arcs == 0} { error "views: no constraint or arc set in $out/nzc_$view.lib" }
if {[lsort [dict keys $kept]] ne {axi_rst_n rst_n}} { error "views: [dict keys $kept] have no flat figure" }

# templates of the new tables
set template [lsearch -regexp $edited {^\s*lu_table_template\(}]
if {$template < 0} { error "views: no lu_table_template in $out/nzc_$view.lib" }
set edited [linsert $edited $template \
              "  lu_table_template(port_transitions) \{" \
              "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
              "    index_1(\"10.0, 100.0\");" "    index_2(\"10.0, 100.0\");" "  \}" \
              "  lu_table_template(arc_transitions) \{" \
              "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
              "    index_1(\"10.0, 100.0\");" "    index_2(\"1.0, 10.0\");" "  \}"]

set channel [open $out/nzc_$view.lib w]
puts -nonewline $channel [join $edited "\n"]
close $channel
file delete -force $calibration
puts "views: [dict keys $kept] left as written, without a port budget in either mode"
puts "views: $constraints input constraints over the clock and data transitions, $arcs clock-to-output arcs over the clock transition and load"
