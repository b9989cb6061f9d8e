set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set folder $handoff/$level
set corners {slow typ fast}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_handoff: FAIL $message"
}

proc pass {message} {
  puts "check_handoff: pass $message"
}

# Run a command, print what it printed and return that text. A command that throws
# counts as a failure of its step.
proc capture {step command {echo 1}} {
  if {[catch {uplevel 1 [list tee -quiet -variable ::captured $command]} message]} {
    fail "$step: $message"
    return ""
  }
  if {$echo} { puts -nonewline $::captured }
  return $::captured
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# One SDC on this level at the slow corner alone, in a session that the check below starts
# for it. OpenSTA can't take back an SDC it has read, so every SDC gets a session of its own.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
  set kind $::env(CHECK_SDC_KIND)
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
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
  read_spef $::env(CHECK_SPEF)
  unset -nocomplain ::env(SCAN_ENABLE_FREE)

  # The source SDC places its port delays with at_mean_arrival, as the sign-off reads it
  # after the tree. The resolved one must read without that proc.
  if {$kind eq "source"} {
    set ::clock_tree_built 1
  } elseif {[info commands at_mean_arrival] ne ""} {
    fail "$kind: at_mean_arrival is defined before the read"
  }
  set before [llength $failures]
  set text [capture $kind "read_sdc $sdc"]
  set unmatched [regexp -all -line -inline {^.*(not found|WARNING|ERROR).*$} $text]
  if {[llength $failures] == $before} {
    if {$unmatched ne ""} {
      fail "$kind: [lindex $unmatched 0]"
    } elseif {[llength [all_clocks]] == 0} {
      fail "$kind: no clock defined"
    } elseif {$kind eq "resolved" && [info commands at_mean_arrival] ne ""} {
      fail "$kind: reading [file tail $sdc] defined at_mean_arrival"
    } elseif {$kind eq "resolved"} {
      pass "$kind: [file tail $sdc] read at slow without at_mean_arrival, [llength [all_clocks]] clocks and no unmatched name"
    } else {
      pass "$kind: [file tail $sdc] read at slow with at_mean_arrival after the tree, [llength [all_clocks]] clocks"
    }
  }
  set_propagated_clock [all_clocks]
  set slack [worst_slack -max]
  if {abs($slack) > 1e20} {
    fail "$kind: no constrained setup path"
  } else {
    puts "check_handoff: slack [format %.3f $slack]"
  }
  exit [expr {[llength $failures] != 0}]
}

# Clock insertion delay of this level at one corner, in a session that the check below
# starts for it. The clocks are made on the view's clock pins with the edge at which the
# view was written, and no driver or derate, as in the session that wrote the view.
if {[info exists ::env(CHECK_LATENCY_CORNER)]} {
  set corner $::env(CHECK_LATENCY_CORNER)
  set process [dict get {slow SS typ TT fast FF} $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${process}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "nzc"} {
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $handoff/nzc_tile/nzc_tile_$corner.lib
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $handoff/nzc_tile/nzc_tile.lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
  read_spef $::env(CHECK_SPEF)
  foreach pin $::env(CHECK_CLOCK_PINS) {
    create_clock -name $pin -period 1000 [get_ports $pin]
    set_input_transition $::env(CHECK_CLOCK_EDGE) [get_ports $pin]
  }
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set text [sta::redirect_string_end]
  puts $text
  set clock ""
  set edges ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} { set edges "" }
    if {[regexp {^(rise|fall) -> (rise|fall)\s*$} $line -> from to]} { set edges "$from $to" }
    if {$clock ne "" && $edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      puts "check_handoff: latency $clock $edges $early $late"
    }
  }
  exit 0
}

# manifest
set expected [list [list lef -] [list gds -] [list verilog -] [list sdc func] [list sdc shift] \
  [list resolved_sdc func] [list resolved_sdc shift]]
