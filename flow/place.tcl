source $::env(FLOW_SETTINGS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

lassign [dict get $corners slow] cell_corner sram_corner
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_corner.lib
}
read_db $results/1_floorplan.odb
file mkdir $reports
set_mode func
tee -file $reports/2_place.sdc_func.log [list read_sdc $::env(FLOW_SDC)]
source $rc_script
set_dont_use $dont_use_cells
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Walks back from a clock pin through buffers, inverters, clock gates and the
# functional side of clock muxes. Gives the root net and whether the clock
# arrives inverted.
proc clock_root {iterm} {
  global clock_mux_pattern clock_gate_pattern
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(inv|buf|dlygate)} $master]} {
      set next A
      if {[string match sg13g2_inv* $master]} {
        set inverted [expr {!$inverted}]
      }
    } elseif {[regexp $clock_mux_pattern $master]} {
      set next A0
    } elseif {[regexp $clock_gate_pattern $master]} {
      set next CLK
    } else {
      break
    }
    set net [[$inst findITerm $next] getNet]
  }
  if {$net eq "NULL"} {
    return [list none $inverted]
  }
  return [list [$net getName] $inverted]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc pin_x {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Puts a cell with its left edge near x (um) into the core row of the given
# index from the south edge, on the site grid, and fixes it there.
proc place_in_row {inst row_index x} {
  global block dbu core
  set row_y [expr {[$core yMin] + $row_index * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set x [expr {int(round($x * $dbu))}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $row_y || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend ::hand_placed $inst
    return
  }
  error "no row $row_index under x [expr {$x / $dbu}] for [$inst getName]"
}

# Puts a cell of another master with the same inputs in place of a cell
# whose single output is X, the new output being Y.
proc replace_cell {inst master_name} {
  global block db
  set name [$inst getName]
  set new [odb::dbInst_create $block [$db findMaster $master_name] "${name}__new"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "X"} {
      set pin Y
    }
    $iterm disconnect
    [$new findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $new rename $name
  return $new
}

proc width_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc row_width {insts} {
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [width_of $inst]}]
  }
  return $width
}

# RGMII transmit lanes: each output buffer, its XOR and the XOR's two flops
# stand in the pin's slot, the XOR and buffer in the first row, the rising
# flop above them, the falling flop above that and the gates in front of the
# two flops in the fourth row. Each flop also drives a small buffer in the
# first row that carries its scan data, so that every lane flop sees the same
# load. These cells are placed before global placement, which then draws the
# rest of the lane logic to them.
set scan_taps [dict create]
set hand_placed {}
set lane_nets {}
set lane_list [open $results/rgmii_lanes.txt w]
foreach {port port_group} $rgmii_tx_lanes {
  foreach pattern $port_group {
    foreach name [port_names $pattern] {
      set buffer [driver_inst [[$block findBTerm $name] getNet]]
      set xor [driver_inst [[$buffer findITerm A] getNet]]
      set flops {}
      if {$xor ne "NULL"} {
        foreach input {A B} {
          set flop [driver_inst [[$xor findITerm $input] getNet]]
          if {$flop ne "NULL" && [is_flop $flop]} {
            lappend flops $flop
          }
        }
      }
      if {[llength $flops] != 2} {
        error "transmit lane $name is not a buffer behind an XOR of two flops"
      }
      set xor [replace_cell $xor $rgmii_combine_cell]
      set buffer [replace_cell $buffer [expr {[string match txc_* $name] ? $rgmii_txc_drive_cell : $rgmii_drive_cell}]]
      set rising {}
      set falling {}
      foreach flop $flops {
        if {[lindex [clock_root [$flop findITerm CLK]] 1]} {
          set falling $flop
        } else {
          set rising $flop
        }
      }
      if {$rising eq {} || $falling eq {}} {
        error "transmit lane $name needs one rising and one falling flop"
      }

      # Synthesis may size the lane flops unlike, so every lane gets the same one.
      foreach flop [list $rising $falling] {
        if {![$flop swapMaster [$db findMaster $rgmii_lane_flop]]} {
          error "cannot make [$flop getName] a $rgmii_lane_flop"
        }
      }

      set x [pin_x $name]
      set left [expr {$x - [width_of $rising] / 2}]
      place_in_row $rising 1 $left
      place_in_row $falling 2 $left
      set fourth_row {}
      foreach flop [list $rising $falling] {
        set gate [driver_inst [[$flop findITerm D] getNet]]
        if {$gate ne "NULL" && ![is_flop $gate] && ![[$gate getMaster] isBlock]} {
          lappend fourth_row $gate
        }
      }
      set cursor [expr {$x - [row_width $fourth_row] / 2}]
      foreach inst $fourth_row {
        place_in_row $inst 3 $cursor
        set cursor [expr {$cursor + [width_of $inst]}]
      }
      set first_row {}
      foreach flop [list $rising $falling] edge {rise fall} {
        puts $lane_list "transmit $port $edge $name [$flop getName]"
        set tap [odb::dbInst_create $block [$db findMaster $scan_tap_cell] "[$flop getName]__scan_tap"]
        set tap_net [odb::dbNet_create $block "[$flop getName]__scan_tap_net"]
        [$tap findITerm A] connect [[$flop findITerm Q] getNet]
        [$tap findITerm X] connect $tap_net
        dict set scan_taps [$flop getName] $tap_net
        lappend first_row $tap
      }
      foreach net [list [[$rising findITerm Q] getNet] [[$falling findITerm Q] getNet] [[$xor findITerm Y] getNet] [[$buffer findITerm Y] getNet]] {
        lappend lane_nets [$net getName]
      }
      set first_row [concat [list $xor $buffer] $first_row]
      set cursor [expr {$x - [row_width $first_row] / 2}]
      foreach inst $first_row {
        place_in_row $inst 0 $cursor
        set cursor [expr {$cursor + [width_of $inst]}]
      }
    }
  }
}

# RGMII receive: the rising and falling capture flops of each lane above its
# pin, and each receive clock's mux and inverter above the clock pin.
foreach {port port_group} $rgmii_rx_lanes {
  foreach pattern $port_group {
    foreach name [port_names $pattern] {
      set captures {}
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend captures $inst
        }
      }
      if {[llength $captures] != 2} {
        error "receive lane $name drives [llength $captures] flops, not two"
      }
      set x [pin_x $name]
      foreach flop $captures {
        set row [lindex [clock_root [$flop findITerm CLK]] 1]
        place_in_row $flop $row [expr {$x - [width_of $flop] / 2}]
        puts $lane_list "receive $port [expr {$row ? "fall" : "rise"}] $name [$flop getName]"
      }
    }
  }
}
foreach name $rgmii_clock_pins {
  set x [pin_x $name]
  set row 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp $clock_mux_pattern [[$inst getMaster] getName]]} {
      place_in_row $inst $row [expr {$x - [width_of $inst] / 2}]
      incr row
    }
  }
}
close $lane_list
puts "hand placed: [llength $hand_placed] cells beside the RGMII pins"

