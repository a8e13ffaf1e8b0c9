// Two-port TSN end-station Ethernet controller
// Clock muxes at the five functional roots select scan_clk in test mode, and each domain has its own reset
// synchronizer. Two port instances carry the line paths; the host streams, the stream filter, the time unit and
// the configuration path are shared between them.
module tsn_controller
  import tsn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  // host transmit stream
  input  logic [31:0] s_axis_tx_tdata,
  input  logic [3:0]  s_axis_tx_tkeep,
  input  logic        s_axis_tx_tlast,
  input  logic        s_axis_tx_tvalid,
  output logic        s_axis_tx_tready,
  input  logic [4:0]  s_axis_tx_tuser,
  output logic [15:0] s_axis_tx_space,

  // host receive stream
  output logic [31:0] m_axis_rx_tdata,
  output logic [3:0]  m_axis_rx_tkeep,
  output logic        m_axis_rx_tlast,
  output logic        m_axis_rx_tvalid,
  input  logic        m_axis_rx_tready,
  output logic [3:0]  m_axis_rx_tuser,

  // configuration
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_bus,
  input  logic        rst_bus_n,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        rst_rxa_n,
  input  logic        rst_rxb_n,

  // RGMII port A
  output logic [3:0]  txd_a,
  output logic        tx_ctl_a,
  output logic        txc_a,
  input  logic [3:0]  rxd_a,
  input  logic        rx_ctl_a,
  input  logic        rxc_a,

  // RGMII port B
  output logic [3:0]  txd_b,
  output logic        tx_ctl_b,
  output logic        txc_b,
  input  logic [3:0]  rxd_b,
  input  logic        rx_ctl_b,
  input  logic        rxc_b,

  // test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched after placement; until then the scan outputs are held low.
  assign scan_out = 8'd0;

  // clock roots
  logic core_clock;
  logic bus_clock;
  logic line_clock;
  logic receive_clock_a;
  logic receive_clock_b;

  clock_mux u_core_clock_mux (
    .clk_functional(clk_core),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_bus_clock_mux (
    .clk_functional(clk_bus),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(bus_clock)
  );

  clock_mux u_tx_clock_mux (
    .clk_functional(clk_tx),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(line_clock)
  );

  clock_mux u_rxa_clock_mux (
    .clk_functional(rxc_a),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(receive_clock_a)
  );

  clock_mux u_rxb_clock_mux (
    .clk_functional(rxc_b),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(receive_clock_b)
  );

  // reset synchronizers
  logic core_reset_n;
  logic core_ready;
  logic bus_reset_n;
  logic bus_ready;
  logic line_reset_n;
  logic line_ready;
  logic receive_reset_a_n;
  logic receive_ready_a;
  logic receive_reset_b_n;
  logic receive_ready_b;

  // The core waits 20 cycles so that both line sides, at 25 MHz, see it leave before its flops clear.
  reset_sync #(
    .DELAY(20)
  ) u_core_reset_sync (
    .clk(core_clock),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .domain_ready(core_ready),
    .rst_n_out(core_reset_n)
  );

  reset_sync #(
    .DELAY(2)
  ) u_bus_reset_sync (
    .clk(bus_clock),
    .rst_n_in(rst_bus_n),
    .test_mode(test_mode),
    .domain_ready(bus_ready),
    .rst_n_out(bus_reset_n)
  );

  reset_sync #(
    .DELAY(2)
  ) u_tx_reset_sync (
    .clk(line_clock),
    .rst_n_in(rst_tx_n),
    .test_mode(test_mode),
    .domain_ready(line_ready),
    .rst_n_out(line_reset_n)
  );

  reset_sync #(
    .DELAY(2)
  ) u_rxa_reset_sync (
    .clk(receive_clock_a),
    .rst_n_in(rst_rxa_n),
    .test_mode(test_mode),
    .domain_ready(receive_ready_a),
    .rst_n_out(receive_reset_a_n)
  );

  reset_sync #(
    .DELAY(2)
  ) u_rxb_reset_sync (
    .clk(receive_clock_b),
    .rst_n_in(rst_rxb_n),
    .test_mode(test_mode),
    .domain_ready(receive_ready_b),
    .rst_n_out(receive_reset_b_n)
  );

  // configuration path
  logic        request_toggle;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_read_data;
  logic        acknowledge_error;
  logic        irq_request;

  axil_slave u_axil_slave (
    .clk(bus_clock),
    .rst_n(bus_reset_n),
    .bus_ready(bus_ready),
    .core_ready(core_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_strobe(request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_read_data(acknowledge_read_data),
    .acknowledge_error(acknowledge_error),
    .irq_request(irq_request),
    .irq(irq)
  );

  // register fields, global
  logic filter_enable;
  logic drop_unmatched;

  // time unit fields
  logic        time_ctrl_set;
  logic [31:0] tod_set_ns;
  logic [31:0] tod_set_sec_lo;
  logic [15:0] tod_set_sec_hi;
  logic        tod_snapshot;
  logic [47:0] tod_snapshot_seconds;
  logic [31:0] tod_snapshot_fraction;
  logic [7:0]  increment_ns;
  logic [31:0] increment_fraction;
  logic        time_adjust_write;
  logic [31:0] time_adjust;
  logic [7:0]  active_increment_ns;
  logic [31:0] active_increment_fraction;
  logic        servo_enable;
  logic        servo_clear;
  logic        servo_offset_write;
  logic [31:0] servo_offset;
  logic [15:0] servo_kp;
  logic [15:0] servo_ki;
  logic [31:0] servo_limit_up;
  logic [31:0] servo_limit_down;
  logic        servo_busy;
  logic        servo_hit_up;
  logic        servo_hit_down;
  logic [31:0] servo_integral;
  logic        servo_done_event;
  logic        servo_ignored_event;
  logic [7:0]  servo_increment_ns;
  logic [31:0] servo_increment_fraction;
  logic [31:0] time_ns;
  logic [47:0] time_seconds;

  // stream filter fields
  logic [7:0]   stream_gate_open;
  logic [7:0]   stream_gate_ipv_enable;
  logic [23:0]  stream_gate_ipv;
  logic         filter_counter_clear;
  logic [31:0]  filter_passed;
  logic [31:0]  filter_drop_unmatched;
  logic [31:0]  filter_drop_sdu;
  logic [31:0]  filter_drop_gate;
  logic [31:0]  filter_drop_red;
  logic [31:0]  filter_drop_yellow;
  logic [15:0]  meter_colour_aware;
  logic [15:0]  meter_drop_on_yellow;
  logic [511:0] meter_cir;
  logic [383:0] meter_cbs;
  logic [511:0] meter_eir;
  logic [383:0] meter_ebs;
  logic         table_request;
  logic         table_write;
  logic [8:0]   table_address;
  logic [63:0]  table_write_data;
  logic         table_acknowledge;
  logic [63:0]  table_read_data;

  // port fields, port p at bit p or field [Wp +: W]
  logic [1:0]    tx_enable;
  logic [1:0]    rx_enable;
  logic [1:0]    counter_clear;
  logic [15:0]   preemptable_classes;
  logic [1:0]    merge_enable;
  logic [1:0]    verify_enable;
  logic [3:0]    add_frag_size;
  logic [15:0]   verify_time;
  logic [3:0]    verify_status;
  logic [1:0]    preemption_active;
  logic [47:0]   pcp_map;
  logic [5:0]    default_pcp;
  logic [175:0]  max_sdu;
  logic [95:0]   express_block_cap;
  logic [95:0]   preempt_block_cap;
  logic [7:0]    shaper_enable;
  logic [23:0]   shaper_class;
  logic [255:0]  idle_slope;
  logic [255:0]  send_slope;
  logic [255:0]  hi_credit;
  logic [255:0]  lo_credit;
  logic [255:0]  credit;
  logic [1:0]    gate_enable;
  logic [1:0]    config_change;
  logic [63:0]   admin_base_time_ns;
  logic [63:0]   admin_base_time_sec_lo;
  logic [31:0]   admin_base_time_sec_hi;
  logic [63:0]   admin_cycle_time;
  logic [63:0]   admin_cycle_time_ext;
  logic [15:0]   admin_list_length;
  logic [1:0]    config_pending;
  logic [1:0]    operating_list;
  logic [1:0]    operating_list_valid;
  logic [15:0]   gate_states;
  logic [63:0]   oper_cycle_time;
  logic [63:0]   oper_cycle_time_ext;
  logic [15:0]   oper_list_length;
  logic [63:0]   oper_base_time_ns;
  logic [63:0]   oper_base_time_sec_lo;
  logic [31:0]   oper_base_time_sec_hi;
  logic [1:0]    config_change_error;
  logic [1:0]    config_change_done;
  logic [1:0]    list_request;
  logic          list_write;
  logic          list_operating;
  logic [6:0]    list_index;
  logic [31:0]   list_write_data;
  logic [1:0]    list_ack;
  logic [1:0]    list_refused;
  logic [63:0]   list_read_data;
  logic [1:0]    ts_valid;
  logic [9:0]    ts_count;
  logic [5:0]    ts_class;
  logic [15:0]   ts_sequence;
  logic [63:0]   ts_ns;
  logic [95:0]   ts_seconds;
  logic [1:0]    ts_nonempty_event;
  logic [1:0]    ts_overflow_event;
  logic [1:0]    ts_pop;
  logic [1:0]    counter_read_request;
  logic [4:0]    counter_select;
  logic [1:0]    counter_read_valid;
  logic [63:0]   counter_read_value;

  register_file #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_register_file (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .core_ready(core_ready),
    .bus_ready(bus_ready),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_strobe(request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_read_data(acknowledge_read_data),
    .acknowledge_error(acknowledge_error),
    .irq_request(irq_request),
    .filter_enable(filter_enable),
    .drop_unmatched(drop_unmatched),
    .time_ctrl_set(time_ctrl_set),
    .tod_set_ns(tod_set_ns),
    .tod_set_sec_lo(tod_set_sec_lo),
    .tod_set_sec_hi(tod_set_sec_hi),
    .tod_snapshot(tod_snapshot),
    .time_ns(time_ns),
    .tod_snapshot_seconds(tod_snapshot_seconds),
    .tod_snapshot_fraction(tod_snapshot_fraction),
    .increment_ns(increment_ns),
    .increment_fraction(increment_fraction),
    .time_adjust_write(time_adjust_write),
    .time_adjust(time_adjust),
    .active_increment_ns(active_increment_ns),
    .active_increment_fraction(active_increment_fraction),
    .servo_enable(servo_enable),
    .servo_clear(servo_clear),
    .servo_offset_write(servo_offset_write),
    .servo_offset(servo_offset),
    .servo_kp(servo_kp),
    .servo_ki(servo_ki),
    .servo_limit_up(servo_limit_up),
    .servo_limit_down(servo_limit_down),
    .servo_busy(servo_busy),
    .servo_hit_up(servo_hit_up),
    .servo_hit_down(servo_hit_down),
    .servo_integral(servo_integral),
    .servo_done_event(servo_done_event),
    .servo_ignored_event(servo_ignored_event),
    .stream_gate_open(stream_gate_open),
    .stream_gate_ipv_enable(stream_gate_ipv_enable),
    .stream_gate_ipv(stream_gate_ipv),
    .filter_counter_clear(filter_counter_clear),
    .filter_passed(filter_passed),
    .filter_drop_unmatched(filter_drop_unmatched),
    .filter_drop_sdu(filter_drop_sdu),
    .filter_drop_gate(filter_drop_gate),
    .filter_drop_red(filter_drop_red),
    .filter_drop_yellow(filter_drop_yellow),
    .meter_colour_aware(meter_colour_aware),
    .meter_drop_on_yellow(meter_drop_on_yellow),
    .meter_cir(meter_cir),
    .meter_cbs(meter_cbs),
    .meter_eir(meter_eir),
    .meter_ebs(meter_ebs),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_acknowledge(table_acknowledge),
    .table_read_data(table_read_data),
    .tx_enable(tx_enable),
    .rx_enable(rx_enable),
    .counter_clear(counter_clear),
    .preemptable_classes(preemptable_classes),
    .merge_enable(merge_enable),
    .verify_enable(verify_enable),
    .add_frag_size(add_frag_size),
    .verify_time(verify_time),
    .verify_status(verify_status),
    .preemption_active(preemption_active),
    .pcp_map(pcp_map),
    .default_pcp(default_pcp),
    .max_sdu(max_sdu),
    .express_block_cap(express_block_cap),
    .preempt_block_cap(preempt_block_cap),
    .shaper_enable(shaper_enable),
    .shaper_class(shaper_class),
    .idle_slope(idle_slope),
    .send_slope(send_slope),
    .hi_credit(hi_credit),
    .lo_credit(lo_credit),
    .credit(credit),
    .gate_enable(gate_enable),
    .config_change(config_change),
    .admin_base_time_ns(admin_base_time_ns),
    .admin_base_time_sec_lo(admin_base_time_sec_lo),
    .admin_base_time_sec_hi(admin_base_time_sec_hi),
    .admin_cycle_time(admin_cycle_time),
    .admin_cycle_time_ext(admin_cycle_time_ext),
    .admin_list_length(admin_list_length),
    .config_pending(config_pending),
    .operating_list(operating_list),
    .operating_list_valid(operating_list_valid),
    .gate_states(gate_states),
    .oper_cycle_time(oper_cycle_time),
    .oper_cycle_time_ext(oper_cycle_time_ext),
    .oper_list_length(oper_list_length),
    .oper_base_time_ns(oper_base_time_ns),
    .oper_base_time_sec_lo(oper_base_time_sec_lo),
    .oper_base_time_sec_hi(oper_base_time_sec_hi),
    .config_change_error(config_change_error),
    .config_change_done(config_change_done),
    .list_request(list_request),
    .list_write(list_write),
    .list_operating(list_operating),
    .list_index(list_index),
    .list_write_data(list_write_data),
    .list_ack(list_ack),
    .list_refused(list_refused),
    .list_read_data(list_read_data),
    .ts_valid(ts_valid),
    .ts_count(ts_count),
    .ts_class(ts_class),
    .ts_sequence(ts_sequence),
    .ts_ns(ts_ns),
    .ts_seconds(ts_seconds),
    .ts_nonempty_event(ts_nonempty_event),
    .ts_overflow_event(ts_overflow_event),
    .ts_pop(ts_pop),
    .counter_read_request(counter_read_request),
    .counter_select(counter_select),
    .counter_read_valid(counter_read_valid),
    .counter_read_value(counter_read_value)
  );

  // time of day and servo
  logic [1:0]   rx_start_event;
  logic [159:0] rx_start_time;
  logic [1:0]   rx_start_time_valid;
  logic [1:0]   tx_sfd_event;
  logic [5:0]   tx_sfd_class;
  logic [15:0]  tx_sfd_sequence;
  logic [1:0]   tx_sfd_timestamp_request;

  time_unit #(
    .TIMESTAMP_DEPTH(4)
  ) u_time_unit (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .increment_ns(increment_ns),
    .increment_fraction(increment_fraction),
    .servo_enable(servo_enable),
    .servo_increment_ns(servo_increment_ns),
    .servo_increment_fraction(servo_increment_fraction),
    .active_increment_ns(active_increment_ns),
    .active_increment_fraction(active_increment_fraction),
    .time_ctrl_set(time_ctrl_set),
    .tod_set_ns(tod_set_ns),
    .tod_set_sec_lo(tod_set_sec_lo),
    .tod_set_sec_hi(tod_set_sec_hi),
    .time_adjust_write(time_adjust_write),
    .time_adjust(time_adjust),
    .tod_snapshot(tod_snapshot),
    .tod_snapshot_seconds(tod_snapshot_seconds),
    .tod_snapshot_fraction(tod_snapshot_fraction),
    .time_ns(time_ns),
    .time_seconds(time_seconds),
    .time_fraction(),
    .time_step(),
    .rx_start_event(rx_start_event),
    .rx_start_time(rx_start_time),
    .rx_start_time_valid(rx_start_time_valid),
    .tx_sfd_event(tx_sfd_event),
    .tx_sfd_class(tx_sfd_class),
    .tx_sfd_sequence(tx_sfd_sequence),
    .tx_sfd_timestamp_request(tx_sfd_timestamp_request),
    .ts_pop(ts_pop),
    .ts_valid(ts_valid),
    .ts_count(ts_count),
    .ts_class(ts_class),
    .ts_sequence(ts_sequence),
    .ts_ns(ts_ns),
    .ts_seconds(ts_seconds),
    .ts_nonempty_event(ts_nonempty_event),
    .ts_overflow_event(ts_overflow_event)
  );

  time_servo u_time_servo (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .servo_enable(servo_enable),
    .servo_clear(servo_clear),
    .servo_offset_write(servo_offset_write),
    .servo_offset(servo_offset),
    .servo_kp(servo_kp),
    .servo_ki(servo_ki),
    .servo_limit_up(servo_limit_up),
    .servo_limit_down(servo_limit_down),
    .increment_ns(increment_ns),
    .increment_fraction(increment_fraction),
    .servo_increment_ns(servo_increment_ns),
    .servo_increment_fraction(servo_increment_fraction),
    .servo_busy(servo_busy),
    .servo_hit_up(servo_hit_up),
    .servo_hit_down(servo_hit_down),
    .servo_integral(servo_integral),
    .servo_done_event(servo_done_event),
    .servo_ignored_event(servo_ignored_event)
  );

  // Both host streams close as soon as the core starts to enter reset, so no beat is taken in the 20 cycles
  // before its flops clear.
  logic        ingress_tvalid;
  logic        ingress_tready;
  logic [15:0] ingress_space;
  logic        egress_tvalid;
  logic        egress_tready;

  assign ingress_tvalid = s_axis_tx_tvalid & core_ready;
  assign s_axis_tx_tready = ingress_tready & core_ready;
  assign s_axis_tx_space = ingress_space & {16{core_ready}};
  assign m_axis_rx_tvalid = egress_tvalid & core_ready;
  assign egress_tready = m_axis_rx_tready & core_ready;

  // host transmit stream
  logic [PORTS*CLASSES*4-1:0]  queue_count;
  logic [4*6-1:0]              tx_free_blocks;
  logic [4*CLASSES*6-1:0]      tx_class_blocks;
  logic [3:0]                  tx_alloc_request;
  logic [2:0]                  tx_alloc_class;
  logic [3:0]                  tx_alloc_grant;
  logic [4*5-1:0]              tx_alloc_block;
  logic [3:0]                  tx_link_write;
  logic [4:0]                  tx_link_from;
  logic [4:0]                  tx_link_to;
  logic [3:0]                  tx_release_request;
  logic [BLOCKS-1:0]           tx_release_mask;
  logic [5:0]                  tx_release_count;
  logic [2:0]                  tx_release_class;
  logic [3:0]                  tx_buffer_write_enable;
  logic [8:0]                  tx_buffer_write_address;
  logic [31:0]                 tx_buffer_write_data;
  logic [PORTS-1:0]            push_valid;
  logic [2:0]                  push_class;
  logic [DESCRIPTOR_BITS-1:0]  push_descriptor;
  logic [PORTS-1:0]            drop_no_room;
  logic [PORTS-1:0]            drop_format;
  logic [PORTS-1:0]            drop_runt;
  logic [PORTS-1:0]            drop_oversize;

  host_ingress #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_host_ingress (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .s_axis_tx_tdata(s_axis_tx_tdata),
    .s_axis_tx_tkeep(s_axis_tx_tkeep),
    .s_axis_tx_tlast(s_axis_tx_tlast),
    .s_axis_tx_tvalid(ingress_tvalid),
    .s_axis_tx_tready(ingress_tready),
    .s_axis_tx_tuser(s_axis_tx_tuser),
    .s_axis_tx_space(ingress_space),
    .preemptable_classes(preemptable_classes),
    .max_sdu(max_sdu),
    .express_block_cap(express_block_cap),
    .preempt_block_cap(preempt_block_cap),
    .queue_count(queue_count),
    .free_blocks(tx_free_blocks),
    .class_blocks(tx_class_blocks),
    .alloc_request(tx_alloc_request),
    .alloc_class(tx_alloc_class),
    .alloc_grant(tx_alloc_grant),
    .alloc_block(tx_alloc_block),
    .link_write(tx_link_write),
    .link_from(tx_link_from),
    .link_to(tx_link_to),
    .release_request(tx_release_request),
    .release_mask(tx_release_mask),
    .release_count(tx_release_count),
    .release_class(tx_release_class),
    .buffer_write_enable(tx_buffer_write_enable),
    .buffer_write_address(tx_buffer_write_address),
    .buffer_write_data(tx_buffer_write_data),
    .push_valid(push_valid),
    .push_class(push_class),
    .push_descriptor(push_descriptor),
    .drop_no_room(drop_no_room),
    .drop_format(drop_format),
    .drop_runt(drop_runt),
    .drop_oversize(drop_oversize)
  );

  // host receive stream
  logic [1:0]  completion_valid;
  logic [9:0]  completion_block;
  logic [1:0]  rx_buffer_read;
  logic [8:0]  rx_buffer_read_address;
  logic [63:0] rx_buffer_read_data;
  logic [1:0]  rx_buffer_read_valid;
  logic [4:0]  rx_link_block;
  logic [9:0]  rx_link_next;
  logic [1:0]  rx_free_request;
  logic [4:0]  rx_free_block;
  logic [2:0]  rx_free_class;
  logic [1:0]  delivered_event;
  logic [10:0] delivered_length;

  host_egress u_host_egress (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .completion_valid(completion_valid),
    .completion_block(completion_block),
    .buffer_read(rx_buffer_read),
    .buffer_read_address(rx_buffer_read_address),
    .buffer_read_data(rx_buffer_read_data),
    .buffer_read_valid(rx_buffer_read_valid),
    .link_block(rx_link_block),
    .link_next(rx_link_next),
    .free_request(rx_free_request),
    .free_block(rx_free_block),
    .free_class(rx_free_class),
    .m_axis_rx_tdata(m_axis_rx_tdata),
    .m_axis_rx_tkeep(m_axis_rx_tkeep),
    .m_axis_rx_tlast(m_axis_rx_tlast),
    .m_axis_rx_tvalid(egress_tvalid),
    .m_axis_rx_tready(egress_tready),
    .m_axis_rx_tuser(m_axis_rx_tuser),
    .delivered_event(delivered_event),
    .delivered_length(delivered_length)
  );

  // stream filter and its table
  logic [1:0]  lookup_request;
  logic [1:0]  lookup_context;
  logic [95:0] lookup_mac;
  logic [23:0] lookup_vid;
  logic [1:0]  lookup_tagged;
  logic [1:0]  lookup_dei;
  logic [1:0]  lookup_length_valid;
  logic [1:0]  lookup_length_context;
  logic [21:0] lookup_length;
  logic [1:0]  lookup_cancel;
  logic [1:0]  lookup_cancel_context;
  logic [1:0]  verdict_valid;
  logic [1:0]  verdict_context;
  logic [1:0]  verdict_pass;
  logic [1:0]  verdict_matched;
  logic [15:0] verdict_stream;
  logic [3:0]  verdict_color;
  logic [1:0]  verdict_ipv_enable;
  logic [5:0]  verdict_ipv;
  logic        table_enable;
  logic        table_write_enable;
  logic [8:0]  table_memory_address;
  logic [63:0] table_memory_write_data;
  logic [63:0] table_memory_read_data;

  stream_filter u_stream_filter (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .drop_unmatched(drop_unmatched),
    .stream_gate_open(stream_gate_open),
    .stream_gate_ipv_enable(stream_gate_ipv_enable),
    .stream_gate_ipv(stream_gate_ipv),
    .meter_colour_aware(meter_colour_aware),
    .meter_drop_on_yellow(meter_drop_on_yellow),
    .meter_cir(meter_cir),
    .meter_cbs(meter_cbs),
    .meter_eir(meter_eir),
    .meter_ebs(meter_ebs),
    .table_enable(table_enable),
    .table_write_enable(table_write_enable),
    .table_memory_address(table_memory_address),
    .table_memory_write_data(table_memory_write_data),
    .table_memory_read_data(table_memory_read_data),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_acknowledge(table_acknowledge),
    .table_read_data(table_read_data),
    .lookup_request(lookup_request),
    .lookup_context(lookup_context),
    .lookup_mac(lookup_mac),
    .lookup_vid(lookup_vid),
    .lookup_tagged(lookup_tagged),
    .lookup_dei(lookup_dei),
    .lookup_length_valid(lookup_length_valid),
    .lookup_length_context(lookup_length_context),
    .lookup_length(lookup_length),
    .lookup_cancel(lookup_cancel),
    .lookup_cancel_context(lookup_cancel_context),
    .verdict_valid(verdict_valid),
    .verdict_context(verdict_context),
    .verdict_pass(verdict_pass),
    .verdict_matched(verdict_matched),
    .verdict_stream(verdict_stream),
    .verdict_color(verdict_color),
    .verdict_ipv_enable(verdict_ipv_enable),
    .verdict_ipv(verdict_ipv),
    .filter_counter_clear(filter_counter_clear),
    .filter_passed(filter_passed),
    .filter_drop_unmatched(filter_drop_unmatched),
    .filter_drop_sdu(filter_drop_sdu),
    .filter_drop_gate(filter_drop_gate),
    .filter_drop_red(filter_drop_red),
    .filter_drop_yellow(filter_drop_yellow)
  );

  sram_1p_512x64 u_stream_table (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .en(table_enable),
    .we(table_write_enable),
    .addr(table_memory_address),
    .wr_data(table_memory_write_data),
    .rd_data(table_memory_read_data),
    .rd_valid()
  );

  // ports
  logic [3:0] port_txd [PORTS];
  logic       port_tx_ctl [PORTS];
  logic       port_txc [PORTS];
  logic [3:0] port_rxd [PORTS];
  logic       port_rx_ctl [PORTS];
  logic       port_clock [PORTS];
  logic       port_reset_n [PORTS];
  logic       port_ready [PORTS];

  assign port_rxd[0] = rxd_a;
  assign port_rxd[1] = rxd_b;
  assign port_rx_ctl[0] = rx_ctl_a;
  assign port_rx_ctl[1] = rx_ctl_b;
  assign port_clock[0] = receive_clock_a;
  assign port_clock[1] = receive_clock_b;
  assign port_reset_n[0] = receive_reset_a_n;
  assign port_reset_n[1] = receive_reset_b_n;
  assign port_ready[0] = receive_ready_a;
  assign port_ready[1] = receive_ready_b;
  assign txd_a = port_txd[0];
  assign txd_b = port_txd[1];
  assign tx_ctl_a = port_tx_ctl[0];
  assign tx_ctl_b = port_tx_ctl[1];
  assign txc_a = port_txc[0];
  assign txc_b = port_txc[1];

  tsn_port #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT(1'b0)
  ) u_port_a (
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .core_ready(core_ready),
    .clk_tx(line_clock),
    .rst_tx_n(line_reset_n),
    .tx_ready(line_ready),
    .clk_rx(port_clock[0]),
    .rst_rx_n(port_reset_n[0]),
    .rx_ready(port_ready[0]),
    .scan_enable(scan_en),
    .txd(port_txd[0]),
    .tx_ctl(port_tx_ctl[0]),
    .txc(port_txc[0]),
    .rxd(port_rxd[0]),
    .rx_ctl(port_rx_ctl[0]),
    .time_ns(time_ns),
    .time_seconds(time_seconds),
    .tx_sfd_event(tx_sfd_event[0]),
    .tx_sfd_class(tx_sfd_class[3*0 +: 3]),
    .tx_sfd_sequence(tx_sfd_sequence[8*0 +: 8]),
    .tx_sfd_timestamp_request(tx_sfd_timestamp_request[0]),
    .rx_start_event(rx_start_event[0]),
    .rx_start_time(rx_start_time[80*0 +: 80]),
    .rx_start_time_valid(rx_start_time_valid[0]),
    .tx_free_blocks(tx_free_blocks[12*0 +: 12]),
    .tx_class_blocks(tx_class_blocks[96*0 +: 96]),
    .tx_alloc_request(tx_alloc_request[2*0 +: 2]),
    .tx_alloc_class(tx_alloc_class),
    .tx_alloc_grant(tx_alloc_grant[2*0 +: 2]),
    .tx_alloc_block(tx_alloc_block[10*0 +: 10]),
    .tx_link_write(tx_link_write[2*0 +: 2]),
    .tx_link_from(tx_link_from),
    .tx_link_to(tx_link_to),
    .tx_release_request(tx_release_request[2*0 +: 2]),
    .tx_release_mask(tx_release_mask),
    .tx_release_count(tx_release_count),
    .tx_release_class(tx_release_class),
    .tx_buffer_write_enable(tx_buffer_write_enable[2*0 +: 2]),
    .tx_buffer_write_address(tx_buffer_write_address),
    .tx_buffer_write_data(tx_buffer_write_data),
    .push_valid(push_valid[0]),
    .push_class(push_class),
    .push_descriptor(push_descriptor),
    .queue_count(queue_count[32*0 +: 32]),
    .rx_buffer_read(rx_buffer_read[0]),
    .rx_buffer_read_address(rx_buffer_read_address),
    .rx_buffer_read_data(rx_buffer_read_data[32*0 +: 32]),
    .rx_buffer_read_valid(rx_buffer_read_valid[0]),
    .rx_link_block(rx_link_block),
    .rx_link_next(rx_link_next[5*0 +: 5]),
    .rx_free_request(rx_free_request[0]),
    .rx_free_block(rx_free_block),
    .rx_free_class(rx_free_class),
    .completion_valid(completion_valid[0]),
    .completion_block(completion_block[5*0 +: 5]),
    .lookup_request(lookup_request[0]),
    .lookup_context(lookup_context[0]),
    .lookup_mac(lookup_mac[48*0 +: 48]),
    .lookup_vid(lookup_vid[12*0 +: 12]),
    .lookup_tagged(lookup_tagged[0]),
    .lookup_dei(lookup_dei[0]),
    .lookup_length_valid(lookup_length_valid[0]),
    .lookup_length_context(lookup_length_context[0]),
    .lookup_length(lookup_length[11*0 +: 11]),
    .lookup_cancel(lookup_cancel[0]),
    .lookup_cancel_context(lookup_cancel_context[0]),
    .verdict_valid(verdict_valid[0]),
    .verdict_context(verdict_context[0]),
    .verdict_pass(verdict_pass[0]),
    .verdict_matched(verdict_matched[0]),
    .verdict_stream(verdict_stream[8*0 +: 8]),
    .verdict_color(verdict_color[2*0 +: 2]),
    .verdict_ipv_enable(verdict_ipv_enable[0]),
    .verdict_ipv(verdict_ipv[3*0 +: 3]),
    .tx_enable(tx_enable[0]),
    .rx_enable(rx_enable[0]),
    .merge_enable(merge_enable[0]),
    .verify_enable(verify_enable[0]),
    .add_frag_size(add_frag_size[2*0 +: 2]),
    .verify_time(verify_time[8*0 +: 8]),
    .verify_status(verify_status[2*0 +: 2]),
    .preemption_active(preemption_active[0]),
    .filter_enable(filter_enable),
    .pcp_map(pcp_map[24*0 +: 24]),
    .default_pcp(default_pcp[3*0 +: 3]),
    .max_sdu(max_sdu[88*0 +: 88]),
    .shaper_enable(shaper_enable[4*0 +: 4]),
    .shaper_class(shaper_class[12*0 +: 12]),
    .idle_slope(idle_slope[128*0 +: 128]),
    .send_slope(send_slope[128*0 +: 128]),
    .hi_credit(hi_credit[128*0 +: 128]),
    .lo_credit(lo_credit[128*0 +: 128]),
    .shaper_credit(credit[128*0 +: 128]),
    .gate_enable(gate_enable[0]),
    .config_change(config_change[0]),
    .admin_base_time_ns(admin_base_time_ns[32*0 +: 32]),
    .admin_base_time_sec_lo(admin_base_time_sec_lo[32*0 +: 32]),
    .admin_base_time_sec_hi(admin_base_time_sec_hi[16*0 +: 16]),
    .admin_cycle_time(admin_cycle_time[32*0 +: 32]),
    .admin_cycle_time_ext(admin_cycle_time_ext[32*0 +: 32]),
    .admin_list_length(admin_list_length[8*0 +: 8]),
    .config_pending(config_pending[0]),
    .operating_list(operating_list[0]),
    .operating_list_valid(operating_list_valid[0]),
    .oper_cycle_time(oper_cycle_time[32*0 +: 32]),
    .oper_cycle_time_ext(oper_cycle_time_ext[32*0 +: 32]),
    .oper_list_length(oper_list_length[8*0 +: 8]),
    .oper_base_time_ns(oper_base_time_ns[32*0 +: 32]),
    .oper_base_time_sec_lo(oper_base_time_sec_lo[32*0 +: 32]),
    .oper_base_time_sec_hi(oper_base_time_sec_hi[16*0 +: 16]),
    .config_change_error(config_change_error[0]),
    .config_change_done(config_change_done[0]),
    .gate_states(gate_states[8*0 +: 8]),
    .list_request(list_request[0]),
    .list_write(list_write),
    .list_operating(list_operating),
    .list_index(list_index),
    .list_write_data(list_write_data),
    .list_ack(list_ack[0]),
    .list_refused(list_refused[0]),
    .list_read_data(list_read_data[32*0 +: 32]),
    .counter_clear(counter_clear[0]),
    .tx_drop_no_room_event(drop_no_room[0]),
    .tx_drop_oversize_event(drop_oversize[0]),
    .tx_drop_runt_event(drop_runt[0]),
    .tx_drop_format_event(drop_format[0]),
    .rx_delivered_event(delivered_event[0]),
    .rx_delivered_bytes(delivered_length),
    .counter_read_request(counter_read_request[0]),
    .counter_select(counter_select),
    .counter_read_valid(counter_read_valid[0]),
    .counter_read_value(counter_read_value[32*0 +: 32])
  );

  tsn_port #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .PORT(1'b1)
  ) u_port_b (
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .core_ready(core_ready),
    .clk_tx(line_clock),
    .rst_tx_n(line_reset_n),
    .tx_ready(line_ready),
    .clk_rx(port_clock[1]),
    .rst_rx_n(port_reset_n[1]),
    .rx_ready(port_ready[1]),
    .scan_enable(scan_en),
    .txd(port_txd[1]),
    .tx_ctl(port_tx_ctl[1]),
    .txc(port_txc[1]),
    .rxd(port_rxd[1]),
    .rx_ctl(port_rx_ctl[1]),
    .time_ns(time_ns),
    .time_seconds(time_seconds),
    .tx_sfd_event(tx_sfd_event[1]),
    .tx_sfd_class(tx_sfd_class[3*1 +: 3]),
    .tx_sfd_sequence(tx_sfd_sequence[8*1 +: 8]),
    .tx_sfd_timestamp_request(tx_sfd_timestamp_request[1]),
    .rx_start_event(rx_start_event[1]),
    .rx_start_time(rx_start_time[80*1 +: 80]),
    .rx_start_time_valid(rx_start_time_valid[1]),
    .tx_free_blocks(tx_free_blocks[12*1 +: 12]),
    .tx_class_blocks(tx_class_blocks[96*1 +: 96]),
    .tx_alloc_request(tx_alloc_request[2*1 +: 2]),
    .tx_alloc_class(tx_alloc_class),
    .tx_alloc_grant(tx_alloc_grant[2*1 +: 2]),
    .tx_alloc_block(tx_alloc_block[10*1 +: 10]),
    .tx_link_write(tx_link_write[2*1 +: 2]),
    .tx_link_from(tx_link_from),
    .tx_link_to(tx_link_to),
    .tx_release_request(tx_release_request[2*1 +: 2]),
    .tx_release_mask(tx_release_mask),
    .tx_release_count(tx_release_count),
    .tx_release_class(tx_release_class),
    .tx_buffer_write_enable(tx_buffer_write_enable[2*1 +: 2]),
    .tx_buffer_write_address(tx_buffer_write_address),
    .tx_buffer_write_data(tx_buffer_write_data),
    .push_valid(push_valid[1]),
    .push_class(push_class),
    .push_descriptor(push_descriptor),
    .queue_count(queue_count[32*1 +: 32]),
    .rx_buffer_read(rx_buffer_read[1]),
    .rx_buffer_read_address(rx_buffer_read_address),
    .rx_buffer_read_data(rx_buffer_read_data[32*1 +: 32]),
    .rx_buffer_read_valid(rx_buffer_read_valid[1]),
    .rx_link_block(rx_link_block),
    .rx_link_next(rx_link_next[5*1 +: 5]),
    .rx_free_request(rx_free_request[1]),
    .rx_free_block(rx_free_block),
    .rx_free_class(rx_free_class),
    .completion_valid(completion_valid[1]),
    .completion_block(completion_block[5*1 +: 5]),
    .lookup_request(lookup_request[1]),
    .lookup_context(lookup_context[1]),
    .lookup_mac(lookup_mac[48*1 +: 48]),
    .lookup_vid(lookup_vid[12*1 +: 12]),
    .lookup_tagged(lookup_tagged[1]),
    .lookup_dei(lookup_dei[1]),
    .lookup_length_valid(lookup_length_valid[1]),
    .lookup_length_context(lookup_length_context[1]),
    .lookup_length(lookup_length[11*1 +: 11]),
    .lookup_cancel(lookup_cancel[1]),
    .lookup_cancel_context(lookup_cancel_context[1]),
    .verdict_valid(verdict_valid[1]),
    .verdict_context(verdict_context[1]),
    .verdict_pass(verdict_pass[1]),
    .verdict_matched(verdict_matched[1]),
    .verdict_stream(verdict_stream[8*1 +: 8]),
    .verdict_color(verdict_color[2*1 +: 2]),
    .verdict_ipv_enable(verdict_ipv_enable[1]),
    .verdict_ipv(verdict_ipv[3*1 +: 3]),
    .tx_enable(tx_enable[1]),
    .rx_enable(rx_enable[1]),
    .merge_enable(merge_enable[1]),
    .verify_enable(verify_enable[1]),
    .add_frag_size(add_frag_size[2*1 +: 2]),
    .verify_time(verify_time[8*1 +: 8]),
    .verify_status(verify_status[2*1 +: 2]),
    .preemption_active(preemption_active[1]),
    .filter_enable(filter_enable),
    .pcp_map(pcp_map[24*1 +: 24]),
    .default_pcp(default_pcp[3*1 +: 3]),
    .max_sdu(max_sdu[88*1 +: 88]),
    .shaper_enable(shaper_enable[4*1 +: 4]),
    .shaper_class(shaper_class[12*1 +: 12]),
    .idle_slope(idle_slope[128*1 +: 128]),
    .send_slope(send_slope[128*1 +: 128]),
    .hi_credit(hi_credit[128*1 +: 128]),
    .lo_credit(lo_credit[128*1 +: 128]),
    .shaper_credit(credit[128*1 +: 128]),
    .gate_enable(gate_enable[1]),
    .config_change(config_change[1]),
    .admin_base_time_ns(admin_base_time_ns[32*1 +: 32]),
    .admin_base_time_sec_lo(admin_base_time_sec_lo[32*1 +: 32]),
    .admin_base_time_sec_hi(admin_base_time_sec_hi[16*1 +: 16]),
    .admin_cycle_time(admin_cycle_time[32*1 +: 32]),
    .admin_cycle_time_ext(admin_cycle_time_ext[32*1 +: 32]),
    .admin_list_length(admin_list_length[8*1 +: 8]),
    .config_pending(config_pending[1]),
    .operating_list(operating_list[1]),
    .operating_list_valid(operating_list_valid[1]),
    .oper_cycle_time(oper_cycle_time[32*1 +: 32]),
    .oper_cycle_time_ext(oper_cycle_time_ext[32*1 +: 32]),
    .oper_list_length(oper_list_length[8*1 +: 8]),
    .oper_base_time_ns(oper_base_time_ns[32*1 +: 32]),
    .oper_base_time_sec_lo(oper_base_time_sec_lo[32*1 +: 32]),
    .oper_base_time_sec_hi(oper_base_time_sec_hi[16*1 +: 16]),
    .config_change_error(config_change_error[1]),
    .config_change_done(config_change_done[1]),
    .gate_states(gate_states[8*1 +: 8]),
    .list_request(list_request[1]),
    .list_write(list_write),
    .list_operating(list_operating),
    .list_index(list_index),
    .list_write_data(list_write_data),
    .list_ack(list_ack[1]),
    .list_refused(list_refused[1]),
    .list_read_data(list_read_data[32*1 +: 32]),
    .counter_clear(counter_clear[1]),
    .tx_drop_no_room_event(drop_no_room[1]),
    .tx_drop_oversize_event(drop_oversize[1]),
    .tx_drop_runt_event(drop_runt[1]),
    .tx_drop_format_event(drop_format[1]),
    .rx_delivered_event(delivered_event[1]),
    .rx_delivered_bytes(delivered_length),
    .counter_read_request(counter_read_request[1]),
    .counter_select(counter_select),
    .counter_read_valid(counter_read_valid[1]),
    .counter_read_value(counter_read_value[32*1 +: 32])
  );

endmodule
