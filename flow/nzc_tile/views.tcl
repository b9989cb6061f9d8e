set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

if {$view eq "lef"} {
  read_db $::env(TILE_ODB)
  write_abstract_lef -bloat_occupied_layers $out/nzc_tile.lef
  exit
}

# One corner in this session, so the view gets that corner's clock-to-output. The
# dates leave out the kit's later SIMPLE RVT FF library, which the flow's corners do
# not read.
set process [dict get {slow SS typ TT fast FF} $view]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${process}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_db $::env(TILE_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 $view
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nzc_tile_$view.spef
read_spef $out/nzc_tile_$view.spef

report_checks -path_delay min_max -format end
write_timing_model -library_name nzc_tile_$view -cell_name nzc_tile $out/nzc_tile_$view.lib
