# ASAP7 has no scan twin of DFFHQx4 and scan_replace fails on this kit, so every
# DFFHQNxN is replaced here by SDFHxN of the same flavour under the same name.
# SI takes the flop's own QN until scan_stitch.tcl wires the chains.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} {
      lappend skipped "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster SDFH${drive}_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "no scan twin SDFH${drive}_$flavour for [$inst getName]"
  }

  set inst_name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block ${inst_name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  [$scan_flop findITerm D] connect $d_net
  [$scan_flop findITerm QN] connect $qn_net
  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $qn_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {[llength $skipped]} {
  utl::error FLW 903 "flops without a scan twin: [join [lrange $skipped 0 9] {, }]"
}
utl::info FLW 904 "scan swap: $swapped flops replaced by SDFH"
