# Worst setup and hold slack between clk_core and clk_bus, each direction, at one corner in func

set mode func
source [file join [file dirname [info script]] .. checks layout_session.tcl]

foreach {from to name} {clk_core clk_bus "core to bus" clk_bus clk_core "bus to core"} {
  foreach {delay check} {max setup min hold} {
    set path_end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "no $check path $name"
    }
    puts $report [format "%s %s %s %.3f" $corner $check $name [expr {[$path_end slack] * 1e9}]]
  }
}
puts $report "end"
close $report
