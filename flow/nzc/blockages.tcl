source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Soft blockages over everything outside the hub keep the top's cells there in global
# placement, while buffers that repair adds may still go into the channels. A region fence
# does not serve, because global placement miscounts its free area in the L outline. The
# blockages come after macro placement, whose placer takes them as full (MPL-0065).
foreach box $nzc_outside_hub {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
  $blockage setSoft
}

