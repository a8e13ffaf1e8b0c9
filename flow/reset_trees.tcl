# Reset distribution of each domain, built after global placement and before any repair
#
# Each domain's reset leaves its synchronizer through the bypass mux. The mux
# and the flop behind it move to the centre of the domain's reset pins, and
# the pins are clustered by recursive bisection into groups of at most
# reset_tree_fanout. A buffer at each group's centre drives the group, and the
# buffers are clustered the same way, level by level, until one buffer is
# left, which the mux drives. Each buffer is sized for its pins and a star
# estimate of its wire. Delay cells between the mux and the top buffer set
# the release's removal margin. The tree's nets are marked dont_touch, so later
# repair may resize the buffers but never restructures the tree. Left to
# repair, these nets became chains up to 44 buffers deep.

set reset_tree_report [open $reports/reset_trees.txt w]

# A point inside a macro or its halo moves to the nearest outside edge
set reset_tree_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend reset_tree_blocks [list [expr {[$box xMin] / double($dbu) - $reset_tree_keepout}] \
      [expr {[$box yMin] / double($dbu) - $reset_tree_keepout}] [expr {[$box xMax] / double($dbu) + $reset_tree_keepout}] \
      [expr {[$box yMax] / double($dbu) + $reset_tree_keepout}]]
  }
}
proc reset_tree_legal_point {x y} {
  global reset_tree_blocks core dbu
  foreach box $reset_tree_blocks {
    lassign $box low_x low_y high_x high_y
    if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
      set moves [list [list [expr {$x - $low_x}] $low_x $y] [list [expr {$high_x - $x}] $high_x $y] \
        [list [expr {$y - $low_y}] $x $low_y] [list [expr {$high_y - $y}] $x $high_y]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 5.0), [$core xMax] / double($dbu) - 5.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 5.0), [$core yMax] / double($dbu) - 5.0)}]
  return [list $x $y]
}

# Groups of at most reset_tree_fanout points {x y cap handle}, by recursive bisection
# The cut is placed at a multiple of the group size, so that the groups come out full.
proc reset_tree_groups {points} {
  global reset_tree_fanout
  set count [llength $points]
  if {$count <= $reset_tree_fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {($count + $reset_tree_fanout - 1) / $reset_tree_fanout}]
  set cut [expr {int(round(double($count) * (($groups + 1) / 2) / $groups))}]
  return [concat [reset_tree_groups [lrange $sorted 0 $cut-1]] [reset_tree_groups [lrange $sorted $cut end]]]
}

# Smallest buffer whose load bound covers the pins and the star wire from the centre
proc reset_tree_buffer {group x y} {
  global reset_tree_sizes reset_tree_wire_cap
  set load 0.0
  foreach point $group {
    lassign $point point_x point_y cap
    set load [expr {$load + $cap + $reset_tree_wire_cap * (abs($point_x - $x) + abs($point_y - $y))}]
  }
  foreach {master bound} $reset_tree_sizes {
    if {$load <= $bound} {
      return [list $master $load]
    }
  }
  return [list $master $load]
}


set reset_tree_nets {}
set reset_delay_cells {}
set reset_roots {}
foreach inst [$block getInsts] {
  if {[string match $reset_root_pattern [$inst getName]]} {
    lappend reset_roots $inst
  }
}
if {[llength $reset_roots] != $reset_domains} {
  error "expected $reset_domains reset bypass muxes, found [llength $reset_roots]"
}

foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reset_roots] {
  set domain [lindex [split [$root getName] .] 0]
  set tag [string map {u_ {} _reset_sync {}} $domain]
  set root_net [[$root findITerm X] getNet]

  # Buffers that synthesis put on the net come out
  set merged 1
  while {$merged} {
    set merged 0
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set buffered_net [[$inst getFirstOutput] getNet]
        foreach load [$buffered_net getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $root_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffered_net
        set merged 1
        break
      }
    }
  }

  # Reset pins where global placement left them
  set points {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
      error "inverter on the reset of $domain at [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend points [list $x $y $reset_pin_cap $pin]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set sinks [llength $points]
  if {$sinks == 0} {
    error "no reset pins behind $domain"
  }

  # The root among its registers
  lassign [reset_tree_legal_point [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]] root_x root_y
  set held NULL
  foreach iterm [[[$root findITerm A0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set held $iterm
    }
  }
  if {$held eq "NULL"} {
    error "no driver on the functional side of [$root getName]"
  }
  $root setLocation [expr {int($root_x * $dbu)}] [expr {int($root_y * $dbu)}]
  $root setPlacementStatus PLACED
  set held_inst [$held getInst]
  $held_inst setLocation [expr {int(($root_x - 8.0) * $dbu)}] [expr {int($root_y * $dbu)}]
  $held_inst setPlacementStatus PLACED

  # Levels of buffers, leaves first
  set level 0
  while {[llength $points] > 1 || $level == 0} {
    incr level
    set next {}
    set index 0
    set sizes [dict create]
    foreach group [reset_tree_groups $points] {
      set group_x 0.0
      set group_y 0.0
      foreach point $group {
        set group_x [expr {$group_x + [lindex $point 0]}]
        set group_y [expr {$group_y + [lindex $point 1]}]
      }
      lassign [reset_tree_legal_point [expr {$group_x / [llength $group]}] [expr {$group_y / [llength $group]}]] x y
      lassign [reset_tree_buffer $group $x $y] master load
      set name reset_${tag}_l${level}_$index
      set buffer [insert_buffer -buffer_cell $master -load_pins [lmap point $group {lindex $point 3}] \
        -location [list $x $y] -buffer_name $name -net_name $name]
      set input [get_pins [get_full_name $buffer]/A]
      lappend next [list $x $y [dict get $reset_tree_input_caps $master] $input]
      lappend reset_tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
      dict incr sizes $master
      incr index
    }
    puts $reset_tree_report [format "%s level %d: %d buffers (%s) driving %d loads" $domain $level \
      [llength $next] [join [lmap {master number} $sizes {format %s=%d $master $number}] {, }] [llength $points]]
    set points $next
  }

  # Delay at the root
  # The release reaches every pin at least reset_root_delay later than it would through the buffers alone,
  # which buys removal margin out of the recovery margin the buffers leave. Repair may not resize these cells,
  # since it took them for buffers and swapped them for faster ones on one layout.
  set load [lindex $points 0 3]
  lassign $reset_root_delay delay_cell delay_stages
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set name reset_${tag}_delay_$stage
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load -location [list $root_x $root_y] \
      -buffer_name $name -net_name $name]
    lappend reset_tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
    lappend reset_delay_cells [get_full_name $buffer]
    set load [get_pins [get_full_name $buffer]/A]
  }
  lappend reset_tree_nets [$root_net getName]
  puts $reset_tree_report [format "%s: %d reset pins, %d levels, %d delay stages, root at (%.1f, %.1f)" $domain \
    $sinks $level $delay_stages $root_x $root_y]
}
close $reset_tree_report

set_dont_touch [get_nets $reset_tree_nets]
set_dont_touch [get_cells $reset_delay_cells]
puts "reset trees: [llength $reset_tree_nets] nets and [llength $reset_delay_cells] delay cells marked dont_touch"
