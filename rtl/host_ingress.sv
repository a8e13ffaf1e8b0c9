// Host transmit stream into the TX buffers and queues of both ports
// Every beat is registered at the port and handled in the next cycle. On a frame's first beat we take the room
// that s_axis_tx_space shows for its queue and reserve one descriptor and the blocks of a MAX_SDU frame. Words go
// into blocks taken from that reservation, one block per 16 words. The cycle after the last beat the frame is
// checked and either pushed as a descriptor or dropped, its blocks returned in one bulk release, and the unused
// reservation ends. Room and s_axis_tx_space come from one formula over the registered counts.
module host_ingress
  import tsn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // host stream
  input  logic [31:0]                  s_axis_tx_tdata,
  input  logic [3:0]                   s_axis_tx_tkeep,
  input  logic                         s_axis_tx_tlast,
  input  logic                         s_axis_tx_tvalid,
  output logic                         s_axis_tx_tready,
  input  logic [4:0]                   s_axis_tx_tuser,
  output logic [PORTS*CLASSES-1:0]     s_axis_tx_space,

  // configuration, port p class c at index 8p+c
  input  logic [PORTS*CLASSES-1:0]     preemptable_classes,
  input  logic [PORTS*CLASSES*11-1:0]  max_sdu,
  input  logic [PORTS*CLASSES*6-1:0]   express_block_cap,
  input  logic [PORTS*CLASSES*6-1:0]   preempt_block_cap,

  // queue fill, port p class c at index 8p+c
  input  logic [PORTS*CLASSES*4-1:0]   queue_count,

  // the four TX buffers, index 2p+b with b 0 express and 1 preemptable
  input  logic [4*6-1:0]               free_blocks,
  input  logic [4*CLASSES*6-1:0]       class_blocks,
  output logic [3:0]                   alloc_request,
  output logic [2:0]                   alloc_class,
  input  logic [3:0]                   alloc_grant,
  input  logic [4*5-1:0]               alloc_block,
  output logic [3:0]                   link_write,
  output logic [4:0]                   link_from,
  output logic [4:0]                   link_to,
  output logic [3:0]                   release_request,
  output logic [BLOCKS-1:0]            release_mask,
  output logic [5:0]                   release_count,
  output logic [2:0]                   release_class,
  output logic [3:0]                   buffer_write_enable,
  output logic [8:0]                   buffer_write_address,
  output logic [31:0]                  buffer_write_data,

  // descriptor push, per port
  output logic [PORTS-1:0]             push_valid,
  output logic [2:0]                   push_class,
  output logic [DESCRIPTOR_BITS-1:0]   push_descriptor,

  // drop counts, per port
  output logic [PORTS-1:0]             drop_no_room,
  output logic [PORTS-1:0]             drop_format,
  output logic [PORTS-1:0]             drop_runt,
  output logic [PORTS-1:0]             drop_oversize
);

  localparam int QUEUES = PORTS * CLASSES;
  localparam int MAX_FRAME = 1518;
  localparam int MIN_FRAME = 14;

  // frame state, which still describes a finished frame in the cycle after its last beat
  logic        in_frame;
  logic        finishing;
  logic        cur_port;
  logic [2:0]  cur_class;
  logic        cur_buffer;
  logic [3:0]  cur_buffers;
  logic        cur_admitted;
  logic        cur_format_error;
  logic        cur_runt;
  logic        cur_oversize;
  logic        cur_timestamp;
  logic [7:0]  cur_sequence;
  logic [10:0] cur_limit;
  logic [4:0]  cur_reserve;
  logic [4:0]  cur_first_block;
  logic [4:0]  cur_block;
  logic [3:0]  cur_offset;
  logic [5:0]  cur_taken;
  logic [10:0] cur_length;
  logic [9:0]  cur_words;
  logic [BLOCKS-1:0] cur_mask;

  logic        cur_group_block;
  wire  [7:0]  sequence_number [QUEUES];

  // Reservation, from the end of the first beat's cycle to the end of the cycle after the last beat. Its buffer
  // and class are kept one-hot, and no buffer bit is set without a reservation. The count of blocks still
  // reserved drops to 0 with the last beat, so the room of the next cycle no longer counts the blocks that are
  // returned at its end.
  logic [3:0]  reserve_buffers;
  logic [CLASSES-1:0] reserve_classes;
  logic [4:0]  reserve_left;
  logic [4:0]  reserve_left_next;

  // ---------------------------------------------------------------------------------------------------------------
  // host stream register

  // tready is 1 from the first cycle out of reset, so a plain register stage holds every beat. The queue of tuser
  // is also kept decoded, one bit per queue.
  logic        stream_valid;
  logic        stream_last;
  logic [3:0]  stream_keep;
  logic [4:0]  stream_user;
  logic [QUEUES-1:0] stream_queue;
  logic [31:0] stream_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_last <= 1'b0;
      stream_keep <= '0;
      stream_user <= '0;
      stream_queue <= '0;
      stream_data <= '0;
    end else begin
      stream_valid <= s_axis_tx_tvalid && s_axis_tx_tready;
      stream_last <= s_axis_tx_tlast;
      stream_keep <= s_axis_tx_tkeep;
      stream_user <= s_axis_tx_tuser;
      stream_queue <= QUEUES'(1) << {s_axis_tx_tuser[0], s_axis_tx_tuser[3:1]};
      stream_data <= s_axis_tx_tdata;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // blocks per queue

  function automatic logic [10:0] sdu_limit(input logic [10:0] sdu);
    return (sdu > 11'(MAX_FRAME)) ? 11'(MAX_FRAME) : sdu;
  endfunction

  function automatic logic [4:0] blocks_for(input logic [10:0] bytes);
    return bytes[10:6] + 5'(bytes[5:0] != 6'd0);
  endfunction

  // N(c) = min(ceil(MAX_SDU / 64), 24)
  logic [4:0] blocks_needed [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      blocks_needed[q] = blocks_for(sdu_limit(max_sdu[11*q +: 11]));
    end
  end

  // The room takes N(c) from a register, to keep MAX_SDU off its path. A first beat takes the block count and
  // the buffer that the room of the cycle before was computed with, one register later, so its reservation
  // always matches the room it was admitted on, even across a configuration write.
  logic [4:0]        queue_blocks [QUEUES];
  logic [4:0]        queue_reserve [QUEUES];
  logic [QUEUES-1:0] queue_takes;
  logic [QUEUES-1:0] queue_preemptable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        queue_blocks[q] <= '0;
        queue_reserve[q] <= '0;
      end
      queue_takes <= '0;
      queue_preemptable <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        queue_blocks[q] <= blocks_needed[q];
        queue_reserve[q] <= queue_blocks[q];
        queue_takes[q] <= queue_blocks[q] != 5'd0;
      end
      queue_preemptable <= preemptable_classes;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // beats

  logic        beat;
  logic        first_beat;
  logic        new_port;
  logic [2:0]  new_class;
  logic        new_buffer;
  logic [3:0]  new_buffers;
  logic        new_admitted;
  logic [10:0] new_sdu;
  logic [10:0] new_limit;
  logic [4:0]  new_reserve;
  logic [7:0]  new_sequence;

  assign beat = stream_valid;
  assign first_beat = beat && !in_frame;
  assign new_port = stream_user[0];
  assign new_class = stream_user[3:1];

  always_comb begin
    new_admitted = 1'b0;
    new_sdu = '0;
    new_reserve = '0;
    new_sequence = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (stream_queue[q]) begin
        new_admitted |= s_axis_tx_space[q];
        new_sdu |= max_sdu[11*q +: 11];
        new_reserve |= queue_reserve[q];
        new_sequence |= sequence_number[q];
      end
    end
  end

  // buffer of the first beat, one-hot over port and buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_buffers[b] = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (stream_queue[CLASSES*(b/2) + c] && queue_preemptable[CLASSES*(b/2) + c] == 1'(b % 2)) begin
          new_buffers[b] = 1'b1;
        end
      end
    end
  end

  assign new_buffer = new_buffers[1] || new_buffers[3];
  assign new_limit = sdu_limit(new_sdu);

  // ---------------------------------------------------------------------------------------------------------------
  // room per queue

  // A buffer's free blocks less its reservation are shared by its queues, and the reservation counts against its
  // own class once more. The room is that of the next cycle: a first beat admitted now already counts with its
  // blocks and descriptor, and a reservation that ends now no longer holds blocks. The two never overlap, since a
  // first beat is at the earliest in the cycle that ends the frame before it.
  logic [QUEUES-1:0] pending;
  logic [4:0]        buffer_reserved [4];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pending[q] = first_beat && stream_queue[q] && s_axis_tx_space[q];
    end
    for (int b = 0; b < 4; b++) begin
      buffer_reserved[b] = reserve_buffers[b] ? reserve_left : 5'd0;
      for (int c = 0; c < CLASSES; c++) begin
        if (pending[CLASSES*(b/2) + c] && queue_preemptable[CLASSES*(b/2) + c] == 1'(b % 2)) begin
          buffer_reserved[b] |= queue_reserve[CLASSES*(b/2) + c];
        end
      end
    end
  end

  // Each check is a margin of registered counts and configuration against the reserved blocks, so the
  // reservation only meets one compare.
  logic [QUEUES-1:0] space_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic              port;
      logic [2:0]        class_index;
      logic              buffer;
      logic [1:0]        buffer_index;
      logic [5:0]        cap;
      logic [5:0]        used;
      logic signed [7:0] class_margin;
      logic signed [7:0] buffer_margin;
      logic [4:0]        class_reserved;
      logic              held_descriptor;
      port = 1'(q / CLASSES);
      class_index = 3'(q % CLASSES);
      buffer = preemptable_classes[q];
      buffer_index = {port, buffer};
      cap = buffer ? preempt_block_cap[6*q +: 6] : express_block_cap[6*q +: 6];
      used = class_blocks[CLASSES*6*buffer_index + 6*class_index +: 6];
      class_margin = $signed({2'b0, cap}) - $signed({2'b0, used}) - $signed({3'b0, queue_blocks[q]});
      buffer_margin = $signed({2'b0, free_blocks[6*buffer_index +: 6]}) - $signed({3'b0, queue_blocks[q]});

      class_reserved = (reserve_buffers[buffer_index] && reserve_classes[class_index] ? reserve_left : 5'd0)
                       | (pending[q] && queue_preemptable[q] == buffer ? queue_reserve[q] : 5'd0);
      held_descriptor = (reserve_buffers[2*port] || reserve_buffers[2*port+1]) && reserve_classes[class_index];

      space_next[q] = class_margin >= $signed({3'b0, class_reserved})
                      && buffer_margin >= $signed({3'b0, buffer_reserved[buffer_index]})
                      && ({1'b0, queue_count[4*q +: 4]} + 5'(held_descriptor) + 5'(pending[q]) < 5'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tx_space <= '0;
      s_axis_tx_tready <= 1'b0;
    end else begin
      s_axis_tx_space <= space_next;
      s_axis_tx_tready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // the word of this beat and its block

  logic        word_admitted;
  logic [3:0]  word_buffers;
  logic [3:0]  word_offset;
  logic        take_next;
  logic        take_valid;
  logic        take_in_frame;
  logic [3:0]  first_takes;
  logic        take_block;
  logic        has_block;
  logic [4:0]  granted_block;
  logic [4:0]  word_block;

  assign word_admitted = first_beat ? new_admitted : cur_admitted;
  assign word_buffers = first_beat ? new_buffers : cur_buffers;
  assign word_offset = first_beat ? 4'd0 : cur_offset + 4'd1;

  // The allocation reaches every class count of the buffer managers, so it comes from registers in few levels. A
  // first beat takes a block when its queue has room and a nonzero reservation, and a later beat when the
  // previous beat marked it (take_next). Copies of stream_valid and in_frame serve only the allocation, since the
  // originals have a wide fanout.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first_takes[b] = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (stream_queue[CLASSES*(b/2) + c] && s_axis_tx_space[CLASSES*(b/2) + c] && queue_takes[CLASSES*(b/2) + c]
            && queue_preemptable[CLASSES*(b/2) + c] == 1'(b % 2)) begin
          first_takes[b] = 1'b1;
        end
      end
    end
    if (!take_valid) begin
      alloc_request = '0;
    end else if (take_in_frame) begin
      alloc_request = take_next ? cur_buffers : 4'd0;
    end else begin
      alloc_request = first_takes;
    end
  end

  assign take_block = |alloc_request;
  // Past its reservation a frame is too long and will be dropped, so its words are not written.
  assign has_block = take_block || (!first_beat && word_offset != 4'd0 && cur_group_block);

  always_comb begin
    granted_block = '0;
    for (int b = 0; b < 4; b++) begin
      if (word_buffers[b]) begin
        granted_block |= alloc_block[5*b +: 5];
      end
    end
  end

  assign word_block = take_block ? granted_block : cur_block;

  assign link_write = take_valid && take_in_frame && take_next ? cur_buffers : 4'd0;

  assign alloc_class = take_in_frame ? cur_class : new_class;
  assign link_from = cur_block;
  assign link_to = granted_block;

  // byte count and tkeep check of this beat
  logic [2:0] beat_bytes;
  logic       beat_hole;

  always_comb begin
    beat_hole = 1'b0;
    beat_bytes = 3'd4;
    if (stream_last) begin
      case (stream_keep)
        4'b0001: beat_bytes = 3'd1;
        4'b0011: beat_bytes = 3'd2;
        4'b0111: beat_bytes = 3'd3;
        4'b1111: beat_bytes = 3'd4;
        default: begin
          beat_bytes = 3'd0;
          beat_hole = 1'b1;
        end
      endcase
    end else begin
      beat_hole = stream_keep != 4'b1111;
    end
  end

  // Length checks of the frame so far, registered for the end of frame. Every beat but the last carries 4 bytes,
  // so before a beat the length is 4 x cur_words, and a compare of the words with limit / 4 and of the bytes with
  // the remainder needs no adder. The word count stops far beyond any limit and has a register of its own, since
  // the descriptor's length drives every queue entry. A frame longer than its reservation is oversize too, which
  // only happens when MAX_SDU is written between the room check of a frame and the cycle that takes its limit.
  logic [10:0] words_more;
  logic [9:0]  words_next;
  logic        runt_next;
  logic        oversize_next;
  logic        oversize_first;

  assign words_more = {1'b0, cur_words} + 11'd1;
  assign words_next = first_beat ? 10'(beat_bytes == 3'd4)
                      : beat_bytes == 3'd4 && !words_more[10] ? words_more[9:0] : cur_words;
  assign runt_next = cur_words < 10'(MIN_FRAME / 4)
                     || (cur_words == 10'(MIN_FRAME / 4) && beat_bytes < 3'(MIN_FRAME % 4));
  assign oversize_next = cur_words > {1'b0, cur_limit[10:2]}
                         || (cur_words == {1'b0, cur_limit[10:2]} && beat_bytes > {1'b0, cur_limit[1:0]})
                         || cur_words > {1'b0, cur_reserve, 4'd0}
                         || (cur_words == {1'b0, cur_reserve, 4'd0} && beat_bytes != 3'd0);
  assign oversize_first = (new_limit[10:2] == 9'd0 && beat_bytes > {1'b0, new_limit[1:0]})
                          || (new_reserve == 5'd0 && beat_bytes != 3'd0);

  // the frame's checks and block count after this beat
  logic       word_format_error;
  logic       word_runt;
  logic       word_oversize;
  logic       word_accepted;
  logic [5:0] word_taken;

  assign word_format_error = (first_beat ? 1'b0 : cur_format_error) || beat_hole;
  assign word_runt = first_beat || runt_next;
  assign word_oversize = first_beat ? oversize_first : oversize_next;
  assign word_accepted = word_admitted && !word_format_error && !word_runt && !word_oversize;
  assign word_taken = (first_beat ? 6'd0 : cur_taken) + 6'(take_block);

  // The block and the mask load on take_block, which comes late from the allocation, so they keep the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      cur_block <= '0;
      cur_mask <= '0;
    end else begin
      finishing <= beat && stream_last;
      if (beat) begin
        if (take_block) begin
          cur_block <= granted_block;
        end
        if (first_beat) begin
          cur_mask <= take_block ? (BLOCKS'(1) << granted_block) : '0;
        end else if (take_block) begin
          cur_mask <= cur_mask | (BLOCKS'(1) << granted_block);
        end
      end
    end
  end

  // state of the frame, on every beat
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk_in(clk),
    .enable(beat),
    .test_enable(scan_enable),
    .clk_out(beat_clock)
  );

  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      cur_format_error <= 1'b0;
      cur_runt <= 1'b0;
      cur_oversize <= 1'b0;
      cur_offset <= '0;
      cur_taken <= '0;
      cur_length <= '0;
      cur_words <= '0;
      cur_group_block <= 1'b0;
    end else if (beat) begin
      in_frame <= !stream_last;
      cur_offset <= word_offset;
      cur_group_block <= has_block;
      cur_words <= words_next;
      cur_length <= {words_next[8:0], beat_bytes[1:0]};
      cur_format_error <= word_format_error;
      cur_runt <= word_runt;
      cur_oversize <= word_oversize;
      cur_taken <= word_taken;
    end
  end

  // frame fields, on its first beat; the reservation's classes below share this clock
  logic first_beat_clock;

  clock_gate u_first_beat_gate (
    .clk_in(clk),
    .enable(first_beat),
    .test_enable(scan_enable),
    .clk_out(first_beat_clock)
  );

  always_ff @(posedge first_beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      cur_port <= 1'b0;
      cur_class <= '0;
      cur_buffer <= 1'b0;
      cur_buffers <= '0;
      cur_admitted <= 1'b0;
      cur_timestamp <= 1'b0;
      cur_sequence <= '0;
      cur_limit <= '0;
      cur_reserve <= '0;
      cur_first_block <= '0;
    end else if (first_beat) begin
      cur_port <= new_port;
      cur_class <= new_class;
      cur_buffer <= new_buffer;
      cur_buffers <= new_buffers;
      cur_admitted <= new_admitted;
      cur_timestamp <= stream_user[4];
      cur_sequence <= new_sequence;
      cur_limit <= new_limit;
      cur_reserve <= new_reserve;
      cur_first_block <= granted_block;
    end
  end

  // reservation
  always_ff @(posedge first_beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      reserve_classes <= '0;
    end else if (first_beat) begin
      reserve_classes <= CLASSES'(1) << new_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_buffers <= '0;
      reserve_left <= '0;
    end else begin
      if (first_beat) begin
        reserve_buffers <= new_admitted ? new_buffers : 4'd0;
      end else if (finishing) begin
        reserve_buffers <= '0;
      end
      reserve_left <= reserve_left_next;
    end
  end

  always_comb begin
    reserve_left_next = reserve_left;
    if (first_beat) begin
      reserve_left_next = new_admitted && !stream_last ? new_reserve - 5'(take_block) : 5'd0;
    end else if (beat && stream_last) begin
      reserve_left_next = '0;
    end else if (take_block) begin
      reserve_left_next = reserve_left - 5'd1;
    end
  end

  // A later beat of the frame takes a block at each 16-word boundary while blocks are still reserved. The blocks
  // still reserved are nonzero only for an admitted frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_next <= 1'b0;
      take_valid <= 1'b0;
      take_in_frame <= 1'b0;
    end else begin
      take_valid <= s_axis_tx_tvalid && s_axis_tx_tready;
      if (beat) begin
        take_next <= word_offset == 4'd15 && reserve_left_next != 5'd0;
        take_in_frame <= !stream_last;
      end
    end
  end

  // Sequence numbers count first beats per port and class. Each counter loads through its own clock gate from one
  // shared increment.
  logic [7:0] sequence_next;

  assign sequence_next = new_sequence + 8'd1;

  for (genvar q = 0; q < QUEUES; q++) begin : g_sequence
    logic       sequence_clock;
    logic [7:0] value;

    clock_gate u_gate (
      .clk_in(clk),
      .enable(first_beat && stream_queue[q]),
      .test_enable(scan_enable),
      .clk_out(sequence_clock)
    );

    always_ff @(posedge sequence_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sequence_next;
      end
    end

    assign sequence_number[q] = value;
  end

  // buffer write, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable <= '0;
      buffer_write_address <= '0;
      buffer_write_data <= '0;
    end else begin
      buffer_write_enable <= beat && word_admitted && has_block ? word_buffers : 4'd0;
      buffer_write_address <= {word_block, word_offset};
      buffer_write_data <= stream_data;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // end of frame, the cycle after the last beat

  // The push and the bulk release are decided with the last beat and registered, so that they reach the queues and
  // the buffer managers straight from flops.
  logic [PORTS-1:0] push_ports;
  logic [3:0]       release_buffers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ports <= '0;
      release_buffers <= '0;
    end else begin
      push_ports <= '0;
      release_buffers <= '0;
      if (beat && stream_last) begin
        if (word_accepted) begin
          push_ports <= {word_buffers[3] || word_buffers[2], word_buffers[1] || word_buffers[0]};
        end else if (word_taken != 6'd0) begin
          release_buffers <= word_buffers;
        end
      end
    end
  end

  assign push_valid = push_ports;
  assign release_request = release_buffers;
  assign push_class = cur_class;
  assign push_descriptor = {cur_buffer, cur_first_block, cur_length, cur_timestamp, cur_sequence};
  assign release_mask = cur_mask;
  assign release_count = cur_taken;
  assign release_class = cur_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_no_room <= '0;
      drop_format <= '0;
      drop_runt <= '0;
      drop_oversize <= '0;
    end else begin
      drop_no_room <= '0;
      drop_format <= '0;
      drop_runt <= '0;
      drop_oversize <= '0;
      if (finishing) begin
        if (!cur_admitted) begin
          drop_no_room[cur_port] <= 1'b1;
        end else if (cur_format_error) begin
          drop_format[cur_port] <= 1'b1;
        end else if (cur_runt) begin
          drop_runt[cur_port] <= 1'b1;
        end else if (cur_oversize) begin
          drop_oversize[cur_port] <= 1'b1;
        end
      end
    end
  end

  // Every block comes out of the reservation, so an allocation never finds the buffer empty. The check waits for a
  // known release of the reset, so the X start of a four-state run does not fire it.
  always_comb begin
    if (rst_n === 1'b1) begin
      assert final (!(|(alloc_request & ~alloc_grant)));
    end
  end

endmodule
