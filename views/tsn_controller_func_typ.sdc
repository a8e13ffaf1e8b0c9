# tsn_controller, functional mode
# Typical corner of the 6_eco layout, written by make views (scripts/views/view_sdc.py) from constraints/func.sdc

# Clocks
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_bus -period 17.02 [get_ports clk_bus]
create_clock -name clk_tx -period 40.0 [get_ports clk_tx]
create_clock -name rxc_a -period 39.996 [get_ports rxc_a]
create_clock -name rxc_b -period 39.996 [get_ports rxc_b]

# The forwarded TXC rises through the rising flop of its lane and falls through the falling flop. -edges ties each
# TXC edge to the clk_tx edge that launches it, which -divide_by 1 does not do through the non-unate XOR cell.
# The clock is not combinational, since its path crosses the flops.
create_generated_clock -name txc_a -source [get_ports clk_tx] -edges {1 2 3} [get_ports txc_a]
create_generated_clock -name txc_b -source [get_ports clk_tx] -edges {1 2 3} [get_ports txc_b]

set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 0.511 [get_clocks clk_bus]
set_clock_uncertainty -setup 0.15 [get_clocks {clk_tx txc_a txc_b rxc_a rxc_b}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver clk_bus up to 0.1 ns before or after every second clk_core edge at the ports, as the
# integration notes allow. The two trees share no path inside the block, so each bus to core and core to bus
# path carries that offset on top of its own uncertainty, for setup and hold.
set_clock_uncertainty -setup 0.356 -from [get_clocks clk_bus] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.611 -from [get_clocks clk_core] -to [get_clocks clk_bus]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_bus] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_bus]

# Clock tree
set_propagated_clock [all_clocks]

