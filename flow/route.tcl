source $::env(FLOW_SETTINGS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cell_corner sram_corner
  read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_lib_dir/${master}_$sram_corner.lib
  }
}
read_db $results/3_cts.odb
source $::env(FLOW_DIR)/scenes.tcl
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Layers and the tracks held back on each
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, which must leave no overflow for the detailed router. Setup
# is met in every scene after the tree, so nets are routed for congestion
# alone: with timing weights, critical nets crowded the read mux areas by a
# track or two.
tee -variable global_log [list global_route -verbose -critical_nets_percentage 0 \
  -congestion_report_file $reports/route_congestion.rpt]
set log [open $reports/route_global.log w]
puts $log $global_log
close $log
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $global_log -> horizontal vertical overflow]} {
  error "no congestion table in the global route log"
}
if {$overflow > 0} {
  error "global route leaves an overflow of $overflow"
}

# SRAM clocks once more, on global routes and ahead of repair, since hold
# into the macros depends on them. Routed, the macros' clock wires came out
# 0.2 to 0.5 ns faster than the placement estimate that set them in the clock
# tree stage, while the registers' tree gained little. Each trial tap is
# routed before it is measured.
source $::env(FLOW_DIR)/sram_clocks.tcl

proc refresh_parasitics {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

set core_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend core_clock_pins $pin
  }
}
set sram_clocks {}
set sram_buffers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap pin_name $sram_clock_pins {$inst findITerm $pin_name}]
  set pins [lsearch -all -inline -not -exact $pins NULL]
  set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  dict set sram_buffers [$inst getName] $buffer
  unset_dont_touch [get_cells [$buffer getName]]

  # The branch starts where the chain of buffers and inverters above the tap ends.
  set branch [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$branch getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set branch [[[$driver getInst] findITerm A] getNet]
  }
  lappend sram_clocks [list $inst $branch $pins]
}
estimate_parasitics -global_routing
global_route -start_incremental
tune_sram_clocks
detailed_placement
global_route -end_incremental
dict for {name buffer} $sram_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# Repair on global routes, with the SRAM clocks as set
estimate_parasitics -global_routing
global_route -start_incremental

# Late clock branches
# The deepest gated branches of clk_core, three buffer levels under a word
# gate of mac_merge_tx at the sixth level, ended past the 2.7 ns insertion
# target once extracted. While the latest register clock pin is more than
# late_clock_spread past the registers' mean, the buffers on its clock path
# are made stronger one at a time, nearest first, and a swap that does not
# bring that pin earlier is undone. The global-route estimates read the whole
# tree about 0.5 ns later than extraction, so the bound is on the spread. Done in the ECO round, the same swaps had their nets routed again
# there, and one leaf net came out long enough to put its registers 0.2 ns
# later than before.
proc clock_path_buffers {pin} {
  global block clock_gate_pattern
  set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set found {}
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend found $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp $clock_gate_pattern $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $found
}

proc latest_pin {pins skipped} {
  set latest {}
  foreach pin $pins {
    if {[dict exists $skipped [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6 && ($latest eq {} || $arrival > [lindex $latest 0])} {
      set latest [list $arrival $pin]
    }
  }
  return $latest
}

# Pins of a leaf whose path has no buffer left to strengthen are passed
# over, and the next latest pin is taken.
set tried_buffers {}
set given_up [dict create]
for {set round 0} {$round < $late_clock_rounds} {incr round} {
  lassign [latest_pin $core_clock_pins $given_up] latest pin
  if {$latest eq {}} {
    break
  }
  set mean [mean_arrival $core_clock_pins]
  if {$latest - $mean <= $late_clock_spread} {
    puts [format "late clock: latest %s at %.3f ns (mean %.3f ns)" [get_full_name $pin] $latest $mean]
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
      puts [format "late clock: %s %s to %s, %s from %.3f to %.3f ns (mean %.3f ns)" [$inst getName] $master \
        [[$inst getMaster] getName] [get_full_name $pin] $latest $arrival $mean]
      set improved 1
      break
    }
    $inst swapMaster [$db findMaster $master]
  }
  if {!$improved} {
    puts [format "late clock: %s stays at %.3f ns (mean %.3f ns)" [get_full_name $pin] $latest $mean]
    foreach sink [get_pins -of_objects [get_nets -of_objects $pin]] {
      dict set given_up [get_full_name $sink] 1
    }
  }
}
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/route_antennas_global.rpt

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1]
set violations [detailed_route_num_drvs]

# Reports on extracted wires
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/route_hold.txt
report_checks -scene shift_slow -path_delay max -group_path_count 5 -sort_by_slack > $reports/route_setup_shift.txt
report_checks -scene shift_fast -path_delay min -group_path_count 5 -sort_by_slack > $reports/route_hold_shift.txt
check_antennas -report_file $reports/route_antennas.rpt
set summary [open $reports/route_timing.txt w]
puts $summary [scene_summary "extracted,"]
puts $summary "global route overflow $overflow (horizontal $horizontal, vertical $vertical), router violations $violations"
puts $summary "\nSRAM clock pins ahead of the clk_core registers, extracted"
set core_latency [mean_arrival $core_clock_pins]
foreach name [dict keys $sram_buffers] {
  set arrival [mean_arrival [macro_clock_pins $name]]
  puts $summary [format "%-40s %10.3f %10.3f" $name $arrival [expr {$core_latency - $arrival}]]
}
close $summary

write_db $results/4_route.odb
write_def $results/4_route.def
write_verilog $results/4_route.v
