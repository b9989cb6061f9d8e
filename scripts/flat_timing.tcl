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
  read_sdc [readable constraints/nzc_$mode.sdc]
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

  puts [format "flat_timing: %s %s setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  puts "flat_timing: $mode $corner insertion delay [join $latencies {, }]"
  return [expr {$setup_wns < 0 || $hold_wns < 0}]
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
