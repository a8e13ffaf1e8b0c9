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

# An SRAM clock still further ahead than planned, with no tap to move to,
# takes a weaker buffer while its macro's clock pins stay under the slew
# limit. On one layout a receive buffer macro stayed 0.305 ns ahead and put
# the skew, SRAM pins included, at 0.661 ns.
dict for {name buffer} $sram_buffers {
  set early [expr {$register_latency - [mean_arrival [macro_clock_pins $name]]}]
  set master [[$buffer getMaster] getName]
  unset_dont_touch [get_cells [$buffer getName]]
  while {$early > [lindex $sram_clock_advance 1] + $eco_tap_tolerance
         && [regexp {^sg13g2_buf_(\d+)$} [[$buffer getMaster] getName] -> drive] && $drive > 2} {
    set previous [[$buffer getMaster] getName]
    $buffer swapMaster [$db findMaster sg13g2_buf_[expr {$drive / 2}]]
    set later [expr {$register_latency - [mean_arrival [macro_clock_pins $name]]}]
    if {[slowest_sink $buffer] > $eco_sram_clock_slew || $later < [lindex $sram_clock_advance 0]} {
      $buffer swapMaster [$db findMaster $previous]
      break
    }
    set early $later
  }
  set_dont_touch [get_cells [$buffer getName]]
  if {[[$buffer getMaster] getName] ne $master} {
    puts [format "eco: %s clock buffer %s to %s, %.3f ns ahead, slowest clock pin %.3f ns" $name $master \
      [[$buffer getMaster] getName] $early [slowest_sink $buffer]]
  }
}
