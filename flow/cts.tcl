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
read_db $results/2_place.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

source $::env(FLOW_DIR)/sram_clocks.tcl

# Estimates after each trial of an SRAM clock tap
proc refresh_parasitics {} {
  estimate_parasitics -placement
}

# The clock mux at the root of a domain, behind the buffers and delay cells on
# its port
proc clock_mux_of {port} {
  global block clock_mux_pattern
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp $clock_mux_pattern $master]} {
        return [$iterm getInst]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  error "no clock mux behind port $port"
}

# One input pin of a domain's clock mux and of every copy of it that the tree
# builder made, which all share the mux's functional input net
proc mux_pins {mux pin_name} {
  global clock_mux_pattern
  set pins {}
  foreach iterm [[[$mux findITerm A0] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp $clock_mux_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      lappend pins [get_pins [$inst getName]/$pin_name]
    }
  }
  return $pins
}

# Lets delay cells join the mux inputs of a domain, or holds the muxes again
proc free_muxes {mux free} {
  foreach pin [mux_pins $mux A0] {
    set cell [get_cells -of_objects $pin]
    if {$free} {
      unset_dont_touch $cell
    } else {
      set_dont_touch $cell
    }
  }
}

proc new_cell {master name x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM clock pins leave the tree now and join it early after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  set net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend sram_clocks [list $inst $net $pins]
}

# RGMII branches: per port, one buffer clocks the six rising transmit flops
# and an inverter that clocks the six falling ones. The receive capture flops
# get the same pair. These nets are kept out of the tree builder.
set lanes [dict create]
set list_file [open $results/rgmii_lanes.txt]
foreach line [split [read $list_file] "\n"] {
  if {[llength $line] == 5} {
    lassign $line direction port edge pin flop
    dict lappend lanes [list $direction $port $edge] [$block findInst $flop]
  }
}
close $list_file
set branch_nets {}
foreach direction {transmit receive} {
  foreach port {a b} {
    if {![dict exists $lanes [list $direction $port rise]]} {
      continue
    }
    set rising [dict get $lanes [list $direction $port rise]]
    set falling [dict get $lanes [list $direction $port fall]]
    set root [[[lindex $rising 0] findITerm CLK] getNet]
    set x 0.0
    set y 0.0
    foreach flop [concat $rising $falling] {
      lassign [center $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {max($y, $flop_y)}]
    }
    set x [expr {$x / ([llength $rising] + [llength $falling])}]
    set y [expr {$y + 2 * $row_height}]
    set buffer [new_cell $rgmii_clock_buffer ${direction}_${port}_lane_clock_buffer $x $y]
    set inverter [new_cell $rgmii_clock_inverter ${direction}_${port}_lane_clock_inverter [expr {$x + 5.0}] $y]
    set rise_net [odb::dbNet_create $block ${direction}_${port}_lane_clock]
    set fall_net [odb::dbNet_create $block ${direction}_${port}_lane_clock_inverted]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $rise_net
    [$inverter findITerm A] connect $rise_net
    [$inverter findITerm Y] connect $fall_net
    foreach flop $rising {
      unset_dont_touch [get_cells [$flop getName]]
      [$flop findITerm CLK] connect $rise_net
      set_dont_touch [get_cells [$flop getName]]
    }
    foreach flop $falling {
      unset_dont_touch [get_cells [$flop getName]]
      [$flop findITerm CLK] connect $fall_net
      set_dont_touch [get_cells [$flop getName]]
    }
    set_dont_touch [get_cells [list [$buffer getName] [$inverter getName]]]
    lappend branch_nets [$rise_net getName] [$fall_net getName]
  }
}
detailed_placement

# Each domain keeps one clock mux. Left free, the tree builder copied the bus
# mux fifteen times behind a tree of its own, and no delay at the mux inputs
# could then balance the domain.
foreach port $domain_clock_ports {
  set_dont_touch [get_cells [[clock_mux_of $port] getName]]
}

# Clock trees, with the RGMII branches left as they are
set_cts_config -skip_nets $branch_nets
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffer -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$::env(FLOW_CTS_OPTIONS)
set_propagated_clock [all_clocks]

# clk_core reaches its mux straight from the pin, as scan_clk does. The tree
# builder put a root buffer on that one short net, which added about 0.09 ns
# to every clk_core pin in func alone and left the deepest gated branch past
# the 2.7 ns insertion target on one layout.
set port_net [[$block findBTerm clk_core] getNet]
set core_mux [clock_mux_of clk_core]
unset_dont_touch [get_cells [$core_mux getName]]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set buffered_net [[$inst findITerm X] getNet]
    foreach load [$buffered_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $port_net
      }
    }
    puts "clk_core: root buffer [$inst getName] taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered_net
  }
}
set_dont_touch [get_cells [$core_mux getName]]
detailed_placement
estimate_parasitics -placement

# Registers of clk_core, macros aside
set core_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend core_clock_pins $pin
  }
}

# SRAM clocks, first pass
set sram_buffers [dict create]
tune_sram_clocks
detailed_placement

