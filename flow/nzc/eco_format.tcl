source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/nzc/eco_format_procs.tcl

# released top with the parasitics of its routing, timed by the functional SDC that
# sign-off reads; the flow's SDC asks 10 ps more hold of the AXI inputs
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_timing before

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_format.rpt w]
set start_wires [wire_signatures $block]
index_fill $block
index_registers $block

# One M2 wire over a new cell weighs as much as 2 um of distance from its target.
set ::m2_penalty 2000
index_m2 $block

# The router only takes up nets that change from here on, so the edits come after this.
# The router of the round reroutes some clock nets beside the changed ones, and on top
# route 12's build D it left two of the long clock nets at three times the width open
# (clknet_1_1_0_clk_rep1, net9587_rep8) and rerouted 423 nets in all. With the
# non-default rules taken off for the round, those nets keep their wide wires where the
# router leaves them and take the default width where it reroutes them, and the same
# round rerouted 187 nets with none open.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 1022 "eco_format: non-default rule taken off $ndr_nets nets"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# start signals
set core_reset_qn [qn_net [register u_core_reset_sync.rst_sync_n]]
set axi_reset_qn [qn_net [register u_axi_reset_sync.rst_sync_n]]
set regs_anchor [centre [register u_regs.shadow_dir] [register {u_regs.ack_rdata[1]}]]

# The core reset's tree also feeds the tiles' reset flops, whose far branch met setup by
# 20 ps on the top with spares and lost 42 ps under the new loads at its nearest tap, so
# the new logic hangs on one buffer at that tap's driver.
set core_tap [tap $core_reset_qn 0 $regs_anchor]
set core_reset_n [gate core_reset_n BUFx4f [driver_location $core_tap] A $core_tap]
set core_reset [gate core_reset INVx3 $regs_anchor A $core_reset_n]
set axi_reset [quiet_tap axi_reset $axi_reset_qn 1 $regs_anchor]
for {set bit 2} {$bit <= 11} {incr bit} {
  set addr_qn($bit) [qn_net [register "u_axi_slave.req_addr\[$bit\]"]]
  set addr_n($bit) [quiet_tap addr${bit}_n $addr_qn($bit) 1 $regs_anchor]
}
set addr(2) [quiet_tap addr2 $addr_qn(2) 0 $regs_anchor]
set addr(4) [quiet_tap addr4 $addr_qn(4) 0 $regs_anchor]
set wdata1 [quiet_tap wdata1 [qn_net [register {u_axi_slave.req_wdata[1]}]] 0 [location [register u_regs.shadow_dir]]]

# resets and address decode
set format_clear [gate format_clear AND2x2 $regs_anchor A $core_reset B $axi_reset]
set core_alone [gate core_alone NOR2x1 $regs_anchor A $core_reset_n B $axi_reset]
set addr_high [gate addr_high AND4x1 $regs_anchor A $addr_n(5) B $addr_n(6) C $addr_n(7) D $addr_n(8)]
set addr_zero [gate addr_zero AND5x1 $regs_anchor A $addr_n(9) B $addr_n(10) C $addr_n(11) D $addr_n(3) E $addr_high]
set ctrl_load [gate ctrl_load AND4x1 $regs_anchor A $core_reset_n B $addr_zero C $addr_n(4) D $addr(2)]
set status_read [gate status_read AND4x1 $regs_anchor A $core_reset_n B $addr_zero C $addr_n(2) D $addr(4)]
set id_read [gate id_read AND4x1 $regs_anchor A $core_reset_n B $addr_zero C $addr_n(2) D $addr_n(4)]
set id_read_n [gate id_read_n INVx1 $regs_anchor A $id_read]

# shadow and active FMT on the gated clocks of their siblings
set shadow_sibling [register u_regs.shadow_dir]
set shadow_flop [flop u_regs.shadow_fmt\$_SDFFE_PP0P_ [clock_net $shadow_sibling] [location $shadow_sibling]]
set shadow_fmt [gate shadow_fmt INVx1 [location $shadow_sibling] A [qn_net $shadow_flop]]
set shadow_keep [gate shadow_keep NOR2x1 [location $shadow_sibling] A $ctrl_load B $format_clear]
connect $shadow_flop D [gate shadow_next AO22x1 [location $shadow_sibling] \
  A1 $ctrl_load A2 $wdata1 B1 $shadow_keep B2 $shadow_fmt]

set active_sibling [register u_regs.active_dir]
set active_flop [flop u_regs.active_fmt\$_SDFFE_PP0P_ [clock_net $active_sibling] [location $active_sibling]]
set active_fmt [gate active_fmt INVx1 [location $active_sibling] A [qn_net $active_flop]]
connect $active_flop D [gate active_next AO22x1 [location $active_sibling] \
  A1 $core_reset_n A2 $shadow_fmt B1 $core_alone B2 $active_fmt]