# Global placement around the fixed RGMII cells
set_placement_padding -masters $mux_padding_masters -left $mux_padding_sites -right $mux_padding_sites
global_placement -timing_driven -density $place_density

# Scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# scan_clk enters beside clk_core and feeds the core and bus muxes there
# straight from the pin, like clk_core. The transmit and receive muxes by the
# south pins get a chain of strong buffers of their own. Left to port
# buffering and repair, one small buffer drove all of it and put 0.6 ns on
# the core's scan branch at the slow corner. The buffers that synthesis put
# on scan_clk come out first.
proc remove_port_buffers {port} {
  global block
  set port_net [[$block findBTerm $port] getNet]
  set merged 1
  while {$merged} {
    set merged 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set buffered_net [[$inst findITerm X] getNet]
        foreach load [$buffered_net getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $port_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffered_net
        set merged 1
        break
      }
    }
  }
}
remove_port_buffers scan_clk

set south_scan_pins {}
set south_x 0.0
set south_y 0.0
foreach name $rgmii_clock_pins {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp $clock_mux_pattern [[$inst getMaster] getName]]} {
      lappend south_scan_pins [get_pins [$inst getName]/A1]
      set box [$inst getBBox]
      set south_x [expr {$south_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set south_y [expr {max($south_y, [$box yMax] / double($dbu))}]
    }
  }
}
set south_x [expr {$south_x / [llength $south_scan_pins]}]
set scan_pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_pin_x [expr {([$scan_pin_box xMin] + [$scan_pin_box xMax]) / 2.0 / $dbu}]
set scan_pin_y [expr {([$scan_pin_box yMin] + [$scan_pin_box yMax]) / 2.0 / $dbu}]
set load $south_scan_pins
set scan_chain_nets {}
for {set stage 0} {$stage < $scan_clock_stages} {incr stage} {
  set share [expr {double($stage) / ($scan_clock_stages - 1)}]
  set x [expr {$south_x + ($scan_pin_x - $south_x) * $share}]
  set y [expr {$south_y + ($scan_pin_y - $south_y) * $share}]
  set buffer [insert_buffer -buffer_cell $scan_clock_buffer -load_pins $load -location [list $x $y] \
    -buffer_name scan_clk_south -net_name scan_clk_south]
  lappend hand_placed [$block findInst [get_full_name $buffer]]
  if {$stage > 0} {
    lappend scan_chain_nets [get_nets -of_objects $load]
  }
  set load [get_pins [get_full_name $buffer]/A]
}
lappend scan_chain_nets [get_nets -of_objects $load]

