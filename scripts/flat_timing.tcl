# Run by sta -no_init -exit from the project's root, one corner and one mode a session,
# with the settings in FLAT_* environment variables.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: $name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "flat_timing: $path cannot be read" }
  return $path
}

proc libraries {corner} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      lappend files [readable $folder/asap7sc7p5t_$name]
    }
  }
  # the SRAM has a typical view only, and the SDC derates it
  lappend files [readable $folder/fakeregfile_128x64.lib]
  return $files
}

# the clocking edge of a register pin, empty for a pin that clocks nothing
proc clocking_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} { return "" }
  set edge ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set next [$edges next]
    if {[$next role] in {setup hold "Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$next timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# The arrival is midway between the early and the late latency of the clocking edge, which is
# how the SDC places the mean that the port budgets count from.
proc clock_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} { return {} }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
  }
  return [list $clock [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]]
}

# Every clock pin of every register, so the SRAM's write clock too, which the timer does not
# list as a register clock. Unclocked pins map to an empty list.
proc register_arrivals {} {
  set clocking {}
  set arrivals {}
  foreach inst [sta::all_registers -cells] {
    set cell [[$inst cell] name]
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set port [$pin port_name]
      if {![dict exists $clocking $cell $port]} { dict set clocking $cell $port [clocking_edge $pin] }
      set edge [dict get $clocking $cell $port]
      if {$edge ne ""} { dict set arrivals $pin [clock_arrival $pin $edge] }
    }
    $pins finish
  }
  return $arrivals
}

# clock pins that check a data pin
proc checking_pins {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} { lappend found [$edge from_pin] }
  }
  $edges finish
  return $found
}

# Registers captured from an input with an input delay or launching to an output with an
# output delay. Constant pins of the mode stop the trace.
proc port_registers {arrivals} {
  set found {}
  foreach port [all_inputs] {
    set path [sta::vertex_worst_arrival_path [lindex [[sta::get_port_pin $port] vertices] 0] max]
    if {$path eq "NULL" || ![regexp {\sinput\s} [$path tag]]} continue
    foreach end [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
      foreach pin [checking_pins $end] {
        if {[dict exists $arrivals $pin]} { dict set found $pin 1 }
      }
    }
  }
  foreach port [all_outputs] {
    if {[get_property $port slack_max] eq "INF"} continue
    foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
      if {[dict exists $arrivals $start]} { dict set found $start 1 }
    }
  }
  return [dict keys $found]
}

