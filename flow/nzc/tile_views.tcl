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

# The pins' constraints are scalar, computed at the input edge of the session. A slower
# edge raises setup and lowers hold, so the view takes setup from a model written at the
# slowest edge that the top may bring to a data pin, and hold from one written at a fast
# edge. merge_view_edges.py gives each data pin that slow edge as its max_transition, so
# the top's repair and its slew check keep every driver of a tile pin within it.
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

# The top applies no derate to a check arc, while the flat design derates the tile's own
# clock tree and data paths on either side of every check, so the hold constraints from the
# models are optimistic by up to 21 ps at SS. write_timing_model drops the session's
# derates, so each hold constraint is measured as the slack from a zero input delay at the
# fast edge, once plain, which the merge matches against the model, and once with the
# functional derates, which the merge puts in the view. Setup is left as the model has it:
# its slow edge already covers the derates at every pin but a few, and derating it as well
# would cost the top 12 ps of setup at the tile pins.
proc hold_constraints {} {
  global data_inputs
  sta::worst_slack_cmd max
  set found {}
  foreach port $data_inputs {
    foreach transition {rise fall} {
      set slack [get_property $port slack_min_$transition]
      if {$slack ne "INF"} { dict set found [get_full_name $port] $transition [expr {-$slack}] }
    }
  }
  return $found
}
set_input_delay 0 -clock clk $data_inputs
set_input_transition $data_edge_fast $data_inputs
set plain [hold_constraints]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated [hold_constraints]
set channel [open $out/nzc_tile_${view}_checks.tsv w]
puts $channel [join {pin check transition plain_ps derated_ps} \t]
dict for {pin transitions} $plain {
  dict for {transition value} $transitions {
    puts $channel [join [list $pin hold $transition [format %.5f $value] [format %.5f [dict get $derated $pin $transition]]] \t]
  }
}
close $channel

exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/scripts/merge_view_edges.py \
  $out/nzc_tile_${view}_slow_edge.lib $out/nzc_tile_${view}_fast_edge.lib $data_edge_slow \
  $out/nzc_tile_$view.lib --early $out/nzc_tile_${view}_early.tsv --checks $out/nzc_tile_${view}_checks.tsv \
  --clock clk --supply VDD --supply VSS >@ stdout
