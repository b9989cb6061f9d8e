set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set folder $handoff/$level
set source_sdc $folder/${level}_$mode.sdc
set resolved $folder/${level}_${mode}_resolved.sdc

# slow corner, the SRAM's typical view as in the top's own views
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "nzc"} {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $handoff/nzc_tile/nzc_tile_slow.lib
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $handoff/nzc_tile/nzc_tile.lef
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_slow.spef

# The flow clears the functional scan_en case for hold repair. The delivered func mode
# keeps it, so the setting must not leak in from the environment.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# at_mean_arrival picks a register clock pin only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $resolved
report_worst_slack -max -digits 3

# written file
set channel [open $resolved]
set text [read $channel]
close $channel
set problems {}
if {[regexp -line {^\s*source\s.*$} $text line]} {
  lappend problems "a source line remains ($line)"
}
if {[string first at_mean_arrival $text] >= 0} {
  lappend problems "at_mean_arrival is still called"
}
set delays [regexp -all -line {^set_(input|output)_delay\s} $text]
set referenced [regexp -all -line {^set_(input|output)_delay\s.*-reference_pin\s} $text]
if {$delays == 0 || $referenced != $delays} {
  lappend problems "$referenced of $delays port delays placed against a clock pin"
}
if {$problems ne ""} {
  file rename -force $resolved $resolved.bad
  error "write_resolved_sdc: $resolved [join $problems {, }]; kept as $resolved.bad"
}
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts "write_resolved_sdc: $resolved, $delays port delays against [join $pins {, }]"
