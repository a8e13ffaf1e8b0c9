# SRAM read and input hold slacks of a placed or routed database, one corner
# a session. Inputs from the environment: REPORT_DB, REPORT_SDC, REPORT_CORNER,
# REPORT_OUT, and REPORT_SPEF for a routed database (placement estimate
# without it).
source $::env(FLOW_SETTINGS)
set_thread_count 3
lassign [dict get $corners $::env(REPORT_CORNER)] cell_corner sram_corner
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_corner.lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $rc_script
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Worst read path out of each macro and worst hold into it
set out [open $::env(REPORT_OUT) w]
puts $out [format "%-36s %14s %14s" macro "read setup ns" "input hold ns"]
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend macros [get_full_name $cell]
}
foreach inst [lsort $macros] {
  set read [find_timing_paths -path_delay max -from [get_cells $inst] -group_path_count 1]
  set hold [find_timing_paths -path_delay min -to [get_cells $inst] -group_path_count 1]
  set read_slack [expr {[llength $read] ? [format %.3f [get_property [lindex $read 0] slack]] : "none"}]
  set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
  puts $out [format "%-36s %14s %14s" $inst $read_slack $hold_slack]
}
close $out