foreach corner $corners {
  lappend expected [list lib $corner] [list spef $corner]
}
set listed [dict create]
if {![file exists $handoff/manifest.tsv]} {
  fail "manifest: $handoff/manifest.tsv is missing"
} else {
  foreach line [read_lines $handoff/manifest.tsv] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "level"} { continue }
    if {[llength $fields] != 9} {
      fail "manifest: unparsed row '$line'"
      continue
    }
    lassign $fields row_level view corner file sha256 database made_by commit tree
    if {$row_level ne $level} { continue }
    dict set listed [list $view $corner] [list $file $sha256]
  }
}
set files [dict create]
foreach key $expected {
  if {![dict exists $listed $key]} {
    fail "manifest: no entry for $level [join $key { }]"
    continue
  }
  lassign [dict get $listed $key] file sha256
  if {![file exists $folder/$file] || [file size $folder/$file] == 0} {
    fail "manifest: $folder/$file is missing or empty"
    continue
  }
  if {[lindex [exec sha256sum $folder/$file] 0] ne $sha256} {
    fail "manifest: $folder/$file differs from its recorded sha256"
    continue
  }
  dict set files $key $folder/$file
}
if {[dict size $files] == [llength $expected]} {
  pass "manifest: [llength $expected] views of $level listed and unchanged"
}

proc view {key} {
  global files
  if {[dict exists $files $key]} {
    return [dict get $files $key]
  }
  return ""
}

# Worst setup slack at slow with one SDC, from a session of its own. Every verdict of
# that session is repeated here, and a session without a slack figure fails.
proc slow_slack {mode kind sdc} {
  global handoff level
  set log $handoff/check_${level}_${mode}_$kind.log
  set ::env(CHECK_SDC) $sdc
  set ::env(CHECK_SDC_KIND) $kind
  set ::env(CHECK_NETLIST) [view {verilog -}]
  set ::env(CHECK_SPEF) [view {spef slow}]
  set status [catch {
    exec timeout 1800 openroad -no_init -threads [ord::thread_count] -exit $::check_script > $log 2>@1
  } message]
  unset ::env(CHECK_SDC) ::env(CHECK_SDC_KIND) ::env(CHECK_NETLIST) ::env(CHECK_SPEF)
  set slack ""
  set reported 0
  foreach line [read_lines $log] {
    if {[regexp {^check_handoff: FAIL (.*)$} $line -> reason]} {
      fail "sdc $mode $reason"
      incr reported
    } elseif {[regexp {^check_handoff: pass (.*)$} $line -> reason]} {
      pass "sdc $mode $reason"
    }
    regexp {^check_handoff: slack (\S+)$} $line -> slack
  }
  if {$reported == 0 && ($status || $slack eq "")} {
    fail "sdc $mode $kind: session ended with '$message' and [expr {$slack eq "" ? "no" : "a"}] slack, see $log"
  }
  return $slack
}

# resolved constraints, which an integrator reads without the sign-off's procs
set check_script [file normalize [info script]]
foreach mode {func shift} {
  set resolved [view [list resolved_sdc $mode]]
  if {$resolved eq ""} { continue }
  set channel [open $resolved]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s.*$} $text line]} {
    fail "sdc $mode resolved: [file tail $resolved] still has '$line'"
  }
  if {[regexp -line {^.*at_mean_arrival.*$} $text line]} {
    fail "sdc $mode resolved: [file tail $resolved] still calls at_mean_arrival ('$line')"
  }
  if {[view [list sdc $mode]] eq "" || [view {verilog -}] eq "" || [view {spef slow}] eq ""} { continue }

  set resolved_slack [slow_slack $mode resolved $resolved]
  set source_slack [slow_slack $mode source [view [list sdc $mode]]]
  if {$resolved_slack eq "" || $source_slack eq ""} { continue }
  set figures "worst setup slack at slow $resolved_slack ps with [file tail $resolved],\
    $source_slack ps with [file tail [view [list sdc $mode]]]"
  if {abs($resolved_slack - $source_slack) > 0.1} {
    fail "slack $mode: $figures, more than 0.1 ps apart"
  } else {
    pass "slack $mode: $figures"
  }
}

# Liberty and LEF of this level
proc lef_pins {file macro} {
  set pins {}
  set inside 0
  foreach line [read_lines $file] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set inside [expr {$name eq $macro}] }
    if {$inside && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort $pins]
}

proc liberty_pins {file} {
  set pins {}
  foreach line [read_lines $file] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort $pins]
}

proc compare_sets {step first_name first second_name second} {
  set only_first {}
  set only_second {}
  foreach item $first { if {[lsearch -exact -sorted $second $item] < 0} { lappend only_first $item } }
  foreach item $second { if {[lsearch -exact -sorted $first $item] < 0} { lappend only_second $item } }
  if {$only_first ne "" || $only_second ne ""} {
    fail "$step: [llength $only_first] pins only in $first_name ([lrange $only_first 0 9]),\
      [llength $only_second] only in $second_name ([lrange $only_second 0 9])"
    return 0
  }
  return 1
}

