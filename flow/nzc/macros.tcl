source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]

# tiles, u_tileP in the slot that the floorplan gives phase P
foreach tile $nzc_tiles {
  lassign $tile name slot x y orient
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 941 "tile $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  utl::info FLW 942 "$name in slot $slot, $orient"
}

# SRAMs, bank 0 in the west column and bank 1 in the east one, low half to the south
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]
foreach bank {bank0_low bank0_high bank1_low bank1_high} site $nzc_sram_sites {
  set name [lsearch -all -inline -glob $srams *${bank}*]
  if {[llength $name] != 1} {
    utl::error FLW 943 "expected one SRAM for $bank, found [llength $name]"
  }
  lassign $site x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