# clk_bus follows clk_core within the planned balance, by delay cells while
# it is far behind and buffers for the last steps. They go on the functional
# input of its clock mux, because the tree builder may copy the mux and split
# its output. Shift gets its own balance below.
set bus_clock_pins [all_registers -clock clk_bus -clock_pins]
set bus_mux [clock_mux_of clk_bus]
set bus_delays 0
free_muxes $bus_mux 1
while {$bus_delays < $bus_delay_limit} {
  estimate_parasitics -placement
  set bus_gap [expr {[mean_arrival $core_clock_pins] - [mean_arrival $bus_clock_pins]}]
  if {$bus_gap <= $bus_clock_balance / 2} {
    break
  }
  insert_buffer -buffer_cell [expr {$bus_gap > 0.4 ? $bus_delay_cell : $bus_delay_buffer}] \
    -load_pins [mux_pins $bus_mux A0] -location [center $bus_mux] -buffer_name clk_bus_delay -net_name clk_bus_delayed
  incr bus_delays
}
free_muxes $bus_mux 0
if {$bus_gap > $bus_clock_balance / 2} {
  puts [format "clk_bus stays %.3f ns behind clk_core after %d delay cells" $bus_gap $bus_delays]
}
detailed_placement

# Both modes at both corners from here on
source $::env(FLOW_DIR)/scenes.tcl

# Scan clock balance. In shift, scan_clk reaches the transmit and receive
# domains through trees far shorter than the core's. Their port registers
# came out 1.7 ns ahead of the mean, over the limit of 3% of the scan period,
# and the crossings into the core failed hold. Delay cells on the scan input
# of those domains' clock muxes, and of the bus mux, bring them close in shift
# alone. They stay a little ahead, because the receive inputs are timed from
# the core's mean arrival and would otherwise need hold padding that costs
# setup in func.
set scan_domain_pins [dict create]
foreach clock $scan_balanced_clocks {
  dict set scan_domain_pins $clock [all_registers -rise_clock $clock -clock_pins]
}
# Arrivals read here are the latest over all scenes, so the functional side of
# every domain mux is cut in func while the shift arrivals are compared. With
# scan_clk beside clk_core, the bus domain's func arrival (behind its own
# delay cells) hid a shift arrival 1.6 ns ahead of the core's.
set domain_muxes {}
foreach port $domain_clock_ports {
  lappend domain_muxes [get_cells [[clock_mux_of $port] getName]]
}
foreach mux $domain_muxes {
  set_disable_timing -from A0 -to X $mux
}
set_mode shift
set scan_delays 0
foreach clock $scan_balanced_clocks {
  set mux [clock_mux_of $clock]
  free_muxes $mux 1
  set scan_net [get_nets -of_objects [lindex [mux_pins $mux A1] 0]]
  unset_dont_touch $scan_net
  for {set count 0} {$count < $scan_delay_limit} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $core_clock_pins] - [mean_arrival [dict get $scan_domain_pins $clock]]}]
    if {$gap <= [dict get $scan_clock_lead $clock]} {
      break
    }
    set cell [expr {[dict exists $scan_delay_cells $clock] ? [dict get $scan_delay_cells $clock] : $scan_delay_cell}]
    insert_buffer -buffer_cell $cell -load_pins [mux_pins $mux A1] \
      -location [center $mux] -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delayed
    incr scan_delays
  }
  free_muxes $mux 0
  if {[string match scan_clk* [get_full_name $scan_net]]} {
    set_dont_touch $scan_net
  }
  puts [format "scan clock: %s %d delay cells, %.3f ns ahead of the core" $clock $count $gap]
}
set_mode func
foreach mux $domain_muxes {
  unset_disable_timing -from A0 -to X $mux
}
detailed_placement

# Repair in every scene. Setup repair may still even out the tree, so the
# SRAM clocks are set again after it and hold is repaired last.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
tune_sram_clocks
detailed_placement

# Hold repair would rather delay the SRAM clocks than pad the paths into the
# macros, so their buffers are held as they are.
dict for {name buffer} $sram_buffers {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer getFirstOutput] getNet] getName]]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
set summary [open $reports/cts_timing.txt w]
puts $summary [scene_summary "after the tree,"]
puts $summary [format "clk_core mean latency %.3f ns, clk_bus %.3f ns, %d delay buffers on clk_bus, %d scan delay cells" \
  [mean_arrival $core_clock_pins] [mean_arrival $bus_clock_pins] $bus_delays $scan_delays]
puts $summary "\nSRAM clock pins ahead of the clk_core registers"
puts $summary [format "%-40s %10s %10s" macro "arrival" "ahead"]
set core_latency [mean_arrival $core_clock_pins]
foreach name [dict keys $sram_buffers] {
  set arrival [mean_arrival [macro_clock_pins $name]]
  puts $summary [format "%-40s %10.3f %10.3f" $name $arrival [expr {$core_latency - $arrival}]]
}
puts $summary "\nRGMII lanes: slack and skew to the forwarded clock, rise and fall"
puts $summary [format "%-12s %9s %9s %9s %9s" port "setup r" "setup f" "hold r" "hold f"]
foreach {port port_group} $rgmii_tx_lanes {
  foreach pattern $port_group {
    foreach lane [get_ports $pattern] {
      if {[get_property $lane slack_max_rise] eq "" || abs([get_property $lane slack_max_rise]) > 1e6} {
        continue
      }
      puts $summary [format "%-12s %9.3f %9.3f %9.3f %9.3f" [get_full_name $lane] \
        [get_property $lane slack_max_rise] [get_property $lane slack_max_fall] \
        [get_property $lane slack_min_rise] [get_property $lane slack_min_fall]]
    }
  }
}
foreach key [dict keys $lanes] {
  if {[lindex $key 0] ne "receive"} {
    continue
  }
  foreach flop [dict get $lanes $key] {
    set pin [get_pins [$flop getName]/D]
    puts $summary [format "%-40s setup %9.3f hold %9.3f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $summary

write_db $results/3_cts.odb
write_def $results/3_cts.def
write_verilog $results/3_cts.v
