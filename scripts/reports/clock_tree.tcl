# Structure of the clock trees of a database: levels, cells by size per
# level, leaf loads and wire, and where the clock gates sit. Inputs from the
# environment: REPORT_DB, REPORT_OUT, and REPORT_CLOCKS (ports, default the
# domain clocks of the flow settings).
source $::env(FLOW_SETTINGS)
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks [expr {[info exists ::env(REPORT_CLOCKS)] ? $::env(REPORT_CLOCKS) : $domain_clock_ports}]
set out [open $::env(REPORT_OUT) w]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc kind_of {inst} {
  global clock_mux_pattern clock_gate_pattern
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp $clock_gate_pattern $master]} {
    return gate
  }
  if {[regexp $clock_mux_pattern $master]} {
    return mux
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return buffer
  }
  return register
}

proc count_of {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set text {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    lappend text "$key:[dict get $counts $key]"
  }
  return [join $text " "]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc stat {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set sorted [lsort -real $values]
  return [format "mean %.1f, median %.1f, max %.1f" [mean $values] [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [lindex $sorted end]]
}

foreach port $clocks {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $out "clock $port: no such port"
    continue
  }

  # Walk down from the port. A cell's level counts the buffers, inverters and
  # gates above it below the domain mux; cells ahead of the mux get level 0.
  set pending [list [list [$bterm getNet] 0 0 {}]]
  set seen [dict create]
  set cells {}
  set sinks {}
  set leaves {}
  set gates [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level below_mux gate
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    set net_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {$kind in {buffer gate mux}} {
        if {$kind eq "mux" && $pin eq "S"} {
          continue
        }
        if {$kind eq "gate" && $pin ne "CLK"} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set next_level [expr {$below_mux && $kind ne "mux" ? $level + 1 : $level}]
        set next_gate $gate
        if {$kind eq "gate"} {
          set next_gate [$inst getName]
          dict set gates [$inst getName] [dict create level $next_level center [center $inst] depths {} distances {}]
        }
        if {$kind ne "mux"} {
          lappend cells [list $next_level [[$inst getMaster] getName] $kind]
        }
        lappend pending [list [$output getNet] $next_level [expr {$below_mux || $kind eq "mux"}] $next_gate]
      } else {
        incr net_sinks
        lappend sinks [list $level $kind]
        if {$gate ne "" && $kind eq "register"} {
          set entry [dict get $gates $gate]
          dict lappend entry depths [expr {$level - [dict get $entry level]}]
          dict lappend entry distances [distance [dict get $entry center] [center $inst]]
          dict set gates $gate $entry
        }
      }
    }
    if {$net_sinks > 0 && $driver ne "NULL" && [kind_of [$driver getInst]] in {buffer gate}} {
      set length 0.0
      set far 0.0
      set from [center [$driver getInst]]
      foreach iterm [$net getITerms] {
        set far [expr {max($far, [distance $from [center [$iterm getInst]]])}]
      }
      lappend leaves [list [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $net_sinks \
        [net_span $net] $far [kind_of [$driver getInst]]]
    }
  }

  puts $out "clock $port"
  puts $out [format "  sinks %d (registers %d, macros %d), tree cells %d, gates %d" [llength $sinks] \
    [llength [lsearch -all -index 1 $sinks register]] [llength [lsearch -all -index 1 $sinks macro]] \
    [llength [lsearch -all -index 2 $cells buffer]] [dict size $gates]]
  puts $out "  register levels: [count_of [lmap sink [lsearch -all -inline -index 1 $sinks register] {lindex $sink 0}]]"

  # Cells by level and size
  set by_level [dict create]
  foreach cell $cells {
    lassign $cell level master kind
    dict lappend by_level $level [expr {$kind eq "gate" ? "gate" : [string map {sg13g2_ {}} $master]}]
  }
  puts $out "  cells by level"
  foreach level [lsort -integer [dict keys $by_level]] {
    puts $out [format "    %2d  %s" $level [count_of [dict get $by_level $level]]]
  }

  # Leaf drivers
  set buffer_leaves [lsearch -all -inline -index 5 $leaves buffer]
  set gate_leaves [lsearch -all -inline -index 5 $leaves gate]
  puts $out [format "  leaf buffers %d by size: %s" [llength $buffer_leaves] \
    [count_of [lmap leaf $buffer_leaves {string map {sg13g2_ {}} [lindex $leaf 1]}]]]
  puts $out "    sinks per leaf: [count_of [lmap leaf $buffer_leaves {lindex $leaf 2}]]"
  puts $out [format "    sinks per leaf %s" [stat [lmap leaf $buffer_leaves {lindex $leaf 2}]]]
  puts $out [format "    leaf net span um %s, total %.0f" [stat [lmap leaf $buffer_leaves {lindex $leaf 3}]] \
    [tcl::mathop::+ 0.0 {*}[lmap leaf $buffer_leaves {lindex $leaf 3}]]]
  puts $out [format "    driver to farthest sink um %s" [stat [lmap leaf $buffer_leaves {lindex $leaf 4}]]]
  puts $out [format "  gates driving sinks directly %d, sinks each %s" [llength $gate_leaves] \
    [stat [lmap leaf $gate_leaves {lindex $leaf 2}]]]

  # Clock gates
  if {[dict size $gates] > 0} {
    set levels {}
    set depths {}
    set distances {}
    set fanouts {}
    foreach name [dict keys $gates] {
      set entry [dict get $gates $name]
      lappend levels [dict get $entry level]
      if {[llength [dict get $entry depths]] > 0} {
        lappend depths [tcl::mathfunc::max {*}[dict get $entry depths]]
        lappend distances [mean [dict get $entry distances]]
        lappend fanouts [llength [dict get $entry depths]]
      }
    }
    puts $out "  gates by level: [count_of $levels]"
    puts $out "    cells from gate to its registers (deepest): [count_of $depths]"
    puts $out [format "    registers per gate %s" [stat $fanouts]]
    puts $out [format "    gate to its registers um (mean per gate) %s" [stat $distances]]
  }
  puts $out ""
}
close $out
