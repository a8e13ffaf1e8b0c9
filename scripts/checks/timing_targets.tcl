# Clock and RGMII measurements of a routed layout, one corner and mode a session

set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
source [file join [file dirname [info script]] layout_session.tcl]

# Clocks
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  puts $report [format "clock %s %.4f %.4f %.4f" [get_name $clock] [get_property $clock period] \
    [expr {[lindex $waveform 0] * 1e9}] [expr {[lindex $waveform 1] * 1e9}]]
}

# Rise and fall arrivals, late and early, of a clock pin or port
proc arrivals {pin} {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  return [format "%s %.4f %.4f %.4f %.4f" [join $clocks ,] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# Register and SRAM clock pins
# In shift every register is on scan_clk, so the report judge takes each pin's domain from the func report.
proc sink_kind {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return register
}

if {$mode eq "func"} {
  set sink_clocks {clk_core clk_bus}
} else {
  set sink_clocks {scan_clk}
}
foreach clock $sink_clocks {
  set sinks [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  foreach pin $sinks {
    puts $report "sink $clock [sink_kind $pin] [get_full_name $pin] [arrivals $pin]"
  }
}

# Domain clock muxes
# Each domain's mux is found behind the buffers and delay cells on its port. Its input of the mode and its output
# show where the clock path spends its delay ahead of the tree.
proc clock_mux_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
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

set mux_input [expr {$mode eq "func" ? "A0" : "A1"}]
foreach domain {clk_core clk_bus clk_tx rxc_a rxc_b} {
  set mux [[clock_mux_of $domain] getName]
  set port [expr {$mode eq "func" ? $domain : "scan_clk"}]
  puts $report "mux $domain $port [arrivals [sta::get_port_pin [get_ports $port]]]\
 $mux/$mux_input [arrivals [get_pins $mux/$mux_input]] $mux/X [arrivals [get_pins $mux/X]]"
}

# RGMII lanes
# Each lane is found from its port: the transmit flops feed the port through the lane's combining cell, and the
# receive capture flops are the first registers behind the port.
foreach port_name {a b} {
  set tx_lanes [concat [lsort [lmap port [get_ports txd_${port_name}[*]] {get_full_name $port}]] tx_ctl_$port_name]
  set rx_lanes [concat [lsort [lmap port [get_ports rxd_${port_name}[*]] {get_full_name $port}]] rx_ctl_$port_name]
  set txc [sta::get_port_pin [get_ports txc_$port_name]]

  foreach lane [concat $tx_lanes txc_$port_name] {
    foreach pin [get_fanin -to [get_ports $lane] -flat -startpoints_only] {
      puts $report "launch $port_name $lane [get_full_name $pin] [arrivals $pin]"
    }
  }
  foreach lane $rx_lanes {
    foreach pin [get_fanout -from [get_ports $lane] -flat -endpoints_only] {
      set flop [get_cells -of_objects $pin]
      set clock_pin [get_pins -of_objects $flop -filter "is_clock == 1"]
      puts $report "capture $port_name $lane [get_full_name $clock_pin] [arrivals $clock_pin]"
    }
  }

  # TXC and the lane paths exist only in func, where TXC is a generated clock.
  if {$mode ne "func"} {
    continue
  }
  puts $report "txc $port_name txc_$port_name [arrivals $txc]"

  # The skew of a lane is taken against TXC with the timer's credit for their common clock path, which only some
  # timers give per path, and only while the credit is switched on. Without it the lane is written as unsupported
  # and fails. The credit comes signed as it moves the capture edge: positive for setup, negative for hold.
  set crpr_known [expr {[llength [info commands sta::PathEnd_check_crpr]] \
    && [llength [info commands sta::crpr_enabled]] && [sta::crpr_enabled]}]
  foreach lane $tx_lanes {
    foreach pin [get_fanin -to [get_ports $lane] -flat -startpoints_only] {
      foreach delay {max min} {
        set path_end [lindex [find_timing_paths -from $pin -to [get_ports $lane] -path_delay $delay \
          -group_path_count 1] 0]
        if {$path_end eq ""} {
          puts $report "tx_path $port_name $lane [get_full_name $pin] $delay none"
          continue
        }
        if {!$crpr_known} {
          puts $report "tx_path $port_name $lane [get_full_name $pin] $delay unsupported"
          continue
        }
        set edge [$path_end target_clk_edge]
        puts $report [format "tx_path %s %s %s %s %s %s %s %.4f %.4f %.4f %.4f" $port_name $lane \
          [get_full_name $pin] $delay [get_name [$edge clock]] [$edge transition] [$path_end end_transition] \
          [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end target_clk_arrival] * 1e9}] \
          [expr {[$path_end check_crpr] * 1e9}] [expr {[$path_end slack] * 1e9}]]
      }
    }
  }

  foreach lane $rx_lanes {
    foreach pin [get_fanout -from [get_ports $lane] -flat -endpoints_only] {
      foreach delay {max min} {
        set path_end [lindex [find_timing_paths -from [get_ports $lane] -to $pin -path_delay $delay \
          -group_path_count 1] 0]
        if {$path_end eq ""} {
          puts $report "rx_path $port_name $lane [get_full_name $pin] $delay none"
          continue
        }
        set edge [$path_end target_clk_edge]
        puts $report [format "rx_path %s %s %s %s %s %s %.4f" $port_name $lane [get_full_name $pin] $delay \
          [get_name [$edge clock]] [$edge transition] [expr {[$path_end slack] * 1e9}]]
      }
    }
  }
}

# Utilization
# Fill and decap cells (class CORE SPACER) are left out of the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  switch -glob [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER {
      set spacer_area [expr {$spacer_area + $area}]
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
puts $report [format "utilization %.2f %.2f %.2f %.2f %d" $cell_area $macro_area $spacer_area $core_area $unplaced]

puts $report "end"
close $report
