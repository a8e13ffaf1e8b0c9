// 802.3br receive merge: express frames and preemptable reassembly into words for rx_writer
// mPackets arrive from mac_rx one at a time, already checked and without their CRC. Express frames pass straight
// through, SMD-S opens the preemptable context and each SMD-C with the right SMD and fragment count continues it.
// Bytes are packed into little-endian words per context, and rx_writer gets at most one item (word, end or
// discard) per cycle. Each context keeps the time captured at its own SFD or SMD-S.
module mac_merge_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // configuration
  input  logic        rx_enable,

  // mac_rx
  input  logic        packet_start,
  input  logic [2:0]  packet_kind,
  input  logic [1:0]  packet_number,
  input  logic [1:0]  packet_frag_count,
  input  logic        packet_frag_valid,
  input  logic        data_valid,
  input  logic [7:0]  data_byte,
  input  logic        packet_end,
  input  logic        packet_fcs_ok,
  input  logic        packet_mcrc_ok,
  input  logic        packet_error,
  input  logic        line_reset,

  // rx_writer gave the unfinished preemptable frame's blocks to an express frame
  input  logic        reassembly_aborted,

  // start events and their captured times
  input  logic        rx_start_event,
  input  logic [1:0]  rx_start_kind,
  input  logic [79:0] rx_start_time,
  input  logic        rx_start_time_valid,

  // rx_writer
  output logic        rx_word_valid,
  output logic        rx_word_context,
  output logic [31:0] rx_word_data,
  output logic [2:0]  rx_word_bytes,
  output logic        rx_frame_start,
  output logic [79:0] rx_timestamp,
  output logic        rx_frame_end,
  output logic        rx_frame_ok,
  output logic        rx_frame_abort,

  // mac_merge_tx
  output logic        respond_request,
  output logic        respond_received,

  // counter events
  output logic        rx_crc_error_event,
  output logic        rx_runt_event,
  output logic        rx_oversize_event,
  output logic        rx_aborted_event,
  output logic        rx_assembly_error_event,
  output logic        rx_smd_error_event,
  output logic        rx_assembly_ok_event,
  output logic        rx_fragment_event
);

  localparam logic [2:0] KIND_EXPRESS = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_CONTINUATION = 3'd2;
  localparam logic [2:0] KIND_VERIFY = 3'd3;
  localparam logic [2:0] KIND_RESPOND = 3'd4;
  localparam logic [10:0] MAX_LENGTH = 11'd1518;
  localparam logic [10:0] MIN_LENGTH = 11'd60;

  // preemptable context states
  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    SUSPENDED,
    WAITING
  } context_t;

  // stamps per context, in gated banks since they load once per frame
  logic [1:0]  capture_kind;
  logic [79:0] express_stamp;
  logic [79:0] preempt_stamp;
  logic        express_clock;
  logic        preempt_clock;
  logic        express_capture;
  logic        preempt_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_kind <= '0;
    end else begin
      if (rx_start_event) begin
        capture_kind <= rx_start_kind;
      end
    end
  end

  // SMD-C, verify and respond times are not kept
  assign express_capture = rx_start_time_valid && (capture_kind == 2'd0);
  assign preempt_capture = rx_start_time_valid && (capture_kind == 2'd1);

  clock_gate u_express_stamp_gate (
    .clk_in(clk),
    .enable(express_capture),
    .test_enable(scan_enable),
    .clk_out(express_clock)
  );

  clock_gate u_preempt_stamp_gate (
    .clk_in(clk),
    .enable(preempt_capture),
    .test_enable(scan_enable),
    .clk_out(preempt_clock)
  );

  always_ff @(posedge express_clock or negedge rst_n) begin
    if (!rst_n) begin
      express_stamp <= '0;
    end else begin
      express_stamp <= rx_start_time;
    end
  end

  always_ff @(posedge preempt_clock or negedge rst_n) begin
    if (!rst_n) begin
      preempt_stamp <= '0;
    end else begin
      preempt_stamp <= rx_start_time;
    end
  end

  // packet in progress
  logic        open;
  logic [2:0]  kind;
  logic        packet_context;
  logic        accept;
  context_t    preempt_state;
  logic [1:0]  preempt_number;
  logic [1:0]  preempt_expect;

  // per-context word assembly
  logic [23:0] partial [2];
  logic [1:0]  partial_count [2];
  logic [10:0] length [2];
  logic [1:0]  first_word;

  // decisions on the current event
  logic        continuation_good;
  logic        continuation_rest;
  logic        word_complete;
  logic        oversize;
  logic        short_frame;

  assign continuation_good = (preempt_state == SUSPENDED) && (packet_number == preempt_number) && packet_frag_valid
                             && (packet_frag_count == preempt_expect);

  // WAITING is keyed on one frame: the frame whose error was counted (or that started with rx_enable 0). An SMD-C
  // with its number is dropped uncounted; one with another number has lost its own SMD-S.
  assign continuation_rest = (preempt_state == WAITING) && (packet_number == preempt_number);

  assign word_complete = data_valid && accept && (partial_count[packet_context] == 2'd3);
  assign oversize = data_valid && accept && (length[packet_context] == MAX_LENGTH);
  assign short_frame = length[packet_context] < MIN_LENGTH;

  // the stamp goes out with the first word of a frame
  logic        stamp_load;
  logic        stamp_clock;

  assign stamp_load = (word_complete && !oversize && first_word[packet_context])
                      || (packet_end && open && accept && !line_reset && (partial_count[packet_context] != '0)
                          && first_word[packet_context]);

  clock_gate u_timestamp_gate (
    .clk_in(clk),
    .enable(stamp_load),
    .test_enable(scan_enable),
    .clk_out(stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      rx_timestamp <= '0;
    end else begin
      rx_timestamp <= packet_context ? preempt_stamp : express_stamp;
    end
  end

  // word assembly of each context
  logic [1:0] context_load;
  logic [1:0] context_clock;

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic context_start;
    logic context_byte;

    assign context_start = packet_start && (packet_kind == ((c == 0) ? KIND_EXPRESS : KIND_START));
    assign context_byte = data_valid && accept && (packet_context == 1'(c));
    assign context_load[c] = context_start || context_byte;

    clock_gate u_context_gate (
      .clk_in(clk),
      .enable(context_load[c]),
      .test_enable(scan_enable),
      .clk_out(context_clock[c])
    );

    always_ff @(posedge context_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        partial[c] <= '0;
        partial_count[c] <= '0;
        length[c] <= '0;
      end else begin
        if (context_start) begin
          partial_count[c] <= '0;
          length[c] <= '0;
        end
        if (context_byte) begin
          length[c] <= length[c] + 1'b1;
          partial_count[c] <= partial_count[c] + 1'b1;
          for (int b = 0; b < 3; b++) begin
            if (partial_count[c] == 2'(b)) begin
              partial[c][8*b +: 8] <= data_byte;
            end
          end
        end
      end
    end
  end

  // outgoing word, a full one or the rest at a good frame end
  // The gate enable carries the oversize check on length, one of the later paths of this unit at synthesis.
  logic express_rest;
  logic preempt_rest;
  logic word_load;
  logic word_clock;

  assign express_rest = packet_end && open && (kind == KIND_EXPRESS) && accept && !line_reset
                        && (partial_count[0] != '0);
  assign preempt_rest = packet_end && open && ((kind == KIND_START) || (kind == KIND_CONTINUATION)) && accept
                        && !line_reset && !packet_error && !packet_mcrc_ok && packet_fcs_ok && (partial_count[1] != '0);
  assign word_load = (word_complete && !oversize) || express_rest || preempt_rest;

  clock_gate u_word_gate (
    .clk_in(clk),
    .enable(word_load),
    .test_enable(scan_enable),
    .clk_out(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      rx_word_data <= '0;
      rx_word_bytes <= '0;
    end else if (express_rest) begin
      rx_word_data <= {8'd0, partial[0]};
      rx_word_bytes <= {1'b0, partial_count[0]};
    end else if (preempt_rest) begin
      rx_word_data <= {8'd0, partial[1]};
      rx_word_bytes <= {1'b0, partial_count[1]};
    end else begin
      rx_word_data <= {data_byte, partial[packet_context]};
      rx_word_bytes <= 3'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      kind <= KIND_EXPRESS;
      packet_context <= 1'b0;
      accept <= 1'b0;
      preempt_state <= IDLE;
      preempt_number <= '0;
      preempt_expect <= '0;
      first_word <= '0;
      rx_word_valid <= 1'b0;
      rx_word_context <= 1'b0;
      rx_frame_start <= 1'b0;
      rx_frame_end <= 1'b0;
      rx_frame_ok <= 1'b0;
      rx_frame_abort <= 1'b0;
      respond_request <= 1'b0;
      respond_received <= 1'b0;
      rx_crc_error_event <= 1'b0;
      rx_runt_event <= 1'b0;
      rx_oversize_event <= 1'b0;
      rx_aborted_event <= 1'b0;
      rx_assembly_error_event <= 1'b0;
      rx_smd_error_event <= 1'b0;
      rx_assembly_ok_event <= 1'b0;
      rx_fragment_event <= 1'b0;
    end else begin
      rx_word_valid <= 1'b0;
      rx_frame_start <= 1'b0;
      rx_frame_end <= 1'b0;
      rx_frame_ok <= 1'b0;
      rx_frame_abort <= 1'b0;
      respond_request <= 1'b0;
      respond_received <= 1'b0;
      rx_crc_error_event <= 1'b0;
      rx_runt_event <= 1'b0;
      rx_oversize_event <= 1'b0;
      rx_aborted_event <= 1'b0;
      rx_assembly_error_event <= 1'b0;
      rx_smd_error_event <= 1'b0;
      rx_assembly_ok_event <= 1'b0;
      rx_fragment_event <= 1'b0;

      // A frame that rx_writer aborted no longer exists, so a fragment that would continue it is an orphan.
      if (reassembly_aborted && preempt_state == SUSPENDED) begin
        preempt_state <= IDLE;
      end

      // packet start
      if (packet_start) begin
        open <= 1'b1;
        kind <= packet_kind;
        accept <= 1'b0;
        case (packet_kind)
          KIND_EXPRESS: begin
            packet_context <= 1'b0;
            accept <= rx_enable;
            first_word[0] <= 1'b1;
          end

          KIND_START: begin
            packet_context <= 1'b1;
            rx_fragment_event <= 1'b1;
            // an unfinished frame is an assembly error
            if (preempt_state == ACTIVE || preempt_state == SUSPENDED) begin
              rx_assembly_error_event <= 1'b1;
              rx_frame_abort <= 1'b1;
              rx_word_context <= 1'b1;
            end
            preempt_state <= rx_enable ? ACTIVE : WAITING;
            preempt_number <= packet_number;
            preempt_expect <= '0;
            accept <= rx_enable;
            first_word[1] <= 1'b1;
          end

          KIND_CONTINUATION: begin
            packet_context <= 1'b1;
            rx_fragment_event <= 1'b1;
            if (continuation_good) begin
              preempt_state <= ACTIVE;
              preempt_expect <= preempt_expect + 1'b1;
              accept <= 1'b1;
            end else if (!continuation_rest) begin
              // lost fragment, wrong SMD-C or no SMD-S: drop the partial frame, wait for the next SMD-S. The wait
              // stays keyed on a frame in progress, which is the one counted; with none, on this SMD-C's frame.
              rx_assembly_error_event <= 1'b1;
              rx_frame_abort <= preempt_state == SUSPENDED;
              rx_word_context <= 1'b1;
              preempt_state <= WAITING;
              if (preempt_state == IDLE || preempt_state == WAITING) begin
                preempt_number <= packet_number;
              end
            end
          end

          KIND_VERIFY, KIND_RESPOND: begin
            packet_context <= 1'b0;
          end

          default: begin
            packet_context <= 1'b0;
            rx_smd_error_event <= 1'b1;
          end
        endcase
      end

      // data bytes into words
      if (data_valid && accept) begin
        if (oversize) begin
          // longer than 1,518 bytes without FCS: drop it now, the rest of the packet is ignored
          accept <= 1'b0;
          rx_oversize_event <= 1'b1;
          rx_frame_abort <= 1'b1;
          rx_word_context <= packet_context;
          if (packet_context) begin
            preempt_state <= WAITING;
          end
        end else if (word_complete) begin
          rx_word_valid <= 1'b1;
          rx_word_context <= packet_context;
          rx_frame_start <= first_word[packet_context];
          first_word[packet_context] <= 1'b0;
        end
      end

      // packet end
      if (packet_end && open) begin
        open <= 1'b0;
        accept <= 1'b0;
        case (kind)
          KIND_EXPRESS: begin
            if (accept) begin
              if (line_reset) begin
                rx_aborted_event <= 1'b1;
                rx_frame_abort <= 1'b1;
              end else begin
                rx_frame_end <= 1'b1;
                rx_frame_ok <= packet_fcs_ok && !packet_error && !short_frame;
                rx_runt_event <= short_frame;
                rx_crc_error_event <= !short_frame && (!packet_fcs_ok || packet_error);
                if (partial_count[0] != '0) begin
                  rx_word_valid <= 1'b1;
                  rx_frame_start <= first_word[0];
                end
              end
              rx_word_context <= 1'b0;
            end
          end

          KIND_START, KIND_CONTINUATION: begin
            if (accept) begin
              rx_word_context <= 1'b1;
              if (line_reset) begin
                rx_aborted_event <= 1'b1;
                rx_frame_abort <= 1'b1;
                preempt_state <= IDLE;
              end else if (!packet_error && packet_mcrc_ok) begin
                preempt_state <= SUSPENDED;
              end else if (!packet_error && packet_fcs_ok) begin
                preempt_state <= IDLE;
                rx_frame_end <= 1'b1;
                rx_frame_ok <= !short_frame;
                rx_runt_event <= short_frame;
                rx_assembly_ok_event <= !short_frame;
                if (partial_count[1] != '0) begin
                  rx_word_valid <= 1'b1;
                  rx_frame_start <= first_word[1];
                end
              end else begin
                rx_assembly_error_event <= 1'b1;
                rx_frame_abort <= 1'b1;
                preempt_state <= WAITING;
              end
            end
          end

          KIND_VERIFY: begin
            respond_request <= packet_mcrc_ok && !packet_error && !line_reset;
          end

          KIND_RESPOND: begin
            respond_received <= packet_mcrc_ok && !packet_error && !line_reset;
          end

          default: begin
          end
        endcase
      end
    end
  end

endmodule
