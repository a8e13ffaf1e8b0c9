# Edits of the ECO round on the finished layout, on its extracted parasitics

# Weak clock leaves
# A few leaf buffers of the core tree came out small and far from their
# registers, which moved apart for the hold cells at the SRAM inputs. Edges of
# up to 0.6 ns at their clock pins made those registers the latest of clk_core
# by 0.3 ns, and broke the clock slew limit at the typical corner. Each leaf
# whose slowest clock pin is over the limit (at the slow corner) gets stronger
# buffers until it is under it.
proc slowest_sink {inst} {
  set slowest 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
  }
  return $slowest
}

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL" || [[$inst findITerm X] getNet] eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  while {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive < 16
         && [slowest_sink $inst] > $eco_clock_slew} {
    $inst swapMaster [$db findMaster sg13g2_buf_[expr {$drive * 2}]]
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts [format "eco: %s %s to %s, slowest clock pin %.3f ns" [$inst getName] $master \
      [[$inst getMaster] getName] [slowest_sink $inst]]
  }
}

# SRAM clock taps
# On the placement and global-route estimates some SRAM clocks came out up to
# 0.17 ns off the planned advance once extracted. Each buffer stays where it
# is, so its wire to the macro keeps its extracted delay, and takes another
# tap of its branch near it, chosen by the extracted arrivals of the taps.
source $::env(FLOW_DIR)/sram_clocks.tcl

set core_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend core_clock_pins $pin
  }
}
set register_latency [mean_arrival $core_clock_pins]
set advance [expr {([lindex $sram_clock_advance 0] + [lindex $sram_clock_advance 1]) / 2}]
set sram_buffers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_net [[$inst findITerm [lindex $sram_clock_pins 0]] getNet]
    dict set sram_buffers [$inst getName] [[$clock_net getFirstOutput] getInst]
  }
}
# SRAM clock slew
# The route stage sizes each SRAM clock buffer for the advance alone, and a
# buf_4 at the end of a long tap wire left 0.72 ns edges at one macro's clock
# pins, over the macros' limit. Each SRAM clock buffer whose macro pins are
# over the limit gets stronger until they are under it. This comes ahead of
# the taps, because a stronger buffer moved one macro's clock 0.16 ns further
# ahead after its tap had been chosen.
dict for {name buffer} $sram_buffers {
  set master [[$buffer getMaster] getName]
  unset_dont_touch [get_cells [$buffer getName]]
  while {[regexp {^sg13g2_buf_(\d+)$} [[$buffer getMaster] getName] -> drive] && $drive < 16
         && [slowest_sink $buffer] > $eco_sram_clock_slew} {
    $buffer swapMaster [$db findMaster sg13g2_buf_[expr {$drive * 2}]]
  }
  set_dont_touch [get_cells [$buffer getName]]
  if {[[$buffer getMaster] getName] ne $master} {
    puts [format "eco: %s clock buffer %s to %s, slowest clock pin %.3f ns" $name $master \
      [[$buffer getMaster] getName] [slowest_sink $buffer]]
  }
}

# Taps, by the extracted arrivals
dict for {name buffer} $sram_buffers {
  set early [expr {$register_latency - [mean_arrival [macro_clock_pins $name]]}]
  if {abs($early - $advance) < $eco_tap_tolerance} {
    continue
  }
  set old_tap [[$buffer findITerm A] getNet]
  set old_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set branch $old_tap
  while {1} {
    set driver [$branch getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set branch [[[$driver getInst] findITerm A] getNet]
  }
  lassign [center $buffer] buffer_x buffer_y
  set pick {}
  foreach candidate [branch_nets $branch] {
    lassign $candidate net arrival place
    set distance [expr {abs([lindex $place 0] - $buffer_x) + abs([lindex $place 1] - $buffer_y)}]
    if {$distance > $eco_tap_reach} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $eco_tap_fanout} {
      continue
    }
    set predicted [expr {$early + $old_arrival - $arrival - 0.0003 * $distance}]
    if {$pick eq {} || abs($predicted - $advance) < abs([lindex $pick 0] - $advance)} {
      set pick [list $predicted $net]
    }
  }
  if {$pick eq {} || abs([lindex $pick 0] - $advance) >= abs($early - $advance)} {
    puts [format "eco: %s stays %.3f ns ahead, no nearer tap within %.0f um" $name $early $eco_tap_reach]
    continue
  }
  lassign $pick predicted net
  unset_dont_touch [get_cells [$buffer getName]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set_dont_touch [get_cells [$buffer getName]]
  lappend eco_nets $old_tap $net
  puts [format "eco: %s from %.3f to about %.3f ns ahead, tap %s" $name $early $predicted [$net getName]]
}

# Late clock pins
# The deepest gated branches of clk_core can end past the insertion target
# once extracted (2.726 ns at the slow corner on one layout, through a word
# gate of mac_merge_tx and three buffer levels under it). While the latest
# register clock pin is over eco_clock_latest, the buffers on its clock path
# are made stronger one at a time, nearest first, and a swap that does not
# bring that pin earlier is undone.
proc clock_path_buffers {pin} {
  global block
  set found {}
  set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend found $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp $::clock_gate_pattern $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $found
}

proc latest_pin {pins} {
  set latest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6 && ($latest eq {} || $arrival > [lindex $latest 0])} {
      set latest [list $arrival $pin]
    }
  }
  return $latest
}

