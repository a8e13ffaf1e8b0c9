// Receive buffer writer of one port
// Words of the express and the preemptable context are written as they arrive into blocks of the RX buffer, each
// frame behind a four-word header. Header words 0 and 1 (the timestamp) are written with the first block and words 2
// and 3 once the frame has ended and its filter verdict is known, after which the frame joins the completion queue.
// Dropped frames hand their blocks to a walker that frees them one per cycle. An express frame that finds no free
// block takes the first block of an unfinished preemptable frame, which is aborted.
module rx_writer #(
  parameter bit PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // hand-off from mac_merge_rx
  input  logic        rx_word_valid,
  input  logic        rx_word_context,
  input  logic [31:0] rx_word_data,
  input  logic [2:0]  rx_word_bytes,
  input  logic        rx_frame_start,
  input  logic [79:0] rx_timestamp,
  input  logic        rx_frame_end,
  input  logic        rx_frame_ok,
  input  logic        rx_frame_abort,

  // configuration
  input  logic        filter_enable,
  input  logic [23:0] pcp_map,
  input  logic [2:0]  default_pcp,

  // RX buffer write port
  output logic        buffer_write,
  output logic [8:0]  buffer_write_address,
  output logic [31:0] buffer_write_data,

  // RX buffer manager
  output logic        alloc_request,
  output logic [2:0]  alloc_class,
  input  logic        alloc_grant,
  input  logic [4:0]  alloc_block,
  output logic        link_write,
  output logic [4:0]  link_from,
  output logic [4:0]  link_to,
  output logic [4:0]  link2_block,
  input  logic [4:0]  link2_next,
  output logic        free2_request,
  output logic [4:0]  free2_block,
  output logic [2:0]  free2_class,

  // stream filter
  output logic        lookup_request,
  output logic        lookup_context,
  output logic [47:0] lookup_mac,
  output logic [11:0] lookup_vid,
  output logic        lookup_tagged,
  output logic        lookup_dei,
  output logic        lookup_length_valid,
  output logic        lookup_length_context,
  output logic [10:0] lookup_length,
  output logic        lookup_cancel,
  output logic        lookup_cancel_context,
  input  logic        verdict_valid,
  input  logic        verdict_context,
  input  logic        verdict_pass,
  input  logic        verdict_matched,
  input  logic [7:0]  verdict_stream,
  input  logic [1:0]  verdict_color,
  input  logic        verdict_ipv_enable,
  input  logic [2:0]  verdict_ipv,

  // completion queue
  output logic        completion_valid,
  output logic [4:0]  completion_block,

  // counter events
  output logic        drop_buffer_full_event,
  output logic        drop_filter_event,
  output logic        reassembly_aborted_event
);

  localparam int MAX_LENGTH = 1518;
  localparam int JOB_DEPTH = 4;

  // Every RX block is charged to class 0, so a block can pass from one frame to another without a free.
  assign alloc_class = 3'd0;
  assign free2_class = 3'd0;

  // Input stage. An abort, a bad end or a frame that ends with its first word all kill the frame, and the word of
  // that cycle is not written.
  logic        in_word;
  logic        in_context;
  logic [31:0] in_data;
  logic [2:0]  in_bytes;
  logic        in_start;
  logic        in_end;
  logic        in_kill;
  logic        kill;

  assign kill = rx_frame_abort | (rx_frame_end & !rx_frame_ok) | (rx_word_valid & rx_frame_start & rx_frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= 1'b0;
      in_context <= 1'b0;
      in_data <= '0;
      in_bytes <= '0;
      in_start <= 1'b0;
      in_end <= 1'b0;
      in_kill <= 1'b0;
    end else begin
      in_word <= rx_word_valid & !kill;
      in_context <= rx_word_context;
      in_data <= rx_word_data;
      in_bytes <= rx_word_bytes;
      in_start <= rx_word_valid & rx_frame_start & !kill;
      in_end <= rx_frame_end & !kill;
      in_kill <= kill;
    end
  end

  // timestamps per context, held until header words 0 and 1 are written
  logic [79:0] timestamp [2];

  for (genvar k = 0; k < 2; k++) begin : g_timestamp
    logic        stamp_clock;
    logic [79:0] stamp;

    clock_gate u_stamp_gate (
      .clk_in(clk),
      .enable(rx_word_valid && rx_frame_start && rx_word_context == 1'(k)),
      .test_enable(scan_enable),
      .clk_out(stamp_clock)
    );

    always_ff @(posedge stamp_clock or negedge rst_n) begin
      if (!rst_n) begin
        stamp <= '0;
      end else begin
        stamp <= rx_timestamp;
      end
    end

    assign timestamp[k] = stamp;
  end

  // context state
  logic [1:0]  open;
  logic [1:0]  discard;
  logic [1:0]  waiting;
  logic [1:0]  filtered;
  logic [1:0]  lookup_pending;
  logic [1:0]  verdict_seen;
  logic [1:0]  pass;
  logic [1:0]  matched;
  logic [1:0]  ipv_enable;
  logic [1:0]  header_low_pending;
  logic [1:0]  header_high_pending;
  logic [4:0]  first_block [2];
  logic [4:0]  current_block [2];
  logic [3:0]  offset [2];
  logic [10:0] length [2];
  logic [10:0] remaining [2];
  logic [2:0]  word_count [2];
  logic [31:0] key_word0 [2];
  logic [15:0] key_word1 [2];
  logic [2:0]  frame_class [2];
  logic [15:0] seconds_high [2];
  logic [7:0]  stream [2];
  logic [1:0]  color [2];
  logic [2:0]  ipv [2];

  // event decode
  logic        c;
  logic        live;
  logic        holds_blocks;
  logic        continuing;
  logic [10:0] length_sum;
  logic [10:0] remaining_next;
  logic        oversize;
  logic        need_block;
  logic        handover_own;
  logic        handover_other;
  logic        block_available;
  logic [4:0]  new_block;
  logic        word_drop;
  logic        word_written;
  logic        end_ok;

  assign c = in_context;
  assign live = open[c] & !discard[c];
  assign holds_blocks = live | waiting[c];
  assign continuing = in_word & !in_start & live;
  // bytes left to the largest frame, kept beside the length so that the check needs no adder
  assign length_sum = length[c] + {8'd0, in_bytes};
  assign remaining_next = remaining[c] - {8'd0, in_bytes};
  assign oversize = continuing & remaining[c][10:3] == 8'd0 & remaining[c][2:0] < in_bytes;

  // A new frame reuses the first block of a frame that it replaces. Otherwise an express frame with no free block
  // takes the first block of a preemptable frame that is still being reassembled.
  assign handover_own = in_start & holds_blocks;
  assign need_block = (in_start & !holds_blocks) | (continuing & !oversize & offset[c] == 4'd0);
  assign alloc_request = need_block;
  assign handover_other = need_block & !alloc_grant & !c & open[1] & !discard[1];
  assign block_available = alloc_grant | handover_other;
  assign new_block = alloc_grant ? alloc_block : first_block[1];
  assign word_drop = oversize | (continuing & need_block & !block_available);
  assign word_written = (in_start & (handover_own | block_available)) | (continuing & !word_drop);
  assign end_ok = in_end & (in_start ? word_written : live & !word_drop);

  // frame key from the first four words
  logic [47:0] key_mac;
  logic        key_tagged;
  logic [2:0]  key_pcp;
  logic [2:0]  key_class;
  logic        key_ready;

  assign key_mac = {key_word0[c][7:0], key_word0[c][15:8], key_word0[c][23:16], key_word0[c][31:24],
                    key_word1[c][7:0], key_word1[c][15:8]};
  assign key_tagged = in_data[7:0] == 8'h81 && in_data[15:8] == 8'h00;
  assign key_pcp = key_tagged ? in_data[23:21] : default_pcp;
  assign key_class = pcp_map[3*key_pcp +: 3];
  assign key_ready = continuing & !word_drop & word_count[c] == 3'd3;

  // walker jobs from events, at most one per cycle
  logic       job_push;
  logic [4:0] job_first;
  logic [4:0] job_last;
  logic       job_skip;
  logic       drop_frame;
  logic       drop_cancel;
  logic       cancel_other;

  always_comb begin
    job_push = 1'b0;
    job_first = first_block[c];
    job_last = current_block[c];
    job_skip = 1'b0;
    drop_frame = 1'b0;
    cancel_other = 1'b0;
    if (in_kill) begin
      drop_frame = live;
    end else if (handover_own) begin
      job_skip = 1'b1;
      job_push = first_block[c] != current_block[c];
    end else if (handover_other) begin
      job_first = first_block[1];
      job_last = current_block[1];
      job_skip = 1'b1;
      job_push = first_block[1] != current_block[1];
      cancel_other = lookup_pending[1];
    end else if (word_drop) begin
      drop_frame = 1'b1;
    end
    if (drop_frame) begin
      job_push = 1'b1;
    end
  end

  assign drop_cancel = (drop_frame | handover_own) & lookup_pending[c];

  // ended frames: a pass goes to the header writer, a drop waits for a cycle without an event job
  logic [1:0] resolved;
  logic [1:0] resolved_drop;
  logic       filter_drop;
  logic       drop_context;

  for (genvar k = 0; k < 2; k++) begin : g_resolve
    assign resolved[k] = waiting[k] & !header_low_pending[k] & !header_high_pending[k]
                         & (!filtered[k] | verdict_seen[k]) & !((in_word | in_kill) & c == 1'(k));
    assign resolved_drop[k] = resolved[k] & filtered[k] & !pass[k];
  end

  assign filter_drop = (|resolved_drop) & !job_push;
  assign drop_context = !resolved_drop[0];

  // job queue, entered through a register to keep the event decode short
  logic [10:0] job_entries [JOB_DEPTH];
  logic [1:0]  job_write_pointer;
  logic [1:0]  job_read_pointer;
  logic [2:0]  job_count;
  logic        job_pop;
  logic        job_enter;
  logic [10:0] job_entry;
  logic        job_staged;
  logic [10:0] job_staged_entry;
  logic [10:0] job_head;

  assign job_enter = job_push | filter_drop;
  assign job_entry = job_push ? {job_skip, job_first, job_last}
                              : {1'b0, first_block[drop_context], current_block[drop_context]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_staged <= 1'b0;
      job_staged_entry <= '0;
      job_read_pointer <= '0;
      job_count <= '0;
    end else begin
      job_staged <= job_enter;
      job_staged_entry <= job_entry;
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 2'd1;
      end
      job_count <= job_count + {2'b0, job_staged} - {2'b0, job_pop};
    end
  end

  // queue entries
  logic job_clock;

  clock_gate u_job_gate (
    .clk_in(clk),
    .enable(job_staged),
    .test_enable(scan_enable),
    .clk_out(job_clock)
  );

  always_ff @(posedge job_clock or negedge rst_n) begin
    if (!rst_n) begin
      job_write_pointer <= '0;
      for (int i = 0; i < JOB_DEPTH; i++) begin
        job_entries[i] <= '0;
      end
    end else begin
      if (job_staged) begin
        job_entries[job_write_pointer] <= job_staged_entry;
        job_write_pointer <= job_write_pointer + 2'd1;
      end
    end
  end

  // The checks of this module are deferred and wait for a known release of the reset, so neither a glitch nor the
  // X start of a four-state run fires them.
  always_comb begin
    if (rst_n === 1'b1) begin
      assert final (!(job_staged && job_count == 3'(JOB_DEPTH)));
    end
  end

  // walker
  logic       walker_active;
  logic       walker_skip;
  logic [4:0] walker_block;
  logic [4:0] walker_last;

  assign job_head = job_entries[job_read_pointer];
  assign job_pop = !walker_active & job_count != 3'd0;
  assign link2_block = walker_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
      walker_skip <= 1'b0;
      free2_request <= 1'b0;
      free2_block <= '0;
    end else begin
      free2_request <= walker_active & !walker_skip;
      free2_block <= walker_block;
      if (job_pop) begin
        walker_active <= 1'b1;
        walker_skip <= job_head[10];
      end else if (walker_active) begin
        walker_skip <= 1'b0;
        if (walker_block == walker_last) begin
          walker_active <= 1'b0;
        end
      end
    end
  end

  // walk position
  logic walker_clock;

  clock_gate u_walker_gate (
    .clk_in(clk),
    .enable(job_pop || walker_active),
    .test_enable(scan_enable),
    .clk_out(walker_clock)
  );

  always_ff @(posedge walker_clock or negedge rst_n) begin
    if (!rst_n) begin
      walker_block <= '0;
      walker_last <= '0;
    end else begin
      if (job_pop) begin
        walker_block <= job_head[9:5];
        walker_last <= job_head[4:0];
      end else if (walker_active) begin
        walker_block <= link2_next;
      end
    end
  end

  // header writer: words 0 and 1 of E, then P, then words 2 and 3 of E, then P
  logic        header_busy;
  logic        header_context;
  logic        header_high;
  logic        header_second;
  logic        header_start;
  logic        header_next_context;
  logic        header_next_high;
  logic        header_cancel;
  logic        header_write;
  logic        header_done;
  logic [8:0]  header_address;
  logic [31:0] header_data;
  logic [31:0] header_word2;
  logic [31:0] header_word3;
  logic [2:0]  header_class;

  always_comb begin
    header_next_high = 1'b1;
    header_next_context = !header_high_pending[0];
    if (header_low_pending[0]) begin
      header_next_high = 1'b0;
      header_next_context = 1'b0;
    end else if (header_low_pending[1]) begin
      header_next_high = 1'b0;
      header_next_context = 1'b1;
    end
  end

  assign header_start = !header_busy & ((|header_low_pending) | (|header_high_pending));
  assign header_cancel = ((drop_frame | handover_own) & c == header_context)
                         | (handover_other & header_context)
                         | (filter_drop & drop_context == header_context);
  assign header_write = header_busy & !word_written & !header_cancel;
  assign header_done = header_write & header_second;

  assign header_class = ipv_enable[header_context] ? ipv[header_context] : frame_class[header_context];
  assign header_word2 = {PORT, header_context, header_class, length[header_context], seconds_high[header_context]};
  assign header_word3 = {20'd0, filtered[header_context], color[header_context], matched[header_context],
                         stream[header_context]};
  assign header_address = {first_block[header_context], 2'b00, header_high, header_second};

  always_comb begin
    case ({header_high, header_second})
      2'b00: header_data = timestamp[header_context][31:0];
      2'b01: header_data = timestamp[header_context][63:32];
      2'b10: header_data = header_word2;
      default: header_data = header_word3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_busy <= 1'b0;
      header_context <= 1'b0;
      header_high <= 1'b0;
      header_second <= 1'b0;
    end else begin
      if (header_start) begin
        header_busy <= 1'b1;
        header_context <= header_next_context;
        header_high <= header_next_high;
        header_second <= 1'b0;
      end else if (header_cancel || header_done) begin
        header_busy <= 1'b0;
      end else if (header_write) begin
        header_second <= 1'b1;
      end
    end
  end

  // buffer write port
  logic [8:0] word_address;

  always_comb begin
    if (in_start) begin
      word_address = {handover_own ? first_block[c] : new_block, 4'd4};
    end else if (offset[c] == 4'd0) begin
      word_address = {new_block, 4'd0};
    end else begin
      word_address = {current_block[c], offset[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_data <= '0;
    end else begin
      buffer_write <= word_written | header_write;
      buffer_write_address <= word_written ? word_address : header_address;
      buffer_write_data <= word_written ? in_data : header_data;
    end
  end

  // link for a block that continues a frame
  assign link_write = continuing & !word_drop & offset[c] == 4'd0;
  assign link_from = current_block[c];
  assign link_to = new_block;

  // load conditions of the context registers
  logic verdict_load;
  logic start_load;
  logic word_load;

  assign verdict_load = verdict_valid & lookup_pending[verdict_context] & !(drop_cancel & c == verdict_context)
                        & !(cancel_other & verdict_context);
  assign start_load = !in_kill & in_start;
  assign word_load = !in_kill & !in_start & continuing & !word_drop;

  // context flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      discard <= '0;
      waiting <= '0;
      filtered <= '0;
      lookup_pending <= '0;
      header_low_pending <= '0;
      header_high_pending <= '0;
    end else begin

      // verdicts, unless the lookup is cancelled in this cycle
      if (verdict_load) begin
        lookup_pending[verdict_context] <= 1'b0;
      end

      // header writer
      if (header_done && !header_high) begin
        header_low_pending[header_context] <= 1'b0;
      end
      if (header_done && header_high) begin
        header_high_pending[header_context] <= 1'b0;
        waiting[header_context] <= 1'b0;
      end

      // ended frames
      for (int k = 0; k < 2; k++) begin
        if (resolved[k] && !resolved_drop[k]) begin
          header_high_pending[k] <= 1'b1;
        end
      end
      if (filter_drop) begin
        waiting[drop_context] <= 1'b0;
      end

      // preemptable frame aborted for an express frame
      if (handover_other) begin
        discard[1] <= 1'b1;
        header_low_pending[1] <= 1'b0;
        if (cancel_other) begin
          lookup_pending[1] <= 1'b0;
        end
      end

      // event on context c
      if (in_kill) begin
        open[c] <= 1'b0;
        discard[c] <= 1'b0;
        if (drop_frame) begin
          header_low_pending[c] <= 1'b0;
        end
        if (drop_cancel) begin
          lookup_pending[c] <= 1'b0;
        end
      end else if (in_start) begin
        open[c] <= 1'b1;
        discard[c] <= !word_written;
        waiting[c] <= 1'b0;
        header_low_pending[c] <= word_written;
        header_high_pending[c] <= 1'b0;
        filtered[c] <= 1'b0;
        lookup_pending[c] <= 1'b0;
      end else if (continuing) begin
        if (word_drop) begin
          discard[c] <= 1'b1;
          header_low_pending[c] <= 1'b0;
          if (drop_cancel) begin
            lookup_pending[c] <= 1'b0;
          end
        end else if (key_ready) begin
          filtered[c] <= filter_enable;
          lookup_pending[c] <= filter_enable;
        end
      end

      if (in_end && !in_kill) begin
        open[c] <= 1'b0;
        discard[c] <= 1'b0;
        if (end_ok) begin
          waiting[c] <= 1'b1;
        end
      end
    end
  end

  // verdict of each context
  logic verdict_clock;

  clock_gate u_verdict_gate (
    .clk_in(clk),
    .enable(verdict_load || start_load),
    .test_enable(scan_enable),
    .clk_out(verdict_clock)
  );

  always_ff @(posedge verdict_clock or negedge rst_n) begin
    if (!rst_n) begin
      verdict_seen <= '0;
      pass <= '0;
      matched <= '0;
      ipv_enable <= '0;
      for (int k = 0; k < 2; k++) begin
        stream[k] <= '0;
        color[k] <= '0;
        ipv[k] <= '0;
      end
    end else begin
      if (verdict_load) begin
        verdict_seen[verdict_context] <= 1'b1;
        pass[verdict_context] <= verdict_pass;
        matched[verdict_context] <= verdict_matched;
        stream[verdict_context] <= verdict_stream;
        color[verdict_context] <= verdict_color;
        ipv_enable[verdict_context] <= verdict_ipv_enable;
        ipv[verdict_context] <= verdict_ipv;
      end
      if (start_load) begin
        verdict_seen[c] <= 1'b0;
        pass[c] <= 1'b0;
        matched[c] <= 1'b0;
        stream[c] <= '0;
        color[c] <= '0;
        ipv_enable[c] <= 1'b0;
      end
    end
  end

  // frame start
  logic start_clock;

  clock_gate u_start_gate (
    .clk_in(clk),
    .enable(start_load),
    .test_enable(scan_enable),
    .clk_out(start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        first_block[k] <= '0;
        key_word0[k] <= '0;
        seconds_high[k] <= '0;
      end
    end else begin
      if (start_load) begin
        seconds_high[c] <= timestamp[c][79:64];
        key_word0[c] <= in_data;
        first_block[c] <= handover_own ? first_block[c] : new_block;
      end
    end
  end

  // frame words
  logic word_clock;

  clock_gate u_word_gate (
    .clk_in(clk),
    .enable(start_load || word_load),
    .test_enable(scan_enable),
    .clk_out(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        current_block[k] <= '0;
        offset[k] <= '0;
        length[k] <= '0;
        remaining[k] <= '0;
        word_count[k] <= '0;
        key_word1[k] <= '0;
        frame_class[k] <= '0;
      end
    end else begin
      if (start_load) begin
        word_count[c] <= 3'd1;
        length[c] <= {8'd0, in_bytes};
        remaining[c] <= 11'(MAX_LENGTH) - {8'd0, in_bytes};
        current_block[c] <= handover_own ? first_block[c] : new_block;
        offset[c] <= 4'd5;
      end else if (word_load) begin
        length[c] <= length_sum;
        remaining[c] <= remaining_next;
        offset[c] <= offset[c] + 4'd1;
        if (offset[c] == 4'd0) begin
          current_block[c] <= new_block;
        end
        if (word_count[c] != 3'd4) begin
          word_count[c] <= word_count[c] + 3'd1;
        end
        if (word_count[c] == 3'd1) begin
          key_word1[c] <= in_data[15:0];
        end
        if (key_ready) begin
          frame_class[c] <= key_class;
        end
      end
    end
  end

  // filter requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_request <= 1'b0;
      lookup_context <= 1'b0;
      lookup_mac <= '0;
      lookup_vid <= '0;
      lookup_tagged <= 1'b0;
      lookup_dei <= 1'b0;
      lookup_length_valid <= 1'b0;
      lookup_length_context <= 1'b0;
      lookup_length <= '0;
      lookup_cancel <= 1'b0;
      lookup_cancel_context <= 1'b0;
    end else begin
      lookup_request <= key_ready & filter_enable;
      lookup_context <= c;
      lookup_mac <= key_mac;
      lookup_vid <= key_tagged ? {in_data[19:16], in_data[31:24]} : 12'd0;
      lookup_tagged <= key_tagged;
      lookup_dei <= key_tagged & in_data[20];
      lookup_length_valid <= end_ok & (filtered[c] | (key_ready & filter_enable));
      lookup_length_context <= c;
      lookup_length <= continuing ? length_sum : length[c];
      lookup_cancel <= drop_cancel | cancel_other;
      lookup_cancel_context <= !drop_cancel | c;
    end
  end

  // completion and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      completion_block <= '0;
      drop_buffer_full_event <= 1'b0;
      drop_filter_event <= 1'b0;
      reassembly_aborted_event <= 1'b0;
    end else begin
      completion_valid <= header_done & header_high;
      completion_block <= first_block[header_context];
      drop_buffer_full_event <= need_block & !block_available;
      drop_filter_event <= filter_drop;
      reassembly_aborted_event <= handover_other;
    end
  end

  // A new frame must never replace one that is still waiting for its verdict.
  always_comb begin
    if (rst_n === 1'b1) begin
      assert final (!(in_start && waiting[c]));
    end
  end

endmodule
