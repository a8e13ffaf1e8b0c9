# SRAM clock taps, shared by the clock tree and route stages

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Functional clock pins of a macro, BIST clocks aside
proc macro_clock_pins {name} {
  global sram_clock_pins
  set pins {}
  foreach pin_name $sram_clock_pins {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clock arrival at a set of clock pins, from the propagated tree
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# SRAM clocks: each macro's clock pins are fed by their own buffer from the
# net of their own clock branch (behind the same gate) whose timing puts them
# the planned advance ahead of the registers of clk_core. The tree has
# inverting levels, so only nets of the clock's own polarity are taken.
proc is_sram_buffer {inst} {
  global sram_buffers
  dict for {name buffer} $sram_buffers {
    if {[$buffer getName] eq [$inst getName]} {
      return 1
    }
  }
  return 0
}

proc branch_nets {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {!$inverted && $driver ne "NULL"} {
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin ne ""} {
        lappend found [list $net [get_property $pin arrival_max_rise] [center [$driver getInst]]]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master] && ![is_sram_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
      }
    }
  }
  return $found
}

# The buffer stands beside the driver of the tree net that feeds it, so that
# its long wire to the macro loads no part of the tree. The nets that promise
# the advance best, by a rough delay of the buffer and that wire, are tried in
# turn, and the one measured nearest is kept. The clock tree stage runs this
# after the tree and after setup repair, the route stage once more on global
# routes. Nets without room for another load under the kit's fanout limit
# are not tried, nor are taps further than sram_clock_reach from the macro,
# since the estimates of such long wires missed their extracted delay by up
# to 0.2 ns.
proc move_beside {inst driver} {
  set box [$driver getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc tune_sram_clocks {} {
  global sram_clocks sram_buffers sram_clock_advance sram_clock_buffer sram_clock_buffer_sizes macro_halo row_height dbu db \
    core_clock_pins sram_clock_reach sram_clock_tap_fanout
  set register_latency [mean_arrival $core_clock_pins]
  set advance [expr {([lindex $sram_clock_advance 0] + [lindex $sram_clock_advance 1]) / 2}]
  foreach entry $sram_clocks {
    lassign $entry macro branch pins
    set name [$macro getName]
    lassign [center [[lindex $pins 0] getInst]] macro_x macro_y
    set box [$macro getBBox]
    set pin_y [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set buffer_y [expr {double($pin_y) / $dbu + ([$macro getOrient] eq "MX" ? 1 : -1) * ($macro_halo + $row_height)}]
    set candidates {}
    set far {}
    foreach candidate [branch_nets $branch] {
      lassign $candidate net arrival place
      set distance [expr {abs([lindex $place 0] - $macro_x) + abs([lindex $place 1] - $buffer_y)}]
      set estimate [list $net [expr {$register_latency - ($arrival + 0.15 + 0.0003 * $distance)}]]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_sram_buffer [$iterm getInst]]} {
          incr loads
        }
      }
      if {$loads >= $sram_clock_tap_fanout} {
        continue
      }
      if {$distance > $sram_clock_reach} {
        lappend far $estimate
      } else {
        lappend candidates $estimate
      }
    }
    if {[llength $candidates] == 0} {
      puts "sram clock: $name has no tap within reach"
      set candidates $far
    }

    # Each trial corrects the rough estimate of the next by the error that
    # the last measurement showed.
    set best {}
    set bias 0.0
    set tried {}
    for {set trial 0} {$trial < 6} {incr trial} {
      set pick {}
      foreach candidate $candidates {
        lassign $candidate net estimate
        set miss [expr {abs($estimate + $bias - $advance)}]
        if {[lsearch -exact $tried $net] < 0 && ($pick eq {} || $miss < [lindex $pick 0])} {
          set pick [list $miss $net $estimate]
        }
      }
      if {$pick eq {}} {
        break
      }
      lassign $pick miss net estimate
      lappend tried $net
      if {![dict exists $sram_buffers $name]} {
        foreach iterm $pins {
          $iterm connect $net
        }
        set pin_names {}
        foreach iterm $pins {
          lappend pin_names [get_pins $name/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin_names \
          -location [list $macro_x $buffer_y] -buffer_name ${name}_clock -net_name ${name}_clock
        dict set sram_buffers $name [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
      }
      set buffer [dict get $sram_buffers $name]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      move_beside $buffer [[$net getFirstOutput] getInst]
      refresh_parasitics
      set early [expr {$register_latency - [mean_arrival [macro_clock_pins $name]]}]
      set bias [expr {$early - $estimate}]
      if {$best eq {} || abs($early - $advance) < abs([lindex $best 0] - $advance)} {
        set best [list $early $net]
      }
      if {abs($early - $advance) < 0.05} {
        break
      }
    }
    set buffer [dict get $sram_buffers $name]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 1]
    move_beside $buffer [[[lindex $best 1] getFirstOutput] getInst]

    # Finer steps than the tree's levels come from the buffer's drive strength.
    set best_master [[$buffer getMaster] getName]
    if {abs([lindex $best 0] - $advance) >= 0.05} {
      foreach master_name $sram_clock_buffer_sizes {
        $buffer swapMaster [$db findMaster $master_name]
        refresh_parasitics
        set early [expr {$register_latency - [mean_arrival [macro_clock_pins $name]]}]
        if {abs($early - $advance) < abs([lindex $best 0] - $advance)} {
          set best [list $early [lindex $best 1]]
          set best_master $master_name
        }
      }
      $buffer swapMaster [$db findMaster $best_master]
    }
    puts [format "sram clock: %s %.3f ns ahead of %.3f ns, %s" $name [lindex $best 0] $register_latency $best_master]
  }
  refresh_parasitics
}
