# Run by sta -no_init -exit from the project's root, one corner and one mode a session,
# with the settings in VIEW_CHECK_* environment variables.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "view_ports: $name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} { error "view_ports: $path cannot be read" }
  return $path
}

proc read_text {path} {
  set channel [open [readable $path]]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc cell_libraries {corner} {
  set folder [setting PLATFORM_DIR]/lib/NLDM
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

# Port delays of the mode are set to 0 against the same clock, so that both sessions time
# every port from the ideal clock edge and the budgets drop out. The SDC's clocks,
# uncertainty, derates, drivers, loads, exceptions and constants stay as written.
set ::port_clock {}
set ::false_checks {}
rename set_input_delay port_check_input_delay
rename set_output_delay port_check_output_delay
rename set_false_path port_check_false_path

proc sdc_ports {objects} {
  set names {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} { lappend names [get_full_name $object] }
  }
  return $names
}

proc zero_port_delay {command arguments} {
  set kept {}
  set positional {}
  set clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]]; lappend kept -clock $clock }
      -reference_pin { incr index }
      default {
        if {[string match -* $word]} { lappend kept $word } else { lappend positional $word }
      }
    }
  }
  if {[llength $positional] != 2 || $clock eq ""} { error "view_ports: $command $arguments is not read" }
  set ports [lindex $positional 1]
  foreach port [sdc_ports $ports] { dict set ::port_clock $port $clock }
  # OpenSTA reads every frame's command as a list to find the SDC line, so the call is built first
  set call [list $command {*}$kept 0 $ports]
  eval $call
}
proc set_input_delay {args} { zero_port_delay port_check_input_delay $args }
proc set_output_delay {args} { zero_port_delay port_check_output_delay $args }

proc set_false_path {args} {
  set checks {setup hold}
  if {"-setup" in $args} { set checks setup }
  if {"-hold" in $args} { set checks hold }
  foreach option {-from -to} {
    set at [lsearch -exact $args $option]
    if {$at < 0} continue
    foreach port [sdc_ports [lindex $args [expr {$at + 1}]]] {
      foreach check $checks { dict set ::false_checks $port $check 1 }
    }
  }
  set call [list port_check_false_path {*}$args]
  eval $call
}

# Ports held constant by the mode are not compared, nor are those that the views' SDC
# holds, as the view carries no arc from them (scan_en, whose shift budget sign-off times
# on the netlist).
proc read_mode_sdc {mode side work} {
  set sdc [readable constraints/nzc_$mode.sdc]
  set held {}
  foreach path [list $sdc [readable constraints/nzc_views.sdc]] {
    foreach line [split [read_text $path] "\n"] {
      if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> value name]} {
        lappend held $name
      }
    }
  }
  set held [lsort -unique $held]
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # a probe changes the drivers or loads of both sessions alike, to see how far the view holds
  if {[info exists ::env(VIEW_CHECK_PROBE)] && $::env(VIEW_CHECK_PROBE) ne ""} {
    source [readable $::env(VIEW_CHECK_PROBE)]
    puts "view_ports: $mode PROBE [file tail $::env(VIEW_CHECK_PROBE)] sourced after the mode's SDC"
  }
  if {![dict size $::port_clock]} { error "view_ports: $sdc sets no port delay" }
  return $held
}

# slack at each port and transition, INF where no path is timed
proc port_slacks {held} {
  sta::worst_slack_cmd max
  set clock_slews {}
  foreach clock [all_clocks] {
    foreach side {max min} {
      set slews [lmap source [get_property $clock sources] { get_property $source slew_${side}_rise }]
      dict set clock_slews [get_name $clock] $side [tcl::mathfunc::$side {*}$slews]
    }
  }
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $::port_clock $name] || $name in $held} continue
    set direction [get_property $port direction]
    foreach check {setup hold} side {max min} {
      if {[dict exists $::false_checks $name $check]} continue
      foreach transition {rise fall} {
        set clock [dict get $::port_clock $name]
        lappend rows [list $name $direction $clock $check $transition [get_property $port slack_${side}_$transition] \
                        [get_property $port slew_${side}_$transition] [dict get $clock_slews $clock $side]]
      }
    }
  }
  return $rows
}

# an input whose net reaches no pin inside is timed nowhere
proc unused_inputs {} {
  set unused {}
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} { lappend unused [get_full_name $port] }
  }
  return $unused
}

# an output driven by a tie cell carries no timing in either session
proc tied_outputs {} {
  set tied {}
  foreach port [all_outputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend tied [get_full_name $port] }
    }
  }
  return $tied
}

