source $::env(FLOW_SETTINGS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)

# One corner a session. With several corners loaded, every view would take
# the slow corner's clock-to-output delays and hide hold misses at the top.
lassign [dict get $view_corners $corner] cell_corner sram_corner
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_corner.lib
}
read_db $results/$stage.odb

# These constraints have no set_driving_cell, which the timing model would
# otherwise add to every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)

# Parasitics with the RC of this corner
extract_parasitics -ext_model_file $::env(FLOW_RC_RULES)
write_spef $results/$stage.$corner.spef
read_spef $results/$stage.$corner.spef

# Paths of this corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_$corner.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_$corner.hold.txt

# Timing model with the port checks, arcs and clock latencies
write_timing_model -library_name ${design_top}_$corner $results/$stage.$corner.lib
