# Each held SRAM clock pin joins the leaf net of the nearest flop whose clock passes no gate.
set block [ord::get_db_block]

# The tree can be hundreds of buffers deep where it is balanced against a tile's latency.
proc ungated_root {net} {
  for {set depth 0} {$depth < 10000} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match {*BUF*} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] [list $net [ungated_root $net] [$inst getLocation]]
}

foreach held $::nzc_sram_clock_pins {
  lassign $held name pin root
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best "NULL"
  set best_distance inf
  dict for {leaf entry} $leaves {
    lassign $entry net leaf_root location
    if {$leaf_root ne $root} continue
    lassign $location sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 972 "no ungated flop on $root for $name/$pin"
  }
  $iterm connect $best
}
# Each SRAM's two clock pins then move to a buffer of their own, a copy of the leaf's
# driver fed from the same net and placed at the rclk pin. On route 9 the leaf that also
# carried u_bank0_low's rclk and wclk read 62.3 ps at its far flops at TT behind a BUFx24;
# on route 9's placement the trial put that leaf at 15.2 ps behind a BUFx8.
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set leaf [[$inst findITerm rclk] getNet]
  set driver ""
  foreach other [$leaf getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
  if {$driver eq ""} { utl::error FLW 979 "no driver on the clock leaf of [$inst getName]" }
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_sram$sram_count]
  set output [odb::dbNet_create $block [$leaf getName]_sram$sram_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $output
  }
  incr sram_count
}
utl::info FLW 973 "[llength $::nzc_sram_clock_pins] SRAM clock pins joined to the register tree, $sram_count SRAMs on buffers of their own"

# Each clock port drives a buffer placed at the port alone. On route 10 the clk port drove
# 76 um of wire to the tree's first repeater, whose input read 65.8 ps at TT behind the
# BUFx2 that the constraints put at the port.
foreach port_name {clk axi_clk} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${port_name}_port_buffer]
  set output [odb::dbNet_create $block ${port_name}_port_net]
  $output setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# clock balance between clk, axi_clk and the tiles
# The tree builder balances each clock alone and treats a tile's insertion delay only
# roughly, so axi_clk came out about 420 ps ahead of clk and the tiles' flops about
# 120 ps ahead of the top's. Buffers are added at the axi_clk root and at each tile's
# clock pin until they meet the mean arrival of clk at the slow corner, so that hold
# repair only carries the remaining skew.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set ::nzc_delay_count 0
source $::env(PROJECT_ROOT)/flow/nzc/clock_stages.tcl

set target [mean_clock_arrival clk slow]
set stage 15.0

set axi_port [$block findBTerm axi_clk]
for {set count 0} {$count < 60} {incr count} {
  if {[mean_clock_arrival axi_clk slow] > $target - $stage / 2} break
  delay_stage $block $delay_master [lmap iterm [[$axi_port getNet] getITerms] { set iterm }]
  estimate_parasitics -placement
}
utl::info FLW 974 "axi_clk: $count delay buffers at the root, mean arrival [format %.1f [mean_clock_arrival axi_clk slow]] ps against [format %.1f $target] ps"

set tile_target [expr {$target - [tile_insertion $::env(TILE_VIEWS)/nzc_tile_slow.lib]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nzc_tile"} continue
  set name [$inst getName]
  # Every tile pin keeps at least one stage of its own, placed at the pin: without it the
  # pin of u_tile4 hung on an 86 um leaf wire and read 232 ps of clock slew at TT.
  for {set count 0} {$count < 30} {incr count} {
    if {$count > 0 && [pin_arrival $name/clk] > $tile_target - $stage / 2} break
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    delay_stage $block $delay_master [list $pin] [list $x $y]
    estimate_parasitics -placement
  }
  utl::info FLW 975 "$name/clk: $count delay buffers, arrival [format %.1f [pin_arrival $name/clk]] ps against [format %.1f $tile_target] ps"
}

# The tree builder leaves a few register leaves spread along the hub (12 flops over 48 um,
# where the median leaf holds 10 over 7 um), and one of them read 66 ps of clock-pin slew
# at TT against 60 on the routed top. Halving each leaf over 30 um once still left halves
# of 6 flops over 33 to 47 um at 70 to 78 ps. Each leaf is therefore split along its
# longer side, the second half on a copy of its buffer fed from the same net, and the
# halves again, until no leaf spans more than 20 um between its sink pins (the SRAM clock
# pins that joined a leaf count by their own position).
proc leaf_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return [list $driver $sinks]
}