set own_lef [view {lef -}]
if {$own_lef ne ""} {
  set own_lef_pins [lef_pins $own_lef $level]
  if {$own_lef_pins eq ""} { fail "lef: no macro $level in $own_lef" }
}
# The top's abstract must leave its notch free, so no layer may be blocked over the
# whole bounding box.
proc lef_free_share {file} {
  set blocked [dict create]
  set inside 0
  foreach line [read_lines $file] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} { set size [expr {$width * $height}] }
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {!$inside} { continue }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { dict set blocked $layer 0.0 }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict set blocked $layer [expr {[dict get $blocked $layer] + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  if {![info exists size] || [dict size $blocked] == 0} { return {} }
  return [dict map {layer area} $blocked { expr {1.0 - $area / $size} }]
}

if {$level eq "nzc" && $own_lef ne ""} {
  set shares [lef_free_share $own_lef]
  set covered [dict keys [dict filter $shares script {layer share} { expr {$share < 0.01} }]]
  if {$shares eq ""} {
    fail "lef: no SIZE or no blockage in $own_lef"
  } elseif {$covered ne ""} {
    fail "lef: $own_lef blocks its whole bounding box, notch included, on [join $covered { }]"
  } else {
    pass "lef: [format %.1f [expr {100 * [dict get $shares M1]}]]% of the bounding box left free on M1, and no layer blocked whole"
  }
}

foreach corner $corners {
  set own_lib [view [list lib $corner]]
  if {$own_lib eq "" || $own_lef eq ""} { continue }
  if {[compare_sets "pins $corner" LEF $own_lef_pins "$corner Liberty" [liberty_pins $own_lib]]} {
    pass "pins: [llength $own_lef_pins] pins of $level alike in its LEF and $corner Liberty"
  }
  if {$level eq "nzc"} {
    set channel [open $own_lib]
    set head [read $channel 2000]
    close $channel
    if {![regexp {comment\s*:\s*"([^"]*fakeregfile_128x64[^"]*)"} $head -> note]} {
      fail "lib: $own_lib does not say that it rests on the SRAM's typical-only view"
    } elseif {$corner ne "typ" && ![string match estimate* $note]} {
      fail "lib: $own_lib is not marked as an estimate"
    } else {
      pass "lib: $corner comment '$note'"
    }
  }
}

# libraries of each corner, with the delivered tile under the top
define_corners {*}$corners
set process [dict create slow SS typ TT fast FF]
set corner_libs [dict create]
foreach corner $corners {
  set before [get_libs -quiet *]
  set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_[dict get $process $corner]_nldm_2\[12\]*.lib*]]
  if {$level eq "nzc"} {
    lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib [view [list lib $corner]]
    set libs [lreplace $libs end end $handoff/nzc_tile/nzc_tile_$corner.lib]
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      fail "lib: $lib is missing"
      continue
    }
    read_liberty -corner $corner $lib
  }
  dict set corner_libs $corner [lmap library [get_libs -quiet *] {
    if {$library in $before} { continue }
    set library
  }]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {}
if {$level eq "nzc"} {
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {[file exists $handoff/nzc_tile/nzc_tile.lef]} {
    read_lef $handoff/nzc_tile/nzc_tile.lef
  } else {
    fail "lef: $handoff/nzc_tile/nzc_tile.lef is missing"
  }
  set macros {nzc_tile fakeregfile_128x64}
}

# netlist
set netlist [view {verilog -}]
if {$netlist eq ""} {
  puts "check_handoff: [llength $failures] failures"
  exit 1
}
read_verilog $netlist
set text [capture link "link_design $level"]
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
  fail "link: $line"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "link: no design $level"
  puts "check_handoff: [llength $failures] failures"
  exit 1
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set missing {}
foreach master [dict keys $masters] {
  foreach corner $corners {
    set found 0
    foreach library [dict get $corner_libs $corner] {
      if {[$library find_liberty_cell $master] ne "NULL"} { set found 1 }
    }
    if {!$found} { lappend missing "$master/$corner" }
  }
}
if {$missing ne ""} {
  fail "link: [llength $missing] masters without a Liberty cell at their corner ([lrange $missing 0 9])"
} else {
  pass "link: [llength [$block getInsts]] instances of [dict size $masters] masters, each in every corner's Liberty"
}

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach name {scan_en scan_in[0] scan_out[0]} {
  if {[lsearch -exact $ports $name] < 0} { fail "netlist: no port $name" }
}
if {$own_lef ne ""} {
  set signal_pins {}
  foreach pin $own_lef_pins {
    if {$pin ni {VDD VSS}} { lappend signal_pins $pin }
  }
  if {[compare_sets "ports" "LEF" $signal_pins "netlist" $ports]} {
    pass "ports: [llength $ports] ports of the netlist alike in its LEF"
  }
}

