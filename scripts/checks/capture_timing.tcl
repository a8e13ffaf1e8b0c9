# Setup and hold of a routed layout in scan capture, one corner a session

set mode capture
source [file join [file dirname [info script]] layout_session.tcl]

foreach clock [all_clocks] {
  set waveform [$clock waveform]
  puts $report [format "clock %s %.4f %.4f %.4f" [get_name $clock] [get_property $clock period] \
    [expr {[lindex $waveform 0] * 1e9}] [expr {[lindex $waveform 1] * 1e9}]]
}

# Worst path and failing endpoints of each check
# Gating, recovery and removal checks fall under setup and hold as the timer groups them.
foreach {check delay} {setup max hold min} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    puts $report "slack $check none"
    continue
  }
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  puts $report [format "slack %s %.4f %d %s %s" $check [expr {[$path_end slack] * 1e9}] $failing \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

puts $report "end"
close $report

# Paths for the run record
set paths_file [file rootname $out_file].paths.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $paths_file
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $paths_file