proc flat_session {corner mode work} {
  foreach path [cell_libraries [dict get {slow SS typ TT fast FF} $corner]] { read_liberty $path }
  read_verilog [readable [setting VIEW_CHECK_TILE_NETLIST]]
  read_verilog [readable [setting VIEW_CHECK_TOP_NETLIST]]
  link_design nzc
  set tiles [get_cells -filter "ref_name == nzc_tile" u_tile*]
  if {[llength $tiles] != 8} { error "view_ports: [llength $tiles] nzc_tile instances linked, 8 expected" }
  read_spef [readable [setting VIEW_CHECK_TOP_SPEF]]
  foreach tile $tiles { read_spef -path [get_full_name $tile] [readable [setting VIEW_CHECK_TILE_SPEF]] }
  report_parasitic_annotation

  set held [read_mode_sdc $mode flat $work]
  set rows [port_slacks $held]
  set channel [open [setting VIEW_CHECK_FLAT_TABLE] w]
  puts $channel [join {port direction clock check transition slack_ps} \t]
  foreach row $rows { puts $channel [join [lrange $row 0 5] \t] }
  foreach name [unused_inputs] { puts $channel [join [list $name unused - - - -] \t] }
  foreach name [tied_outputs] { puts $channel [join [list $name tied - - - -] \t] }
  close $channel
  puts "view_ports: $mode $corner flat, [llength $rows] port figures written"
}

proc port_group {name} {
  foreach {pattern group} {in_data* stream_in in_valid stream_in out_data* stream_out out_valid stream_out
                           s_axi_* axi scan_in* scan scan_out* scan} {
    if {[string match $pattern $name]} { return $group }
  }
  return control
}

