// Register map of the block, on clk_core
// An access arrives from axil_slave as a flipped request toggle with its fields in clk_bus flops. We take it into
// our own flops, decode the address into registered lines, gather the read value in one registered word per area of
// the die and answer by flipping the acknowledge toggle, or first run it on a gate list or the stream table through
// their request ports. Read-write registers are held here, one clock gate per byte lane, and every field leaves as an
// output named after it. While either domain is entering reset no new request is taken, and an access already taken
// while the bus enters reset finishes without an acknowledge.
module register_file #(
  parameter int QUEUE_DEPTH = 8,
  parameter int TIMESTAMP_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_enable,
  input  logic          core_ready,
  input  logic          bus_ready,

  // handshake with axil_slave
  input  logic          request_toggle,
  input  logic          request_write,
  input  logic [13:0]   request_address,
  input  logic [31:0]   request_write_data,
  input  logic [3:0]    request_strobe,
  output logic          acknowledge_toggle,
  output logic [31:0]   acknowledge_read_data,
  output logic          acknowledge_error,
  output logic          irq_request,

  // global
  output logic          filter_enable,
  output logic          drop_unmatched,

  // time unit and servo
  output logic          time_ctrl_set,
  output logic [31:0]   tod_set_ns,
  output logic [31:0]   tod_set_sec_lo,
  output logic [15:0]   tod_set_sec_hi,
  output logic          tod_snapshot,
  input  logic [31:0]   time_ns,
  input  logic [47:0]   tod_snapshot_seconds,
  input  logic [31:0]   tod_snapshot_fraction,
  output logic [7:0]    increment_ns,
  output logic [31:0]   increment_fraction,
  output logic          time_adjust_write,
  output logic [31:0]   time_adjust,
  input  logic [7:0]    active_increment_ns,
  input  logic [31:0]   active_increment_fraction,
  output logic          servo_enable,
  output logic          servo_clear,
  output logic          servo_offset_write,
  output logic [31:0]   servo_offset,
  output logic [15:0]   servo_kp,
  output logic [15:0]   servo_ki,
  output logic [31:0]   servo_limit_up,
  output logic [31:0]   servo_limit_down,
  input  logic          servo_busy,
  input  logic          servo_hit_up,
  input  logic          servo_hit_down,
  input  logic [31:0]   servo_integral,
  input  logic          servo_done_event,
  input  logic          servo_ignored_event,

  // stream filter
  output logic [7:0]    stream_gate_open,
  output logic [7:0]    stream_gate_ipv_enable,
  output logic [23:0]   stream_gate_ipv,
  output logic          filter_counter_clear,
  input  logic [31:0]   filter_passed,
  input  logic [31:0]   filter_drop_unmatched,
  input  logic [31:0]   filter_drop_sdu,
  input  logic [31:0]   filter_drop_gate,
  input  logic [31:0]   filter_drop_red,
  input  logic [31:0]   filter_drop_yellow,
  output logic [15:0]   meter_colour_aware,
  output logic [15:0]   meter_drop_on_yellow,
  output logic [511:0]  meter_cir,
  output logic [383:0]  meter_cbs,
  output logic [511:0]  meter_eir,
  output logic [383:0]  meter_ebs,
  output logic          table_request,
  output logic          table_write,
  output logic [8:0]    table_address,
  output logic [63:0]   table_write_data,
  input  logic          table_acknowledge,
  input  logic [63:0]   table_read_data,

  // ports, port p at bit p or field [Wp +: W]
  output logic [1:0]    tx_enable,
  output logic [1:0]    rx_enable,
  output logic [1:0]    counter_clear,
  output logic [15:0]   preemptable_classes,
  output logic [1:0]    merge_enable,
  output logic [1:0]    verify_enable,
  output logic [3:0]    add_frag_size,
  output logic [15:0]   verify_time,
  input  logic [3:0]    verify_status,
  input  logic [1:0]    preemption_active,
  output logic [47:0]   pcp_map,
  output logic [5:0]    default_pcp,
  output logic [175:0]  max_sdu,
  output logic [95:0]   express_block_cap,
  output logic [95:0]   preempt_block_cap,
  output logic [7:0]    shaper_enable,
  output logic [23:0]   shaper_class,
  output logic [255:0]  idle_slope,
  output logic [255:0]  send_slope,
  output logic [255:0]  hi_credit,
  output logic [255:0]  lo_credit,
  input  logic [255:0]  credit,
  output logic [1:0]    gate_enable,
  output logic [1:0]    config_change,
  output logic [63:0]   admin_base_time_ns,
  output logic [63:0]   admin_base_time_sec_lo,
  output logic [31:0]   admin_base_time_sec_hi,
  output logic [63:0]   admin_cycle_time,
  output logic [63:0]   admin_cycle_time_ext,
  output logic [15:0]   admin_list_length,
  input  logic [1:0]    config_pending,
  input  logic [1:0]    operating_list,
  input  logic [1:0]    operating_list_valid,
  input  logic [15:0]   gate_states,
  input  logic [63:0]   oper_cycle_time,
  input  logic [63:0]   oper_cycle_time_ext,
  input  logic [15:0]   oper_list_length,
  input  logic [63:0]   oper_base_time_ns,
  input  logic [63:0]   oper_base_time_sec_lo,
  input  logic [31:0]   oper_base_time_sec_hi,
  input  logic [1:0]    config_change_error,
  input  logic [1:0]    config_change_done,
  output logic [1:0]    list_request,
  output logic          list_write,
  output logic          list_operating,
  output logic [6:0]    list_index,
  output logic [31:0]   list_write_data,
  input  logic [1:0]    list_ack,
  input  logic [1:0]    list_refused,
  input  logic [63:0]   list_read_data,
  input  logic [1:0]    ts_valid,
  input  logic [9:0]    ts_count,
  input  logic [5:0]    ts_class,
  input  logic [15:0]   ts_sequence,
  input  logic [63:0]   ts_ns,
  input  logic [95:0]   ts_seconds,
  input  logic [1:0]    ts_nonempty_event,
  input  logic [1:0]    ts_overflow_event,
  output logic [1:0]    ts_pop,
  output logic [1:0]    counter_read_request,
  output logic [4:0]    counter_select,
  input  logic [1:0]    counter_read_valid,
  input  logic [63:0]   counter_read_value
);

  // ---------------------------------------------------------------- read-write register table
  // Index map: 0-2 global, 3-12 time and servo, 13-20 stream gates, 21-100 meters (5 each), 101-210 ports (55 each).
  localparam int RW_WORDS = 211;
  localparam int METER_BASE = 21;
  localparam int PORT_BASE = 101;
  localparam int PORT_WORDS = 55;

  function automatic logic [15:0] rw_address(input int i);
    int j;
    logic [15:0] base;
    if (i < 3) begin
      case (i)
        0: return 16'h000C;
        1: return 16'h0010;
        default: return 16'h0024;
      endcase
    end else if (i < 13) begin
      case (i)
        3: return 16'h0104;
        4: return 16'h0108;
        5: return 16'h010C;
        6: return 16'h0120;
        7: return 16'h0124;
        8: return 16'h0180;
        9: return 16'h0188;
        10: return 16'h018C;
        11: return 16'h0190;
        default: return 16'h0194;
      endcase
    end else if (i < METER_BASE) begin
      return 16'h0200 + 16'(4 * (i - 13));
    end else if (i < PORT_BASE) begin
      return 16'h0300 + 16'(32 * ((i - METER_BASE) / 5)) + 16'(4 * ((i - METER_BASE) % 5));
    end
    j = (i - PORT_BASE) % PORT_WORDS;
    base = 16'h1000 + 16'(16'h1000 * ((i - PORT_BASE) / PORT_WORDS));
    if (j < 4) begin
      return base + (j == 3 ? 16'h0010 : 16'(4 * j));
    end else if (j < 28) begin
      return base + 16'h0020 + 16'(4 * (j - 4));
    end else if (j < 48) begin
      return base + 16'h0080 + 16'(32 * ((j - 28) / 5)) + 16'(4 * ((j - 28) % 5));
    end else if (j == 48) begin
      return base + 16'h0100;
    end
    return base + 16'h0108 + 16'(4 * (j - 49));
  endfunction

  function automatic logic [31:0] rw_mask(input int i);
    int j;
    if (i < 3) begin
      case (i)
        0: return 32'hFFFF_FFFF;
        1: return 32'h0000_0003;
        default: return 32'h0000_0FFF;
      endcase
    end else if (i < 13) begin
      case (i)
        5: return 32'h0000_FFFF;
        6: return 32'h0000_00FF;
        8: return 32'h0000_0001;
        9: return 32'h0000_FFFF;
        10: return 32'h0000_FFFF;
        default: return 32'hFFFF_FFFF;
      endcase
    end else if (i < METER_BASE) begin
      return 32'h0000_001F;
    end else if (i < PORT_BASE) begin
      case ((i - METER_BASE) % 5)
        0: return 32'h0000_0003;
        2: return 32'h00FF_FFFF;
        4: return 32'h00FF_FFFF;
        default: return 32'hFFFF_FFFF;
      endcase
    end
    j = (i - PORT_BASE) % PORT_WORDS;
    if (j == 0) return 32'h0000_0003;
    if (j == 1) return 32'h0000_00FF;
    if (j == 2) return 32'h0000_FF0F;
    if (j == 3) return 32'h07FF_FFFF;
    if (j < 12) return 32'h0000_07FF;
    if (j < 28) return 32'h0000_003F;
    if (j < 48) return (j - 28) % 5 == 0 ? 32'h0000_0071 : 32'hFFFF_FFFF;
    if (j == 48) return 32'h0000_0001;
    if (j == 51) return 32'h0000_FFFF;
    if (j == 54) return 32'h0000_00FF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] rw_reset(input int i);
    int j;
    if (i == 6) return 32'd8;
    if (i == 7) return 32'h82B9_3105;
    if (i == 11 || i == 12) return 32'h0010_0000;
    if (i >= 13 && i < METER_BASE) return 32'd1;
    if (i < PORT_BASE) return 32'd0;
    j = (i - PORT_BASE) % PORT_WORDS;
    if (j == 0) return 32'h0000_0003;
    if (j == 2) return 32'h0000_0A00;
    if (j == 3) return 32'h00FA_C688;
    if (j >= 4 && j < 12) return 32'd1518;
    if (j >= 12 && j < 28) return 32'd32;
    if (j >= 28 && j < 48) begin
      case ((j - 28) % 5)
        0: return 32'((((j - 28) / 5) + 4) << 4);
        3: return 32'h7FFF_FFFF;
        4: return 32'h8000_0000;
        default: return 32'd0;
      endcase
    end
    return 32'd0;
  endfunction

  // ---------------------------------------------------------------- access front end
  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    GATHER,
    DECODE,
    MEMORY_READ,
    MEMORY_GAP,
    MEMORY_WRITE,
    COUNTER_WAIT,
    RESPOND
  } phase_t;

  phase_t      phase;
  logic        seen_toggle;
  logic        orphan;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        take;

  assign take = phase == IDLE && core_ready && bus_ready && request_toggle != seen_toggle;

  // decode of the registered address
  logic        decode;
  logic        decode_write;
  logic [15:0] a;
  logic        in_port;
  logic        port;
  logic [10:0] offset;

  assign decode = phase == DECODE;
  assign decode_write = decode & access_write;
  assign a = access_address;
  assign in_port = (a[15:12] == 4'h1 || a[15:12] == 4'h2) && !a[11];
  assign port = a[13];
  assign offset = a[10:0];

  // Address lines
  // The SELECT cycle loads a page line for each value of bits [15:8] that holds registers, and a copy of bits [7:2]
  // for each area of the die (time and global registers, stream filter and meters, port A, port B). A register hit
  // is then its page line and a compare of its own area's copy, so the wide fan-out of the address stays inside
  // each area. The lane enables of an area come from its own registered write strobes, high in the DECODE cycle.
  localparam int PAGES = 9;
  localparam int AREAS = 4;

  function automatic int page_of(input logic [7:0] page);
    case (page)
      8'h00: return 0;
      8'h01: return 1;
      8'h02: return 2;
      8'h03: return 3;
      8'h04: return 4;
      8'h10: return 5;
      8'h11: return 6;
      8'h20: return 7;
      8'h21: return 8;
      default: return PAGES;
    endcase
  endfunction

  function automatic int area_of(input logic [15:0] address);
    case (address[15:8])
      8'h00, 8'h01: return 0;
      8'h10, 8'h11: return 2;
      8'h20, 8'h21: return 3;
      default: return 1;
    endcase
  endfunction

  logic [PAGES-1:0] page_line;
  logic [5:0]       area_word [AREAS];
  logic [3:0]       area_write [AREAS];
  logic [PAGES:0]   pages;

  // The SELECT cycle also loads the access kind further down, on the same gated clock.
  logic select_clock;

  clock_gate u_select_gate (
    .clk_in(clk),
    .enable(phase == SELECT),
    .test_enable(scan_enable),
    .clk_out(select_clock)
  );

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      page_line <= '0;
      for (int k = 0; k < AREAS; k++) begin
        area_word[k] <= '0;
      end
    end else if (phase == SELECT) begin
      for (int k = 0; k < PAGES; k++) begin
        page_line[k] <= page_of(a[15:8]) == k;
      end
      for (int k = 0; k < AREAS; k++) begin
        area_word[k] <= a[7:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < AREAS; k++) begin
        area_write[k] <= '0;
      end
    end else begin
      for (int k = 0; k < AREAS; k++) begin
        area_write[k] <= (phase == GATHER && access_write) ? access_strobe : 4'd0;
      end
    end
  end

  // a page without registers has a line that is always 0
  assign pages = {1'b0, page_line};

  function automatic logic line_hit(input logic [PAGES:0] page_lines, input logic [5:0] words [AREAS],
                                    input logic [15:0] address);
    return page_lines[page_of(address[15:8])] & (words[area_of(address)] == address[7:2]);
  endfunction

  function automatic logic [15:0] port_address(input int p, input logic [10:0] port_offset);
    return 16'h1000 + 16'(16'h1000 * p) + 16'(port_offset);
  endfunction

  // Every lane gate hangs below one write gate, so the lane gates' own clock stops between register writes. A lane
  // opens only on a bit of area_write, which opens the write gate in the same cycle.
  logic any_write;
  logic write_clock;

  always_comb begin
    any_write = 1'b0;
    for (int k = 0; k < AREAS; k++) begin
      any_write |= |area_write[k];
    end
  end

  clock_gate u_write_gate (
    .clk_in(clk),
    .enable(any_write),
    .test_enable(scan_enable),
    .clk_out(write_clock)
  );

  // byte-lane write enables of the read-write table
  logic [31:0] rw_value [RW_WORDS];
  logic [RW_WORDS-1:0] rw_hit;

  for (genvar i = 0; i < RW_WORDS; i++) begin : g_rw
    localparam logic [15:0] ADDRESS = rw_address(i);
    localparam logic [31:0] MASK = rw_mask(i);
    localparam logic [31:0] RESET = rw_reset(i);

    localparam int AREA = area_of(ADDRESS);

    assign rw_hit[i] = line_hit(pages, area_word, ADDRESS);

    for (genvar b = 0; b < 4; b++) begin : g_byte
      if (MASK[8*b +: 8] != 8'd0) begin : g_lane
        logic       lane_clock;
        logic [7:0] lane;

        clock_gate u_lane_gate (
          .clk_in(write_clock),
          .enable(area_write[AREA][b] && rw_hit[i]),
          .test_enable(scan_enable),
          .clk_out(lane_clock)
        );

        for (genvar k = 0; k < 8; k++) begin : g_bit
          if (MASK[8*b + k]) begin : g_flop
            always_ff @(posedge lane_clock or negedge rst_n) begin
              if (!rst_n) begin
                lane[k] <= RESET[8*b + k];
              end else begin
                lane[k] <= access_data[8*b + k];
              end
            end
          end else begin : g_zero
            assign lane[k] = 1'b0;
          end
        end

        assign rw_value[i][8*b +: 8] = lane;
      end else begin : g_empty
        assign rw_value[i][8*b +: 8] = 8'd0;
      end
    end
  end

  // ---------------------------------------------------------------- fields from the table
  assign filter_enable = rw_value[1][0];
  assign drop_unmatched = rw_value[1][1];

  logic [11:0] interrupt_enable;
  assign interrupt_enable = rw_value[2][11:0];

  assign tod_set_ns = rw_value[3];
  assign tod_set_sec_lo = rw_value[4];
  assign tod_set_sec_hi = rw_value[5][15:0];
  assign increment_ns = rw_value[6][7:0];
  assign increment_fraction = rw_value[7];
  assign servo_enable = rw_value[8][0];
  assign servo_kp = rw_value[9][15:0];
  assign servo_ki = rw_value[10][15:0];
  assign servo_limit_up = rw_value[11];
  assign servo_limit_down = rw_value[12];

  for (genvar g = 0; g < 8; g++) begin : g_stream_gate
    assign stream_gate_open[g] = rw_value[13 + g][0];
    assign stream_gate_ipv_enable[g] = rw_value[13 + g][1];
    assign stream_gate_ipv[3*g +: 3] = rw_value[13 + g][4:2];
  end

  for (genvar m = 0; m < 16; m++) begin : g_meter_fields
    assign meter_colour_aware[m] = rw_value[METER_BASE + 5*m][0];
    assign meter_drop_on_yellow[m] = rw_value[METER_BASE + 5*m][1];
    assign meter_cir[32*m +: 32] = rw_value[METER_BASE + 5*m + 1];
    assign meter_cbs[24*m +: 24] = rw_value[METER_BASE + 5*m + 2][23:0];
    assign meter_eir[32*m +: 32] = rw_value[METER_BASE + 5*m + 3];
    assign meter_ebs[24*m +: 24] = rw_value[METER_BASE + 5*m + 4][23:0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_port_fields
    localparam int B = PORT_BASE + PORT_WORDS * p;

    assign tx_enable[p] = rw_value[B][0];
    assign rx_enable[p] = rw_value[B][1];
    assign preemptable_classes[8*p +: 8] = rw_value[B + 1][7:0];
    assign merge_enable[p] = rw_value[B + 2][0];
    assign verify_enable[p] = rw_value[B + 2][1];
    assign add_frag_size[2*p +: 2] = rw_value[B + 2][3:2];
    assign verify_time[8*p +: 8] = rw_value[B + 2][15:8];
    assign pcp_map[24*p +: 24] = rw_value[B + 3][23:0];
    assign default_pcp[3*p +: 3] = rw_value[B + 3][26:24];
    for (genvar c = 0; c < 8; c++) begin : g_class
      assign max_sdu[88*p + 11*c +: 11] = rw_value[B + 4 + c][10:0];
      assign express_block_cap[48*p + 6*c +: 6] = rw_value[B + 12 + c][5:0];
      assign preempt_block_cap[48*p + 6*c +: 6] = rw_value[B + 20 + c][5:0];
    end
    for (genvar s = 0; s < 4; s++) begin : g_shaper
      assign shaper_enable[4*p + s] = rw_value[B + 28 + 5*s][0];
      assign shaper_class[3*(4*p + s) +: 3] = rw_value[B + 28 + 5*s][6:4];
      assign idle_slope[32*(4*p + s) +: 32] = rw_value[B + 29 + 5*s];
      assign send_slope[32*(4*p + s) +: 32] = rw_value[B + 30 + 5*s];
      assign hi_credit[32*(4*p + s) +: 32] = rw_value[B + 31 + 5*s];
      assign lo_credit[32*(4*p + s) +: 32] = rw_value[B + 32 + 5*s];
    end
    assign gate_enable[p] = rw_value[B + 48][0];
    assign admin_base_time_ns[32*p +: 32] = rw_value[B + 49];
    assign admin_base_time_sec_lo[32*p +: 32] = rw_value[B + 50];
    assign admin_base_time_sec_hi[16*p +: 16] = rw_value[B + 51][15:0];
    assign admin_cycle_time[32*p +: 32] = rw_value[B + 52];
    assign admin_cycle_time_ext[32*p +: 32] = rw_value[B + 53];
    assign admin_list_length[8*p +: 8] = rw_value[B + 54][7:0];
  end

  // ---------------------------------------------------------------- command bits, W1C bits and counters
  logic        command_byte0;
  logic        command_byte1;
  logic        value_write;

  assign command_byte0 = decode_write & access_strobe[0];
  assign command_byte1 = decode_write & access_strobe[1];
  assign value_write = decode_write & (|access_strobe);

  // values of the write-only registers, merged by strobes like any register
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  logic [11:0] interrupt_status;
  logic [11:0] interrupt_events;
  logic [1:0]  ts_overflow;
  logic [31:0] config_change_errors [2];
  logic [1:0]  errors_lower_full;
  logic [3:0]  verify_status_previous;

  for (genvar p = 0; p < 2; p++) begin : g_events
    logic [1:0] status_now;
    logic [1:0] status_before;

    assign status_now = verify_status[2*p +: 2];
    assign status_before = verify_status_previous[2*p +: 2];
    assign interrupt_events[p] = ts_nonempty_event[p];
    assign interrupt_events[2 + p] = ts_overflow_event[p];
    assign interrupt_events[4 + p] = config_change_done[p];
    assign interrupt_events[6 + p] = config_change_error[p];
    assign interrupt_events[8 + p] = status_now != status_before && status_now[1];
  end

  assign interrupt_events[10] = servo_done_event;
  assign interrupt_events[11] = servo_ignored_event;

  logic [11:0] interrupt_clear;
  logic [1:0]  overflow_clear;

  assign interrupt_clear = {access_strobe[1] ? access_data[11:8] : 4'd0, access_strobe[0] ? access_data[7:0] : 8'd0}
                           & {12{decode_write && line_hit(pages, area_word, 16'h0020)}};

  for (genvar p = 0; p < 2; p++) begin : g_overflow_clear
    assign overflow_clear[p] = command_byte0 && line_hit(pages, area_word, port_address(p, 11'h180)) && access_data[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_status <= '0;
      ts_overflow <= '0;
      verify_status_previous <= '0;
      irq_request <= 1'b0;
      errors_lower_full <= '0;
      time_ctrl_set <= 1'b0;
      time_adjust_write <= 1'b0;
      servo_clear <= 1'b0;
      servo_offset_write <= 1'b0;
      filter_counter_clear <= 1'b0;
      counter_clear <= '0;
      config_change <= '0;
      ts_pop <= '0;
    end else begin
      // an event in the cycle of a clearing write leaves its bit set
      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_events;
      ts_overflow <= (ts_overflow & ~overflow_clear) | ts_overflow_event;
      verify_status_previous <= verify_status;
      irq_request <= |(interrupt_status & interrupt_enable);

      // command pulses
      time_ctrl_set <= command_byte0 && line_hit(pages, area_word, 16'h0100) && access_data[0];
      time_adjust_write <= value_write && line_hit(pages, area_word, 16'h0128);
      servo_clear <= command_byte0 && line_hit(pages, area_word, 16'h0180) && access_data[1];
      servo_offset_write <= value_write && line_hit(pages, area_word, 16'h0184);
      filter_counter_clear <= command_byte0 && line_hit(pages, area_word, 16'h0258) && access_data[0];
      for (int p = 0; p < 2; p++) begin
        counter_clear[p] <= command_byte1 && line_hit(pages, area_word, port_address(p, 11'h000)) && access_data[8];
        config_change[p] <= command_byte0 && line_hit(pages, area_word, port_address(p, 11'h100)) && access_data[1];
        ts_pop[p] <= command_byte0 && line_hit(pages, area_word, port_address(p, 11'h190)) && access_data[0];

        // Refused change requests, cleared with the port's counters. A flag says that the lower half is all ones,
        // so the two halves count with separate 16-bit chains.
        if (counter_clear[p]) begin
          errors_lower_full[p] <= 1'b0;
        end else if (config_change_error[p]) begin
          errors_lower_full[p] <= config_change_errors[p][15:0] == 16'hFFFE;
        end
      end
    end
  end

  // TIME_ADJUST and SERVO_OFFSET values
  logic time_adjust_load;
  logic servo_offset_load;
  logic time_adjust_clock;
  logic servo_offset_clock;

  assign time_adjust_load = value_write && line_hit(pages, area_word, 16'h0128);
  assign servo_offset_load = value_write && line_hit(pages, area_word, 16'h0184);

  clock_gate u_time_adjust_gate (
    .clk_in(clk),
    .enable(time_adjust_load),
    .test_enable(scan_enable),
    .clk_out(time_adjust_clock)
  );

  always_ff @(posedge time_adjust_clock or negedge rst_n) begin
    if (!rst_n) begin
      time_adjust <= '0;
    end else if (time_adjust_load) begin
      time_adjust <= merge(time_adjust, access_data, access_strobe);
    end
  end

  clock_gate u_servo_offset_gate (
    .clk_in(clk),
    .enable(servo_offset_load),
    .test_enable(scan_enable),
    .clk_out(servo_offset_clock)
  );

  always_ff @(posedge servo_offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      servo_offset <= '0;
    end else if (servo_offset_load) begin
      servo_offset <= merge(servo_offset, access_data, access_strobe);
    end
  end

  // refused change requests of each port
  for (genvar p = 0; p < 2; p++) begin : g_errors
    logic errors_clock;

    clock_gate u_errors_gate (
      .clk_in(clk),
      .enable(counter_clear[p] | config_change_error[p]),
      .test_enable(scan_enable),
      .clk_out(errors_clock)
    );

    always_ff @(posedge errors_clock or negedge rst_n) begin
      if (!rst_n) begin
        config_change_errors[p] <= '0;
      end else if (counter_clear[p]) begin
        config_change_errors[p] <= '0;
      end else if (config_change_error[p]) begin
        config_change_errors[p] <= {errors_lower_full[p] ? config_change_errors[p][31:16] + 16'd1
                                                         : config_change_errors[p][31:16],
                                    config_change_errors[p][15:0] + 16'd1};
      end
    end
  end

  // A read of TOD_NS pulses the snapshot in the GATHER cycle, the cycle whose nanoseconds the read returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_snapshot <= 1'b0;
    end else begin
      tod_snapshot <= phase == SELECT && !access_write && a == 16'h0110;
    end
  end

  // ---------------------------------------------------------------- read values of registers
  // The read value is gathered in the GATHER cycle into one registered word per area of the die (time and global
  // registers, the stream filter and its meters, each port), so DECODE only ORs four flops and no single cycle runs
  // from the address across every register.
  localparam int SHARED_ITEMS = 22;
  localparam int PORT_ITEMS = 20;

  localparam logic [15:0] SHARED_ADDRESS [SHARED_ITEMS] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h0020, 16'h0100, 16'h0128, 16'h0184, 16'h0258, 16'h0110, 16'h0114, 16'h0118,
    16'h011C, 16'h012C, 16'h0130, 16'h0198, 16'h019C, 16'h0240, 16'h0244, 16'h0248, 16'h024C, 16'h0250, 16'h0254
  };

  localparam logic [10:0] PORT_OFFSET [PORT_ITEMS] = '{
    11'h000, 11'h100, 11'h190, 11'h00C, 11'h094, 11'h0B4, 11'h0D4, 11'h0F4, 11'h104, 11'h120, 11'h124, 11'h128,
    11'h12C, 11'h130, 11'h134, 11'h138, 11'h180, 11'h184, 11'h188, 11'h18C
  };

  // read-only and write-only words, in the order of the address lists
  logic [31:0] shared_value [SHARED_ITEMS];
  logic [31:0] port_value [2][PORT_ITEMS];

  assign shared_value[0] = 32'h5453_4E43;
  assign shared_value[1] = 32'h0001_0000;
  assign shared_value[2] = {16'd0, 8'(TIMESTAMP_DEPTH), 8'(QUEUE_DEPTH)};
  assign shared_value[3] = {20'd0, interrupt_status};
  assign shared_value[4] = '0;
  assign shared_value[5] = '0;
  assign shared_value[6] = '0;
  assign shared_value[7] = '0;
  assign shared_value[8] = time_ns;
  assign shared_value[9] = tod_snapshot_seconds[31:0];
  assign shared_value[10] = {16'd0, tod_snapshot_seconds[47:32]};
  assign shared_value[11] = tod_snapshot_fraction;
  assign shared_value[12] = {24'd0, active_increment_ns};
  assign shared_value[13] = active_increment_fraction;
  assign shared_value[14] = {29'd0, servo_hit_down, servo_hit_up, servo_busy};
  assign shared_value[15] = servo_integral;
  assign shared_value[16] = filter_passed;
  assign shared_value[17] = filter_drop_unmatched;
  assign shared_value[18] = filter_drop_sdu;
  assign shared_value[19] = filter_drop_gate;
  assign shared_value[20] = filter_drop_red;
  assign shared_value[21] = filter_drop_yellow;

  for (genvar p = 0; p < 2; p++) begin : g_port_values
    assign port_value[p][0] = '0;
    assign port_value[p][1] = '0;
    assign port_value[p][2] = '0;
    assign port_value[p][3] = {29'd0, preemption_active[p], verify_status[2*p +: 2]};
    for (genvar s = 0; s < 4; s++) begin : g_credit
      assign port_value[p][4 + s] = credit[32*(4*p + s) +: 32];
    end
    assign port_value[p][8] = {16'd0, gate_states[8*p +: 8], 5'd0, operating_list_valid[p], operating_list[p],
                               config_pending[p]};
    assign port_value[p][9] = config_change_errors[p];
    assign port_value[p][10] = oper_cycle_time[32*p +: 32];
    assign port_value[p][11] = oper_cycle_time_ext[32*p +: 32];
    assign port_value[p][12] = {24'd0, oper_list_length[8*p +: 8]};
    assign port_value[p][13] = oper_base_time_ns[32*p +: 32];
    assign port_value[p][14] = oper_base_time_sec_lo[32*p +: 32];
    assign port_value[p][15] = {16'd0, oper_base_time_sec_hi[16*p +: 16]};
    assign port_value[p][16] = {11'd0, ts_count[5*p +: 5], ts_sequence[8*p +: 8], 3'd0, ts_class[3*p +: 3],
                                ts_overflow[p], ts_valid[p]};
    assign port_value[p][17] = ts_ns[32*p +: 32];
    assign port_value[p][18] = ts_seconds[48*p +: 32];
    assign port_value[p][19] = {16'd0, ts_seconds[48*p + 32 +: 16]};
  end

  // gather per area
  logic [31:0] global_gather;
  logic [31:0] filter_gather;
  logic [31:0] port_gather [2];
  logic [3:0]  listed;

  // Each area also notes whether the address is one of its registers, so the error decision gathers like the data.
  always_comb begin
    global_gather = '0;
    filter_gather = '0;
    port_gather[0] = '0;
    port_gather[1] = '0;
    listed = '0;
    for (int i = 0; i < RW_WORDS; i++) begin
      if (rw_hit[i]) begin
        if (i < 13) begin
          global_gather = global_gather | rw_value[i];
          listed[0] = 1'b1;
        end else if (i < PORT_BASE) begin
          filter_gather = filter_gather | rw_value[i];
          listed[1] = 1'b1;
        end else if (i < PORT_BASE + PORT_WORDS) begin
          port_gather[0] = port_gather[0] | rw_value[i];
          listed[2] = 1'b1;
        end else begin
          port_gather[1] = port_gather[1] | rw_value[i];
          listed[3] = 1'b1;
        end
      end
    end
    for (int k = 0; k < SHARED_ITEMS; k++) begin
      if (line_hit(pages, area_word, SHARED_ADDRESS[k])) begin
        if (SHARED_ADDRESS[k][15:8] == 8'h02) begin
          filter_gather = filter_gather | shared_value[k];
          listed[1] = 1'b1;
        end else begin
          global_gather = global_gather | shared_value[k];
          listed[0] = 1'b1;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < PORT_ITEMS; k++) begin
        if (line_hit(pages, area_word, port_address(p, PORT_OFFSET[k]))) begin
          port_gather[p] = port_gather[p] | port_value[p][k];
          listed[2 + p] = 1'b1;
        end
      end
    end
  end

  logic [31:0] global_read;
  logic [31:0] filter_read;
  logic [31:0] port_read [2];
  logic [3:0]  read_listed;

  logic gather_clock;

  clock_gate u_gather_gate (
    .clk_in(clk),
    .enable(phase == GATHER),
    .test_enable(scan_enable),
    .clk_out(gather_clock)
  );

  always_ff @(posedge gather_clock or negedge rst_n) begin
    if (!rst_n) begin
      global_read <= '0;
      filter_read <= '0;
      port_read[0] <= '0;
      port_read[1] <= '0;
      read_listed <= '0;
    end else if (phase == GATHER) begin
      global_read <= global_gather;
      filter_read <= filter_gather;
      port_read[0] <= port_gather[0];
      port_read[1] <= port_gather[1];
      read_listed <= listed;
    end
  end

  // counters of a port: TX at 0x200-0x22C, RX at 0x240-0x270
  logic [4:0]  counter_index;
  logic        counter_hit;

  always_comb begin
    counter_index = 5'd0;
    counter_hit = 1'b0;
    if (offset >= 11'h200 && offset <= 11'h22C) begin
      counter_index = 5'(offset[5:2]);
      counter_hit = 1'b1;
    end else if (offset >= 11'h240 && offset <= 11'h270) begin
      counter_index = 5'd12 + 5'(offset[5:2]);
      counter_hit = 1'b1;
    end
  end

  // ---------------------------------------------------------------- memory windows
  logic        list_window;
  logic        list_oper;
  logic        table_window;
  logic        table_high;
  logic        memory_access;
  logic        full_strobe;
  logic [31:0] table_staging;
  logic [31:0] table_read_staging;

  logic        counter_access;

  assign list_oper = offset[9];
  assign table_high = a[2];
  assign full_strobe = access_strobe == 4'hF;

  // The kind of access is decoded with the lines in the SELECT cycle, so DECODE and the memory phases start from
  // flops. Which accesses need the memory: list reads, admin list writes, table low reads and table high writes.
  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      list_window <= 1'b0;
      table_window <= 1'b0;
      memory_access <= 1'b0;
      counter_access <= 1'b0;
      counter_select <= '0;
    end else if (phase == SELECT) begin
      list_window <= in_port && offset >= 11'h400;
      table_window <= a[15:12] == 4'h4;
      memory_access <= (in_port && offset >= 11'h400 && (!access_write || !list_oper))
                       || (a[15:12] == 4'h4 && (access_write ? table_high : !table_high));
      counter_access <= in_port && counter_hit;
      counter_select <= counter_index;
    end
  end

  logic        memory_ack;
  logic        memory_refused;
  logic [31:0] memory_word;
  logic        modify;

  assign memory_ack = list_window ? list_ack[port] : table_acknowledge;
  assign memory_refused = list_window & list_refused[port];
  assign memory_word = list_window ? list_read_data[32*port +: 32] : table_read_data[63:32];
  assign modify = access_write & !full_strobe;

  // ---------------------------------------------------------------- access sequence
  logic        response_error;
  logic [31:0] response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      seen_toggle <= 1'b0;
      orphan <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_strobe <= '0;
      acknowledge_toggle <= 1'b0;
      acknowledge_read_data <= '0;
      acknowledge_error <= 1'b0;
      response_error <= 1'b0;
      counter_read_request <= '0;
      list_request <= '0;
      list_write <= 1'b0;
      list_operating <= 1'b0;
      table_request <= 1'b0;
      table_write <= 1'b0;
    end else begin
      counter_read_request <= '0;
      case (phase)
        IDLE: begin
          if (take) begin
            seen_toggle <= request_toggle;
            access_write <= request_write;
            access_address <= {request_address, 2'b00};
            access_data <= request_write_data;
            access_strobe <= request_strobe;
            phase <= SELECT;
          end
        end

        SELECT: begin
          phase <= GATHER;
        end

        GATHER: begin
          phase <= DECODE;
        end

        DECODE: begin
          response_error <= !(|read_listed) && !counter_access && !list_window && !table_window;
          if (memory_access) begin
            // a partial write reads the word first and merges it
            list_request[port] <= list_window;
            list_write <= access_write & !modify;
            list_operating <= list_oper;
            table_request <= table_window;
            table_write <= access_write & !modify;
            phase <= (access_write && !modify) ? MEMORY_WRITE : MEMORY_READ;
          end else if (counter_access && !access_write) begin
            counter_read_request[port] <= 1'b1;
            phase <= COUNTER_WAIT;
          end else begin
            phase <= RESPOND;
          end
        end

        COUNTER_WAIT: begin
          if (counter_read_valid[port]) begin
            phase <= RESPOND;
          end
        end

        MEMORY_READ: begin
          if (memory_ack) begin
            list_request <= '0;
            table_request <= 1'b0;
            if (modify) begin
              phase <= MEMORY_GAP;
            end else begin
              phase <= RESPOND;
            end
          end
        end

        // the request falls for a cycle between the read and the write of a merge
        MEMORY_GAP: begin
          list_request[port] <= list_window;
          list_write <= 1'b1;
          table_request <= table_window;
          table_write <= 1'b1;
          phase <= MEMORY_WRITE;
        end

        MEMORY_WRITE: begin
          if (memory_ack) begin
            list_request <= '0;
            table_request <= 1'b0;
            response_error <= memory_refused;
            phase <= RESPOND;
          end
        end

        default: begin
          if (!orphan && bus_ready) begin
            acknowledge_toggle <= !acknowledge_toggle;
            acknowledge_read_data <= response_data;
            acknowledge_error <= response_error;
          end
          orphan <= 1'b0;
          phase <= IDLE;
        end
      endcase

      // The bus side clears its toggle in reset, so ours follow it, and an access taken before that ends unanswered.
      if (!bus_ready) begin
        seen_toggle <= 1'b0;
        acknowledge_toggle <= 1'b0;
        if (phase != IDLE && phase != RESPOND) begin
          orphan <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- access words on gated clocks
  logic response_load;
  logic staging_load;
  logic read_staging_load;
  logic request_load;
  logic merge_load;

  assign response_load = phase == DECODE || (phase == COUNTER_WAIT && counter_read_valid[port])
                         || read_staging_load;
  assign staging_load = phase == DECODE && table_window && access_write && !table_high;
  assign read_staging_load = phase == MEMORY_READ && memory_ack && !modify;
  assign request_load = phase == DECODE && memory_access;
  assign merge_load = phase == MEMORY_READ && memory_ack && modify;

  // response
  logic response_clock;

  clock_gate u_response_gate (
    .clk_in(clk),
    .enable(response_load),
    .test_enable(scan_enable),
    .clk_out(response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (phase == DECODE) begin
      response_data <= access_write ? 32'd0 : (global_read | filter_read | port_read[0] | port_read[1]);
      if (table_window && !access_write && table_high) begin
        response_data <= table_read_staging;
      end
    end else if (phase == COUNTER_WAIT && counter_read_valid[port]) begin
      response_data <= counter_read_value[32*port +: 32];
    end else if (read_staging_load) begin
      response_data <= list_window ? memory_word : table_read_data[31:0];
    end
  end

  // table low word written ahead of its high word
  logic staging_clock;

  clock_gate u_staging_gate (
    .clk_in(clk),
    .enable(staging_load),
    .test_enable(scan_enable),
    .clk_out(staging_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_staging <= '0;
    end else if (staging_load) begin
      table_staging <= merge(table_staging, access_data, access_strobe);
    end
  end

  // table high word kept from a low word read
  logic read_staging_clock;

  clock_gate u_read_staging_gate (
    .clk_in(clk),
    .enable(read_staging_load),
    .test_enable(scan_enable),
    .clk_out(read_staging_clock)
  );

  always_ff @(posedge read_staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_read_staging <= '0;
    end else if (read_staging_load) begin
      table_read_staging <= table_read_data[63:32];
    end
  end

  // memory request words, and their merge after the read of a partial write
  logic request_clock;

  clock_gate u_request_gate (
    .clk_in(clk),
    .enable(request_load | merge_load),
    .test_enable(scan_enable),
    .clk_out(request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      list_index <= '0;
      list_write_data <= '0;
      table_address <= '0;
      table_write_data <= '0;
    end else if (request_load) begin
      list_index <= offset[8:2];
      list_write_data <= access_data;
      table_address <= a[11:3];
      table_write_data <= {access_data, table_staging};
    end else if (merge_load) begin
      list_write_data <= merge(list_read_data[32*port +: 32], access_data, access_strobe);
      table_write_data <= {merge(table_read_data[63:32], access_data, access_strobe), table_staging};
    end
  end

endmodule
