# Layout settings for tsn_controller, by stage

# Libraries
set design_top tsn_controller
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_lef_dir $kit_ref/sg13g2_sram/lef
set cell_lib_dir $kit_ref/sg13g2_stdcell/lib
set sram_lib_dir $kit_ref/sg13g2_sram/lib

# Corners, each as the ends of its cell and SRAM Liberty names. The SRAMs'
# fast view is characterized at -55 C, the cells' at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Technology and cell views of the flow platform, as sign-off reads them. The
# kit's own technology LEF names its TopVia1 rule otherwise.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Threads of one run, pinned by the make include to as many cores
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Floorplan stage

# Die and tracks
# The utilization target holds for the routed block. Scan flops are swapped in
# before the core is sized, and the clock tree, repair buffers and antenna
# diodes added 10% to that cell area in the first routed run.
set utilization 0.56
set cell_growth 1.10
set aspect_ratio 1.4
# The core of release 1.0, sized by the rule above for its netlist. Later
# releases keep it, so the chip's floorplan and the block's pins stay put.
set core_size {3048.00 2177.28}
set site CoreSite
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set pin_layer Metal2

# Macros keep a halo on every side, and stacked macros leave a pin channel
# between them that holds the capture flops of the macro above.
set macro_halo 40.0
set pin_channel 100.0
set macro_min_channel 80.0
set stream_table_x 500.0
set row_min_width 14.0

# Where a pin channel opens into the core, cells are held to part of the
# area, so that the macro pins' wires get out of the channel.
set channel_mouth_width 60.0
set channel_mouth_density 50

# Macro roles, found among the instances of RM_IHPSG13_* masters
set macro_roles {
  {rx_a          *u_port_a*u_rxbuf*          RM_IHPSG13_2P_512x32_c2_bm_bist}
  {tx_express_a  *u_port_a*u_txbuf_express*  RM_IHPSG13_2P_512x32_c2_bm_bist}
  {tx_preempt_a  *u_port_a*u_txbuf_preempt*  RM_IHPSG13_2P_512x32_c2_bm_bist}
  {gate_list_a   *u_port_a*u_gate_list*      RM_IHPSG13_1P_256x32_c2_bm_bist}
  {rx_b          *u_port_b*u_rxbuf*          RM_IHPSG13_2P_512x32_c2_bm_bist}
  {tx_express_b  *u_port_b*u_txbuf_express*  RM_IHPSG13_2P_512x32_c2_bm_bist}
  {tx_preempt_b  *u_port_b*u_txbuf_preempt*  RM_IHPSG13_2P_512x32_c2_bm_bist}
  {gate_list_b   *u_port_b*u_gate_list*      RM_IHPSG13_1P_256x32_c2_bm_bist}
  {stream_table  *u_stream_table*            RM_IHPSG13_1P_512x64_c2_bm_bist}
}

# North pins, west to east, spread between the macro columns. scan_clk sits
# beside clk_core, so that both reach the core clock mux over the same short
# distance and shift keeps the core's insertion delay. From the south edge it
# came to the mux about 1 ns late at the slow corner.
set north_pins {s_axis_tx_* m_axis_rx_* clk_core scan_clk rst_core_n clk_bus rst_bus_n s_axil_* irq}

# South pins, west to east, as {slot width} {ports}. An RGMII slot is as wide
# as a scan flop, so each lane's flops stack straight above its pin.
set south_start_x 1330.0
set south_pin_groups {
  {18.24 {txd_a[0] txd_a[1] tx_ctl_a txc_a txd_a[2] txd_a[3] rxd_a[0] rxd_a[1] rx_ctl_a rxc_a rxd_a[2] rxd_a[3]}}
  {9.6   {clk_tx rst_tx_n}}
  {18.24 {txd_b[0] txd_b[1] tx_ctl_b txc_b txd_b[2] txd_b[3] rxd_b[0] rxd_b[1] rx_ctl_b rxc_b rxd_b[2] rxd_b[3]}}
  {4.8   {rst_rxa_n rst_rxb_n scan_en test_mode scan_in[*] scan_out[*]}}
}

# Scan
set scan_enable_port scan_en
set scan_flop_pattern {^sg13g2_(dfrbpq?_[12])$}
set scan_twin_prefix sg13g2_s

# Power grid
set supply_power VDD
set supply_ground VSS
set rail_width 0.44
set topmetal1_strap_width 3.0
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 37.8
set metal5_strap_width 1.6
set metal5_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 16.0
set sram_strap_offset 4.0

