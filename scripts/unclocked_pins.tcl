# Run by sta -no_init -exit from the project's root, one level and one SDC a session, with
# the settings in UNCLOCKED_* environment variables. It fails when a register clock pin that
# no tie cell drives sees no rising clock edge.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "unclocked_pins: $name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "unclocked_pins: $path cannot be read" }
  return $path
}

# slow corner of every cell library, and the SRAM's typical view
set folder [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                  SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty [readable $folder/asap7sc7p5t_$name]
  }
}
read_liberty [readable $folder/fakeregfile_128x64.lib]
foreach path [split [string trim $::env(UNCLOCKED_MACRO_LIBS)] ,] {
  if {$path ne ""} { read_liberty [readable $path] }
}

read_verilog [readable [setting UNCLOCKED_NETLIST]]
link_design [setting UNCLOCKED_TOP]
read_sdc [readable [setting UNCLOCKED_SDC]]
report_wns > /dev/null

# a pin that a tie cell drives (a spare flop) is counted apart
proc tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
  }
  return 0
}

set total 0
set unclocked {}
set tied_count 0
foreach pin [all_registers -clock_pins] {
  incr total
  if {[get_property $pin arrival_max_rise] ne "-INF"} continue
  if {[tied $pin]} { incr tied_count; continue }
  lappend unclocked [get_full_name $pin]
}

set sdc [file tail $::env(UNCLOCKED_SDC)]
foreach name [lrange [lsort -dictionary $unclocked] 0 19] { puts "unclocked_pins: $sdc UNCLOCKED $name" }
set verdict [expr {$total == 0 || [llength $unclocked] ? "FAILED" : "passed"}]
puts "unclocked_pins: $sdc $total register clock pins, [llength $unclocked] without a rising clock edge,\
  $tied_count tied off, $verdict"
exit [expr {$verdict ne "passed"}]
