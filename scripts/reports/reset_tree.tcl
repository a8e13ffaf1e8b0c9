# Structure and timing of each reset domain's distribution, from its bypass mux to the reset pins, at one corner
# and mode on the routed layout and its parasitics. One line per domain and level, and one summary per domain.

set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] .. checks layout_session.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value >= 1e29} {
    return ""
  }
  return $value
}

set roots {}
foreach inst [$block getInsts] {
  if {[string match *_reset_sync.u_bypass_reset [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 5} {
  error "expected 5 reset bypass muxes, found [llength $roots]"
}

foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
  set domain [lindex [split [$root getName] .] 0]
  set root_net [[$root findITerm X] getNet]

  # Walk the buffers level by level
  set level 0
  set nets [list $root_net]
  set buffers 0
  set sinks {}
  set masters [dict create]
  set tree_nets {}
  while {[llength $nets] > 0} {
    set next {}
    set level_buffers 0
    set level_sinks 0
    foreach net $nets {
      lappend tree_nets [$net getName]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          if {[string match sg13g2_inv_* $master]} {
            error "inverter $master in the tree of $domain at [$inst getName]"
          }
          dict incr masters $master
          incr level_buffers
          lappend next [[$inst getFirstOutput] getNet]
        } else {
          incr level_sinks
          lappend sinks $iterm
        }
      }
    }
    puts $report [format "level %s %d buffers %d sinks %d" $domain $level $level_buffers $level_sinks]
    incr buffers $level_buffers
    set nets $next
    if {[llength $next] > 0} {
      incr level
    }
  }
  set depth $level

  # Where the root sits among its sinks
  set sum_x 0.0
  set sum_y 0.0
  set low_x 1e30
  set low_y 1e30
  set high_x -1e30
  set high_y -1e30
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x [micron $x]
    set y [micron $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set count [llength $sinks]
  if {$count == 0} {
    error "no reset pins behind $domain"
  }
  lassign [$root getLocation] root_x root_y
  set distance [expr {abs([micron $root_x] - $sum_x / $count) + abs([micron $root_y] - $sum_y / $count)}]

  # Release edge through the tree and the checks at its pins
  set root_pin [get_pins [$root getName]/X]
  set start_late [pin_value $root_pin arrival_max_rise]
  set start_early [pin_value $root_pin arrival_min_rise]
  set late -1e30
  set early 1e30
  # Worst late and early slack at the flops' asynchronous pins (recovery, removal, or the capture bound) and at
  # any other load, where the reset is read as data
  foreach kind {async data} {
    foreach check {max min} {
      set worst($kind,$check) 1e30
      set worst_pin($kind,$check) ""
    }
  }
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set kind [expr {[regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]] ? "async" : "data"}]
    set value [pin_value $pin arrival_max_rise]
    if {$value ne ""} {
      set late [expr {max($late, $value)}]
    }
    set value [pin_value $pin arrival_min_rise]
    if {$value ne ""} {
      set early [expr {min($early, $value)}]
    }
    foreach check {max min} {
      set value [pin_value $pin slack_$check]
      if {$value ne "" && $value < $worst($kind,$check)} {
        set worst($kind,$check) $value
        set worst_pin($kind,$check) [get_full_name $pin]
      }
    }
  }
  if {$start_late eq "" || $late < -1e29} {
    error "no arrival through the tree of $domain"
  }
  set master_list {}
  dict for {master number} $masters {
    lappend master_list $master=$number
  }
  # Capture takes no early arrival from the reset ports, whose hold is not checked there.
  if {$start_early eq "" || $early > 1e29} {
    set early_insertion none
  } else {
    set early_insertion [format %.3f [expr {$early - $start_early}]]
  }
  puts $report [format "tree %s sinks %d buffers %d depth %d insertion %s %.3f root %.1f %.1f centroid %.1f %.1f distance %.1f box %.0f %.0f %.0f %.0f" \
    $domain $count $buffers $depth $early_insertion [expr {$late - $start_late}] \
    [micron $root_x] [micron $root_y] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $distance \
    $low_x $low_y $high_x $high_y]
  puts $report "masters $domain [join $master_list { }]"
  foreach kind {async data} {
    set words {}
    foreach check {max min} {
      if {$worst_pin($kind,$check) eq ""} {
        lappend words none -
      } else {
        lappend words [format %.3f $worst($kind,$check)] $worst_pin($kind,$check)
      }
    }
    puts $report "slack $domain $kind [join $words { }]"
  }
}

puts $report "end"
close $report