# pins of each macro: LEF, every corner's Liberty, and every instance's connections
foreach macro $macros {
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} {
    fail "lef: no macro $macro"
    continue
  }
  set lef_signals [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    $mterm getName
  }]]
  foreach cell [get_lib_cells */$macro] {
    set library [get_name [get_property $cell library]]
    set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set lib_signals [lsort [lmap name $names {
      if {$name in {VDD VSS} || [lsearch -glob $names "$name\\\[*"] >= 0} { continue }
      set name
    }]]
    if {[compare_sets "pins $macro" LEF $lef_signals "Liberty $library" $lib_signals]} {
      pass "pins: [llength $lef_signals] signal pins of $macro alike in its LEF and $library"
    }
  }
  set count [dict get $masters $macro]
  set floating {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$floating ne ""} {
    puts "check_handoff: note [llength $floating] unconnected pins on $count instances of $macro ([lrange $floating 0 9])"
  }
  pass "link: $count instances of $macro linked"
}

# parasitics of each corner
foreach corner $corners {
  set spef [view [list spef $corner]]
  if {$spef eq ""} { continue }
  set before [llength $failures]
  set text [capture "spef $corner" "read_spef -name $corner -corner $corner $spef"]
  if {[llength $failures] > $before} { continue }
  if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    fail "spef $corner: $line"
  }
  set text [capture "spef $corner" "report_parasitic_annotation -name $corner -report_unannotated" 0]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "spef $corner: report_parasitic_annotation gave no count"
    continue
  }
  # The outputs of the clock tree's dummy loads and of the spare gates drive no net, and
  # an unused input port drives a net with no load and no wire, so none has parasitics to
  # annotate. They are left out and counted, and every other unannotated driver fails.
  set unannotated_nets {}
  set no_net 0
  set unloaded {}
  set listing [lindex [regexp -inline {unannotated drivers\.(.*)Found} $text] 1]
  foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} { continue }
    set term [$block findITerm $driver]
    if {$term eq "NULL"} { set term [$block findBTerm $driver] }
    if {$term eq "NULL"} {
      lappend unannotated_nets $driver
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      incr no_net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1 && [$net getWire] eq "NULL"} {
      lappend unloaded $driver
    } else {
      lappend unannotated_nets $driver
    }
  }
  if {$unannotated != [llength $unannotated_nets] + $no_net + [llength $unloaded]} {
    fail "spef $corner: $unannotated unannotated drivers reported, [expr {[llength $unannotated_nets] + $no_net + [llength $unloaded]}] read"
  } elseif {$unannotated_nets ne "" || $partial != 0} {
    fail "spef $corner: [llength $unannotated_nets] unannotated nets ([lrange $unannotated_nets 0 9]),\
      $partial partially unannotated"
  } else {
    pass "spef $corner: every net annotated, $no_net drivers of no net and [llength $unloaded] unloaded ports left out"
    if {$unloaded ne ""} { puts "check_handoff: note unloaded ports: [lsort -dictionary $unloaded]" }
  }
}

# Clock insertion delay of each view against the routed design at its corner, each
# corner in a session of its own. The tile's own tree counts through its clock tree
# paths. 5 ps is about 1% of the insertion delay: the two
# figures come from the same netlist and extraction, so they differ by SPEF rounding
# alone, while a dropped tile tree, a corner mix-up or a derate moves them by 15 ps or more.
proc clock_tree_paths {file} {
  set paths {}
  set pin ""
  set side ""
  foreach line [read_lines $file] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set side "" }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set side "" }
    regexp {timing_sense\s*:\s*(\w+)\s*;} $line -> sense
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side
    regexp {^\s*cell_(rise|fall)} $line -> table
    if {$side ne "" && [regexp {values\(\s*"\s*(-?[0-9.eE+-]+)\s*"\s*\)} $line -> value]} {
      set to $table
      set from [expr {$sense eq "negative_unate" ? [dict get {rise fall fall rise} $to] : $to}]
      dict set paths $pin "$from $to" $side $value
    }
  }
  return $paths
}