# Reset trees, ahead of any repair
source $::env(FLOW_DIR)/reset_trees.tcl

# Sizing and buffering must leave the hand-placed cells and the transmit
# lanes' nets as they are.
foreach inst $hand_placed {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $lane_nets {
  set_dont_touch [get_nets $net]
}
foreach net $scan_chain_nets {
  set_dont_touch $net
}

# A buffer at every port that switches, so that no port meets logic directly.
# The transmit lanes' inverters already drive their ports, on nets that stay
# as they are.
buffer_ports -inputs -outputs

# Repair and legalize. The ports under case analysis are buffered too, which
# gives scan_en its buffer tree. Nets behind scan_en count as constant under
# its case analysis and get no slew repair, so it is lifted for this step:
# synthesis drove a synchronizer flop's scan enable 1,900 um away through a
# chain of its own small buffers and inverters, at 2.6 ns of slew.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -case_ports
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement

# Every input that now meets only buffers keeps them. On one layout the clock
# tree stage's setup repair took a reset synchronizer's first flop off its
# port buffer and onto the port itself. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered && [llength [$net getITerms]] > 0} {
    set_dont_touch [get_nets [$net getName]]
    incr kept_ports
  }
}
puts "port buffers kept on $kept_ports inputs"

# Timing at the slow corner
# The transmit lanes are timed against TXC, which their own clk_tx flops
# launch, so that relation only holds with both sides propagated. The other
# clocks stay ideal until the tree is built.
estimate_parasitics -placement
set_propagated_clock [get_clocks {clk_tx txc_a txc_b}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.txt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold [worst_slack -min]

# Failing endpoints by module, two levels deep
set by_module [dict create]
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 -group_path_count $report_paths -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  if {[get_property -object_type pin $endpoint is_port]} {
    set module (ports)
  } else {
    set levels [lrange [split [get_full_name [get_property $endpoint instance]] ./] 0 end-1]
    set module [join [lrange $levels 0 1] .]
    if {$module eq {}} {
      set module (top)
    }
  }
  set slack [get_property $path_end slack]
  if {![dict exists $by_module $module]} {
    dict set by_module $module [list 0 0.0 $slack]
  }
  lassign [dict get $by_module $module] count sum least
  dict set by_module $module [list [incr count] [expr {$sum + $slack}] [expr {min($least, $slack)}]]
}
set summary [open $reports/place_timing.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow corner, func, %.0f%% OCV)" \
  [expr {min(0.0, $worst)}] $total $hold [expr {100 * $ocv_derate}]]
puts $summary [format "%-40s %8s %10s %10s" module endpoints "tns (ns)" "worst (ns)"]
dict for {module figures} $by_module {
  lassign $figures count sum least
  puts $summary [format "%-40s %8d %10.3f %10.3f" $module $count $sum $least]
}
close $summary
report_design_area

# Supply and constraint reports for the checks in CI, each closed by an end mark
set grid [open $reports/2_place.grid.rpt w]
foreach net [list $supply_power $supply_ground] {
  if {[catch {check_power_grid -net $net -error_file $reports/2_place.grid_$net.rpt}]} {
    puts $grid "$net unconnected"
  } else {
    puts $grid "$net connected"
  }
}
puts $grid "# end"
close $grid
tee -file $reports/2_place.check_setup_func.rpt {check_setup -verbose}
tee -file $reports/2_place.sdc_shift.log [list read_sdc -mode shift $::env(FLOW_SDC_SHIFT)]
set_mode shift
tee -file $reports/2_place.check_setup_shift.rpt {check_setup -verbose}
set_mode func
foreach report [list sdc_func.log sdc_shift.log check_setup_func.rpt check_setup_shift.rpt] {
  set file [open $reports/2_place.$report a]
  puts $file "# end"
  close $file
}

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
