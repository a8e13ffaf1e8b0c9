# Setup and hold of every clock gate's enable at one corner and mode, on the routed layout and its parasitics.
# Writes one line per gate and a summary line of the worst of each.

set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] .. checks layout_session.tcl]

set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
if {[llength $gates] == 0} {
  error "no clock gate found"
}
set worst_setup 1e30
set worst_hold 1e30
set worst_setup_pin ""
set worst_hold_pin ""
foreach gate $gates {
  set pin [get_pins [get_full_name $gate]/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup < 1e29 && $setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_pin [get_full_name $pin]
  }
  if {$hold < 1e29 && $hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_pin [get_full_name $pin]
  }
  puts $report [format "gate %s %s %s" [get_full_name $pin] $setup $hold]
}
if {$worst_setup_pin eq "" || $worst_hold_pin eq ""} {
  error "no timed clock gate enable"
}
puts $report [format "worst %s %s %d gates, setup %.3f ns at %s, hold %.3f ns at %s" $corner $mode [llength $gates] \
  $worst_setup $worst_setup_pin $worst_hold $worst_hold_pin]
close $report
