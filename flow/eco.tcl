source $::env(FLOW_SETTINGS)
set_thread_count $threads
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set source_stage $::env(FLOW_SOURCE)
set stage $::env(FLOW_STAGE)

define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cell_corner sram_corner
  read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_lib_dir/${master}_$sram_corner.lib
  }
}
read_db $results/$source_stage.odb

# Extracted parasitics of the finished layout, each corner its own
read_spef -name slow $::env(ECO_SPEF_SLOW)
read_spef -name fast $::env(ECO_SPEF_FAST)
set scene_parasitics [dict create slow slow fast fast]
source $::env(FLOW_DIR)/scenes.tcl
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set summary [open $reports/${stage}_timing.txt w]
puts $summary [scene_summary "before,"]

# Cells as they stand, to find what the round changes
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Edits named for this round, then repair on the extracted wires. The edits
# list in eco_nets the nets whose connections they change.
set eco_nets {}
if {[file exists $eco_edits]} {
  source $eco_edits
}
# Reset trees
# The trees that the place stage built keep their dont_touch marks in the
# database, so repair here may resize their cells but not restructure them.
set reset_nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [regexp {^reset_(core|bus|tx|rxa|rxb)_} [$net getName]]} {
    incr reset_nets
  }
}
if {$reset_nets == 0} {
  error "no marked reset tree net in the database"
}
puts "eco: $reset_nets reset tree nets left to resizing"

# scan_en is lifted from its case analysis in both modes for the repair of
# slew and load, since the nets behind it count as constant under it.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct
set_mode func
set_case_analysis 0 [get_ports $scan_enable_port]
set_mode shift
set_case_analysis 1 [get_ports $scan_enable_port]
set_mode func
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move: the rest are locked while the rows
# are legalized, and get their own status back after it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement

# Nets of every new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $eco_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "cells new, resized or moved: $changed_cells, nets routed again: [dict size $touched]"

global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer [lindex $signal_layers 1]
puts $summary "router violations [detailed_route_num_drvs]"

# Fill, as in the finish stage
filler_placement $fill_cells
global_connect
check_placement -report_file_name $reports/${stage}_placement.rpt

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells $fill_cells $results/$stage.v
write_abstract_lef $results/$stage.lef

# Timing on wires extracted afresh
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
puts $summary [scene_summary "after, extracted,"]
close $summary