# Mode
# The clock muxes at the five domain roots and the reset bypasses select the functional side.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Host streams on clk_core
set host_inputs [get_ports -filter "direction == input" {s_axis_tx_* m_axis_rx_*}]
set host_outputs [get_ports -filter "direction == output" {s_axis_tx_* m_axis_rx_*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -max 3.4 $host_inputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -min 0.0 $host_inputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -max 3.4 $host_outputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -min 0.0 $host_outputs

# AXI4-Lite and interrupt on clk_bus
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock clk_bus -reference_pin [get_pins {u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK}] -max 9.4 $axil_inputs
set_input_delay -clock clk_bus -reference_pin [get_pins {u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK}] -min 0.0 $axil_inputs
set_output_delay -clock clk_bus -reference_pin [get_pins {u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK}] -max 9.4 $axil_outputs
set_output_delay -clock clk_bus -reference_pin [get_pins {u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK}] -min 0.0 $axil_outputs
set_output_delay -clock clk_bus -reference_pin [get_pins {u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK}] -max 8.51 [get_ports irq]
set_output_delay -clock clk_bus -reference_pin [get_pins {u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK}] -min 0.0 [get_ports irq]

# RGMII transmit against the forwarded clock
# Every lane must change within 0.3 ns of the TXC edge at the pins, on both edges. The window is [0.3, -0.3] against
# the generated clock, and each half-cycle is compared with the TXC edge that the same clk_tx edge launches.
set tx_lanes_a [get_ports {txd_a[*] tx_ctl_a}]
set tx_lanes_b [get_ports {txd_b[*] tx_ctl_b}]
set_output_delay -clock txc_a -max -0.3 $tx_lanes_a
set_output_delay -clock txc_a -min 0.3 $tx_lanes_a
set_output_delay -clock txc_a -clock_fall -add_delay -max -0.3 $tx_lanes_a
set_output_delay -clock txc_a -clock_fall -add_delay -min 0.3 $tx_lanes_a
set_output_delay -clock txc_b -max -0.3 $tx_lanes_b
set_output_delay -clock txc_b -min 0.3 $tx_lanes_b
set_output_delay -clock txc_b -clock_fall -add_delay -max -0.3 $tx_lanes_b
set_output_delay -clock txc_b -clock_fall -add_delay -min 0.3 $tx_lanes_b

# Edge-aligned lanes: the rising half is checked against the TXC rise of the same clk_tx rise, not the next one.
set_multicycle_path 0 -setup -rise_from [get_clocks clk_tx] -rise_to [get_clocks txc_a]
# Edge-aligned lanes: hold is checked at that same TXC rise, one cycle later than the default.
set_multicycle_path -1 -hold -rise_from [get_clocks clk_tx] -rise_to [get_clocks txc_a]
# Edge-aligned lanes: the falling half is checked against the TXC fall of the same clk_tx fall.
set_multicycle_path 0 -setup -fall_from [get_clocks clk_tx] -fall_to [get_clocks txc_a]
# Edge-aligned lanes: hold at that same TXC fall.
set_multicycle_path -1 -hold -fall_from [get_clocks clk_tx] -fall_to [get_clocks txc_a]
# Port B, as port A: setup at the TXC rise of the same clk_tx rise.
set_multicycle_path 0 -setup -rise_from [get_clocks clk_tx] -rise_to [get_clocks txc_b]
# Port B: hold at that same TXC rise.
set_multicycle_path -1 -hold -rise_from [get_clocks clk_tx] -rise_to [get_clocks txc_b]
# Port B: setup at the TXC fall of the same clk_tx fall.
set_multicycle_path 0 -setup -fall_from [get_clocks clk_tx] -fall_to [get_clocks txc_b]
# Port B: hold at that same TXC fall.
set_multicycle_path -1 -hold -fall_from [get_clocks clk_tx] -fall_to [get_clocks txc_b]

# RGMII receive against the RXC pin
# Data are valid from 1.0 ns before to 1.0 ns after each RXC edge, so each edge launches the word that the
# opposite edge captures 19.0 ns later at the latest.
set rx_lanes_a [get_ports {rxd_a[*] rx_ctl_a}]
set rx_lanes_b [get_ports {rxd_b[*] rx_ctl_b}]
set_input_delay -clock rxc_a -max 19.0 $rx_lanes_a
set_input_delay -clock rxc_a -min 1.0 $rx_lanes_a
set_input_delay -clock rxc_a -clock_fall -add_delay -max 19.0 $rx_lanes_a
set_input_delay -clock rxc_a -clock_fall -add_delay -min 1.0 $rx_lanes_a
set_input_delay -clock rxc_b -max 19.0 $rx_lanes_b
set_input_delay -clock rxc_b -min 1.0 $rx_lanes_b
set_input_delay -clock rxc_b -clock_fall -add_delay -max 19.0 $rx_lanes_b
set_input_delay -clock rxc_b -clock_fall -add_delay -min 1.0 $rx_lanes_b

# Resets
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_bus 0.0 [get_ports rst_bus_n]
set_input_delay -clock clk_tx 0.0 [get_ports rst_tx_n]
set_input_delay -clock rxc_a 0.0 [get_ports rst_rxa_n]
set_input_delay -clock rxc_b 0.0 [get_ports rst_rxb_n]
set reset_ports [get_ports {rst_core_n rst_bus_n rst_tx_n rst_rxa_n rst_rxb_n}]
# The reset ports are asynchronous and reach only the first flop of their reset synchronizers here, so the path
# is bounded by one core period instead of being timed to a clock.
set_max_delay 8.51 -ignore_clock_latency -from $reset_ports
# Hold at that first flop is not checked, because the synchronizer itself retimes assertion and release.
set_false_path -hold -from $reset_ports

# Test ports
# scan_clk idles here behind the clock muxes. The chains' ends take the core budget, and a chain that begins or ends
# in another domain is covered by the crossing bounds below.
set test_inputs [get_ports {scan_clk scan_in[*]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -max 4.255 $test_inputs
set_input_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -min 0.0 $test_inputs
set_output_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -max 4.255 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_port_a.u_rx_writer.g_timestamp[0].stamp[0]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_out[*]}]

# Crossings
# clk_tx, rxc_a and rxc_b are asynchronous to the core. Each crossing goes through a synchronizer or a Gray-coded
# FIFO, so its delay is bounded by one core period and hold is not checked.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Core to clk_tx hold, asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
# clk_tx to core, bounded as above
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# clk_tx to core hold, asynchronous
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
# Core to rxc_a, bounded as above
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rxc_a]
# Core to rxc_a hold, asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rxc_a]
# rxc_a to core, bounded as above
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks rxc_a] -to [get_clocks clk_core]
# rxc_a to core hold, asynchronous
set_false_path -hold -from [get_clocks rxc_a] -to [get_clocks clk_core]
# Core to rxc_b, bounded as above
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rxc_b]
# Core to rxc_b hold, asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rxc_b]
# rxc_b to core, bounded as above
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks rxc_b] -to [get_clocks clk_core]
# rxc_b to core hold, asynchronous
set_false_path -hold -from [get_clocks rxc_b] -to [get_clocks clk_core]
