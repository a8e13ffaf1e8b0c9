# Arrivals of the port budgets' reference registers on a saved layout, ours and sign-off's, one corner a session

set mode func
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set reference_clocks {clk_core clk_bus}
source [file join [file dirname [info script]] .. checks layout_session.tcl]

# Our picks were made before the parasitics were read, in layout_session.tcl. The same rule asked again now sees
# the parasitics, as sign-off's session does, since it reads them before its constraints.
dict for {clock pin} $references {
  puts $report "ours $clock [get_full_name $pin]"
}
foreach clock $reference_clocks {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "$clock has no reference pin with the parasitics read"
  }
  puts $report "repick $clock [get_full_name [lindex $words end]]"
}

# Pins named by sign-off's constraints
foreach {clock name} $::env(REFERENCE_SIGNOFF_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "sign-off's reference pin $name of $clock is not in this layout"
  }
  puts $report "signoff $clock [get_full_name $pin]"
}

# Every candidate of the rule, with its early and late arrival
# These are the registers that at_mean_arrival ranks in this timer: rising edge, no macro, and no cell that
# drives a clock (gates, dividers). Sign-off's own timer counts a few more or fewer.
foreach clock $reference_clocks {
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    puts $report [format "sink %s %s %.6f %.6f" $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    incr count
  }
  puts $report "sinks $clock $count"
}

puts $report "end"
close $report
