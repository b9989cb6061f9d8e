set view $::env(VIEW)
set out $::env(OUT)

if {$view eq "lef"} {
  read_db $::env(TILE_ODB)
  write_abstract_lef -bloat_occupied_layers $out/nzc_tile.lef
  exit
}

# one corner in this session, so the view gets that corner's clock-to-output
set process [dict get {slow SS typ TT fast FF} $view]
foreach vt {R L SL} {
  foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                  SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $::env(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_[format $family $vt $process]
  }
}
read_db $::env(TILE_ODB)
source $::env(ASAP7_DIR)/setRC.tcl

# The view carries no port driver, which write_timing_model would fold into every arc
# from clk, and its delay arcs no derate, which the top applies to the tile as to any
# cell. The clock pin gets the edge that the top's tree gives it (24 ps at SS on the
# routed top).
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set clock_edge 25
set clock_edge_fast 10
set data_edge_fast 10
set data_edge_slow $::env(TILE_PIN_EDGE)
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_transition $clock_edge [get_ports clk]

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
  write_spef $out/nzc_tile_$view.spef
  read_spef $out/nzc_tile_$view.spef
} else {
  estimate_parasitics -placement
}

report_clock_latency

# The models' constraints are scalar, computed at the input edge of the session. A slower
# edge raises setup and lowers hold, so the view takes setup from a model written at the
# slowest edge that the top may bring to a data pin (replaced below by derated tables), and
# hold from one written at a fast edge. merge_view_edges.py gives each data pin that slow
# edge as its max_transition, so the top's repair and its slew check keep every driver of
# a tile pin within it.
set_input_transition $data_edge_slow $data_inputs
write_timing_model -library_name nzc_tile_$view -cell_name nzc_tile $out/nzc_tile_${view}_slow_edge.lib
set_input_transition $data_edge_fast $data_inputs
write_timing_model -library_name nzc_tile_$view -cell_name nzc_tile $out/nzc_tile_${view}_fast_edge.lib

# write_timing_model gives each output one arc, from the latest path, which the top would
# also take as the earliest. The earliest and latest arrival at each output are written out,
# and the merge adds an early arc that is shorter by the difference. The earliest is taken
# at a fast clock edge, the latest at the edge of the model.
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
set_input_transition $clock_edge_fast [get_ports clk]
set early [output_arrivals min]
set_input_transition $clock_edge [get_ports clk]
set channel [open $out/nzc_tile_${view}_early.tsv w]
puts $channel [join {pin transition early_ps late_ps} \t]
dict for {pin times} $late {
  dict for {transition time} $times {
    if {![dict exists $early $pin $transition]} { error "tile_views: no early arrival at $pin ($transition)" }
    puts $channel [join [list $pin $transition [format %.5f [dict get $early $pin $transition]] [format %.5f $time]] \t]
  }
}
close $channel

# The top derates no check arc, while flat timing derates the tile's paths on both sides
# of each check, and write_timing_model drops the session's derates. Each constraint is
# measured instead from a zero input delay with the derates set: setup as the period less
# the setup slack, hold as the negative hold slack. The plain ones are matched against the
# models in the merge.
proc pin_constraints {check} {
  global data_inputs
  sta::worst_slack_cmd max
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set found {}
  foreach port $data_inputs {
    foreach transition {rise fall} {
      if {$check eq "setup"} {
        set slack [get_property $port slack_max_$transition]
        if {$slack ne "INF"} { dict set found [get_full_name $port] $transition [expr {$period - $slack}] }
      } else {
        set slack [get_property $port slack_min_$transition]
        if {$slack ne "INF"} { dict set found [get_full_name $port] $transition [expr {-$slack}] }
      }
    }
  }
  return $found
}
set_input_delay 0 -clock clk $data_inputs
set_input_transition $clock_edge [get_ports clk]
set_input_transition $data_edge_slow $data_inputs
set plain_setup [pin_constraints setup]
set_input_transition $data_edge_fast $data_inputs
set plain [pin_constraints hold]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated [pin_constraints hold]

# Setup depends on the edge that the top brings to each pin (a scalar from 80 ps without
# derates read 18.7 ps optimistic, derated 18.5 ps pessimistic), so setup is a table over
# the pin's and clk's edges. Hold keeps the derated scalar from the fast edge, which stays
# above its row. As a table it read up to 0.5 ps optimistic against flat timing.
#
# An edge set at a port reaches the loads here up to 7.4 ps slower on clk, against 0.5 ps
# through the top's driver in flat timing, which left setup 2.1 ps optimistic. Each point
# is set at the port less what its net adds, taking the load on the pessimistic side of
# the check.
proc port_loads {port} {
  set loads {}
  set pins [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ![$pin is_top_level_port]} { lappend loads $pin }
  }
  $pins finish
  if {![llength $loads]} { error "tile_views: [get_full_name $port] has no load" }
  return $loads
}
proc load_slews {port} {
  lmap load [port_loads $port] { get_property $load slew_max }
}

