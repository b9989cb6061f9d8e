# Repair may put buffers and inverters between two flops of a chain, so the trace
# follows them and counts the inverters into the chain's parity. At the top a chain
# passes through a tile, whose length and parity come from the tile database's table.

set failures {}
proc add_failure {message} {
  lappend ::failures $message
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
set limit $::env(SCAN_CHAIN_LIMIT)
set tile_master nzc_tile

# tile chains, index length parity
set tile_chains [dict create]
if {[info exists ::env(SCAN_TILE_TABLE)]} {
  set table [open $::env(SCAN_TILE_TABLE)]
  foreach line [split [read $table] \n] {
    if {[regexp {^(\d+) (\d+) (\d)} $line -> index length parity]} {
      dict set tile_chains $index [list $length $parity]
    }
  }
  close $table
}

proc scan_ports {block prefix} {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  return $ports
}

# Every chain element reachable from a net through buffers and inverters, each with
# the number of inverters passed. A chain net may also feed functional logic.
proc chain_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend loads [list port $index $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst $iterm $inversions]
      } elseif {$master eq $::tile_master && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend loads [list tile $inst $index $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set step [expr {$kind eq "INV" ? 1 : 0}]
        lappend pending [list $next [expr {$inversions + $step}]]
      }
    }
  }
  return $loads
}

set in_ports [scan_ports $block scan_in]
set out_ports [scan_ports $block scan_out]
if {[dict size $in_ports] == 0 || [dict size $in_ports] != [dict size $out_ports]} {
  add_failure "scan ports: [dict size $in_ports] inputs, [dict size $out_ports] outputs"
}

# trace each chain
set on_chain [dict create]
set rows {}
foreach index [lsort -integer [dict keys $in_ports]] {
  set net [[dict get $in_ports $index] getNet]
  set length 0
  set inversions 0
  set tiles {}
  set first ""
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      add_failure "chain $index: net [$net getName] after $length flops reaches [llength $loads] chain elements"
      break
    }
    lassign [lindex $loads 0] kind object detail step
    incr inversions $step
    switch $kind {
      port {
        if {$object != $index} {
          add_failure "chain $index ends at scan_out\[$object\]"
        }
        set ended 1
        break
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          add_failure "chain $index: flop $name is already on chain [dict get $on_chain $name]"
          break
        }
        dict set on_chain $name $index
        if {$first eq ""} { set first $name }
        set last $name
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      tile {
        if {![dict exists $tile_chains $detail]} {
          add_failure "chain $index: no table entry for tile chain $detail"
          break
        }
        lassign [dict get $tile_chains $detail] tile_length tile_parity
        lappend tiles "[$object getName]/$detail"
        incr length $tile_length
        incr inversions $tile_parity
        set net [[$object findITerm "scan_out\[$detail\]"] getNet]
      }
    }
  }
  if {!$ended} {
    add_failure "chain $index does not reach its scan_out port"
  }
  if {$length > $limit} {
    add_failure "chain $index holds $length flops, over $limit"
  }
  set passed [expr {[llength $tiles] ? [join $tiles ,] : "-"}]
  lappend rows [list $index $length [expr {$inversions % 2}] $passed $first $last]
}

# Top chain 4p + c is chain c of tile p, and the others hold only the top's own flops.
set tile_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] "^$tile_master\$"]]
foreach row $rows {
  lassign $row index length parity tiles
  if {$tile_count == 0} continue
  set expected [expr {$index < 4 * $tile_count ? "u_tile[expr {$index / 4}]/[expr {$index % 4}]" : "-"}]
  if {$tiles ne $expected} {
    add_failure "chain $index passes '$tiles', expected '$expected'"
  }
}

# every scan flop on exactly one chain
set flops 0
set missing {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  add_failure "[llength $missing] scan flops on no chain, first [lindex $missing 0]"
}

# chain table, read by the testbench as one word a chain
set table [open $out_dir/chains.txt w]
set words [open $out_dir/chains.hex w]
foreach row $rows {
  puts $table [join $row " "]
  lassign $row index length parity
  puts $words [format %x [expr {2 * $length + $parity}]]
}
close $table
close $words

# empty models of the cells that have no signal pin
set blanks [open $out_dir/physical_cells.v w]
set written [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $written [$master getName]]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    puts $blanks "module [$master getName] ();\nendmodule\n"
  }
  dict set written [$master getName] 1
}
close $blanks

write_verilog $out_dir/netlist.v

if {[llength $failures]} {
  puts "SCAN TRACE FAIL [join $failures {; }]"
  exit 1
}
puts "SCAN TRACE PASS [llength $rows] chains $flops own flops"
