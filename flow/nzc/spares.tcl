source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
lassign [lmap v $nzc_hub { expr {round($v * $micron)} }] hub_x0 hub_y0 hub_x1 hub_y1
set notch_y1 [expr {round([lindex $nzc_notch 3] * $micron)}]
set halo [expr {round($nzc_sram_halo * $micron)}]

# one cluster, all RVT, the two flops last
set cluster_cells {
  TIELOx1 TIEHIx1 INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1
  XOR2x1 XNOR2x1 AO21x1 AO22x1 OA21x2 SDFHx1 SDFHx1
}
set high_inputs {NAND2x1 OA21x2}
set cluster_width [expr {round(3.0 * $micron)}]

# sites, as the centre of each cluster
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getBBox
}]
if {[llength $srams] != 4} {
  utl::error FLW 991 "expected four SRAMs, found [llength $srams]"
}
set west_x0 [tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]]
set west_x1 0
set east_x0 $hub_x1
set east_x1 0
set rows_y {}
foreach box $srams {
  if {[$box xMin] == $west_x0} {
    set west_x1 [expr {max($west_x1, [$box xMax])}]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin])}]
    set east_x1 [expr {max($east_x1, [$box xMax])}]
  }
  lappend rows_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sram_rows [lsort -integer -unique $rows_y]

set sites {}

# delay buffer control: the channel between the SRAM columns, where their pins face,
# and east of the east column, each level with the low and the high SRAMs
set channel_x [expr {($west_x1 + $east_x0) / 2}]
set beside_x [expr {$east_x1 + $halo + $cluster_width}]
set index 0
foreach x [list $channel_x $beside_x] {
  foreach y $sram_rows {
    lappend sites [list delay$index $x $y]
    incr index
  }
}

# register file and commit logic: the hub's north band east of the SRAMs
set band_y [expr {$hub_y1 - round(8.0 * $micron)}]
set band_x0 [expr {$east_x1 + $halo}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$band_x0 + ($index + 1) * ($hub_x1 - $band_x0) / 5}]
  lappend sites [list regs$index $x $band_y]
}

# output register row: out_data and out_valid on the notch's west edge in five groups
# by height, and one cluster in the hub's corner for those on its north edge
set west_edge {}
set north_edge 0
foreach bterm [$block getBTerms] {
  if {![regexp {^out_(data|valid)} [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {([$box yMin] + [$box yMax]) / 2 >= $notch_y1} {
    incr north_edge
  } else {
    lappend west_edge [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set west_edge [lsort -integer $west_edge]
set edge_x [expr {$hub_x1 - round(3.0 * $micron)}]
set groups 5
for {set index 0} {$index < $groups} {incr index} {
  set middle [expr {(2 * $index + 1) * [llength $west_edge] / (2 * $groups)}]
  lappend sites [list out$index $edge_x [lindex $west_edge $middle]]
}
if {$north_edge} {
  lappend sites [list out$groups [expr {$hub_x1 - round(8.0 * $micron)}] [expr {$hub_y1 - round(2.0 * $micron)}]]
}

# taken row space in the hub, as x intervals by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $hub_y0 || [$box yMax] > $hub_y1 || [$box xMax] <= $hub_x0 || [$box xMin] >= $hub_x1} continue
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
proc add_taken {taken_name rows x0 y0 x1 y1} {
  upvar $taken_name taken
  foreach entry $rows {
    lassign $entry row row_x0 row_y0 row_x1 row_y1
    if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} continue
    dict lappend taken [$row getName] [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set pad [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  if {[$box xMax] + $pad <= $hub_x0 || [$box xMin] - $pad >= $hub_x1 ||
      [$box yMax] + $pad <= $hub_y0 || [$box yMin] - $pad >= $hub_y1} continue
  add_taken taken $rows [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  add_taken taken $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# First free place of a given width in a row between x0 and x1, on the row's sites.
proc free_place {row taken x0 x1 width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + (max($x0, $origin) - $origin + $site - 1) / $site * $site}]
  set limit [expr {min($x1, [$box xMax])}]
  set intervals [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
  while {$x + $width <= $limit} {
    set clash ""
    foreach interval $intervals {
      lassign $interval a b
      if {$a < $x + $width && $b > $x} { set clash $b; break }
    }
    if {$clash eq ""} { return $x }
    set x [expr {$origin + ($clash - $origin + $site - 1) / $site * $site}]
  }
  return ""
}

set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# placement, row by row outward from the site's height
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set total 0
foreach site $sites {
  lassign $site name centre_x centre_y
  set x0 [expr {max($hub_x0, $centre_x - $cluster_width / 2)}]
  set x1 [expr {min($hub_x1, $x0 + $cluster_width)}]
  set near [lsort -integer -index 0 [lmap entry $rows {
    lassign $entry row row_x0 row_y0 row_x1 row_y1
    if {$row_x1 < $x1 || $row_x0 > $x0} continue
    list [expr {abs(($row_y0 + $row_y1) / 2 - $centre_y)}] $row
  }]]

  set low [odb::dbNet_create $block spare_${name}_low]
  set high [odb::dbNet_create $block spare_${name}_high]
  set queue $cluster_cells
  set number 0
  foreach entry $near {
    set row [lindex $entry 1]
    while {[llength $queue]} {
      set master [$db findMaster [lindex $queue 0]_ASAP7_75t_R]
      set x [free_place $row $taken $x0 $x1 [$master getWidth]]
      if {$x eq ""} break
      set queue [lrange $queue 1 end]

      set inst [odb::dbInst_create $block $master spare_${name}_$number]
      incr number
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken [$row getName] [list $x [expr {$x + [$master getWidth]}]]
      puts $report "[$inst getName] [$master getName] [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double([[$row getBBox] yMin]) / $micron}]]"

      switch -glob [$master getName] {
        TIELO* { [$inst findITerm L] connect $low }
        TIEHI* { [$inst findITerm H] connect $high }
        SDFH* {
          # The flops join the clk tree and chains like the netlist's own, so they are
          # left free of dont_touch, which would stop the tree builder. SI takes the
          # flop's own QN until the chains are stitched after global placement.
          set qn [odb::dbNet_create $block [$inst getName]_qn]
          [$inst findITerm QN] connect $qn
          [$inst findITerm SI] connect $qn
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          set tie [expr {[lsearch $high_inputs [lindex [split [$master getName] _] 0]] < 0 ? $low : $high}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie }
          }
        }
      }
      incr total
    }
    if {![llength $queue]} break
  }
  if {[llength $queue]} {
    utl::error FLW 992 "no room for spare cluster $name near [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}]"
  }

  # Repair would otherwise buffer or split the tie nets.
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  utl::info FLW 993 "spare cluster $name: $number cells at [format {%.1f %.1f} [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}]]"
}
close $report

# The floorplan's global connection ran before the spares existed, and global_connect
# skips dont_touch cells (ODB-0383), so the gates and ties are held only after it.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 994 "$total spare cells in [llength $sites] clusters"
