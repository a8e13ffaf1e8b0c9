# Workload power of the clock buffers and gates of a placed or routed
# database at the typical corner. Inputs from the environment: REPORT_DB,
# REPORT_ACTIVITY (the workload activity of sign-off's power check),
# REPORT_OUT, REPORT_INSTANCES (optional, power per instance) and REPORT_SPEF
# (optional, placement estimate without it).
source $::env(FLOW_SETTINGS)
set_thread_count $threads
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_typ_1p20V_25C.lib
}
read_db $::env(REPORT_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Workload activity by pin name, as "instance.pin" or the port. Only the
# clock network is annotated, so only its groups are reported.
set activity_file [open $::env(REPORT_ACTIVITY)]
set workload [dict create]
while {[gets $activity_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set workload [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $activity_file
if {[dict size $workload] == 0} {
  error "no activity read from $::env(REPORT_ACTIVITY)"
}

# The workload gives transitions per second, and set_power_activity takes
# them per ns, the time unit of the libraries.
proc annotate {pin activity} {
  lassign $activity density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

set block [ord::get_db_block]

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

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Tree cells carry the activity of the nearest port, mux or gate above them.
# Names of tree cells change from one tree to the next, so the workload is
# read only at those sources; an inverter flips the duty.
set tree_cells [dict create]
set sink_registers [dict create]
set unannotated_sources 0
foreach port [concat $domain_clock_ports scan_clk] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {![dict exists $workload $port]} {
    error "no activity for clock port $port"
  }
  set port_activity [dict get $workload $port]
  set pending [list [list [$bterm getNet] $port_activity]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net activity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      set pin_name [[$iterm getMTerm] getName]
      if {$kind ni {buffer gate mux} || ($kind eq "mux" && $pin_name eq "S") || ($kind eq "gate" && $pin_name ne "CLK")} {
        annotate [sta_pin $iterm] $activity
        if {$kind eq "register"} {
          dict set sink_registers [$inst getName] 1
        }
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {$kind eq "buffer"} {
        lassign $activity density duty
        set out_duty [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? 1.0 - $duty : $duty}]
        annotate [sta_pin $iterm] $activity
        annotate [sta_pin $output] [list $density $out_duty]
        dict set tree_cells [$inst getName] $port
        lappend pending [list [$output getNet] [list $density $out_duty]]
      } else {
        set source_name [string map {\\ {} / .} [get_full_name [sta_pin $output]]]
        if {[dict exists $workload $source_name]} {
          set source [dict get $workload $source_name]
        } else {
          incr unannotated_sources
          set source $activity
        }
        annotate [sta_pin $iterm] $activity
        annotate [sta_pin $output] $source
        lappend pending [list [$output getNet] $source]
      }
    }
  }
}

# Power of the clock network
set groups [dict create "clock buffers" 0.0 "clock gates" 0.0 "tree builder's buffers" 0.0 registers 0.0]
set counts [dict create]
set cell_counts [dict create]
if {[info exists ::env(REPORT_INSTANCES)]} {
  set table [open $::env(REPORT_INSTANCES) w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
foreach db_inst [$block getInsts] {
  set name [$db_inst getName]
  if {[dict exists $tree_cells $name]} {
    set groups_of [list "clock buffers"]
    dict incr cell_counts [[$db_inst getMaster] getName]
    if {[string match clkbuf* $name]} {
      lappend groups_of "tree builder's buffers"
    }
  } elseif {[kind_of $db_inst] eq "gate"} {
    set groups_of [list "clock gates"]
  } elseif {[dict exists $sink_registers $name]} {
    set groups_of [list registers]
  } else {
    continue
  }
  set power [sta::instance_power [get_cells $name] [sta::cmd_scene]]
  foreach group $groups_of {
    dict set groups $group [expr {[dict get $groups $group] + [lindex $power 3]}]
    dict incr counts $group
  }
  if {[info exists table]} {
    puts $table [join [list $name [[$db_inst getMaster] getName] [lindex $groups_of 0] {*}$power] \t]
  }
}
if {[info exists table]} {
  close $table
}

set out [open $::env(REPORT_OUT) w]
puts $out "database $::env(REPORT_DB)"
puts $out "parasitics [expr {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne "" ? $::env(REPORT_SPEF) : "placement estimate"}]"
puts $out "sources without activity in the workload $unannotated_sources"
foreach group {"clock buffers" "tree builder's buffers" "clock gates" registers} {
  puts $out [format "%-24s %8.3f mW %6d" $group [expr {[dict get $groups $group] * 1e3}] \
    [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
}
puts $out "Registers have only their clock pins annotated, so their figure compares trees (clock slew) and is no\nworkload figure."
set sizes {}
foreach cell [lsort [dict keys $cell_counts]] {
  lappend sizes "$cell [dict get $cell_counts $cell]"
}
puts $out "clock buffers by cell: [join $sizes {, }]"
close $out