set split 0
set work {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *leaf* [$net getName]]} { lappend work $net }
}
set units [$block getDbUnitsPerMicron]
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  lassign [leaf_sinks $net] driver sinks
  if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 20 * $units} continue
  if {$split >= 4000} { utl::error FLW 978 "clock leaf split did not converge" }

  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$split]
  set output [odb::dbNet_create $block [$net getName]_split$split]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] inst [list $driver $buffer] {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
  foreach sink [lrange $sorted $half end] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $output
  }
  lappend work $net $output
  incr split
}
utl::info FLW 977 "$split clock leaf splits, none spans more than 20 um"
estimate_parasitics -placement

# Clock nets whose slowest input reads over a limit at the slow corner get a stronger
# driver, BUFx16f and then BUFx24. Leaves keep the 70 ps of route 5, at which no register
# clock pin read over 54.6 ps at TT in release 1.0, but the leaf that also carries an
# SRAM's clock pins read 61.1 ps behind a BUFx16f on route 8. A net whose loads are all
# buffers is held to 50 ps, because the register tree's second level, a BUFx12 into 21
# buffers over 83 um, read 72 ps at its far buffers at TT.
proc clock_net_slews {block} {
  # The timer is told first that the netlist changed, and every net is estimated again.
  # Without that, it kept reading slews from before the buffers and copies that the rounds
  # below add through the database: the loop halved 96 nets and ended with the register
  # tree's root, a BUFx8, read at 14 ps into twelve BUFx24 copies, which a fresh session
  # read at 155 ps at SS and the routed top at 94 ps at TT. sta::network_changed would
  # also do, but makes the SDC's second reading refuse its referenced input delays.
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  sta::delays_invalid
  set slews {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} { set inner 0 }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
      }
    }
    if {$driver ne ""} { lappend slews [list $driver $worst $inner] }
  }
  return $slews
}

set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach entry [clock_net_slews $block] {
    lassign $entry driver worst inner
    set master_name [[$driver getMaster] getName]
    if {$worst <= ($inner ? 50 : 70) || ![string match BUFx*_ASAP7_75t_* $master_name]} continue
    if {[string match BUFx16f_* $master_name]} {
      $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    } elseif {![string match BUFx24_* $master_name]} {
      $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    } else {
      continue
    }
    incr upsized
    incr changed
  }
  estimate_parasitics -placement
  if {!$changed} break
}
# A BUFx24 does not mend a long wire: on route 9 the net from the tree builder's repeater
# wire9610 to four tile delay stages at the corners of a 90 by 90 um square read 175.5 ps
# at TT at its far stage, and a BUFx24 into two leaf buffers 107 and 120 um away read up
# to 129.9 ps, both on the wire's resistance. Where a net stays over its limit behind a
# BUFx24, loads more than 50 um from the driver go, in groups within 20 um of each other,
# to a repeater of their own halfway to them; a net with only near loads is halved along
# its longer side with a copy of its driver, as the leaves are. The trim keeps these
# repeaters (their names end in _rep or _half).
# Halving a leaf adds a BUFx24 to the net above it, so the loop runs until a round changes
# nothing.
set repeated 0
set halved 0
set rounds 0
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  incr rounds
  foreach entry [clock_net_slews $block] {
    lassign $entry driver worst inner
    if {$worst <= ($inner ? 50 : 70)} continue
    set master_name [[$driver getMaster] getName]
    if {![string match BUFx*_ASAP7_75t_* $master_name]} continue
    if {![string match BUFx24_* $master_name]} {
      $driver swapMaster [[ord::get_db] findMaster [expr {[string match BUFx16f_* $master_name] ? "BUFx24_ASAP7_75t_R" : "BUFx16f_ASAP7_75t_R"}]]
      incr upsized
      incr changed
      continue
    }
    set net [[$driver findITerm Y] getNet]
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    lassign [leaf_sinks $net] unused sinks
    set far {}
    foreach sink $sinks {
      lassign $sink x y
      if {abs($x - $dx) + abs($y - $dy) > 50 * $units} { lappend far $sink }
    }
    if {[llength $far]} {
      while {[llength $far]} {
        lassign [lindex $far 0] sx sy
        set group {}
        set rest {}
        foreach sink $far {
          lassign $sink x y
          if {abs($x - $sx) + abs($y - $sy) <= 20 * $units} { lappend group $sink } else { lappend rest $sink }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          incr sum_x [lindex $sink 0]
          incr sum_y [lindex $sink 1]
        }
        set cx [expr {$sum_x / [llength $group]}]
        set cy [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] [$driver getName]_rep$repeated]
        set output [odb::dbNet_create $block [$net getName]_rep$repeated]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
        $buffer setPlacementStatus PLACED
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $output
        }
        incr repeated
      }
      incr changed
    } elseif {[llength $sinks] >= 4 && [[$driver findITerm A] getNet] ne "NULL"} {
      set xs [lmap sink $sinks { lindex $sink 0 }]
      set ys [lmap sink $sinks { lindex $sink 1 }]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
      set half [expr {[llength $sorted] / 2}]
      set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_half$halved]
      set output [odb::dbNet_create $block [$net getName]_half$halved]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $output
      foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] inst [list $driver $buffer] {
        set sum_x 0
        set sum_y 0
        foreach sink $part {
          incr sum_x [lindex $sink 0]
          incr sum_y [lindex $sink 1]
        }
        $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $inst setPlacementStatus PLACED
      }
      foreach sink [lrange $sorted $half end] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
      }
      incr halved
      incr changed
    }
  }
  estimate_parasitics -placement
  if {!$changed} break
}
if {$changed} { utl::error FLW 989 "long clock nets: still changing after $rounds rounds" }
utl::info FLW 986 "long clock nets: $repeated repeaters to far loads, $halved nets halved, in $rounds rounds"