proc view_session {corner mode work} {
  foreach path [cell_libraries [dict get {slow SS typ TT fast FF} $corner]] { read_liberty $path }
  set view [readable [setting VIEW_CHECK_VIEW]]
  read_liberty $view

  # the view as the one cell of a wrapper, every signal pin on a port of its own name
  set buses {}
  set bits {}
  set direction ""
  foreach line [split [read_text $view] "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set direction "" }
    if {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction] && [info exists pin]} {
      if {$pin in {VDD VSS}} continue
      if {![regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> base bit]} { error "view_ports: pin $pin is not read" }
      dict set buses $base direction $direction
      if {$bit ne ""} { dict lappend bits $base $bit }
      unset pin
    }
  }
  if {[dict size $buses] < 10} { error "view_ports: [dict size $buses] ports read from $view" }
  set declarations {}
  set connections {}
  dict for {base fields} $buses {
    set range ""
    if {[dict exists $bits $base]} {
      set indices [lsort -integer [dict get $bits $base]]
      if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} { error "view_ports: bus $base has gaps" }
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  [dict get $fields direction] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper [file join $work nzc_view_$corner.v]
  write_text $wrapper "module nzc_view_check ([join [dict keys $buses] {, }]);\n[join $declarations \n]\n  nzc u_nzc ([join $connections {, }]);\nendmodule\n"
  read_verilog $wrapper
  link_design nzc_view_check

  set held [read_mode_sdc $mode view $work]
  set view_rows [port_slacks $held]

  # flat figures
  set lines [split [string trimright [read_text [setting VIEW_CHECK_FLAT_TABLE]] "\n"] "\n"]
  if {[lindex $lines 0] ne [join {port direction clock check transition slack_ps} \t]} {
    error "view_ports: [setting VIEW_CHECK_FLAT_TABLE] has no table header"
  }
  set flat {}
  set unused {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "view_ports: unparsed line '$line' in the flat table" }
    lassign $fields name direction clock check transition slack
    if {$direction in {unused tied}} { lappend unused $name; continue }
    if {$check ni {setup hold} || $transition ni {rise fall} || ($slack ne "INF" && ![string is double -strict $slack])} {
      error "view_ports: unparsed line '$line' in the flat table"
    }
    dict set flat "$name $check $transition" [list $direction $clock $slack]
  }

  # Optimism is the view's slack minus the flat slack, so positive where the view promises
  # more than the channel gives. Both slacks carry the same clocks, uncertainty and derates.
  set limit [setting VIEW_CHECK_LIMIT_PS]
  set table {}
  set missing {}
  set unused_listed {}
  set worst {}
  foreach row $view_rows {
    lassign $row name direction clock check transition slack slew clock_slew
    set key "$name $check $transition"
    if {![dict exists $flat $key]} { lappend missing "$key (not in the flat table)"; continue }
    lassign [dict get $flat $key] flat_direction flat_clock flat_slack
    dict unset flat $key
    if {$flat_direction ne $direction || $flat_clock ne $clock} {
      lappend missing "$key ($direction on $clock, flat $flat_direction on $flat_clock)"
      continue
    }
    if {$name in $unused} {
      if {$slack ne "INF"} { lappend missing "$key (unused or tied in the flat session, view $slack)" }
      dict set unused_listed $name 1
      continue
    }
    if {$slack eq "INF" || $flat_slack eq "INF"} {
      lappend missing "$key (view $slack, flat $flat_slack)"
      continue
    }
    set optimism [expr {$slack - $flat_slack}]
    set group [port_group $name]
    set pin_slew [expr {$direction eq "input" ? [format %.3f $slew] : "-"}]
    lappend table [list $name $group $clock $direction $check $transition \
                     [format %.3f $slack] [format %.3f $flat_slack] [format %+.3f $optimism] $pin_slew [format %.3f $clock_slew]]
    foreach {sense better} {optimism >  pessimism <} {
      set entry "$group $clock $direction $check $sense"
      if {![dict exists $worst $entry] || [expr "$optimism $better [lindex [dict get $worst $entry] 0]"]} {
        dict set worst $entry [list $optimism $name $transition]
      }
    }
  }
  dict for {key fields} $flat { lappend missing "$key (not in the view session)" }

  set channel [open [setting VIEW_CHECK_TABLE] w]
  puts $channel [join {port group clock direction check transition view_slack_ps flat_slack_ps optimism_ps pin_slew_ps clock_slew_ps} \t]
  foreach row [lsort -dictionary -index 0 $table] { puts $channel [join $row \t] }
  close $channel

  set over {}
  foreach row $table {
    if {[lindex $row 8] > $limit} { lappend over $row }
  }
  foreach entry [lsort [dict keys $worst]] {
    lassign $entry group clock direction check sense
    if {$sense ne "optimism"} continue
    lassign [dict get $worst $entry] most most_port most_transition
    lassign [dict get $worst [lreplace $entry end end pessimism]] least least_port least_transition
    puts [format "view_ports: %s %s %-10s %-7s %-6s %-5s worst optimism %+7.2f ps at %s (%s), worst pessimism %+7.2f ps at %s (%s)" \
            $mode $corner $group $clock $direction $check $most $most_port $most_transition $least $least_port $least_transition]
  }
  set unbudgeted {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $::port_clock $name]} { lappend unbudgeted $name }
  }
  set false_counts {setup 0 hold 0}
  dict for {name checks} $::false_checks {
    foreach check [dict keys $checks] { dict incr false_counts $check }
  }
  puts "view_ports: $mode $corner not compared: held by the mode or the views [lsort $held], without a port budget [lsort $unbudgeted],\
    setup of [dict get $false_counts setup] and hold of [dict get $false_counts hold] ports on a false path"
  if {[dict size $unused_listed]} {
    puts "view_ports: $mode $corner [dict size $unused_listed] unused inputs and tied outputs timed nowhere: [lsort -dictionary [dict keys $unused_listed]]"
  }
  foreach row [lrange [lsort -real -decreasing -index 8 $over] 0 9] {
    lassign $row name group clock direction check transition slack flat_slack optimism
    puts "view_ports: $mode $corner OPTIMISTIC $name $check $transition by $optimism ps (view $slack ps, flat $flat_slack ps)"
  }
  if {![llength $table]} { lappend missing "no port compared" }
  foreach entry [lrange $missing 0 9] { puts "view_ports: $mode $corner NO FIGURE $entry" }
  set verdict [expr {[llength $missing] || [llength $over] ? "FAILED" : "passed"}]
  puts "view_ports: $mode $corner [llength $table] port checks compared, [llength $over] optimistic by more than $limit ps,\
    [llength $missing] without a figure in both sessions, $verdict"
  return [expr {$verdict eq "passed"}]
}

proc view_port_check {} {
  set corner [setting VIEW_CHECK_CORNER]
  set mode [setting VIEW_CHECK_MODE]
  if {$corner ni {slow typ fast} || $mode ni {func shift}} { error "view_ports: corner $corner or mode $mode unknown" }
  set work [setting VIEW_CHECK_DIR]
  file mkdir $work
  switch [setting VIEW_CHECK_SIDE] {
    flat { flat_session $corner $mode $work; return 1 }
    view { return [view_session $corner $mode $work] }
    default { error "view_ports: VIEW_CHECK_SIDE must be flat or view" }
  }
}

if {[catch {view_port_check} passed]} {
  puts stderr $::errorInfo
  puts "view_ports: FAILED, $passed"
  exit 2
}
exit [expr {!$passed}]
