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
utl::info FLW 973 "[llength $::nzc_sram_clock_pins] SRAM clock pins joined to the register tree"

source $::env(PROJECT_ROOT)/flow/scripts/post_cts.tcl
