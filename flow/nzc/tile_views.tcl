set view $::env(VIEW)
set out $::env(OUT)

if {$view eq "lef"} {
  read_db $::env(TILE_ODB)
  write_abstract_lef -bloat_occupied_layers $out/nzc_tile.lef
  exit
}

# one corner in this session, so the view gets that corner's clock-to-output
set process [dict get {slow SS typ TT fast FF} $view]
foreach vt {R L SL} {
  foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                  SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $::env(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_[format $family $vt $process]
  }
}
read_db $::env(TILE_ODB)
source $::env(ASAP7_DIR)/setRC.tcl

# The view carries no port driver, which write_timing_model would fold into every arc
# from clk, and no derate, which the top applies to the tile as to any cell.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 10 [all_inputs]

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
  write_spef $out/nzc_tile_$view.spef
  read_spef $out/nzc_tile_$view.spef
} else {
  estimate_parasitics -placement
}

report_clock_latency
write_timing_model -library_name nzc_tile_$view -cell_name nzc_tile $out/nzc_tile_$view.lib
