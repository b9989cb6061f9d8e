# The die's notch is held as system obstructions on every layer, which the stock step
# cannot delete before it writes the DEF (ODB-1111). They are released here, and the
# notch stays in the DEF's die polygon.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} { $obstruction setIsSystemReserved 0 }
}