# A split or halved net's copy is fed from its buffer's input, so a clock gate ahead of it
# drives every copy, and the repairs above mend buffers only. On a placement with spare
# cells, u_axi_slave.u_read_gate.u_icg (ICGx1) drove four halves up to 20 um away and read
# 341 ps at SS. A gate whose net reads over the leaf limit gets a buffer beside it that
# takes every load.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst <= 70 || [llength $loads] < 2} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] [$inst getName]_gate_buffer]
  set output [odb::dbNet_create $block [$net getName]_gate_buffer]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 987 "[$inst getName]: [llength $loads] loads at up to [format %.1f $worst] ps moved to a buffer beside the gate"
  incr gate_buffers
}
if {$gate_buffers} { estimate_parasitics -placement }

set worst_entry [lindex [lsort -real -decreasing -index 1 [clock_net_slews $block]] 0]
utl::info FLW 976 "$upsized clock buffers taken up for slew, worst clock input [format %.1f [lindex $worst_entry 1]] ps behind [[lindex $worst_entry 0] getName]"

source $::env(PROJECT_ROOT)/flow/scripts/post_cts.tcl

# A clock net that reaches a load more than 60 um from its driver is routed at twice the
# spacing on M2 to M7, at twice the width on M2 and M3 and at three times the width on M4
# to M7, where the deck forbids a width that is an even multiple of the minimum (M4.W.3 to
# M7.W.3). On top route 11 the repeater wire9588_rep6 had been put halfway to its load, on
# u_tile4, and legalisation moved it 38 um east after the repair above had timed it: its
# input read 65.6 ps at TT routed, over the clock trees' 60 ps (make clock-slew).
# Repairing it with more repeaters (top route 12, fixes 1 and 2) lengthened u_tile3's
# clock branch by two stages, left that tile 60.7 ps late after the trim and failed flat
# timing's port skew in release 1.3's first run. With double width on M2 to M7, the same
# tree read 37.4 ps there and the trim left no tile late (top route 12, build C), but
# sign-off's deck failed M4.W.3 and M5.W.3 at the ends of those wires, which run mostly on
# M4 and M5.
create_ndr -name CLK_LONG -width {M2:M3 *2 M4:M7 *3} -spacing {M2:M7 *2}
set long_ndr 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found dx dy
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$far > 60 * $units} {
    assign_ndr -ndr CLK_LONG -net [$net getName]
    incr long_ndr
  }
}
utl::info FLW 988 "$long_ndr clock nets with a load over 60 um from their driver routed at two or three times the width and twice the spacing"
