// mPacket receive: SMD decode, FCS and mCRC check, FCS strip
// Bytes come from rx_fifo with the SMD marked as the start. The last four bytes of every mPacket are held back, so
// they never reach mac_merge_rx and the CRC register covers exactly the data when the end arrives. The preemptable
// CRC carries over from one fragment to the next, the express CRC restarts at every SFD, verify and respond.
module mac_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,

  // rx_fifo read side
  input  logic       fifo_valid,
  output logic       fifo_read,
  input  logic [7:0] fifo_data,
  input  logic       fifo_start,
  input  logic       fifo_end,
  input  logic       fifo_error,
  input  logic       fifo_flush,

  // to mac_merge_rx
  output logic       packet_start,
  output logic [2:0] packet_kind,
  output logic [1:0] packet_number,
  output logic [1:0] packet_frag_count,
  output logic       packet_frag_valid,
  output logic       data_valid,
  output logic [7:0] data_byte,
  output logic       packet_end,
  output logic       packet_fcs_ok,
  output logic       packet_mcrc_ok,
  output logic       packet_error,
  output logic       line_reset
);

  localparam logic [2:0] KIND_EXPRESS = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_CONTINUATION = 3'd2;
  localparam logic [2:0] KIND_VERIFY = 3'd3;
  localparam logic [2:0] KIND_RESPOND = 3'd4;
  localparam logic [2:0] KIND_UNKNOWN = 3'd5;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
  localparam logic [31:0] MCRC_MASK = 32'h0000_FFFF;

  // SMD decode
  logic [2:0] smd_kind;
  logic [1:0] smd_number;

  always_comb begin
    smd_kind = KIND_UNKNOWN;
    smd_number = 2'd0;
    case (fifo_data)
      8'hD5: smd_kind = KIND_EXPRESS;
      8'hE6: smd_kind = KIND_START;
      8'h4C: begin
        smd_kind = KIND_START;
        smd_number = 2'd1;
      end
      8'h7F: begin
        smd_kind = KIND_START;
        smd_number = 2'd2;
      end
      8'hB3: begin
        smd_kind = KIND_START;
        smd_number = 2'd3;
      end
      8'h61: smd_kind = KIND_CONTINUATION;
      8'h52: begin
        smd_kind = KIND_CONTINUATION;
        smd_number = 2'd1;
      end
      8'h9E: begin
        smd_kind = KIND_CONTINUATION;
        smd_number = 2'd2;
      end
      8'h2A: begin
        smd_kind = KIND_CONTINUATION;
        smd_number = 2'd3;
      end
      8'h07: smd_kind = KIND_VERIFY;
      8'h19: smd_kind = KIND_RESPOND;
      default: smd_kind = KIND_UNKNOWN;
    endcase
  end

  // fragment count decode
  logic       count_known;
  logic [1:0] count_value;

  always_comb begin
    count_known = 1'b1;
    count_value = 2'd0;
    case (fifo_data)
      8'hE6: count_value = 2'd0;
      8'h4C: count_value = 2'd1;
      8'h7F: count_value = 2'd2;
      8'hB3: count_value = 2'd3;
      default: count_known = 1'b0;
    endcase
  end

  typedef enum logic [2:0] {
    HUNT,
    FRAG_COUNT,
    DATA,
    SETTLE,
    CHECK
  } state_t;

  state_t      state;
  logic [31:0] held;
  logic [2:0]  held_count;
  logic        preemptable;
  logic        line_error;
  logic [31:0] express_crc;
  logic [31:0] preempt_crc;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] expected;
  logic        take;
  logic        cut;
  logic        shift_out;

  assign crc = preemptable ? preempt_crc : express_crc;
  assign expected = ~crc;

  // The CRC takes each byte from the output register, a cycle after it leaves the holdback.
  crc32_byte u_crc (
    .crc_in(crc),
    .data(data_byte),
    .crc_out(crc_next)
  );

  // A start inside a packet means its end was lost: close it first and take the start next cycle.
  assign cut = ((state == FRAG_COUNT) || (state == DATA)) && fifo_valid && fifo_start;
  assign fifo_read = fifo_valid && (state != SETTLE) && (state != CHECK) && !cut;
  assign take = fifo_read && !fifo_flush;
  assign shift_out = take && (state == DATA) && (held_count == 3'd4);

  // holdback and output byte
  logic held_load;
  logic held_clock;
  logic byte_clock;

  assign held_load = !(fifo_flush || cut) && (state == DATA) && take;

  clock_gate u_held_gate (
    .clk_in(clk),
    .enable(held_load),
    .test_enable(scan_enable),
    .clk_out(held_clock)
  );

  clock_gate u_byte_gate (
    .clk_in(clk),
    .enable(shift_out),
    .test_enable(scan_enable),
    .clk_out(byte_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= {held[23:0], fifo_data};
    end
  end

  always_ff @(posedge byte_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_byte <= '0;
    end else begin
      data_byte <= held[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      held_count <= '0;
      preemptable <= 1'b0;
      line_error <= 1'b0;
      packet_start <= 1'b0;
      packet_kind <= KIND_EXPRESS;
      packet_number <= '0;
      packet_frag_count <= '0;
      packet_frag_valid <= 1'b0;
      data_valid <= 1'b0;
      packet_end <= 1'b0;
      packet_fcs_ok <= 1'b0;
      packet_mcrc_ok <= 1'b0;
      packet_error <= 1'b0;
      line_reset <= 1'b0;
    end else begin
      line_reset <= fifo_flush;
      packet_start <= 1'b0;
      data_valid <= 1'b0;
      packet_end <= 1'b0;

      if (shift_out) begin
        data_valid <= 1'b1;
      end

      if (fifo_flush || cut) begin
        // line side reset or lost end, the open packet closes as errored
        if (state != HUNT) begin
          packet_end <= 1'b1;
          packet_fcs_ok <= 1'b0;
          packet_mcrc_ok <= 1'b0;
          packet_error <= 1'b1;
        end
        state <= HUNT;
      end else begin
        case (state)
          HUNT: begin
            if (take && fifo_start) begin
              held_count <= '0;
              line_error <= fifo_error;
              packet_kind <= smd_kind;
              packet_number <= smd_number;
              packet_frag_valid <= 1'b0;
              preemptable <= (smd_kind == KIND_START) || (smd_kind == KIND_CONTINUATION);
              if (smd_kind != KIND_CONTINUATION) begin
                packet_start <= 1'b1;
              end
              if (fifo_end) begin
                state <= SETTLE;
              end else if (smd_kind == KIND_CONTINUATION) begin
                state <= FRAG_COUNT;
              end else begin
                state <= DATA;
              end
            end
          end

          FRAG_COUNT: begin
            if (take) begin
              packet_start <= 1'b1;
              packet_frag_count <= count_value;
              packet_frag_valid <= count_known;
              line_error <= line_error | fifo_error;
              state <= fifo_end ? SETTLE : DATA;
            end
          end

          DATA: begin
            if (take) begin
              if (held_count != 3'd4) begin
                held_count <= held_count + 1'b1;
              end
              line_error <= line_error | fifo_error;
              if (fifo_end) begin
                state <= SETTLE;
              end
            end
          end

          SETTLE: begin
            state <= CHECK;
          end

          // held is the received CRC, first byte in [31:24]
          default: begin
            packet_end <= 1'b1;
            packet_fcs_ok <= (held_count == 3'd4) && ({held[7:0], held[15:8], held[23:16], held[31:24]} == expected);
            packet_mcrc_ok <= (held_count == 3'd4) && ({held[7:0], held[15:8], held[23:16], held[31:24]} == (expected ^ MCRC_MASK));
            packet_error <= line_error || (held_count != 3'd4);
            state <= HUNT;
          end
        endcase
      end
    end
  end

  // CRC registers
  // A start restarts its CRC in the next cycle, from a registered flag, so the SMD decode does not reach the 64 CRC
  // flops. That cycle never has a data byte, because the first byte leaves the holdback four bytes later.
  logic restart_express;
  logic restart_preempt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_express <= 1'b0;
      restart_preempt <= 1'b0;
    end else begin
      restart_express <= (state == HUNT) && take && fifo_start && (smd_kind != KIND_CONTINUATION)
                         && (smd_kind != KIND_START);
      restart_preempt <= (state == HUNT) && take && fifo_start && (smd_kind == KIND_START);
    end
  end

  logic express_crc_load;
  logic preempt_crc_load;
  logic express_crc_clock;
  logic preempt_crc_clock;

  assign preempt_crc_load = restart_preempt || (!restart_express && data_valid && preemptable);
  assign express_crc_load = !restart_preempt && (restart_express || (data_valid && !preemptable));

  clock_gate u_express_crc_gate (
    .clk_in(clk),
    .enable(express_crc_load),
    .test_enable(scan_enable),
    .clk_out(express_crc_clock)
  );

  clock_gate u_preempt_crc_gate (
    .clk_in(clk),
    .enable(preempt_crc_load),
    .test_enable(scan_enable),
    .clk_out(preempt_crc_clock)
  );

  always_ff @(posedge express_crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      express_crc <= CRC_INITIAL;
    end else if (restart_express) begin
      express_crc <= CRC_INITIAL;
    end else begin
      express_crc <= crc_next;
    end
  end

  always_ff @(posedge preempt_crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      preempt_crc <= CRC_INITIAL;
    end else if (restart_preempt) begin
      preempt_crc <= CRC_INITIAL;
    end else begin
      preempt_crc <= crc_next;
    end
  end

endmodule
