// mPacket framing: preamble, SFD or SMD, fragment count, data, CRC-32 or mCRC
// mac_merge_tx hands over one header beat and then the data bytes of each mPacket, padding included. We write the
// preamble and SMD ourselves, pass the data through while the CRC runs, and close with the FCS or, for a fragment
// that will continue, the mCRC. The express and the preemptable CRC are kept apart, so a preemptable frame's CRC
// resumes after any number of express frames in between.
module mac_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,

  // from mac_merge_tx
  input  logic       beat_valid,
  output logic       beat_ready,
  input  logic       beat_header,
  input  logic [7:0] beat_data,
  input  logic       beat_last,
  input  logic       beat_mcrc,
  input  logic       header_continuation,
  input  logic [7:0] header_frag_count,
  input  logic       header_preemptable,
  input  logic       header_event,
  input  logic [2:0] header_class,
  input  logic [7:0] header_sequence,
  input  logic       header_timestamp_request,
  output logic [3:0] pending_bytes,
  output logic       packet_sent,

  // tx_fifo write side
  output logic       fifo_valid,
  input  logic       fifo_ready,
  output logic [7:0] fifo_data,
  output logic       fifo_last,
  output logic       fifo_sfd,
  output logic [2:0] fifo_class,
  output logic [7:0] fifo_sequence,
  output logic       fifo_timestamp_request
);

  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
  localparam logic [31:0] MCRC_MASK = 32'h0000_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    SMD,
    FRAG_COUNT,
    DATA,
    CHECK
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic [7:0] smd;
  logic       continuation;
  logic [7:0] frag_count;
  logic       preemptable;
  logic       sfd_event;
  logic       end_mcrc;
  logic [3:0] remaining;

  // CRC per context
  logic [31:0] express_crc;
  logic [31:0] preempt_crc;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] check_value;
  logic        data_accept;

  assign crc = preemptable ? preempt_crc : express_crc;

  crc32_byte u_crc (
    .crc_in(crc),
    .data(beat_data),
    .crc_out(crc_next)
  );

  assign check_value = ~crc ^ (end_mcrc ? MCRC_MASK : 32'h0);

  // byte to the FIFO
  always_comb begin
    fifo_valid = 1'b0;
    fifo_data = 8'h55;
    fifo_last = 1'b0;
    fifo_sfd = 1'b0;
    beat_ready = 1'b0;
    case (state)
      IDLE: begin
        beat_ready = 1'b1;
      end
      PREAMBLE: begin
        fifo_valid = 1'b1;
      end
      SMD: begin
        fifo_valid = 1'b1;
        fifo_data = smd;
        fifo_sfd = sfd_event;
      end
      FRAG_COUNT: begin
        fifo_valid = 1'b1;
        fifo_data = frag_count;
      end
      DATA: begin
        fifo_valid = beat_valid;
        fifo_data = beat_data;
        beat_ready = fifo_ready;
      end
      default: begin
        fifo_valid = 1'b1;
        fifo_data = check_value[8*count[1:0] +: 8];
        fifo_last = count[1:0] == 2'd3;
      end
    endcase
  end

  assign data_accept = (state == DATA) && beat_valid && fifo_ready;
  assign packet_sent = (state == CHECK) && fifo_ready && (count[1:0] == 2'd3);
  assign pending_bytes = remaining;

  // header fields
  logic header_load;
  logic header_clock;

  assign header_load = (state == IDLE) && beat_valid && beat_header;

  clock_gate u_header_gate (
    .clk_in(clk),
    .enable(header_load),
    .test_enable(scan_enable),
    .clk_out(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      smd <= '0;
      continuation <= 1'b0;
      frag_count <= '0;
      preemptable <= 1'b0;
      sfd_event <= 1'b0;
      fifo_class <= '0;
      fifo_sequence <= '0;
      fifo_timestamp_request <= 1'b0;
    end else begin
      smd <= beat_data;
      continuation <= header_continuation;
      frag_count <= header_frag_count;
      preemptable <= header_preemptable;
      sfd_event <= header_event;
      fifo_class <= header_class;
      fifo_sequence <= header_sequence;
      fifo_timestamp_request <= header_timestamp_request;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      end_mcrc <= 1'b0;
      remaining <= '0;
    end else begin
      if (fifo_valid && fifo_ready && (state != DATA)) begin
        remaining <= remaining - 1'b1;
      end

      case (state)
        IDLE: begin
          if (beat_valid && beat_header) begin
            count <= header_continuation ? 3'd5 : 3'd6;
            remaining <= 4'd12;
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          if (fifo_ready) begin
            count <= count - 1'b1;
            if (count == '0) begin
              state <= SMD;
            end
          end
        end

        SMD: begin
          if (fifo_ready) begin
            state <= continuation ? FRAG_COUNT : DATA;
          end
        end

        FRAG_COUNT: begin
          if (fifo_ready) begin
            state <= DATA;
          end
        end

        DATA: begin
          if (data_accept && beat_last) begin
            end_mcrc <= beat_mcrc;
            count <= '0;
            state <= CHECK;
          end
        end

        default: begin
          if (fifo_ready) begin
            count <= count + 1'b1;
            if (count[1:0] == 2'd3) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // CRC registers, each behind its own clock gate
  // The gate enables carry fifo_ready through data_accept, the latest input of this unit at synthesis.
  logic crc_start;
  logic express_crc_load;
  logic preempt_crc_load;
  logic express_crc_clock;
  logic preempt_crc_clock;

  assign crc_start = (state == IDLE) && beat_valid && beat_header && !header_continuation;
  assign express_crc_load = crc_start ? !header_preemptable : data_accept && !preemptable;
  assign preempt_crc_load = crc_start ? header_preemptable : data_accept && preemptable;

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
    end else if (crc_start) begin
      express_crc <= CRC_INITIAL;
    end else begin
      express_crc <= crc_next;
    end
  end

  always_ff @(posedge preempt_crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      preempt_crc <= CRC_INITIAL;
    end else if (crc_start) begin
      preempt_crc <= CRC_INITIAL;
    end else begin
      preempt_crc <= crc_next;
    end
  end

endmodule