# edge added by each port's net
set_input_transition $clock_edge [get_ports clk]
set_input_transition $data_edge_slow $data_inputs
sta::worst_slack_cmd max
set clock_added [expr {max(0, [tcl::mathfunc::max {*}[load_slews [get_ports clk]]] - $clock_edge)}]
set data_added {}
foreach port $data_inputs {
  dict set data_added [get_full_name $port] [expr {max(0, [tcl::mathfunc::min {*}[load_slews $port]] - $data_edge_slow)}]
}
puts [format "tile_views: %s: the ports' nets add %.2f ps to clk's edge, up to %.2f ps to a data pin's" \
        $view $clock_added [tcl::mathfunc::max {*}[dict values $data_added]]]

# Placement estimates (a database from before routing) add up to 24 ps to clk's edge, and
# an axis then starts above what a net adds.
proc table_axis {points added} {
  set floor [expr {ceil($added + 1)}]
  set axis [lsort -real -unique [lmap point $points { expr {$point >= $floor ? $point : $floor} }]]
  while {[llength $axis] < 3} { lappend axis [expr {[lindex $axis end] + 15}] }
  return $axis
}
proc nearest {axis value} {
  lindex [lsort -real -index 0 [lmap point $axis { list [expr {abs($point - $value)}] $point }]] 0 1
}
set table_data_edges [table_axis [list 5 10 20 30 45 60 $data_edge_slow] [tcl::mathfunc::max {*}[dict values $data_added]]]
set table_clock_edges [table_axis {10 25 40} $clock_added]
puts "tile_views: $view: tables at pin edges $table_data_edges ps, clk edges $table_clock_edges ps"

# setup tables
set tables {}
set missed 0
foreach clock_transition $table_clock_edges {
  set_input_transition [expr {$clock_transition - $clock_added}] [get_ports clk]
  foreach data_transition $table_data_edges {
    foreach port $data_inputs {
      set_input_transition [expr {$data_transition - [dict get $data_added [get_full_name $port]]}] $port
    }
    dict for {pin transitions} [pin_constraints setup] {
      dict for {transition value} $transitions {
        dict set tables $pin $transition $data_transition $clock_transition $value
      }
    }
    foreach port $data_inputs {
      set missed [expr {max($missed, abs([tcl::mathfunc::min {*}[load_slews $port]] - $data_transition))}]
    }
    set missed [expr {max($missed, abs([tcl::mathfunc::max {*}[load_slews [get_ports clk]]] - $clock_transition))}]
  }
}
puts [format "tile_views: %s: setup tables at %d points, loads within %.3f ps of the tables' edges" $view \
        [expr {[llength $table_data_edges] * [llength $table_clock_edges]}] $missed]
if {$missed > 0.5} { error "tile_views: the loads' edges missed the tables' by $missed ps" }
set_input_transition $clock_edge [get_ports clk]
set_input_transition $data_edge_fast $data_inputs

# write_timing_model gives each input its net's largest capacitance, which the top's driver
# of clk then also drives on the early side (6.81 fF, flat 6.19), so the merge adds the range.
set channel [open $out/nzc_tile_${view}_capacitance.tsv w]
puts $channel [join {pin min_ff max_ff} \t]
foreach port [all_inputs] {
  set net [[lindex [port_loads $port] 0] net]
  set range [lmap side {min max} { sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side] }]
  puts $channel [join [list [get_full_name $port] {*}[lmap value $range { format %.5f $value }]] \t]
}
close $channel

# constraints for the merge
set channel [open $out/nzc_tile_${view}_checks.tsv w]
puts $channel [join {pin check transition plain_ps derated_ps} \t]
dict for {pin transitions} $plain {
  dict for {transition value} $transitions {
    puts $channel [join [list $pin hold $transition [format %.5f $value] [format %.5f [dict get $derated $pin $transition]]] \t]
  }
}
dict for {pin transitions} $plain_setup {
  dict for {transition value} $transitions {
    set point [dict get $tables $pin $transition [nearest $table_data_edges $data_edge_slow] [nearest $table_clock_edges $clock_edge]]
    puts $channel [join [list $pin setup $transition [format %.5f $value] [format %.5f $point]] \t]
  }
}
close $channel
set channel [open $out/nzc_tile_${view}_tables.tsv w]
puts $channel [join {pin check transition pin_edge_ps clock_edge_ps constraint_ps} \t]
dict for {pin transitions} $tables {
  dict for {transition rows} $transitions {
    dict for {data_transition columns} $rows {
      dict for {clock_transition value} $columns {
        puts $channel [join [list $pin setup $transition $data_transition $clock_transition [format %.5f $value]] \t]
      }
    }
  }
}
close $channel

exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/scripts/merge_view_edges.py \
  $out/nzc_tile_${view}_slow_edge.lib $out/nzc_tile_${view}_fast_edge.lib $data_edge_slow \
  $out/nzc_tile_$view.lib --early $out/nzc_tile_${view}_early.tsv --checks $out/nzc_tile_${view}_checks.tsv \
  --tables $out/nzc_tile_${view}_tables.tsv --capacitance $out/nzc_tile_${view}_capacitance.tsv \
  --clock clk --supply VDD --supply VSS >@ stdout
