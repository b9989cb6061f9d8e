# Run by sta -no_init -exit from the project's root, one corner a session, with the
# settings in CLOCK_SLEW_* environment variables. The limit holds at TT, so the TT
# session runs last, reads the tables of the SS and FF sessions and gives the verdict.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_slew: $name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "clock_slew: $path cannot be read" }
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
  # the SRAM has a typical view only, which every corner uses
  lappend files [readable $folder/fakeregfile_128x64.lib]
  return $files
}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [$pin instance]
  switch [get_property $inst ref_name] {
    nzc_tile { return tile }
    fakeregfile_128x64 { return sram }
  }
  if {[get_property $pin is_register_clock]} { return register }
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
  return gate
}

# worst rising or falling slew of the late analysis, 0 where the pin has none
proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew $edge max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
  }
  return [sta::time_sta_ui $worst]
}

proc drives_a_load {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} { $pins next; incr count }
  $pins finish
  return [expr {$count > 1}]
}

proc read_table {path} {
  set rows {}
  set file [open [readable $path]]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name class clocks slew
    dict set rows $name [list $class $slew]
  }
  close $file
  return $rows
}

proc clock_slew {} {
  set corner [setting CLOCK_SLEW_CORNER]
  if {$corner ni {TT SS FF}} { error "clock_slew: CLOCK_SLEW_CORNER must be TT, SS or FF" }
  set folder [setting CLOCK_SLEW_DIR]

  # design
  foreach path [libraries $corner] { read_liberty $path }
  read_liberty [readable [setting CLOCK_SLEW_TILE_VIEW]]
  read_verilog [readable [setting CLOCK_SLEW_NETLIST]]
  link_design nzc
  set tiles [get_cells -quiet -filter "ref_name == nzc_tile" -hierarchical *]
  set srams [get_cells -quiet -filter "ref_name == fakeregfile_128x64" -hierarchical *]
  if {[llength $tiles] != 8 || [llength $srams] != 4} {
    error "clock_slew: [llength $tiles] nzc_tile and [llength $srams] fakeregfile_128x64 instances linked, 8 and 4 expected"
  }

  read_spef [readable [setting CLOCK_SLEW_SPEF]]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  # the report escapes the brackets of bus and generate names
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated [string map {\\ {}} $name] 1 }
  }

  # Ideal clocks carry the ideal transition down the whole tree, so every clock is propagated.
  set ::clock_tree_built 1
  read_sdc [readable constraints/nzc_func.sdc]
  set_propagated_clock [all_clocks]

  if {[info exists ::env(CLOCK_SLEW_PLANT)] && $::env(CLOCK_SLEW_PLANT) ne ""} {
    source [readable $::env(CLOCK_SLEW_PLANT)]
    puts "clock_slew: $corner PLANTED fault from $::env(CLOCK_SLEW_PLANT)"
  }
  sta::find_timing

  # every pin that a clock reaches, from the ports down to the register and macro clock pins
  set tree {}
  foreach pin [concat [lmap port [get_ports *] { sta::get_port_pin $port }] [get_pins -hierarchical *]] {
    if {![sta::is_clock $pin]} continue
    dict set tree [get_full_name $pin] $pin
  }
  if {![dict size $tree]} { error "clock_slew: no pin is reached by a clock" }

  # the clock pins of every register and macro must be on a tree
  set off_tree {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $tree [get_full_name $pin]]} { lappend off_tree [get_full_name $pin] }
  }
  foreach inst [concat $tiles $srams] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock] && ![dict exists $tree [get_full_name $pin]]} { lappend off_tree [get_full_name $pin] }
    }
  }
  if {[llength $off_tree]} {
    error "clock_slew: [llength $off_tree] register or macro clock pins on no clock tree, first [lindex [lsort $off_tree] 0]"
  }

  # slew of each tree pin
  set rows {}
  set bare {}
  set no_slew {}
  set per_clock {}
  dict for {name pin} $tree {
    if {[$pin is_driver] && [dict exists $unannotated $name] && [drives_a_load $pin]} { lappend bare $name }
    set slew [pin_slew $pin]
    if {$slew <= 0} { lappend no_slew $name }
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    foreach clock $clocks { dict incr per_clock $clock }
    set clocks [join $clocks ,]
    lappend rows [list $name [pin_class $pin] $clocks $slew]
  }
  if {[llength $bare]} { error "clock_slew: [llength $bare] clock nets have no parasitics, first driven by [lindex [lsort $bare] 0]" }
  if {[llength $no_slew]} { error "clock_slew: [llength $no_slew] tree pins have no slew, first [lindex [lsort $no_slew] 0]" }
  foreach clock {clk axi_clk} {
    if {![dict exists $per_clock $clock]} { error "clock_slew: clock $clock reaches no pin" }
  }

  set file [open $folder/$corner.tsv w]
  puts $file [join {pin class clocks slew_ps} \t]
  foreach row [lsort -index 0 $rows] { puts $file [join [lreplace $row 3 3 [format %.2f [lindex $row 3]]] \t] }
  close $file
  set worst [lindex [lsort -real -decreasing -index 3 $rows] 0]
  set note [expr {$corner eq "TT" ? "" : ", SRAM on its typical view"}]
  puts [format "clock_slew: %s %d tree pins (clk %d, axi_clk %d), worst %.2f ps at %s (%s)%s" \
          $corner [llength $rows] [dict get $per_clock clk] [dict get $per_clock axi_clk] \
          [lindex $worst 3] [lindex $worst 0] [lindex $worst 1] $note]
  if {$corner ne "TT"} { return 0 }

  # TT judges, with the SS and FF slews beside
  set corners {TT SS FF}
  set tables [dict create TT [read_table $folder/TT.tsv]]
  foreach other {SS FF} {
    set table [read_table $folder/$other.tsv]
    set missing [lmap name [dict keys [dict get $tables TT]] { if {[dict exists $table $name]} continue; set name }]
    if {[llength $missing] || [dict size $table] != [dict size [dict get $tables TT]]} {
      error "clock_slew: the $other table does not list the same pins as TT ([dict size $table] against [dict size [dict get $tables TT]])"
    }
    dict set tables $other $table
  }

  set limit 60.0
  set limit_note ""
  if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
    set limit $::env(CLOCK_SLEW_LIMIT_PS)
    if {![string is double -strict $limit] || $limit <= 0} { error "clock_slew: CLOCK_SLEW_LIMIT_PS must be a positive number of ps" }
    set limit_note " from CLOCK_SLEW_LIMIT_PS"
  }
  set merged {}
  set over 0
  set by_class {}
  foreach row $rows {
    lassign $row name class clocks
    set slews [lmap each $corners { lindex [dict get $tables $each $name] 1 }]
    lappend merged [list $name $class $clocks {*}$slews]
    dict lappend by_class $class [list $name {*}$slews]
    if {[lindex $slews 0] > $limit} { incr over }
  }
  set merged [lsort -real -decreasing -index 3 $merged]

  set file [open $folder/clock_slew.tsv w]
  puts $file [join {pin class clocks tt_ps ss_ps ff_ps} \t]
  foreach row $merged { puts $file [join $row \t] }
  close $file

  puts "\nClock tree pins with the largest slew at TT"
  puts [format "%8s %8s %8s  %-8s %-7s %s" TT_ps SS_ps FF_ps class clocks pin]
  foreach row [lrange $merged 0 19] {
    lassign $row name class clocks typical slow fast
    puts [format "%8.2f %8.2f %8.2f  %-8s %-7s %s" $typical $slow $fast $class $clocks $name]
  }
  puts ""

  foreach class {port buffer gate register sram tile} {
    if {![dict exists $by_class $class]} {
      if {$class ne "gate"} { error "clock_slew: no $class pin on the clock trees" }
      continue
    }
    set entries [dict get $by_class $class]
    set parts {}
    foreach each $corners index {1 2 3} {
      set top [lindex [lsort -real -decreasing -index $index $entries] 0]
      lappend parts [format "%s %.2f ps at %s" $each [lindex $top $index] [lindex $top 0]]
    }
    puts [format "clock_slew: %-8s %5d pins, worst %s" $class [llength $entries] [join $parts {, }]]
  }

  lassign [lindex $merged 0] name class -> typical slow fast
  set verdict [expr {$over ? "VIOLATED, $over over" : "met"}]
  puts [format "clock_slew: TT limit %.2f ps%s, %d pins, worst %.2f ps at %s (%s, SS %.2f ps, FF %.2f ps), %s" \
          $limit $limit_note [llength $merged] $typical $name $class $slow $fast $verdict]
  return [expr {$over > 0}]
}

if {[catch {clock_slew} violated]} {
  puts stderr $::errorInfo
  puts "clock_slew: FAILED to run"
  exit 2
}
if {$violated} { exit 1 }
exit 0
