// Receive stream to the host, shared by both ports
// Completed frames of both ports wait in one queue in completion order. For each frame we first read header word 2
// for the length, class and port, then read the header and the frame word by word from the port's RX buffer,
// following the link table and freeing every block after its last word. The reads run ahead into a small output
// FIFO so that m_axis_rx can move one word per cycle although the buffer answers three cycles after a read.
module host_egress #(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // completions from the rx_writers, port p at [5p +: 5]
  input  logic [1:0]  completion_valid,
  input  logic [9:0]  completion_block,

  // RX buffer read ports
  output logic [1:0]  buffer_read,
  output logic [8:0]  buffer_read_address,
  input  logic [63:0] buffer_read_data,
  input  logic [1:0]  buffer_read_valid,

  // RX buffer managers
  output logic [4:0]  link_block,
  input  logic [9:0]  link_next,
  output logic [1:0]  free_request,
  output logic [4:0]  free_block,
  output logic [2:0]  free_class,

  // host stream
  output logic [31:0] m_axis_rx_tdata,
  output logic [3:0]  m_axis_rx_tkeep,
  output logic        m_axis_rx_tlast,
  output logic        m_axis_rx_tvalid,
  input  logic        m_axis_rx_tready,
  output logic [3:0]  m_axis_rx_tuser,

  // counter events, port p
  output logic [1:0]  delivered_event,
  output logic [10:0] delivered_length
);

  localparam int QUEUE_DEPTH = 32;
  localparam int ENTRY_BITS = 32 + 4 + 1 + 4;
  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  assign free_class = 3'd0;

  // completion queue, port A first when both complete in one cycle
  logic [5:0] queue [QUEUE_DEPTH];
  logic [4:0] queue_write_pointer;
  logic [4:0] queue_read_pointer;
  logic [5:0] queue_count;
  logic       queue_pop;
  logic [1:0] queue_pushes;
  logic [5:0] queue_head;

  assign queue_pushes = {1'b0, completion_valid[0]} + {1'b0, completion_valid[1]};
  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 5'(queue_pushes);
      queue_count <= queue_count + 6'(queue_pushes) - 6'(queue_pop);
    end
  end

  logic queue_clock;

  clock_gate u_queue_gate (
    .clk_in(clk),
    .enable(completion_valid[0] | completion_valid[1]),
    .test_enable(scan_enable),
    .clk_out(queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (completion_valid[0]) begin
        queue[queue_write_pointer] <= {1'b0, completion_block[4:0]};
      end
      if (completion_valid[1]) begin
        queue[queue_write_pointer + 5'(completion_valid[0])] <= {1'b1, completion_block[9:5]};
      end
    end
  end

  logic pop_clock;

  clock_gate u_pop_gate (
    .clk_in(clk),
    .enable(queue_pop),
    .test_enable(scan_enable),
    .clk_out(pop_clock)
  );

  always_ff @(posedge pop_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_pointer <= '0;
    end else if (queue_pop) begin
      queue_read_pointer <= queue_read_pointer + 5'd1;
    end
  end

  // The checks of this module are deferred and wait for a known release of the reset, so neither a glitch nor the
  // X start of a four-state run fires them.
  always_comb begin
    if (rst_n === 1'b1) begin
      assert final (queue_count + 6'(queue_pushes) <= 6'(QUEUE_DEPTH));
    end
  end

  // output FIFO state, needed for read credit
  logic [POINTER_BITS:0] output_count;
  logic [1:0]            in_flight;
  logic                  credit;

  assign credit = 5'(output_count) + 5'(in_flight) < 5'(OUTPUT_DEPTH);

  // reader
  logic       active;
  logic       peek_pending;
  logic       length_known;
  logic       port;
  logic [4:0] block;
  logic [3:0] offset;
  logic [8:0] word_index;
  logic [8:0] last_index;
  logic [1:0] last_bytes;
  logic       issue;
  logic       issue_last;
  logic       start;

  assign start = !active & queue_count != 6'd0;
  assign queue_pop = start;
  assign issue = active & !peek_pending & credit & (word_index < 9'd4 | length_known);
  assign issue_last = issue & length_known & word_index == last_index;
  assign link_block = block;

  // The buffer wrapper registers the read request, so it is driven straight from the reader state.
  assign buffer_read[0] = (start & !queue_head[5]) | (issue & !port);
  assign buffer_read[1] = (start & queue_head[5]) | (issue & port);
  assign buffer_read_address = start ? {queue_head[4:0], 4'd2} : {block, offset};

  // peek result
  logic        peek_return;
  logic [31:0] peek_word;
  logic [10:0] peek_length;
  logic [8:0]  peek_last_index;

  assign peek_length = peek_word[26:16];
  assign peek_last_index = 9'd3 + 9'((peek_length + 11'd3) >> 2);

  logic block_done;

  assign block_done = issue & (offset == 4'd15 | issue_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      peek_pending <= 1'b0;
      length_known <= 1'b0;
      port <= 1'b0;
      free_request <= '0;
    end else begin
      free_request <= '0;
      if (start) begin
        active <= 1'b1;
        peek_pending <= 1'b1;
        length_known <= 1'b0;
        port <= queue_head[5];
      end
      if (peek_return) begin
        peek_pending <= 1'b0;
        length_known <= 1'b1;
      end
      if (block_done) begin
        free_request[port] <= 1'b1;
      end
      if (issue && issue_last) begin
        active <= 1'b0;
      end
    end
  end

  // read position
  logic read_clock;

  clock_gate u_read_gate (
    .clk_in(clk),
    .enable(start | issue),
    .test_enable(scan_enable),
    .clk_out(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      offset <= '0;
      word_index <= '0;
    end else begin
      if (start) begin
        block <= queue_head[4:0];
        offset <= '0;
        word_index <= '0;
      end
      if (issue) begin
        offset <= offset + 4'd1;
        word_index <= word_index + 9'd1;
        if (offset == 4'd15) begin
          block <= port ? link_next[9:5] : link_next[4:0];
        end
      end
    end
  end

  // block to free
  logic free_clock;

  clock_gate u_free_gate (
    .clk_in(clk),
    .enable(block_done),
    .test_enable(scan_enable),
    .clk_out(free_clock)
  );

  always_ff @(posedge free_clock or negedge rst_n) begin
    if (!rst_n) begin
      free_block <= '0;
    end else if (block_done) begin
      free_block <= block;
    end
  end

  // read tags, aligned with the buffer's three-cycle latency
  logic [2:0] tag_peek;
  logic [2:0] tag_data;
  logic [2:0] tag_last;
  logic [2:0] tag_port;
  logic [1:0] tag_bytes [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_peek <= '0;
      tag_data <= '0;
      tag_last <= '0;
      tag_port <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_bytes[i] <= '0;
      end
    end else begin
      tag_peek <= {tag_peek[1:0], start};
      tag_data <= {tag_data[1:0], issue};
      tag_last <= {tag_last[1:0], issue_last};
      tag_port <= {tag_port[1:0], start ? queue_head[5] : port};
      tag_bytes[0] <= last_bytes;
      tag_bytes[1] <= tag_bytes[0];
      tag_bytes[2] <= tag_bytes[1];
    end
  end

  // A frame's last read is never issued before its own peek has returned, so its bytes tag comes from its own length.
  logic [31:0] read_word;

  assign read_word = tag_port[2] ? buffer_read_data[63:32] : buffer_read_data[31:0];
  assign peek_return = tag_peek[2];
  assign peek_word = read_word;
  assign in_flight = 2'(tag_data[0]) + 2'(tag_data[1]) + 2'(tag_data[2]);

  always_comb begin
    if (rst_n === 1'b1) begin
      assert final ((tag_peek[2] | tag_data[2]) == (buffer_read_valid[0] | buffer_read_valid[1]));
    end
  end

  // frame info for the stream and the counters
  logic [3:0]  frame_user;
  logic [11:0] length_queue [2];
  logic        length_write_pointer;
  logic        length_read_pointer;

  // The reader's last index and bytes come from the same peek, so they share its gate.
  logic peek_clock;

  clock_gate u_peek_gate (
    .clk_in(clk),
    .enable(peek_return),
    .test_enable(scan_enable),
    .clk_out(peek_clock)
  );

  always_ff @(posedge peek_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= '0;
      last_bytes <= '0;
      frame_user <= '0;
      length_write_pointer <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        length_queue[i] <= '0;
      end
    end else if (peek_return) begin
      last_index <= peek_last_index;
      last_bytes <= peek_length[1:0];
      frame_user <= {peek_word[29:27], tag_port[2]};
      length_queue[length_write_pointer] <= {tag_port[2], peek_length};
      length_write_pointer <= !length_write_pointer;
    end
  end

  // output FIFO
  logic [ENTRY_BITS-1:0]   output_entries [OUTPUT_DEPTH];
  logic [POINTER_BITS-1:0] output_write_pointer;
  logic [POINTER_BITS-1:0] output_read_pointer;
  logic                    output_push;
  logic                    output_pop;
  logic [3:0]              push_keep;
  logic [3:0]              push_user;
  logic [ENTRY_BITS-1:0]   output_head;

  assign output_push = tag_data[2];
  assign output_pop = m_axis_rx_tvalid & m_axis_rx_tready;

  always_comb begin
    push_keep = 4'b1111;
    if (tag_last[2]) begin
      case (tag_bytes[2])
        2'd1: push_keep = 4'b0001;
        2'd2: push_keep = 4'b0011;
        2'd3: push_keep = 4'b0111;
        default: push_keep = 4'b1111;
      endcase
    end
  end

  // The frame's user bits are ready before its word 0 returns, because the peek returns first.
  assign push_user = peek_return ? {peek_word[29:27], tag_port[2]} : frame_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
      length_read_pointer <= 1'b0;
      delivered_event <= '0;
      delivered_length <= '0;
    end else begin
      if (output_push) begin
        output_write_pointer <= output_write_pointer == POINTER_BITS'(OUTPUT_DEPTH - 1) ? '0
                                                                                          : output_write_pointer + 1'b1;
      end
      if (output_pop) begin
        output_read_pointer <= output_read_pointer == POINTER_BITS'(OUTPUT_DEPTH - 1) ? '0
                                                                                        : output_read_pointer + 1'b1;
      end
      output_count <= output_count + (POINTER_BITS + 1)'(output_push) - (POINTER_BITS + 1)'(output_pop);

      // delivered frames
      delivered_event <= '0;
      if (output_pop && m_axis_rx_tlast) begin
        delivered_event[length_queue[length_read_pointer][11]] <= 1'b1;
        delivered_length <= length_queue[length_read_pointer][10:0];
        length_read_pointer <= !length_read_pointer;
      end
    end
  end

  // output FIFO entries, one gate each
  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_output
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk_in(clk),
      .enable(output_push & output_write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_enable),
      .clk_out(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        output_entries[i] <= '0;
      end else if (output_push && output_write_pointer == POINTER_BITS'(i)) begin
        output_entries[i] <= {push_user, tag_last[2], push_keep, read_word};
      end
    end
  end

  assign output_head = output_entries[output_read_pointer];
  assign m_axis_rx_tvalid = output_count != '0;
  assign m_axis_rx_tdata = output_head[31:0];
  assign m_axis_rx_tkeep = output_head[35:32];
  assign m_axis_rx_tlast = output_head[36];
  assign m_axis_rx_tuser = output_head[40:37];

endmodule
