source $::env(FLOW_SETTINGS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# Libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
lassign [dict get $corners slow] cell_corner sram_corner
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_corner.lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Core from cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "core sized from the netlist: %.2f x %.2f um" $core_width $core_height]
lassign $core_size core_width core_height
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_width + $core_margin_x}] [expr {$core_height + $core_margin_y}]]

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set floorplan_summary [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "floorplan: $floorplan_summary"

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset [expr {$track_pitch_x / 2}] -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal [join $signal_layers -]

# Macros
proc find_macro {role} {
  global macro_roles macros
  foreach entry $macro_roles {
    lassign $entry name pattern master_name
    if {$name ne $role} {
      continue
    }
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro role $role matches [llength $found] instances"
    }
    return [lindex $found 0]
  }
  error "unknown macro role $role"
}

proc place_at {role x y orient} {
  global core_x core_y
  set inst [find_macro $role]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $inst
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Each port's buffers stand in a column in its north corner, pins facing south.
set column_width [expr {double([[[find_macro rx_a] getMaster] getWidth]) / $dbu}]
set buffer_height [expr {double([[[find_macro rx_a] getMaster] getHeight]) / $dbu}]
set east_column_x [snap [expr {$core_width - $column_width}] $site_width]
set rx_y [expr {$core_height - $buffer_height}]
set tx_express_y [expr {$rx_y - $pin_channel - $buffer_height}]
set tx_preempt_y [expr {$tx_express_y - $pin_channel - $buffer_height}]
foreach port {a b} x [list 0.0 $east_column_x] {
  place_at rx_$port $x $rx_y R0
  place_at tx_express_$port $x $tx_express_y R0
  place_at tx_preempt_$port $x $tx_preempt_y R0
}

# Gate lists in the south corners and the stream table on the south edge,
# all mirrored so that their pins face north.
set gate_list_width [expr {double([[[find_macro gate_list_b] getMaster] getWidth]) / $dbu}]
place_at gate_list_a 0.0 0.0 MX
place_at gate_list_b [snap [expr {$core_width - $gate_list_width}] $site_width] 0.0 MX
place_at stream_table $stream_table_x 0.0 MX

# Keep-outs: no rows under a macro or its halo, nor slivers beside them.
# The kit's cells tie their own wells, so no tap cells are placed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

# Channel mouths: partial blockages beside the open end of each pin channel
set channel_floors [list [expr {$tx_express_y + $buffer_height}] [expr {$tx_preempt_y + $buffer_height}]]
set channel_roofs [list $rx_y $tx_express_y]
foreach floor $channel_floors roof $channel_roofs {
  set y0 [expr {$core_y + $floor - $macro_halo}]
  set y1 [expr {$core_y + $roof + $macro_halo}]
  set west_mouth [expr {$core_x + $column_width + $macro_halo}]
  set east_mouth [expr {$core_x + $east_column_x - $macro_halo}]
  create_blockage -region [list $west_mouth $y0 [expr {$west_mouth + $channel_mouth_width}] $y1] -max_density $channel_mouth_density
  create_blockage -region [list [expr {$east_mouth - $channel_mouth_width}] $y0 $east_mouth $y1] -max_density $channel_mouth_density
}

# Pins
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_edge_pin {name x y} {
  global pin_layer track_pitch_x
  set x [expr {floor($x / $track_pitch_x) * $track_pitch_x + $track_pitch_x / 2}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
}

set north_names {}
foreach pattern $north_pins {
  set north_names [concat $north_names [ports_matching $pattern]]
}
set north_first [expr {$column_width + $macro_halo}]
set north_last [expr {$east_column_x - $macro_halo}]
set north_pitch [expr {($north_last - $north_first) / [llength $north_names]}]
set x [expr {$core_x + $north_first + $north_pitch / 2}]
foreach name $north_names {
  place_edge_pin $name $x $die_top
  set x [expr {$x + $north_pitch}]
}

set south_last [expr {$core_x + [snap [expr {$core_width - $gate_list_width}] $site_width]}]
set x [expr {$core_x + $south_start_x}]
set south_names {}
foreach group $south_pin_groups {
  lassign $group slot patterns
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      place_edge_pin $name [expr {$x + $slot / 2}] $die_bottom
      set x [expr {$x + $slot}]
      lappend south_names $name
    }
  }
}
if {$x > $south_last} {
  error [format "south pins run to x %.1f, past the east gate list at %.1f" $x $south_last]
}

set placed_names [concat $north_names $south_names]
foreach port [get_ports *] {
  if {[lsearch -exact $placed_names [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no place on the edge"
  }
}

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

set summary [open $reports/floorplan.txt w]
puts $summary $floorplan_summary
puts $summary [format "north pin pitch %.2f um, south pins end at x %.1f um" $north_pitch [expr {$x - $core_x}]]
close $summary

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