# format_stage[8:1] behind commit_stage[4], on its clock leaf
set commit_flop [register {commit_stage[4]}]
set stage_anchor [location $commit_flop]
set stage_clock [plain_clock_net $stage_anchor]
set previous [qn_net $commit_flop]
set stage_flops {}
for {set stage 1} {$stage <= 8} {incr stage} {
  set stage_flop [flop "format_stage\\\[$stage\\\]\$_DFF_P_" $stage_clock $stage_anchor]
  connect $stage_flop D [gate stage${stage}_d INVx1 $stage_anchor A $previous]
  set previous [qn_net $stage_flop]
  lappend stage_flops $stage_flop
}
set stage8_n $previous

# out_format near the sign-bit port drivers
set sign_drivers {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend sign_drivers [port_driver "out_data\[[expr {16 * $lane + 15}]\]"]
}
set format_anchor [centre {*}$sign_drivers]
set format_clock [plain_clock_net $format_anchor]
set format_flop [flop out_format\$_SDFFE_PP0P_ $format_clock $format_anchor]
set out_format [gate out_format INVx3 $format_anchor A [qn_net $format_flop]]
set format_take [gate format_take NOR2x1 $format_anchor A $core_reset B $stage8_n]
set format_hold [gate format_hold AND2x2 $format_anchor A $core_reset_n B $stage8_n]
connect $format_flop D [gate format_next AO222x2 $format_anchor \
  A1 $core_alone A2 $active_fmt B1 $format_take B2 $active_fmt C1 $format_hold C2 $out_format]

# The sign bits are inverted at the input of each port driver, behind the output register.
foreach driver $sign_drivers {
  set input [$driver findITerm A]
  set word [$input getNet]
  set lane [lsearch $sign_drivers $driver]
  set sign [gate sign$lane XOR2x1 [location $driver] A $word B $out_format]
  $input disconnect
  touch $word
  $input connect $sign
}

# The core reset's synchroniser can be clocked well after the registers here: on top
# route 12's build C it launched at 695 ps against their 555 ps at SS, and its path
# through the format clear into shadow_fmt missed setup by 45.76 ps with these gates in
# RVT at x2 and x1. So the reset's gates are stronger and, with the clear and load terms
# that follow them, in SLVT.
foreach name {core_reset_n core_reset format_clear core_alone shadow_keep shadow_next active_next
              format_take format_hold format_next} {
  use_slvt $name
}

# read data: FMT on bit 1 of CTRL and STATUS, ID version 2 in bits 9:8
# The gate stands last on the read-data select's path into ack_rdata, which crosses from
# axi_clk with 50 ps of uncertainty. On release 1.3's run an RVT OR2x2 there (38.5 ps) took
# the round's worst setup from +20.19 ps to -1.42 ps at SS (req_addr[3] to ack_rdata[9]);
# with the three read-data gates in SLVT the same round kept +14.89 ps.
proc read_bit {bit master old_pin pins} {
  set flop [register "u_regs.ack_rdata\[$bit\]"]
  set input [$flop findITerm D]
  set old [$input getNet]
  $input disconnect
  touch $old
  $input connect [gate rdata${bit}_d $master [location $flop] {*}$pins $old_pin $old]
  use_slvt rdata${bit}_d
}
read_bit 1 AO221x1 C [list A1 $ctrl_load A2 $shadow_fmt B1 $status_read B2 $active_fmt]
read_bit 8 AND2x2 A [list B $id_read_n]
read_bit 9 OR2x2 A [list B $id_read]

# scan: each group joins a clk chain behind a flop on its own clock leaf
insert_in_chain [list $shadow_flop] [chain_neighbour [clock_net $shadow_flop] [location $shadow_sibling]]
insert_in_chain [list $active_flop] [chain_neighbour [clock_net $active_flop] [location $active_sibling]]
insert_in_chain $stage_flops [chain_neighbour [clock_net $commit_flop] $stage_anchor]
insert_in_chain [list $format_flop] [chain_neighbour $format_clock $format_anchor]

# nets that an earlier attempt of the round found without pin access (route_eco_nets)
read_access_nets $block

# placement on the sites of removed fill, flops first
place_new_cells
global_connect
lock_start_cells
detailed_placement
unlock_start_cells
check_new_cells_stayed
check_placement -verbose

# routing of the touched and new nets only
foreach net [touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_format_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_format_maze.log -verbose 1]
route_eco_nets $route_args
check_route_clean $::env(REPORTS_DIR)/eco_format_drc.rpt

filler_placement -prefix ECO_FMT_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_untouched_wires $block $start_wires

write_eco_report $report
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extraction drops the router's patches from the session, so it comes after the write.
# The figures below are the flow's estimate with both corners in one session; the round's
# timing guard reads the written database one corner a session (flow/nzc/eco_guard.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_format.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_format.spef
}
eco_timing after
