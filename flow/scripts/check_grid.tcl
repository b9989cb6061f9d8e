# every supply net in one piece before any cell is placed
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  check_power_grid -net [$net getName] -floorplanning
}
