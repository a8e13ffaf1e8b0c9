# Stitches every scan flop into the chains, in place.tcl after global
# placement (it uses clock_root and the scan taps of the RGMII lanes).
#
# Flops are grouped by clock root and edge. Each small root starts a chain of
# its own, and the largest group fills the rest of every chain in strips of
# the core, each strip walked up its west half and down its east half so that
# a chain starts and ends near the south edge. Within a root the falling-edge
# group stands between the first rising flop and the rest of the rising
# group. A lockup latch holds the data for half a cycle of the clock that
# launched it between roots and after that first rising flop.

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_out_net {flop} {
  global scan_taps block
  if {[dict exists $scan_taps [$flop getName]]} {
    return [dict get $scan_taps [$flop getName]]
  }
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]__scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__net"]
    $bterm connect $net
  }
  return $net
}

# Orders flops up the west half and down the east half of their strip, in
# bands whose direction alternates.
proc strip_order {flops} {
  set band 40.0
  set placed {}
  foreach flop $flops {
    lappend placed [concat [location $flop] [list $flop]]
  }
  set placed [lsort -real -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set order {}
  foreach side [list $west $east] direction {up down} {
    set bands [dict create]
    foreach entry $side {
      dict lappend bands [expr {int([lindex $entry 1] / $band)}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 0 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Synchronizer first stages: by name, or a D input taken straight from a
# flop of another clock root or from a tie cell.
proc is_first_stage {flop roots} {
  global synchronizer_first_stage
  if {[regexp $synchronizer_first_stage [$flop getName]]} {
    return 1
  }
  set source [driver_inst [[$flop findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[is_flop $source] && [dict get $roots [$source getName]] ne [dict get $roots [$flop getName]]} {
    return 1
  }
  return 0
}

# Groups by clock root and edge
set groups [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  dict set roots [$inst getName] $root
  dict lappend groups [list $root [expr {$inverted ? "fall" : "rise"}]] $inst
}
set total 0
set largest {}
dict for {key flops} $groups {
  incr total [llength $flops]
  if {$largest eq {} || [llength $flops] > [llength [dict get $groups $largest]]} {
    set largest $key
  }
}
set chain_length [expr {($total + $scan_chains - 1) / $scan_chains}]

# Small groups: each clock root other than the largest group's starts a
# chain of its own, its falling flops first, so that every change of root in a
# chain is to the largest group's clock, whose crossings the constraints bound.
set small_roots [dict create]
foreach key [lsort -index 1 [dict keys $groups]] {
  if {$key eq $largest} {
    continue
  }
  foreach entry [strip_order [dict get $groups $key]] {
    dict lappend small_roots [lindex $key 0] [list $key $entry]
  }
}

# The scan inputs are timed to the rising edge, so a chain begins on a
# rising-edge flop: a rising flop of each small root moves ahead of its
# falling group. It is one that was not placed by hand, because the port's
# buffer cannot join a net of those cells.
set hand_placed_names [lmap inst $hand_placed {$inst getName}]
dict for {root entries} $small_roots {
  set head -1
  foreach index [lsearch -all -exact -index {0 1} $entries rise] {
    if {[lsearch -exact $hand_placed_names [[lindex $entries $index 1] getName]] < 0} {
      set head $index
      break
    }
  }
  if {$head > 0} {
    dict set small_roots $root [concat [list [lindex $entries $head]] [lreplace $entries $head $head]]
  }
}

set chains [lrepeat $scan_chains {}]
set chain 0
set by_size {}
dict for {root entries} $small_roots {
  lappend by_size [list [llength $entries] $root]
}
foreach pair [lsort -integer -decreasing -index 0 $by_size] {
  set root [lindex $pair 1]
  lset chains [expr {$chain % $scan_chains}] [concat [lindex $chains [expr {$chain % $scan_chains}]] [dict get $small_roots $root]]
  incr chain
}
if {[dict size $small_roots] > $scan_chains} {
  puts "scan: [dict size $small_roots] clock roots share $scan_chains chains, so some chains cross between them"
}

# Strips of the largest group, west to east, one for each chain, sized to
# what each chain still lacks. Chains that hold small groups get the strip
# nearest to those.
set main_flops {}
foreach flop [dict get $groups $largest] {
  lappend main_flops [list [lindex [location $flop] 0] $flop]
}
set main_flops [lsort -real -index 0 $main_flops]
set strips {}
set start 0
set remaining [llength $main_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set room [expr {min($remaining, max(0, $chain_length - [llength [lindex $chains $chain]]))}]
  if {$chain == $scan_chains - 1} {
    set room $remaining
  }
  lappend strips [list $start $room]
  incr start $room
  incr remaining -$room
}
set strip_of [dict create]
set free_strips {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend free_strips $index
}
set needs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend needs [list $chain [llength [lindex $chains $chain]]]
}
foreach need [lsort -integer -decreasing -index 1 $needs] {
  set chain [lindex $need 0]
  set members [lindex $chains $chain]
  set best [lindex $free_strips 0]
  if {[llength $members] > 0} {
    set mean 0.0
    foreach member $members {
      set mean [expr {$mean + [lindex [location [lindex $member 1]] 0]}]
    }
    set mean [expr {$mean / [llength $members]}]
    set best_distance {}
    foreach index $free_strips {
      lassign [lindex $strips $index] first count
      if {$count == 0} {
        continue
      }
      set middle [lindex [lindex $main_flops [expr {$first + $count / 2}]] 0]
      if {$best_distance eq {} || abs($middle - $mean) < $best_distance} {
        set best_distance [expr {abs($middle - $mean)}]
        set best $index
      }
    }
  }
  dict set strip_of $chain $best
  set free_strips [lsearch -all -inline -not -exact $free_strips $best]
}
# Strips sized for one chain must go to that chain's length: resize by need.
set ordered_chains {}
set start 0
for {set index 0} {$index < $scan_chains} {incr index} {
  dict for {chain strip} $strip_of {
    if {$strip == $index} {
      set count [expr {$chain_length - [llength [lindex $chains $chain]]}]
      if {$index == $scan_chains - 1} {
        set count [expr {[llength $main_flops] - $start}]
      }
      set count [expr {max(0, min($count, [llength $main_flops] - $start))}]
      set flops {}
      foreach entry [lrange $main_flops $start [expr {$start + $count - 1}]] {
        lappend flops [lindex $entry 1]
      }
      incr start $count
      set members [lindex $chains $chain]
      foreach flop [strip_order $flops] {
        lappend members [list $largest $flop]
      }
      lset chains $chain $members
    }
  }
}

# Stitch
set tie_net {}
set latches 0
set report [open $reports/scan_chains.txt w]
set listing [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    error "scan chain $chain is empty"
  }

  # A synchronizer's first stage passes its scan data only to its own second
  # stage, which takes it on the D side too, so the pair stands together.
  # Followed by another flop or a lockup latch, the first stage would feed
  # two cells.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set flop [lindex $members $index 1]
    if {![is_first_stage $flop $roots]} {
      continue
    }
    set second {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $flop && [is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set second $inst
      }
    }
    if {$second eq {}} {
      continue
    }
    set position -1
    for {set other 0} {$other < [llength $members]} {incr other} {
      if {[lindex $members $other 1] eq $second} {
        set position $other
      }
    }
    if {$position < 0 || $position == $index + 1} {
      continue
    }
    set entry [lindex $members $position]
    set members [lreplace $members $position $position]
    if {$position < $index} {
      incr index -1
    }
    set members [linsert $members [expr {$index + 1}] $entry]
  }

  # A chain must not end on a synchronizer's first stage.
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [is_first_stage [lindex $members $last 1] $roots]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set moved [lrange $members [expr {$last + 1}] end]
    set members [concat [lrange $members 0 [expr {$last - 1}]] $moved [list [lindex $members $last]]]
  }

  set previous_net [port_net $scan_in_port\[$chain\]]
  set previous_key {}
  set previous_flop {}
  set chain_latches 0
  foreach member $members {
    lassign $member key flop
    # A rising flop followed by a falling one of the same clock would pass its
    # data on within the same cycle, so the latch stands there too.
    set root_change [expr {$previous_key ne {} && [lindex $key 0] ne [lindex $previous_key 0]}]
    set rise_to_fall [expr {$previous_key ne {} && !$root_change
                            && [lindex $previous_key 1] eq "rise" && [lindex $key 1] eq "fall"}]
    if {$root_change || $rise_to_fall} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$chain_latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      if {$tie_net eq {}} {
        set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high_cell 0]] scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_reset_inactive]
        [$tie findITerm [lindex $tie_high_cell 1]] connect $tie_net
        lassign [location $previous_flop] x y
        $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $tie setPlacementStatus PLACED
      }
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      lassign [location $previous_flop] x y
      $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr chain_latches
    }
    [$flop findITerm SCD] connect $previous_net
    puts $listing "$chain [$flop getName]"
    set previous_net [scan_out_net $flop]
    set previous_key $key
    set previous_flop $flop
  }

  # Scan output: the port leaves its tie-off and joins the last flop's net.
  set out_bterm [$block findBTerm $scan_out_port\[$chain\]]
  set old_net [$out_bterm getNet]
  $out_bterm connect $previous_net
  # The old net keeps its driver, which would fight the chain under the port's name in the netlist: remove the
  # driver and, behind a buffer, whatever fed only it, up to the tie cell.
  set net $old_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getITermCount] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }

  set domains {}
  foreach member $members {
    if {[lsearch -exact $domains [lindex $member 0]] < 0} {
      lappend domains [lindex $member 0]
    }
  }
  puts $report [format "chain %d: %d flops, %d lockup latches, clocks %s" $chain [llength $members] $chain_latches $domains]
  incr latches $chain_latches
}
close $listing
puts $report [format "total: %d flops in %d chains, %d lockup latches" $total $scan_chains $latches]
close $report
puts "scan: $total flops in $scan_chains chains, $latches lockup latches"