# Place stage
set place_density 0.70

# The AND-OR cells of the wide read muxes (the register file's above all)
# packed to 82% around their cones and overflowed global routing there. Each
# gets one site of room on either side during global placement.
set mux_padding_masters {sg13g2_a22oi_1 sg13g2_nand4_1}
set mux_padding_sites 1

set ocv_derate 0.05
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_latch sg13g2_dllrq_1
set tie_high_cell {sg13g2_tiehi L_HI}
set clock_mux_pattern {^sg13g2_mux2_}
set clock_gate_pattern {^sg13g2_slgcp_}
set synchronizer_first_stage {[./](stage|sample)\\?\[0\\?\](\$_|$)}
set report_paths 200

# RGMII cells beside their pins
set rgmii_tx_lanes {a {txd_a[*] tx_ctl_a txc_a} b {txd_b[*] tx_ctl_b txc_b}}
set rgmii_rx_lanes {a {rxd_a[*] rx_ctl_a} b {rxd_b[*] rx_ctl_b}}
set rgmii_clock_pins {clk_tx rxc_a rxc_b}
set scan_tap_cell sg13g2_buf_1

# scan_clk to the transmit and receive clock muxes by the south pins
set scan_clock_buffer sg13g2_buf_16
set scan_clock_stages 4

# Transmit lane flops. The stronger flop has a shorter clock-to-output delay,
# so less of each lane's path lies outside the clock path it shares with TXC,
# and its rising and falling outputs differ less. On one layout it widened the
# lanes' margin in the window from 51 to 85 ps at the slow corner.
set rgmii_lane_flop sg13g2_sdfrbpq_2

# Output stage of every transmit lane and of TXC. An XNOR into an inverter
# passes each output edge through one rising and one falling stage, so its
# rise and fall delays match far better than those of the netlist's XOR and
# buffer, whose rising edge came out about 0.12 ns slower at the slow corner.
# The pair keeps the function. TXC gets the weaker inverter, which delays its
# edges by about 20 ps at the slow corner and centres the lanes in their
# window, which allows 250 ps early but only 150 ps late.
set rgmii_combine_cell sg13g2_xnor2_1
set rgmii_drive_cell sg13g2_inv_2
set rgmii_txc_drive_cell sg13g2_inv_1

# Reset trees (flow/reset_trees.tcl)
# The kit's fanout limit of 8 sets the group size. A buffer takes the smallest
# size whose bound covers its pins and wire, loads in pF. The bounds are a
# tenth of each size's own load limit. At a fifth, the router's repair found
# up to 24 tree nets whose neighbours' switching could flip them, most of them
# long level 2 and 3 nets on sg13g2_buf_2.
set reset_root_pattern {*_reset_sync.u_bypass_reset}
set reset_domains 5
set reset_tree_fanout 8
set reset_tree_sizes {sg13g2_buf_2 0.06 sg13g2_buf_4 0.12 sg13g2_buf_8 0.24 sg13g2_buf_16 0.48}
set reset_tree_input_caps {sg13g2_buf_2 0.0025 sg13g2_buf_4 0.0035 sg13g2_buf_8 0.0080 sg13g2_buf_16 0.0159}
set reset_pin_cap 0.0050
set reset_tree_wire_cap 0.000173
set reset_tree_keepout 10.0
# Two delay cells at each root, about 1.2 ns at the slow corner, lift the
# removal slack of every domain above 2 ns. Without them the rx domains had
# 1.1 ns and the core 1.5 ns, while the core's recovery had 4.9 ns.
set reset_root_delay {sg13g2_dlygate4sd3_1 2}

