# tsn_controller, scan shift mode
# Typical corner of the 6_eco layout, written by make views (scripts/views/view_sdc.py) from constraints/shift.sdc

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Clock tree
set_propagated_clock [all_clocks]

# Mode
# The clock muxes at the five domain roots select scan_clk, and the reset bypasses take the reset ports, so the
# reset trees are timed from the ports.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {txd_a[*] tx_ctl_a txc_a txd_b[*] tx_ctl_b txc_b}]
set_max_fanout 8 [current_design]

# Every port on scan_clk
set resets [get_ports {rst_core_n rst_bus_n rst_tx_n rst_rxa_n rst_rxb_n}]
# The functional clock ports idle here and take the same budget as any other input.
set inputs [delete_from_list [all_inputs] [concat [get_ports scan_clk] $resets]]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_port_a.u_counters.g_value[10].stored[0]$_DFF_PN0_/CLK}] -max 20.0 $inputs
set_input_delay -clock scan_clk -reference_pin [get_pins {u_port_a.u_counters.g_value[10].stored[0]$_DFF_PN0_/CLK}] -min 0.0 $inputs
set_output_delay -clock scan_clk -reference_pin [get_pins {u_port_a.u_counters.g_value[10].stored[0]$_DFF_PN0_/CLK}] -max 20.0 [all_outputs]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_port_a.u_counters.g_value[10].stored[0]$_DFF_PN0_/CLK}] -min 0.0 [all_outputs]

# RGMII lanes
# In shift every register takes its scan input, so the lanes carry no test data. The budget refers to the rising
# edge, and the half cycle between a lane and the falling-edge registers of its DDR pair is not a transfer here.
set rgmii_inputs [get_ports {rxd_a[*] rx_ctl_a rxd_b[*] rx_ctl_b}]
set rgmii_outputs [get_ports {txd_a[*] tx_ctl_a txc_a txd_b[*] tx_ctl_b txc_b}]
set_false_path -setup -from $rgmii_inputs -fall_to [get_clocks scan_clk]
# The falling half of each transmit lane, launched by the falling-edge flop, reaches the pin half a cycle before the
# rising edge that the budget refers to.
set_false_path -setup -fall_from [get_clocks scan_clk] -to $rgmii_outputs

# Resets
# The reset bypasses take the reset ports, which drive registers of both edges through the reset trees. The ports
# are held still while a pattern shifts, so the trees are bounded by one core period instead of a clock edge.
set_input_delay -clock scan_clk 0.0 $resets
set_max_delay 8.51 -ignore_clock_latency -from $resets
# Removal is not checked, because the resets are held high through shift and capture and change only while
# scan_clk is stopped, at least one scan_clk period before its next edge.
set_false_path -hold -from $resets
