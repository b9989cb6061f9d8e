# Swaps LVT and SLVT cells back to a slower flavour of the same footprint where the
# setup slack through the cell stays above a margin. Run by openroad -exit; every
# setting comes from the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "recover_leakage: $name is not set"
}

proc corner_libraries {corner} {
  set folder [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      lappend files $folder/asap7sc7p5t_$name
    }
  }
  return $files
}

proc timing_summary {label} {
  # After thousands of swaps the incremental worst slack can be stale, so every delay is
  # computed again first.
  sta::delays_invalid
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> flavour]} { dict incr counts $flavour }
  }
  puts [format "recover_leakage: %-6s setup WNS %8.2f ps  TNS %10.2f ps (SS)  hold WNS %7.2f ps (FF)  R %d  L %d  SL %d" \
          $label $setup $tns $hold [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
  return [list $setup $hold]
}

# worst slack through the cell's outputs, over both corners
proc cell_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack ne ""} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Swapping drops the estimated wires of the cell's nets, so placement estimates are made
# again after each batch. Extracted parasitics are kept as read.
proc update_wires {} {
  if {$::parasitics eq "placement"} { estimate_parasitics -placement }
}

# endpoint and slack of each path under the limit
proc tight_endpoints {side limit} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

# Paths that were under the limit must not get worse, and no new ones may appear. A swap
# can hurt a path that does not pass through the cell, by the load that its input puts
# on a net of the path, or by a slower edge at a side input of a cell on the path, since
# the timer carries the worst input slew to the output. The swapped loads of every net of
# such a path and the swapped drivers of its cells' other inputs go back.
proc restore_swap {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::swapped_from $name]} { return 0 }
  [sta::sta_to_db_inst $inst] swapMaster [dict get $::swapped_from $name]
  dict unset ::swapped_from $name
  return 1
}

proc restore_hurt_paths {side limit before} {
  set restored 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $before $endpoint] && [get_property $path slack] >= [dict get $before $endpoint] - 0.01} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [$pin net]
      if {$net ne "NULL"} {
        foreach load [get_pins -quiet -of_objects $net] {
          incr restored [restore_swap [$load instance]]
        }
      }
      if {[get_property $pin direction] ne "input"} continue
      foreach side_input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
        set side_net [$side_input net]
        if {$side_net eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects $side_net -filter "direction == output"] {
          incr restored [restore_swap [$driver instance]]
        }
      }
    }
  }
  return $restored
}

proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  return [sta::redirect_string_end]
}

proc on_clock {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

set margin [setting RECOVER_MARGIN 20]
set out [setting RECOVER_OUT]

# libraries by corner
define_corners slow fast
foreach path [corner_libraries SS] { read_liberty -corner slow $path }
foreach path [setting RECOVER_SLOW_MACRO_LIBS none] { if {$path ne "none"} { read_liberty -corner slow $path } }
foreach path [corner_libraries FF] { read_liberty -corner fast $path }
foreach path [setting RECOVER_FAST_MACRO_LIBS none] { if {$path ne "none"} { read_liberty -corner fast $path } }

read_db [setting RECOVER_ODB]

# constraints
switch [setting RECOVER_CLOCKS] {
  ideal {}
  propagated { set ::clock_tree_built 1 }
  default { error "recover_leakage: RECOVER_CLOCKS must be ideal or propagated" }
}
read_sdc [setting RECOVER_SDC]

# parasitics
set parasitics [setting RECOVER_PARASITICS]
switch $parasitics {
  placement {
    source [setting RECOVER_LAYER_RC]
    estimate_parasitics -placement
  }
  spef {
    read_spef -corner slow [setting RECOVER_SPEF_SLOW]
    read_spef -corner fast [setting RECOVER_SPEF_FAST]
  }
  default { error "recover_leakage: RECOVER_PARASITICS must be placement or spef" }
}

lassign [timing_summary before] setup_before hold_before
set annotation_before [annotation]
set hold_floor [expr {min($hold_before, 0.0)}]
set setup_tight [tight_endpoints max $margin]
set hold_tight [tight_endpoints min 0]

# candidates
set candidates {}
set flavour_of [dict create]
foreach inst [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> flavour]} {
    dict set flavour_of [get_full_name $inst] $flavour
  } else {
    dict set flavour_of [get_full_name $inst] -
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $inst ref_name] -> function flavour]} continue
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch] || [on_clock $inst]} continue
  set slack [cell_slack $inst max]
  if {$slack < $margin} continue
  lappend candidates [list $slack $inst $function $flavour]
}
puts "recover_leakage: [llength $candidates] LVT and SLVT cells with more than $margin ps of setup slack"

# All candidates are swapped together, and those whose setup slack then falls under the
# margin, or whose hold slack falls under its floor, go back one flavour and are tried
# again. Incremental estimates of single nets proved unreliable, so wires are estimated
# again for the whole block after each batch.
set db [ord::get_db]
set pending {}
foreach candidate $candidates {
  lassign $candidate slack inst function flavour
  set db_inst [sta::sta_to_db_inst $inst]
  set original [$db_inst getMaster]
  set targets {}
  foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
    set master [$db findMaster ${function}_ASAP7_75t_$target]
    if {$master eq "NULL" || [$master getWidth] != [$original getWidth] || [$master getHeight] != [$original getHeight]} continue
    lappend targets $master
  }
  if {[llength $targets]} { lappend pending [list $inst $db_inst $original [cell_slack $inst min] $targets] }
}

for {set round 1} {[llength $pending] && $round <= 4} {incr round} {
  foreach item $pending {
    lassign $item inst db_inst original hold targets
    $db_inst swapMaster [lindex $targets 0]
  }
  update_wires
  set retry {}
  set kept 0
  foreach item $pending {
    lassign $item inst db_inst original hold targets
    if {[cell_slack $inst max] >= $margin && [cell_slack $inst min] >= min($hold, $hold_floor)} {
      incr kept
      continue
    }
    $db_inst swapMaster $original
    if {[llength $targets] > 1} { lappend retry [list $inst $db_inst $original $hold [lrange $targets 1 end]] }
  }
  update_wires
  puts "recover_leakage: round $round kept $kept of [llength $pending] swaps"
  set pending $retry
}

set swapped_from [dict create]
foreach item $candidates {
  set inst [lindex $item 1]
  set db_inst [sta::sta_to_db_inst $inst]
  if {![string match *_ASAP7_75t_[lindex $item 3] [[$db_inst getMaster] getName]]} {
    dict set swapped_from [get_full_name $inst] [$db findMaster [lindex $item 2]_ASAP7_75t_[lindex $item 3]]
  }
}
for {set round 1} {$round <= 10} {incr round} {
  set restored [expr {[restore_hurt_paths max $margin $setup_tight] + [restore_hurt_paths min 0 $hold_tight]}]
  if {!$restored} break
  update_wires
  puts "recover_leakage: $restored swaps taken back on paths that got worse"
}

set swapped [dict create]
foreach inst [get_cells *] {
  set before [dict get $flavour_of [get_full_name $inst]]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> now]} continue
  if {$before ne $now} { dict incr swapped "$before to $now" }
}
dict for {move count} $swapped { puts "recover_leakage: $move, $count cells" }

lassign [timing_summary after] setup_after hold_after
if {[annotation] ne $annotation_before} {
  error "recover_leakage: the swaps changed the parasitic annotation\n$annotation_before\n[annotation]"
}
if {$setup_after < min($setup_before, $margin) - 0.01 || $hold_after < min($hold_before, 0.0) - 0.01} {
  error "recover_leakage: timing got worse (setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps)"
}

write_db $out