# Clock tree stage
set domain_clock_ports {clk_core clk_bus clk_tx rxc_a rxc_b}
set cts_max_skew 0.3
# Strong cells above the leaves. With the smaller buffers picked freely, a
# buf_4 and a buf_8 on 500 um runs near the root took 0.57 ns of the 2.67 ns
# insertion delay at the slow corner.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# Leaf clusters. Most of the tree's power is in the leaf buffers of the
# registers clocked every cycle, and a buf_8 there spends more in itself than
# in the clock pins it drives. buf_2 leaves took the tree from 34.9 to 26.8 mW
# on the release placement (routed, typical corner). The builder's slew aim
# then holds clusters to about four sinks. A wider slew aim or buf_4 leaves
# saved a little more but left the routed clk_core skew 21 ps inside its
# limit, and a 60 um diameter split the clusters further and gave most of the
# saving back.
set cts_leaf_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 100
set sram_clock_pins {A_CLK B_CLK}
# The SRAM clocks lead the register mean by this much. The clock gates of
# release 1.1 spread the registers to about 0.27 ns past their mean, and a lead
# of 0.2 to 0.4 ns put the skew, SRAM pins included, at 0.67 ns against the
# 0.6 ns target. The SRAM reads kept 0.47 ns of setup slack at the shorter one.
set sram_clock_advance {0.1 0.2}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Taps more than 1.6 mm from their macro are not tried: two at 2.1 and 2.2 mm
# came out 0.2 ns further ahead once extracted than their global routes said,
# with 0.5 ns edges at the macros.
set sram_clock_reach 1600.0
# The kit's Liberty fanout limit, which a tap must leave room for
set sram_clock_tap_fanout 8
set rgmii_clock_buffer sg13g2_buf_4
set rgmii_clock_inverter sg13g2_inv_4
set bus_clock_balance 0.2
set bus_delay_buffer sg13g2_buf_2
set bus_delay_cell sg13g2_dlygate4sd1_1
set bus_delay_limit 40
set hold_margin 0.1

# Scan clock balance in shift: the receive and bus domains end up at most
# this far ahead of the core's mean clock arrival, in steps of one delay cell
# of about 0.3 ns. The transmit domain ends up behind it instead, because its
# lanes drive the output ports, whose hold in shift counts from the core's
# mean arrival. With scan_clk fed beside the core mux, the transmit domain
# came out 0.25 ns too early for that hold at the slow corner.
set scan_balanced_clocks {clk_tx rxc_a rxc_b clk_bus}
set scan_clock_lead {clk_tx -0.3 rxc_a 0.6 rxc_b 0.6 clk_bus 0.6}
set scan_delay_cell sg13g2_dlygate4sd1_1
# The delay cell passes a falling edge about 27 ps later than a rising one at the slow corner, which the transmit
# lanes' falling flops add to their spread against the rising ones in shift (159 ps with two cells, against the
# 150 ps target). Their domain takes buffers, whose edges stay even.
set scan_delay_cells {clk_tx sg13g2_buf_2}
set scan_delay_limit 12

# Route stage
# Share of each layer's tracks held back from global routing for the
# detailed router's pin access. Metal4 and Metal5 reach no cell pins, so they
# keep the least. With more held back, single edges beside the read muxes and
# in the pin channels came out one track over their share while the router
# still had free tracks there, and the detailed routes with these shares
# closed without violations. On the gated design one Metal4 edge stayed one
# track over its 5% share after every round while it still had free tracks,
# so Metal4 holds none back, and in the core kept at release 1.0's size 31
# Metal2 edges did the same at 0.55.
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.0 Metal5 0.05}

# Slew and capacitance held in hand by repair. Sign-off extracts afresh, and a
# buffer that repair had left just under its limit came out 0.4% over there.
set repair_margin_pct 5

# Most that the latest clk_core register clock pin may lie past the
# registers' mean on global routes, at the slow corner. On the latest
# branch the estimates and extraction agree to about 10 ps (0.239 against
# 0.247 ns), and with the registers' mean near 2.5 ns extracted this keeps
# the latest pin about 50 ps inside the 2.7 ns insertion target.
set late_clock_spread 0.15
set late_clock_rounds 40

set antenna_cell sg13g2_antennanp
set antenna_margin 10
set rcx_rules $platform_dir/rcx_patterns.rules

# Finish stage
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Eco stage
# Named edits of a round (insert_buffer on given pins and the like), sourced
# ahead of the repair steps when the file exists
set eco_edits flow/eco_edits.tcl
set eco_setup_margin 0.03
set eco_hold_margin 0.05
set eco_clock_slew 0.18
# SRAM clock pins, at the slow corner: the macros allow 0.595 ns there and
# 0.476 ns at the typical corner. The macros' hold times grow with the clock
# slew (1.10 ns at an address pin at 0.44 ns), and at that slew the round's
# hold repair put ten delay cells on one macro's inputs that then missed
# setup by 0.5 ns once routed, so the round aims well under the limit.
set eco_sram_clock_slew 0.30
set eco_tap_tolerance 0.05
set eco_tap_reach 200.0
# The kit's Liberty fanout limit, which a tap must leave room for
set eco_tap_fanout 8

# Views stage
# Corners of the hand-off views, as the ends of the cell and SRAM Liberty names.
# The typical corner's wires take the platform's rules unscaled.
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