set tried_buffers {}
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
  lassign [latest_pin $core_clock_pins] latest pin
  if {$latest <= $eco_clock_latest} {
    break
  }
  set improved 0
  foreach inst [clock_path_buffers $pin] {
    if {[lsearch -exact $tried_buffers [$inst getName]] >= 0
        || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] || $drive >= 16} {
      continue
    }
    lappend tried_buffers [$inst getName]
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster sg13g2_buf_[expr {$drive * 2}]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $latest - 0.005} {
      puts [format "eco: %s %s to %s, %s from %.3f to %.3f ns" [$inst getName] $master \
        [[$inst getMaster] getName] [get_full_name $pin] $latest $arrival]
      set improved 1
      break
    }
    $inst swapMaster [$db findMaster $master]
  }
  if {!$improved} {
    puts [format "eco: latest clock pin %s stays at %.3f ns" [get_full_name $pin] $latest]
    break
  }
}

# A clock gate on the latest pin's path whose branch is still late takes its
# clock from an earlier net of the tree near it, one with room for another
# load, and the move stays only if the pin comes earlier. Of the nets within
# eco_gate_reach, the one whose arrival, with a rough wire delay, gains the
# needed amount most closely is taken.
proc gate_on_path {pin} {
  global block
  set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_gate_pattern $master]} {
      return $inst
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return NULL
}

set core_tree_nets [branch_nets [[[$block findInst $core_clock_mux] findITerm X] getNet]]
set moved_gates {}
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
  lassign [latest_pin $core_clock_pins] latest pin
  if {$latest <= $eco_clock_latest} {
    break
  }
  set gate [gate_on_path $pin]
  if {$gate eq "NULL" || [lsearch -exact $moved_gates [$gate getName]] >= 0} {
    puts [format "eco: latest clock pin %s stays at %.3f ns, no gate to move" [get_full_name $pin] $latest]
    break
  }
  lappend moved_gates [$gate getName]
  set old_net [[$gate findITerm CLK] getNet]
  set old_driver [$old_net getFirstOutput]
  set old_arrival [get_property [get_pins [[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]] arrival_max_rise]
  set needed [expr {$latest - $eco_clock_latest + 0.03}]
  lassign [center $gate] gate_x gate_y
  set pick {}
  foreach candidate $core_tree_nets {
    lassign $candidate net arrival place
    set distance [expr {abs([lindex $place 0] - $gate_x) + abs([lindex $place 1] - $gate_y)}]
    if {$distance > $eco_gate_reach || [$net getName] eq [$old_net getName]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $eco_tap_fanout} {
      continue
    }
    set gain [expr {$old_arrival - $arrival - 0.0003 * $distance}]
    if {$gain > 0 && ($pick eq {} || abs($gain - $needed) < abs([lindex $pick 0] - $needed))} {
      set pick [list $gain $net]
    }
  }
  if {$pick eq {}} {
    puts [format "eco: gate %s stays, no earlier net within %.0f um" [$gate getName] $eco_gate_reach]
    break
  }
  set upper [lindex $pick 1]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $upper
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $latest - 0.005} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $old_net
    puts [format "eco: gate %s stays, tap %s gained nothing" [$gate getName] [$upper getName]]
    break
  }
  lappend eco_nets $old_net $upper
  puts [format "eco: gate %s from %s to %s, %s from %.3f to %.3f ns" [$gate getName] [$old_net getName] \
    [$upper getName] [get_full_name $pin] $latest $arrival]
}