set clock_edge [dict get {nzc 10 nzc_tile 25} $level]
set latency_tolerance 5.0
set view_paths {}
foreach corner $corners {
  set own_lib [view [list lib $corner]]
  if {$own_lib eq ""} { continue }
  set paths [clock_tree_paths $own_lib]
  if {![dict size $paths]} {
    fail "clock $corner: $own_lib has no clock tree path"
    continue
  }
  dict set view_paths $corner $paths
}
set clock_pins [lsort -unique [concat {*}[lmap {corner paths} $view_paths { dict keys $paths }]]]
foreach corner [dict keys $view_paths] {
  if {[view {verilog -}] eq "" || [view [list spef $corner]] eq ""} { continue }
  set log $handoff/check_${level}_latency_$corner.log
  set ::env(CHECK_LATENCY_CORNER) $corner
  set ::env(CHECK_NETLIST) [view {verilog -}]
  set ::env(CHECK_SPEF) [view [list spef $corner]]
  set ::env(CHECK_CLOCK_PINS) $clock_pins
  set ::env(CHECK_CLOCK_EDGE) $clock_edge
  set status [catch {
    exec timeout 1800 openroad -no_init -threads [ord::thread_count] -exit $::check_script > $log 2>@1
  } message]
  unset ::env(CHECK_LATENCY_CORNER) ::env(CHECK_NETLIST) ::env(CHECK_SPEF) ::env(CHECK_CLOCK_PINS) ::env(CHECK_CLOCK_EDGE)
  set routed {}
  foreach line [read_lines $log] {
    if {[regexp {^check_handoff: latency (\S+) (rise|fall) (rise|fall) (\S+) (\S+)$} $line -> clock from to early late]} {
      dict set routed $clock "$from $to" [dict create min $early max $late]
    }
  }
  if {$status || ![dict size $routed]} {
    fail "clock $corner: latency session ended with '$message' and [dict size $routed] clocks, see $log"
    continue
  }

  set before [llength $failures]
  set figures {}
  dict for {pin edges} [dict get $view_paths $corner] {
    dict for {edge sides} $edges {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        fail "clock $corner: $pin ($edge) lacks a min or a max clock tree path"
        continue
      }
      set view_min [dict get $sides min]
      set view_max [dict get $sides max]
      if {$view_min > $view_max} {
        fail "clock $corner: $pin ($edge) min_clock_tree_path [format %.2f $view_min] ps exceeds max_clock_tree_path [format %.2f $view_max] ps"
      }
      if {![dict exists $routed $pin $edge]} {
        fail "clock $corner: no routed latency of $pin ($edge)"
        continue
      }
      foreach side {min max} view_value [list $view_min $view_max] {
        set routed_value [dict get $routed $pin $edge $side]
        if {abs($view_value - $routed_value) > $latency_tolerance} {
          fail "clock $corner: $pin ($edge) ${side}_clock_tree_path [format %.2f $view_value] ps,\
            routed [format %.2f $routed_value] ps, more than $latency_tolerance ps apart"
        }
      }
      if {[lindex $edge 0] eq "rise"} {
        lappend figures [format "%s %.2f to %.2f ps (routed %.2f to %.2f)" $pin $view_min $view_max \
                           [dict get $routed $pin $edge min] [dict get $routed $pin $edge max]]
      }
    }
  }
  if {[llength $failures] == $before} {
    pass "clock $corner: clock tree paths within $latency_tolerance ps of the routed insertion delay, [join $figures {, }]"
  }
}

# constraints of each mode, read on the annotated netlist
set_propagated_clock [all_clocks]
foreach mode {func shift} {
  set sdc [view [list sdc $mode]]
  if {$sdc eq ""} { continue }
  set before [llength $failures]
  set text [capture "sdc $mode" "read_sdc $sdc"]
  if {[llength $failures] > $before} { continue }
  set unmatched [regexp -all -line -inline {^.*(not found|WARNING|ERROR).*$} $text]
  if {$unmatched ne ""} {
    fail "sdc $mode: [lindex $unmatched 0]"
  } elseif {[llength [all_clocks]] == 0} {
    fail "sdc $mode: no clock defined"
  } else {
    pass "sdc $mode: read with [llength [all_clocks]] clocks and no unmatched name"
  }
  if {$mode eq "func"} {
    foreach corner $corners {
      puts "check_handoff: clock latency at $corner, mode func"
      report_clock_latency -scenes $corner
    }
  }
}

puts "check_handoff: $level [llength $failures] failures"
exit [expr {[llength $failures] != 0}]
