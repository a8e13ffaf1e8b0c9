// Frame, byte, error, drop and 802.3br counters of one port
// Events add into small pending counts, and one adder visits the 25 counters in turn, one per cycle, adding each
// counter's pending count to its value. A host read waits for its counter's turn and returns value plus pending,
// which is the count of that cycle. A clear empties every value, every pending count and the adder pipeline.
module port_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        counter_clear,

  // transmit events
  input  logic        tx_frame_event,
  input  logic [10:0] tx_frame_bytes,
  input  logic        tx_drop_no_room_event,
  input  logic        tx_drop_oversize_event,
  input  logic        tx_drop_runt_event,
  input  logic        tx_drop_format_event,
  input  logic        tx_discard_queued_event,
  input  logic        tx_aborted_event,
  input  logic        tx_fragment_event,
  input  logic        tx_hold_event,
  input  logic        tx_verify_event,
  input  logic        tx_respond_event,

  // receive events
  input  logic        rx_frame_event,
  input  logic [10:0] rx_frame_bytes,
  input  logic        rx_crc_error_event,
  input  logic        rx_runt_event,
  input  logic        rx_oversize_event,
  input  logic        rx_drop_buffer_full_event,
  input  logic        rx_drop_filter_event,
  input  logic        rx_reassembly_aborted_event,
  input  logic        rx_aborted_event,
  input  logic        rx_assembly_error_event,
  input  logic        rx_smd_error_event,
  input  logic        rx_assembly_ok_event,
  input  logic        rx_fragment_event,

  // read port: counter k in register order, TX_FRAMES 0 to TX_RESPOND 11, RX_FRAMES 12 to RX_FRAGMENTS 24
  input  logic        counter_read_request,
  input  logic [4:0]  counter_select,
  output logic        counter_read_valid,
  output logic [31:0] counter_read_value
);

  localparam int COUNTERS = 25;

  logic [COUNTERS-1:0] event_in;

  assign event_in = {rx_fragment_event, rx_assembly_ok_event, rx_smd_error_event, rx_assembly_error_event,
                     rx_aborted_event, rx_reassembly_aborted_event, rx_drop_filter_event, rx_drop_buffer_full_event,
                     rx_oversize_event, rx_runt_event, rx_crc_error_event, rx_frame_event, rx_frame_event,
                     tx_respond_event, tx_verify_event, tx_hold_event, tx_fragment_event, tx_aborted_event,
                     tx_discard_queued_event, tx_drop_format_event, tx_drop_runt_event, tx_drop_oversize_event,
                     tx_drop_no_room_event, tx_frame_event, tx_frame_event};

  // turn of the adder
  logic [4:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn == 5'(COUNTERS - 1) ? 5'd0 : turn + 5'd1;
    end
  end

  // Pending counts. A counter is visited every 25 cycles and takes at most one event a cycle, so 5 bits hold the
  // events between visits, and 16 bits their bytes.
  logic [15:0] pending [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : g_pending
    localparam int WIDTH = (k == 1 || k == 13) ? 16 : 5;

    logic [WIDTH-1:0] count;
    logic [WIDTH-1:0] amount;

    if (k == 1) begin : g_tx_bytes
      assign amount = WIDTH'(tx_frame_bytes);
    end else if (k == 13) begin : g_rx_bytes
      assign amount = WIDTH'(rx_frame_bytes);
    end else begin : g_events
      assign amount = WIDTH'(1);
    end

    logic count_clock;

    clock_gate u_count_gate (
      .clk_in(clk),
      .enable(counter_clear || turn == 5'(k) || event_in[k]),
      .test_enable(scan_enable),
      .clk_out(count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= '0;
      end else if (turn == 5'(k)) begin
        count <= event_in[k] ? amount : '0;
      end else if (event_in[k]) begin
        count <= count + amount;
      end
    end

    assign pending[k] = 16'(count);
  end

  // stage 1: the visited counter's value and pending count
  logic [31:0] value [COUNTERS];
  logic        stage1_valid;
  logic [4:0]  stage1_counter;
  logic [31:0] stage1_value;
  logic [15:0] stage1_pending;

  // stage 2: lower half with its carry, upper half and upper half plus one
  logic        stage2_valid;
  logic [4:0]  stage2_counter;
  logic [16:0] stage2_lower;
  logic [15:0] stage2_upper;
  logic [15:0] stage2_upper_plus;
  logic [31:0] sum;

  assign sum = {stage2_lower[16] ? stage2_upper_plus : stage2_upper, stage2_lower[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_counter <= '0;
      stage1_value <= '0;
      stage1_pending <= '0;
      stage2_valid <= 1'b0;
      stage2_counter <= '0;
      stage2_lower <= '0;
      stage2_upper <= '0;
      stage2_upper_plus <= '0;
    end else begin
      stage1_valid <= !counter_clear;
      stage1_counter <= turn;
      stage1_value <= value[turn];
      stage1_pending <= pending[turn];
      stage2_valid <= stage1_valid & !counter_clear;
      stage2_counter <= stage1_counter;
      stage2_lower <= {1'b0, stage1_value[15:0]} + {1'b0, stage1_pending};
      stage2_upper <= stage1_value[31:16];
      stage2_upper_plus <= stage1_value[31:16] + 16'd1;
    end
  end

  // values, each behind its own clock gate
  for (genvar k = 0; k < COUNTERS; k++) begin : g_value
    logic        value_clock;
    logic [31:0] stored;

    clock_gate u_value_gate (
      .clk_in(clk),
      .enable(counter_clear | (stage2_valid & stage2_counter == 5'(k))),
      .test_enable(scan_enable),
      .clk_out(value_clock)
    );

    always_ff @(posedge value_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (counter_clear) begin
        stored <= '0;
      end else begin
        stored <= sum;
      end
    end

    assign value[k] = stored;
  end

  // Host read: the sum of the selected counter when its turn leaves the adder. That visit may have started a cycle
  // before the request, which is still after the bus accepted the read.
  logic read_waiting;
  logic read_done;

  assign read_done = !counter_read_request & read_waiting & stage2_valid & stage2_counter == counter_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      counter_read_valid <= 1'b0;
    end else begin
      counter_read_valid <= 1'b0;
      if (counter_read_request) begin
        read_waiting <= 1'b1;
      end else if (read_done) begin
        read_waiting <= 1'b0;
        counter_read_valid <= 1'b1;
      end
    end
  end

  // read data
  logic read_clock;

  clock_gate u_read_gate (
    .clk_in(clk),
    .enable(read_done),
    .test_enable(scan_enable),
    .clk_out(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      counter_read_value <= '0;
    end else if (read_done) begin
      counter_read_value <= sum;
    end
  end

endmodule
