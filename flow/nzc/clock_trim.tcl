# The delay stages at the tile clock pins are first sized on placement estimates, which
# put the tile pins of route 3 within 42 ps of each other while the routed top read
# 374 to 467 ps. Ahead of the flow's global route, a trial global route times the tile
# pins, and each pin gains or loses whole stages. The flow's own global route and its
# repairs then see the trimmed tree.
set block [ord::get_db_block]
set ::nzc_delay_count 1000
source $::env(PROJECT_ROOT)/flow/nzc/clock_stages.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set tile_insertion [tile_insertion $::env(TILE_VIEWS)/nzc_tile_slow.lib]
set tiles [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nzc_tile"} continue
  $inst getName
}]]

# The buffer that drives a tile's clock pin alone is its stage, whether the placement
# step or the tree builder put it there.
proc pin_stage {block name} {
  set net [[[$block findInst $name] findITerm clk] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} { return "" }
  if {![string match BUFx*_ASAP7_75t_* [[$driver getMaster] getName]]} { return "" }
  return $driver
}

# A late pin keeps its own stage, so that its edge stays sharp: the route-4 top removed
# u_tile4's only stage and its pin, left on an 86 um leaf wire, read 232 ps of clock slew
# at TT. A late pin instead loses the buffer ahead of its stage where that buffer drives
# the stage alone. Feeding the stage from the net one level earlier has no resizer
# command, and both ways of making it by hand (inside the round's incremental global
# route, and after it with a fresh global route) stopped a later resizer edit with
# EST-0104, so a pin whose stage shares its driver is left to the late-tile step below.
proc earlier_move {block name} {
  set stage [pin_stage $block $name]
  if {$stage eq ""} { return "" }
  set net [[$stage findITerm A] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { return "" }
  if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
  if {$loads != 1} { return "" }
  # the long-net repeaters of the tree step stay, or the stage hangs on the long wire again
  if {[string match {*_rep[0-9]*} [$driver getName]] || [string match {*_half[0-9]*} [$driver getName]]} { return "" }
  return [list remove $driver]
}

# Removals go through the resizer, so that the estimated parasitics follow the netlist
# (stages destroyed in the database left EST-0104 at the flow's next repair). remove_buffers
# with no match would strip every buffer, so the name is checked.
proc remove_stage {stage} {
  set cells [get_cells -quiet [$stage getName]]
  if {[llength $cells] != 1} { utl::error FLW 982 "no delay stage [$stage getName]" }
  remove_buffers $cells
}

proc add_stage {block master_name tile} {
  lassign [[[$block findInst $tile] findITerm clk] getAvgXY] found x y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master_name -load_pins [get_pins $tile/clk] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_delay_$::nzc_delay_count -net_name clock_delay_net_$::nzc_delay_count
  incr ::nzc_delay_count
  [[[$block findInst $tile] findITerm clk] getNet] setSigType CLOCK
}

# insert_buffer legalizes through the detailed placer, which crashes (signal 8 in
# pointOffMacro) until it has been run once in the session
detailed_placement
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]

set stage_delay 31.0
set moved [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -global_routing
  set target [expr {[mean_clock_arrival clk slow] - $tile_insertion}]
  set moves {}
  foreach name $tiles {
    set error [expr {[pin_arrival $name/clk] - $target}]
    utl::info FLW 980 "round $round $name/clk: arrival [format %.1f [pin_arrival $name/clk]] ps against [format %.1f $target] ps"
    set last [expr {[dict exists $moved $name] ? [dict get $moved $name] : ""}]
    if {$error > 0.55 * $stage_delay && $last ne "add"} {
      set move [earlier_move $block $name]
      if {$move ne ""} {
        lappend moves [list $name remove $move]
      } else {
        utl::warn FLW 983 "$name/clk: late by [format %.1f $error] ps with no earlier tap"
      }
    } elseif {$error < -0.55 * $stage_delay && $last ne "remove"} {
      lappend moves [list $name add]
    }
  }
  if {![llength $moves]} break

  global_route -start_incremental
  foreach move $moves {
    lassign $move name action edit
    dict set moved $name $action
    if {$action eq "remove"} {
      utl::info FLW 985 "$name/clk: [lindex $edit 0] [[lindex $edit 1] getName]"
      remove_stage [lindex $edit 1]
    } else {
      add_stage $block BUFx8_ASAP7_75t_R $name
    }
  }
  detailed_placement
  global_route -end_incremental
}
utl::info FLW 981 "tile clock pins trimmed in [expr {min($round, 6)}] rounds"

# A tile that stays late with nothing left to take out pulls the channel's mean register
# clock towards it only by its own share, about a tenth. The other tiles are then aimed
# later by the lateness over 1.46, which leaves that tile and the top's registers about
# equally far from the channel's mean; stages are only added here.
estimate_parasitics -global_routing
set target [expr {[mean_clock_arrival clk slow] - $tile_insertion}]
set stuck 0.0
foreach name $tiles {
  set stuck [expr {max($stuck, [pin_arrival $name/clk] - $target)}]
}
if {$stuck > 0.55 * $stage_delay} {
  set shift [expr {$stuck / 1.46}]
  utl::info FLW 984 "the latest tile pin is [format %.1f $stuck] ps late, the others aimed [format %.1f $shift] ps later"
  for {set round 1} {$round <= 3} {incr round} {
    set late_target [expr {[mean_clock_arrival clk slow] - $tile_insertion + $shift}]
    set moves {}
    foreach name $tiles {
      set error [expr {[pin_arrival $name/clk] - $late_target}]
      utl::info FLW 980 "late round $round $name/clk: arrival [format %.1f [pin_arrival $name/clk]] ps against [format %.1f $late_target] ps"
      if {$error < -0.55 * $stage_delay} { lappend moves $name }
    }
    if {![llength $moves]} break
    global_route -start_incremental
    foreach name $moves {
      add_stage $block BUFx8_ASAP7_75t_R $name
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