proc flat_timing {} {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set lib_corner [dict get {slow SS fast FF} $corner]
  foreach path [libraries $lib_corner] { read_liberty $path }

  # netlists; every leaf must have a Liberty cell except the physical-only ones
  read_verilog [readable [setting FLAT_TILE_NETLIST]]
  read_verilog [readable [setting FLAT_TOP_NETLIST]]
  link_design nzc
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $cell]} continue
    if {![llength [get_lib_cells -quiet */$cell]]} { dict set missing $cell 1 }
  }
  if {[dict size $missing]} { error "flat_timing: no Liberty cell for [dict keys $missing]" }
  set tiles [get_cells -filter "ref_name == nzc_tile" u_tile*]
  if {[llength $tiles] != 8} { error "flat_timing: [llength $tiles] nzc_tile instances linked, 8 expected" }

  # parasitics, each tile's under its instance
  switch [setting FLAT_PARASITICS] {
    spef {
      read_spef [readable [setting FLAT_TOP_SPEF]]
      for {set phase 0} {$phase < 8} {incr phase} {
        read_spef -path u_tile$phase [readable [setting FLAT_TILE_SPEF]]
      }
      report_parasitic_annotation
    }
    none {
      puts "flat_timing: NO PARASITICS, wire delays are zero and every figure is optimistic"
    }
    default { error "flat_timing: FLAT_PARASITICS must be spef or none" }
  }

  # constraints of the mode
  switch [setting FLAT_CLOCKS] {
    ideal {}
    propagated { set ::clock_tree_built 1 }
    default { error "flat_timing: FLAT_CLOCKS must be ideal or propagated" }
  }

  set sdc [readable constraints/nzc_$mode.sdc]
  read_sdc $sdc
  if {$::env(FLAT_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }

  # slack
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

  # Insertion delay and skew of each clock over every register of the channel, the
  # tiles' included. The latency report gives the earliest and latest rising arrival.
  sta::redirect_string_begin
  report_clock_latency
  set latency_report [sta::redirect_string_end]
  puts $latency_report
  report_clock_skew
  set clock ""
  set latencies {}
  foreach line [split $latency_report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set clock $name }
    if {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend latencies [format "%s %.2f to %.2f ps" $clock $early $late]
      set clock ""
    }
  }
  if {![llength $latencies]} { error "flat_timing: report_clock_latency gave no latency" }

  # port skew over the registers of the whole channel, the tiles' and the SRAMs' included
  set summary {}
  set skew_violated 0
  if {$::env(FLAT_CLOCKS) eq "ideal"} {
    lappend summary "flat_timing: $mode $corner port skew not judged, the clocks are ideal"
  } else {
    set test_limit ""
    if {[info exists ::env(FLAT_PORT_SKEW_PS)] && $::env(FLAT_PORT_SKEW_PS) ne ""} {
      set test_limit $::env(FLAT_PORT_SKEW_PS)
      if {![string is double -strict $test_limit] || $test_limit <= 0} {
        error "flat_timing: FLAT_PORT_SKEW_PS must be a positive number of ps"
      }
    }
    set arrivals [register_arrivals]
    set by_clock {}
    set unclocked 0
    dict for {pin arrival} $arrivals {
      if {![llength $arrival]} { incr unclocked; continue }
      dict lappend by_clock [lindex $arrival 0] [lindex $arrival 1]
    }
    if {![dict size $by_clock]} { error "flat_timing: no register has a propagated clock" }
    if {$unclocked} {
      lappend summary "flat_timing: $mode $corner $unclocked register clock pins get no clocking edge, left out of the means"
    }
    set offsets {}
    set unjudged {}
    foreach pin [port_registers $arrivals] {
      set arrival [dict get $arrivals $pin]
      if {[llength $arrival]} {
        dict lappend offsets [lindex $arrival 0] [list [lindex $arrival 1] [get_full_name $pin]]
      } else {
        lappend unjudged [get_full_name $pin]
      }
    }
    if {[llength $unjudged]} {
      set skew_violated 1
      puts "Port registers that get no clocking edge"
      foreach name [lsort $unjudged] { puts "  $name" }
      puts ""
      lappend summary "flat_timing: $mode $corner port skew [llength $unjudged] port registers get no clocking edge, first [lindex [lsort $unjudged] 0], NOT JUDGED"
    }

    foreach clock [lsort [dict keys $by_clock]] {
      set times [dict get $by_clock $clock]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend summary [format "flat_timing: %s %s clock %s %d registers, mean %.2f ps, earliest %.2f ps, latest %.2f ps" \
                         $mode $corner $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

      # limit at ASAP7: 5% of the period or 30 ps, whichever is larger
      set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
      set limit [expr {max(0.05 * $period, 30.0)}]
      set limit_note ""
      if {$test_limit ne ""} {
        set limit $test_limit
        set limit_note " from FLAT_PORT_SKEW_PS"
      }
      set ranked {}
      set over 0
      if {[dict exists $offsets $clock]} {
        foreach entry [dict get $offsets $clock] {
          lassign $entry time name
          set offset [expr {$time - $mean}]
          lappend ranked [list [expr {abs($offset)}] $offset $name]
          if {abs($offset) > $limit} { incr over }
        }
      }
      if {![llength $ranked]} {
        lappend summary "flat_timing: $mode $corner port skew $clock no port registers"
        continue
      }
      set ranked [lsort -real -decreasing -index 0 $ranked]
      puts "Port registers of $clock farthest from the mean of [format %.2f $mean] ps"
      foreach entry [lrange $ranked 0 9] { puts [format "%9.2f  %s" [lindex $entry 1] [lindex $entry 2]] }
      puts ""
      lassign [lindex $ranked 0] -> worst worst_pin
      set verdict [expr {$over ? "VIOLATED, $over over" : "met"}]
      if {$over} { set skew_violated 1 }
      lappend summary [format "flat_timing: %s %s port skew %s %d port registers, worst %+.2f ps from the mean at %s, limit %.2f ps%s, %s" \
                         $mode $corner $clock [llength $ranked] $worst $worst_pin $limit $limit_note $verdict]
    }
  }

  puts [format "flat_timing: %s %s setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  puts "flat_timing: $mode $corner insertion delay [join $latencies {, }]"
  puts [join $summary "\n"]

  # slack at the tile pins, compared by tile_pin_compare.tcl with the top's own timing
  if {[info exists ::env(FLAT_TILE_PIN_SLACKS)] && $::env(FLAT_TILE_PIN_SLACKS) ne ""} {
    source [readable scripts/tile_pins.tcl]
    set slacks [tile_pin_slacks flat [expr {$::env(FLAT_PARASITICS) eq "spef"}]]
    write_tile_pin_slacks [lindex $slacks 0] $::env(FLAT_TILE_PIN_SLACKS)
  }
  return [expr {$setup_wns < 0 || $hold_wns < 0 || $skew_violated}]
}

if {[catch {flat_timing} violated]} {
  puts stderr $::errorInfo
  exit 2
}
if {$violated} {
  puts "flat_timing: VIOLATED"
  exit 1
}
puts "flat_timing: MET"
exit 0
