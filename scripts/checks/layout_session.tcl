# Libraries, layout, constraints and parasitics of one corner, and the report file with its header lines.
# The calling script sets mode first.

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set out_file $::env(CHECK_OUT)

# Libraries of the corner
# The SRAMs have no -40 C view, so the fast corner pairs the cells' -40 C library with the SRAMs' -55 C one.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  default {
    error "unknown corner $corner"
  }
}
# CHECK_CELL_LIB_DIR can name another folder of the kit's cell libraries, such as the flow platform's that sign-off
# reads, whose revision differs by a few picoseconds.
set cell_lib_dir $kit_ref/sg13g2_stdcell/lib
if {[info exists ::env(CHECK_CELL_LIB_DIR)]} {
  set cell_lib_dir $::env(CHECK_CELL_LIB_DIR)
}
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Layout
# The router's own database is read where it can be, and a DEF with the kit LEFs elsewhere.
if {[string match *.odb $database]} {
  read_db $database
} else {
  read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
  }
  read_def $database
}

# Constraints and parasitics
# The SPEF is read after the SDC, because a load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Reference registers of the port budgets, for a caller that sets reference_clocks
# They are asked for before the parasitics are read, because that is when the SDC chose them, and with the
# parasitics the nearest register to the mean is another one.
set references {}
if {[info exists reference_clocks]} {
  foreach clock $reference_clocks {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "$clock has no reference pin for its port budgets"
    }
    dict set references $clock [lindex $words end]
  }
}

read_spef $spef

set report [open $out_file w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "database $database"
puts $report "spef $spef"

# Parasitics coverage
# A driver without parasitics counts only when its net has a load, since unused macro outputs are never routed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set partial {}
set section none
set parsed 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section missing
    incr parsed
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
    incr parsed
  } elseif {$line ne "" && $section ne "none"} {
    if {[string first / $line] < 0} {
      set pin [sta::get_port_pin [get_ports $line]]
    } else {
      set pin [get_pins $line]
    }
    set net [get_nets -of_objects $pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend $section $line
    }
  }
}
if {$parsed == 2} {
  puts $report "parasitics [llength $missing] [llength $partial]"
  foreach pin [lrange [concat $missing $partial] 0 19] {
    puts $report "unannotated $pin"
  }
} else {
  puts $report "parasitics unknown"
}
