# tsn_controller timing model in the chip, functional mode
# Slow corner of the 6_eco layout, written by make views (scripts/views/view_sdc.py) from constraints/chip_side.sdc
#
# The chip applies these constraints at the block's pins when it times the block by its Liberty model of one corner.
# Clocks arrive ideal at the pins and the model adds the block's own insertion delay. The chip's flops that talk to
# the host and AXI4-Lite ports are balanced to the block's reference register of each clock, the clock pin that the
# block's own port budgets count from. A chip flop balanced to the reference launches late and captures early for
# setup, and the other way round for hold. make views writes one file a corner, with that corner's arrivals of the
# reference registers (block_insertion) and credits of the transmit lanes filled in as numbers.

# Clocks
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_bus -period 17.02 [get_ports clk_bus]
create_clock -name clk_tx -period 40.0 [get_ports clk_tx]
create_clock -name rxc_a -period 39.996 [get_ports rxc_a]
create_clock -name rxc_b -period 39.996 [get_ports rxc_b]
create_generated_clock -name txc_a -source [get_ports clk_tx] -edges {1 2 3} [get_ports txc_a]
create_generated_clock -name txc_b -source [get_ports clk_tx] -edges {1 2 3} [get_ports txc_b]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 0.511 [get_clocks clk_bus]
set_clock_uncertainty -setup 0.15 [get_clocks {clk_tx txc_a txc_b rxc_a rxc_b}]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.356 -from [get_clocks clk_bus] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.611 -from [get_clocks clk_core] -to [get_clocks clk_bus]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_bus] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_bus]

# Derates
# The model's arcs carry no on-chip variation, so the chip applies the block's own derates to them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Chip-side drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {txd_a[*] tx_ctl_a txc_a txd_b[*] tx_ctl_b txc_b}]

# Host streams on clk_core
# Reference register u_port_a.u_gate_control.end_ns_sum[22]$_DFF_PN0_/CLK: early 2.1667 ns, late 2.4551 ns
set host_inputs [get_ports -filter "direction == input" {s_axis_tx_* m_axis_rx_*}]
set host_outputs [get_ports -filter "direction == output" {s_axis_tx_* m_axis_rx_*}]
set_input_delay -clock clk_core -max 5.8551 $host_inputs
set_input_delay -clock clk_core -min 2.1667 $host_inputs
set_output_delay -clock clk_core -max 1.2333 $host_outputs
set_output_delay -clock clk_core -min -2.4551 $host_outputs

# AXI4-Lite and interrupt on clk_bus
# Reference register u_axil_slave.request_strobe[1]$_DFFE_PN0P_/CLK: early 2.3247 ns, late 2.6143 ns
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock clk_bus -max 12.0143 $axil_inputs
set_input_delay -clock clk_bus -min 2.3247 $axil_inputs
set_output_delay -clock clk_bus -max 7.0753 $axil_outputs
set_output_delay -clock clk_bus -min -2.6143 $axil_outputs
set_output_delay -clock clk_bus -max 6.1853 [get_ports irq]
set_output_delay -clock clk_bus -min -2.6143 [get_ports irq]

# RGMII transmit against the forwarded clock
# Every lane must change within 0.3 ns of the TXC edge at the pins, on both edges. The window is [0.3, -0.3] against
# the generated clock, and each half-cycle is compared with the TXC edge that the same clk_tx edge launches.
# Inside the block each lane flop shares part of the clk_tx tree with the TXC flop. The model carries that part in
# both arcs, and the derates then take it late for one and early for the other, which no real edge does. The views
# therefore widen each lane's window by the credit that the block's flat timing gives for the shared part, per lane,
# TXC edge and corner, so that the model's slack equals the block's.
set tx_lanes_a [get_ports {txd_a[*] tx_ctl_a}]
set tx_lanes_b [get_ports {txd_b[*] tx_ctl_b}]
set_output_delay -clock txc_a -max -0.4466 [get_ports {txd_a[0] txd_a[1] txd_a[2] txd_a[3] tx_ctl_a}]
set_output_delay -clock txc_a -min 0.4466 [get_ports {txd_a[0] txd_a[1] txd_a[2] txd_a[3] tx_ctl_a}]
set_output_delay -clock txc_a -clock_fall -add_delay -max -0.4447 [get_ports {txd_a[0] txd_a[1] txd_a[2] txd_a[3] tx_ctl_a}]
set_output_delay -clock txc_a -clock_fall -add_delay -min 0.4447 [get_ports {txd_a[0] txd_a[1] txd_a[2] txd_a[3] tx_ctl_a}]
set_output_delay -clock txc_b -max -0.4466 [get_ports {txd_b[0] txd_b[1] txd_b[2] txd_b[3] tx_ctl_b}]
set_output_delay -clock txc_b -min 0.4466 [get_ports {txd_b[0] txd_b[1] txd_b[2] txd_b[3] tx_ctl_b}]
set_output_delay -clock txc_b -clock_fall -add_delay -max -0.4447 [get_ports {txd_b[0] txd_b[1] txd_b[2] txd_b[3] tx_ctl_b}]
set_output_delay -clock txc_b -clock_fall -add_delay -min 0.4447 [get_ports {txd_b[0] txd_b[1] txd_b[2] txd_b[3] tx_ctl_b}]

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
# Asynchronous at the block, bounded by one core period
set reset_ports [get_ports {rst_core_n rst_bus_n rst_tx_n rst_rxa_n rst_rxb_n}]
set_max_delay 8.51 -from $reset_ports
set_false_path -hold -from $reset_ports
