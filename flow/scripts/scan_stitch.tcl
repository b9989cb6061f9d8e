set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {4 * $row_height}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} break
    }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc serpentine {flops upward band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [lindex $flop 1] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc port_buffer {block master name location} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# free the scan outputs from their tie cells
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} break
    set upstream "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} { set upstream [$input getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend by_clock $clock [list $inst $centre]
}

# SCAN_CHAIN_PLAN holds a clock port, its chain count and its first port index for
# every clock. Each chain is a vertical strip of flops, walked up its west half and
# down its east half, so that both of its ends lie at the south edge.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set stitched 0
foreach {clock count first} $::env(SCAN_CHAIN_PLAN) {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 911 "no scan flops on clock $clock"
  }
  set flops [lsort -integer -index {1 0} [dict get $by_clock $clock]]
  set total [llength $flops]
  if {$total > $count * $::env(SCAN_CHAIN_LIMIT)} {
    utl::error FLW 912 "$total flops on $clock do not fit $count chains of $::env(SCAN_CHAIN_LIMIT)"
  }

  for {set strip 0} {$strip < $count} {incr strip} {
    set start [expr {$strip * $total / $count}]
    set end [expr {($strip + 1) * $total / $count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $members] / 2}]
    set chain [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] 1 $band_height] \
      [serpentine [lrange $members $half end] 0 $band_height]]

    set index [expr {$first + $strip}]
    set in_port [$block findBTerm $::env(SCAN_IN_PORT)\[$index\]]
    set out_port [$block findBTerm $::env(SCAN_OUT_PORT)\[$index\]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 913 "scan ports of chain $index not found"
    }

    # scan input through its port buffer
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_port_$index]
      $in_port connect $in_net
    }
    set in_buffer [port_buffer $block $buffer_master scan_in_buffer_$index [pin_location $in_port]]
    set link [odb::dbNet_create $block scan_chain_${index}_in]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $link

    # SDFH has only QN, so the data inverts at every link, which shift tolerates
    foreach flop $chain {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $link
      set link [[$inst findITerm QN] getNet]
    }

    # scan output through its port buffer
    release_port $out_port
    set out_net [odb::dbNet_create $block scan_out_port_$index]
    $out_port connect $out_net
    set out_buffer [port_buffer $block $buffer_master scan_out_buffer_$index [pin_location $out_port]]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net

    puts $report "chain $index clock $clock flops [llength $chain] first [[lindex $chain 0 0] getName] last [[lindex $chain end 0] getName]"
    utl::info FLW 914 "scan chain $index: clock $clock, [llength $chain] flops"
    incr stitched [llength $chain]
  }
  dict unset by_clock $clock
}
close $report

if {[dict size $by_clock]} {
  utl::error FLW 915 "scan flops on clocks outside the plan: [dict keys $by_clock]"
}
utl::info FLW 916 "scan stitch: $stitched flops in chains"
