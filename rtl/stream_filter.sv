// 802.1Qci stream identification, gating and metering for both ports
// Up to four lookups (port A and B, express and preemptable) share one circular sweep of the 256 key words: every key
// read is compared with every lookup still searching, so a lookup has seen all keys 256 reads after it started
// however many others run. A match reads its action word, which fixes the stream gate state. When the frame's length
// arrives the maximum SDU, the gate and the meter decide the verdict. The meters are refilled round robin, one meter
// per cycle with 16 cycles of tokens, and a frame is charged in its meter's slot of that round.
module stream_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // configuration
  input  logic         drop_unmatched,
  input  logic [7:0]   stream_gate_open,
  input  logic [7:0]   stream_gate_ipv_enable,
  input  logic [23:0]  stream_gate_ipv,
  input  logic [15:0]  meter_colour_aware,
  input  logic [15:0]  meter_drop_on_yellow,
  input  logic [511:0] meter_cir,
  input  logic [383:0] meter_cbs,
  input  logic [511:0] meter_eir,
  input  logic [383:0] meter_ebs,

  // stream table memory
  output logic         table_enable,
  output logic         table_write_enable,
  output logic [8:0]   table_memory_address,
  output logic [63:0]  table_memory_write_data,
  input  logic [63:0]  table_memory_read_data,

  // host access from register_file
  input  logic         table_request,
  input  logic         table_write,
  input  logic [8:0]   table_address,
  input  logic [63:0]  table_write_data,
  output logic         table_acknowledge,
  output logic [63:0]  table_read_data,

  // lookups, port p at bit p or field [Wp +: W]
  input  logic [1:0]   lookup_request,
  input  logic [1:0]   lookup_context,
  input  logic [95:0]  lookup_mac,
  input  logic [23:0]  lookup_vid,
  input  logic [1:0]   lookup_tagged,
  input  logic [1:0]   lookup_dei,
  input  logic [1:0]   lookup_length_valid,
  input  logic [1:0]   lookup_length_context,
  input  logic [21:0]  lookup_length,
  input  logic [1:0]   lookup_cancel,
  input  logic [1:0]   lookup_cancel_context,
  output logic [1:0]   verdict_valid,
  output logic [1:0]   verdict_context,
  output logic [1:0]   verdict_pass,
  output logic [1:0]   verdict_matched,
  output logic [15:0]  verdict_stream,
  output logic [3:0]   verdict_color,
  output logic [1:0]   verdict_ipv_enable,
  output logic [5:0]   verdict_ipv,

  // counters
  input  logic         filter_counter_clear,
  output logic [31:0]  filter_passed,
  output logic [31:0]  filter_drop_unmatched,
  output logic [31:0]  filter_drop_sdu,
  output logic [31:0]  filter_drop_gate,
  output logic [31:0]  filter_drop_red,
  output logic [31:0]  filter_drop_yellow
);

  localparam int SLOTS = 4;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    ACTION,
    ACTION_WAIT,
    READY,
    METER,
    DONE
  } slot_state_t;

  typedef enum logic [2:0] {
    PASSED,
    UNMATCHED,
    SDU,
    GATE,
    RED,
    YELLOW
  } reason_t;

  // slot registers, slot 2p + context
  slot_state_t state [SLOTS];
  logic [47:0] key_mac [SLOTS];
  logic [11:0] key_vid [SLOTS];
  logic        key_tagged [SLOTS];
  logic        key_dei [SLOTS];
  logic [8:0]  compares [SLOTS];
  logic        matched [SLOTS];
  logic [7:0]  stream [SLOTS];
  logic [3:0]  meter_index [SLOTS];
  logic        meter_enable [SLOTS];
  logic [10:0] max_sdu [SLOTS];
  logic        gate_closed [SLOTS];
  logic        ipv_enable [SLOTS];
  logic [2:0]  ipv [SLOTS];
  logic        length_valid [SLOTS];
  logic [10:0] length [SLOTS];
  logic        pass [SLOTS];
  logic [1:0]  color [SLOTS];
  reason_t     reason [SLOTS];

  // Memory arbiter: action reads, then the host, then the sweep. The host gets at most one cycle in four, and one
  // in eight while a lookup searches, which keeps a search near 300 cycles however the host loads the table.
  logic [2:0] host_gap;
  logic       host_allowed;
  logic       host_pending;
  logic       action_pending;
  logic [1:0] action_slot;
  logic       any_search;
  logic       sweep_read;
  logic       host_access;
  logic       action_read;
  logic [7:0] sweep_address;

  assign host_allowed = any_search ? host_gap == 3'd7 : host_gap >= 3'd3;

  always_comb begin
    action_pending = 1'b0;
    action_slot = '0;
    any_search = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == ACTION) begin
        action_pending = 1'b1;
        action_slot = 2'(s);
      end
      if (state[s] == SEARCH) begin
        any_search = 1'b1;
      end
    end
  end

  assign action_read = action_pending;
  assign host_access = !action_pending & host_pending & host_allowed;
  assign sweep_read = !action_pending & !host_access & (any_search | (|lookup_request));

  assign table_enable = action_read | host_access | sweep_read;
  assign table_write_enable = host_access & table_write;
  assign table_memory_address = action_read ? {1'b1, stream[action_slot]}
                              : host_access ? table_address
                              : {1'b0, sweep_address};
  assign table_memory_write_data = table_write_data;

  // The host request stays high with its address and data until the acknowledge, and then falls for at least a
  // cycle before the next request. Read data are valid only in the cycle of their acknowledge.
  logic host_busy;
  logic write_acknowledge;

  assign host_pending = table_request & !host_busy;

  // read tags in step with the memory's three-cycle latency
  logic [2:0] tag_key;
  logic [2:0] tag_action;
  logic [2:0] tag_host;
  logic [7:0] tag_address [3];
  logic [1:0] tag_slot [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_gap <= 3'd7;
      host_busy <= 1'b0;
      tag_key <= '0;
      tag_action <= '0;
      tag_host <= '0;
      write_acknowledge <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        tag_address[i] <= '0;
        tag_slot[i] <= '0;
      end
    end else begin
      if (host_access) begin
        host_gap <= 3'd0;
      end else if (host_gap != 3'd7) begin
        host_gap <= host_gap + 3'd1;
      end
      tag_key <= {tag_key[1:0], sweep_read};
      tag_action <= {tag_action[1:0], action_read};
      tag_host <= {tag_host[1:0], host_access & !table_write};
      tag_address[0] <= sweep_address;
      tag_address[1] <= tag_address[0];
      tag_address[2] <= tag_address[1];
      tag_slot[0] <= action_slot;
      tag_slot[1] <= tag_slot[0];
      tag_slot[2] <= tag_slot[1];

      // a write is done when issued, a read when its data is back
      if (host_access) begin
        host_busy <= 1'b1;
      end else if (!table_request) begin
        host_busy <= 1'b0;
      end
      write_acknowledge <= host_access & table_write;
    end
  end

  // sweep position
  logic sweep_clock;

  clock_gate u_sweep_gate (
    .clk_in(clk),
    .enable(sweep_read),
    .test_enable(scan_enable),
    .clk_out(sweep_clock)
  );

  always_ff @(posedge sweep_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
    end else if (sweep_read) begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  assign table_acknowledge = write_acknowledge | tag_host[2];
  assign table_read_data = table_memory_read_data;

  // key compare against every searching slot
  logic [SLOTS-1:0] key_match;
  logic [63:0]      key_word;

  assign key_word = table_memory_read_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_compare
    assign key_match[s] = key_word[63] && key_word[47:0] == key_mac[s] && key_word[60] == key_tagged[s]
                          && (!key_tagged[s] || key_word[59:48] == key_vid[s]);
  end

  // action word fields
  logic [3:0]  action_meter;
  logic        action_meter_enable;
  logic [2:0]  action_gate;
  logic        action_gate_enable;
  logic [10:0] action_max_sdu;

  assign action_meter = table_memory_read_data[3:0];
  assign action_meter_enable = table_memory_read_data[4];
  assign action_gate = table_memory_read_data[7:5];
  assign action_gate_enable = table_memory_read_data[8];
  assign action_max_sdu = table_memory_read_data[21:11];

  // meter engine interface
  logic       meter_start;
  logic [1:0] meter_start_slot;
  logic       meter_result;
  logic [1:0] meter_result_slot;
  logic [1:0] meter_result_color;
  logic [3:0] round_meter;

  // verdict choice: one per cycle, lowest slot first
  logic       verdict_out;
  logic [1:0] verdict_slot;

  always_comb begin
    verdict_out = 1'b0;
    verdict_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == DONE) begin
        verdict_out = 1'b1;
        verdict_slot = 2'(s);
      end
    end
  end

  // slot state machines
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int P = s / 2;
    localparam logic C = 1'(s % 2);

    logic request;
    logic cancel;
    logic length_in;

    assign request = lookup_request[P] && lookup_context[P] == C;
    assign cancel = lookup_cancel[P] && lookup_cancel_context[P] == C;
    assign length_in = lookup_length_valid[P] && lookup_length_context[P] == C;

    logic key_clock;
    logic search_clock;
    logic action_clock;
    logic length_clock;
    logic search_step;
    logic action_return;

    assign search_step = !cancel && state[s] == SEARCH && tag_key[2];
    assign action_return = !cancel && state[s] == ACTION_WAIT && tag_action[2] && tag_slot[2] == 2'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s] <= IDLE;
        length_valid[s] <= 1'b0;
        pass[s] <= 1'b0;
        color[s] <= '0;
        reason[s] <= PASSED;
      end else if (request) begin
        state[s] <= SEARCH;
        length_valid[s] <= 1'b0;
        color[s] <= '0;
      end else if (cancel) begin
        state[s] <= IDLE;
        length_valid[s] <= 1'b0;
      end else begin
        if (length_in) begin
          length_valid[s] <= 1'b1;
        end

        case (state[s])
          SEARCH: begin
            if (tag_key[2]) begin
              if (key_match[s]) begin
                state[s] <= ACTION;
              end else if (compares[s] == 9'd255) begin
                state[s] <= READY;
              end
            end
          end

          ACTION: begin
            if (action_read && action_slot == 2'(s)) begin
              state[s] <= ACTION_WAIT;
            end
          end

          ACTION_WAIT: begin
            if (tag_action[2] && tag_slot[2] == 2'(s)) begin
              state[s] <= READY;
            end
          end

          READY: begin
            if (length_valid[s]) begin
              state[s] <= DONE;
              pass[s] <= 1'b0;
              if (!matched[s]) begin
                pass[s] <= !drop_unmatched;
                reason[s] <= drop_unmatched ? UNMATCHED : PASSED;
              end else if (max_sdu[s] != 11'd0 && length[s] > max_sdu[s]) begin
                reason[s] <= SDU;
              end else if (gate_closed[s]) begin
                reason[s] <= GATE;
              end else if (meter_enable[s]) begin
                state[s] <= METER;
              end else begin
                pass[s] <= 1'b1;
                reason[s] <= PASSED;
              end
            end
          end

          METER: begin
            if (meter_result && meter_result_slot == 2'(s)) begin
              state[s] <= DONE;
              color[s] <= meter_result_color;
              if (meter_result_color == 2'd2) begin
                reason[s] <= RED;
              end else if (meter_result_color == 2'd1 && meter_drop_on_yellow[meter_index[s]]) begin
                reason[s] <= YELLOW;
              end else begin
                pass[s] <= 1'b1;
                reason[s] <= PASSED;
              end
            end
          end

          DONE: begin
            if (verdict_out && verdict_slot == 2'(s)) begin
              state[s] <= IDLE;
              length_valid[s] <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end

    // search key, taken with the request
    clock_gate u_key_gate (
      .clk_in(clk),
      .enable(request),
      .test_enable(scan_enable),
      .clk_out(key_clock)
    );

    always_ff @(posedge key_clock or negedge rst_n) begin
      if (!rst_n) begin
        key_mac[s] <= '0;
        key_vid[s] <= '0;
        key_tagged[s] <= 1'b0;
        key_dei[s] <= 1'b0;
      end else if (request) begin
        key_mac[s] <= lookup_mac[48*P +: 48];
        key_vid[s] <= lookup_vid[12*P +: 12];
        key_tagged[s] <= lookup_tagged[P];
        key_dei[s] <= lookup_dei[P];
      end
    end

    // Compare count and match. The gate opens on every key read of the search, not only on a match, so that the
    // key compare from the memory's read data stays off the gate's enable path.
    clock_gate u_search_gate (
      .clk_in(clk),
      .enable(request | search_step),
      .test_enable(scan_enable),
      .clk_out(search_clock)
    );

    always_ff @(posedge search_clock or negedge rst_n) begin
      if (!rst_n) begin
        compares[s] <= '0;
        matched[s] <= 1'b0;
        stream[s] <= '0;
      end else if (request) begin
        compares[s] <= '0;
        matched[s] <= 1'b0;
        stream[s] <= '0;
      end else if (search_step) begin
        compares[s] <= compares[s] + 9'd1;
        if (key_match[s]) begin
          matched[s] <= 1'b1;
          stream[s] <= tag_address[2];
        end
      end
    end

    // the stream gate state is taken when the action word returns
    clock_gate u_action_gate (
      .clk_in(clk),
      .enable(request | action_return),
      .test_enable(scan_enable),
      .clk_out(action_clock)
    );

    always_ff @(posedge action_clock or negedge rst_n) begin
      if (!rst_n) begin
        meter_index[s] <= '0;
        meter_enable[s] <= 1'b0;
        max_sdu[s] <= '0;
        gate_closed[s] <= 1'b0;
        ipv_enable[s] <= 1'b0;
        ipv[s] <= '0;
      end else if (request) begin
        meter_enable[s] <= 1'b0;
        max_sdu[s] <= '0;
        gate_closed[s] <= 1'b0;
        ipv_enable[s] <= 1'b0;
      end else if (action_return) begin
        meter_index[s] <= action_meter;
        meter_enable[s] <= action_meter_enable;
        max_sdu[s] <= action_max_sdu;
        gate_closed[s] <= action_gate_enable & !stream_gate_open[action_gate];
        ipv_enable[s] <= action_gate_enable & stream_gate_ipv_enable[action_gate];
        ipv[s] <= stream_gate_ipv[3*action_gate +: 3];
      end
    end

    // frame length
    clock_gate u_length_gate (
      .clk_in(clk),
      .enable(!request & !cancel & length_in),
      .test_enable(scan_enable),
      .clk_out(length_clock)
    );

    always_ff @(posedge length_clock or negedge rst_n) begin
      if (!rst_n) begin
        length[s] <= '0;
      end else if (!request && !cancel && length_in) begin
        length[s] <= lookup_length[11*P +: 11];
      end
    end

    // Lookups of one slot never overlap, and a length is never followed by a cancel.
    always_comb begin
      if (rst_n === 1'b1) begin
        assert final (!(request && state[s] != IDLE));
        assert final (!(cancel && length_valid[s]));
      end
    end
  end

  // verdict outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= '0;
      if (verdict_out) begin
        verdict_valid[verdict_slot[1]] <= 1'b1;
      end
    end
  end

  logic verdict_clock;

  clock_gate u_verdict_gate (
    .clk_in(clk),
    .enable(verdict_out),
    .test_enable(scan_enable),
    .clk_out(verdict_clock)
  );

  always_ff @(posedge verdict_clock or negedge rst_n) begin
    if (!rst_n) begin
      verdict_context <= '0;
      verdict_pass <= '0;
      verdict_matched <= '0;
      verdict_stream <= '0;
      verdict_color <= '0;
      verdict_ipv_enable <= '0;
      verdict_ipv <= '0;
    end else if (verdict_out) begin
      verdict_context[verdict_slot[1]] <= verdict_slot[0];
      verdict_pass[verdict_slot[1]] <= pass[verdict_slot];
      verdict_matched[verdict_slot[1]] <= matched[verdict_slot];
      verdict_ipv_enable[verdict_slot[1]] <= ipv_enable[verdict_slot];
      for (int p = 0; p < 2; p++) begin
        if (verdict_slot[1] == 1'(p)) begin
          verdict_stream[8*p +: 8] <= stream[verdict_slot];
          verdict_color[2*p +: 2] <= color[verdict_slot];
          verdict_ipv[3*p +: 3] <= ipv[verdict_slot];
        end
      end
    end
  end

  // filter counters, incremented in two halves so that no 32-bit ripple chain is built
  logic [31:0] counter [6];

  function automatic logic [31:0] count_up(input logic [31:0] value);
    return {&value[15:0] ? value[31:16] + 16'd1 : value[31:16], value[15:0] + 16'd1};
  endfunction

  // A verdict is counted in the cycle after it, from a registered one-hot reason. A clear also drops a verdict still
  // waiting to be counted, so a verdict in the cycle of a clear leaves the counters at 0.
  logic [5:0] counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        counted[i] <= !filter_counter_clear && verdict_out && reason[verdict_slot] == reason_t'(i);
      end
    end
  end

  logic counter_clock;

  clock_gate u_counter_gate (
    .clk_in(clk),
    .enable(filter_counter_clear | (|counted)),
    .test_enable(scan_enable),
    .clk_out(counter_clock)
  );

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        counter[i] <= '0;
      end
    end else if (filter_counter_clear) begin
      for (int i = 0; i < 6; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (counted[i]) begin
          counter[i] <= count_up(counter[i]);
        end
      end
    end
  end

  assign filter_passed = counter[PASSED];
  assign filter_drop_unmatched = counter[UNMATCHED];
  assign filter_drop_sdu = counter[SDU];
  assign filter_drop_gate = counter[GATE];
  assign filter_drop_red = counter[RED];
  assign filter_drop_yellow = counter[YELLOW];

  // Meter engine. Each meter comes round every 16 cycles and gets 16 cycles of tokens. Buckets count 2^-12 byte,
  // so adding the rate register once per round is exact.
  logic [35:0] committed [16];
  logic [35:0] excess [16];

  // stage 0: pick the round's meter and at most one slot waiting for it. A slot's result is back long before its
  // meter comes round again, so it is never started twice.
  logic       waiting_found;
  logic [1:0] waiting_slot;

  always_comb begin
    waiting_found = 1'b0;
    waiting_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state[s] == METER && meter_index[s] == round_meter) begin
        waiting_found = 1'b1;
        waiting_slot = 2'(s);
      end
    end
  end

  assign meter_start = waiting_found;
  assign meter_start_slot = waiting_slot;

  // Stages 2 and 3 split each sum at bit 22, since a carry chain of 37 bits does not fit in one cycle. The burst
  // check is a second sum of the bucket, the rate and the complemented burst, taken beside the refill through one
  // row of full adders: the refilled bucket is above the burst when that sum is not negative.
  localparam int SPLIT = 22;

  function automatic logic [37:0] bucket_term(input logic [35:0] bucket);
    return {2'b0, bucket};
  endfunction

  function automatic logic [37:0] rate_term(input logic [31:0] rate);
    return {6'd0, rate};
  endfunction

  function automatic logic [37:0] burst_term(input logic [23:0] burst);
    return ~{2'b0, burst, 12'd0};
  endfunction

  function automatic logic [37:0] majority(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // lower part: the refill bits with their carry, then the check's carry and its next carry-save bit
  function automatic logic [24:0] lower_sums(input logic [35:0] bucket, input logic [31:0] rate,
                                             input logic [23:0] burst);
    logic [37:0] partial;
    logic [37:0] carries;
    logic [SPLIT:0] refill;
    logic [SPLIT:0] check;
    partial = bucket_term(bucket) ^ rate_term(rate) ^ burst_term(burst);
    carries = majority(bucket_term(bucket), rate_term(rate), burst_term(burst));
    refill = {1'b0, bucket[SPLIT-1:0]} + {1'b0, rate[SPLIT-1:0]};
    check = {1'b0, partial[SPLIT-1:0]} + {carries[SPLIT-2:0], 1'b0};
    return {carries[SPLIT-1], check[SPLIT], refill};
  endfunction

  // upper part and the limit to the burst size
  function automatic logic [35:0] refill_limit(input logic [24:0] lower, input logic [35:SPLIT] bucket_upper,
                                               input logic [31:SPLIT] rate_upper, input logic [23:0] burst);
    logic [37:0] bucket;
    logic [37:0] rate;
    logic [37:0] limit;
    logic [37:0] both;
    logic [37:SPLIT] partial;
    logic [37:SPLIT] carries;
    logic [37:SPLIT] check;
    logic [36:SPLIT] refill;
    bucket = bucket_term({bucket_upper, {SPLIT{1'b0}}});
    rate = rate_term({rate_upper, {SPLIT{1'b0}}});
    limit = burst_term(burst);
    both = majority(bucket, rate, limit);
    partial = bucket[37:SPLIT] ^ rate[37:SPLIT] ^ limit[37:SPLIT];
    carries = {both[36:SPLIT], lower[24]};
    check = partial + carries + (37 - SPLIT + 1)'(lower[23]);
    refill = {1'b0, bucket_upper} + (36 - SPLIT + 1)'(rate_upper) + (36 - SPLIT + 1)'(lower[SPLIT]);
    return check[37] ? {refill[35:SPLIT], lower[SPLIT-1:0]} : {burst, 12'd0};
  endfunction

  // stage 1 registers
  logic [3:0]  stage1_meter;
  logic        stage1_charge;
  logic [1:0]  stage1_slot;
  logic [35:0] stage1_committed;
  logic [35:0] stage1_excess;
  logic [31:0] stage1_cir;
  logic [31:0] stage1_eir;
  logic [23:0] stage1_cbs;
  logic [23:0] stage1_ebs;

  // stage 2: refill and burst check, lower bits
  logic [3:0]  stage2_meter;
  logic        stage2_charge;
  logic [1:0]  stage2_slot;
  logic [24:0] stage2_committed_lower;
  logic [24:0] stage2_excess_lower;
  logic [35:SPLIT] stage2_committed_upper;
  logic [35:SPLIT] stage2_excess_upper;
  logic [31:SPLIT] stage2_cir_upper;
  logic [31:SPLIT] stage2_eir_upper;
  logic [23:0] stage2_cbs;
  logic [23:0] stage2_ebs;
  logic [10:0] stage2_length;
  logic        stage2_start_yellow;

  // stage 3: refill and burst check, upper bits, and the limit to the burst sizes
  logic [3:0]  stage3_meter;
  logic        stage3_charge;
  logic [1:0]  stage3_slot;
  logic [35:0] stage3_committed;
  logic [35:0] stage3_excess;
  logic [10:0] stage3_length;
  logic        stage3_start_yellow;

  // Stage 4: lower bits of the differences to the frame length, and whether each bucket is short of it, which
  // gives the colour. The upper bits only take the borrow, in stage 5.
  logic [3:0]  difference_meter;
  logic        difference_charge;
  logic [1:0]  difference_slot;
  logic        difference_start_yellow;
  logic [35:0] difference_committed_value;
  logic [35:0] difference_excess_value;
  logic [11:0] committed_difference;
  logic [11:0] excess_difference;
  logic        committed_short;
  logic        excess_short;
  logic        green;
  logic        yellow;

  function automatic logic [35:0] take_upper(input logic [35:0] bucket, input logic [11:0] difference);
    return {bucket[35:23] - 13'(difference[11]), difference[10:0], bucket[11:0]};
  endfunction

  assign green = !difference_start_yellow & !committed_short;
  assign yellow = !green & !excess_short;

  // stage 5: write back
  logic [3:0]  stage4_meter;
  logic [35:0] stage4_committed;
  logic [35:0] stage4_excess;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_meter <= '0;
      stage1_meter <= '0;
      stage1_charge <= 1'b0;
      stage1_slot <= '0;
      stage1_committed <= '0;
      stage1_excess <= '0;
      stage1_cir <= '0;
      stage1_eir <= '0;
      stage1_cbs <= '0;
      stage1_ebs <= '0;
      stage2_meter <= '0;
      stage2_charge <= 1'b0;
      stage2_slot <= '0;
      stage2_committed_lower <= '0;
      stage2_excess_lower <= '0;
      stage2_committed_upper <= '0;
      stage2_excess_upper <= '0;
      stage2_cir_upper <= '0;
      stage2_eir_upper <= '0;
      stage2_cbs <= '0;
      stage2_ebs <= '0;
      stage2_length <= '0;
      stage2_start_yellow <= 1'b0;
      stage3_meter <= '0;
      stage3_charge <= 1'b0;
      stage3_slot <= '0;
      stage3_committed <= '0;
      stage3_excess <= '0;
      stage3_length <= '0;
      stage3_start_yellow <= 1'b0;
      difference_meter <= '0;
      difference_charge <= 1'b0;
      difference_slot <= '0;
      difference_start_yellow <= 1'b0;
      difference_committed_value <= '0;
      difference_excess_value <= '0;
      committed_difference <= '0;
      excess_difference <= '0;
      committed_short <= 1'b0;
      excess_short <= 1'b0;
      stage4_meter <= '0;
      stage4_committed <= '0;
      stage4_excess <= '0;
      meter_result <= 1'b0;
      meter_result_slot <= '0;
      meter_result_color <= '0;
    end else begin
      round_meter <= round_meter + 4'd1;

      // stage 1
      stage1_meter <= round_meter;
      stage1_charge <= meter_start;
      stage1_slot <= meter_start_slot;
      stage1_committed <= committed[round_meter];
      stage1_excess <= excess[round_meter];
      stage1_cir <= meter_cir[32*round_meter +: 32];
      stage1_eir <= meter_eir[32*round_meter +: 32];
      stage1_cbs <= meter_cbs[24*round_meter +: 24];
      stage1_ebs <= meter_ebs[24*round_meter +: 24];

      // stage 2
      stage2_meter <= stage1_meter;
      stage2_charge <= stage1_charge;
      stage2_slot <= stage1_slot;
      stage2_committed_lower <= lower_sums(stage1_committed, stage1_cir, stage1_cbs);
      stage2_excess_lower <= lower_sums(stage1_excess, stage1_eir, stage1_ebs);
      stage2_committed_upper <= stage1_committed[35:SPLIT];
      stage2_excess_upper <= stage1_excess[35:SPLIT];
      stage2_cir_upper <= stage1_cir[31:SPLIT];
      stage2_eir_upper <= stage1_eir[31:SPLIT];
      stage2_cbs <= stage1_cbs;
      stage2_ebs <= stage1_ebs;
      stage2_length <= length[stage1_slot];
      stage2_start_yellow <= meter_colour_aware[stage1_meter] & key_dei[stage1_slot];

      // stage 3, with the burst sizes of this cycle so that a lowered size applies at once
      stage3_meter <= stage2_meter;
      stage3_charge <= stage2_charge;
      stage3_slot <= stage2_slot;
      stage3_committed <= refill_limit(stage2_committed_lower, stage2_committed_upper, stage2_cir_upper, stage2_cbs);
      stage3_excess <= refill_limit(stage2_excess_lower, stage2_excess_upper, stage2_eir_upper, stage2_ebs);
      stage3_length <= stage2_length;
      stage3_start_yellow <= stage2_start_yellow;

      // stage 4
      difference_meter <= stage3_meter;
      difference_charge <= stage3_charge;
      difference_slot <= stage3_slot;
      difference_start_yellow <= stage3_start_yellow;
      difference_committed_value <= stage3_committed;
      difference_excess_value <= stage3_excess;
      committed_difference <= {1'b0, stage3_committed[22:12]} - {1'b0, stage3_length};
      excess_difference <= {1'b0, stage3_excess[22:12]} - {1'b0, stage3_length};
      committed_short <= stage3_committed[35:23] == '0 && stage3_committed[22:12] < stage3_length;
      excess_short <= stage3_excess[35:23] == '0 && stage3_excess[22:12] < stage3_length;

      // stage 5
      stage4_meter <= difference_meter;
      stage4_committed <= difference_charge && green ? take_upper(difference_committed_value, committed_difference)
                                                     : difference_committed_value;
      stage4_excess <= difference_charge && yellow ? take_upper(difference_excess_value, excess_difference)
                                                   : difference_excess_value;
      meter_result <= difference_charge;
      meter_result_slot <= difference_slot;
      meter_result_color <= green ? 2'd0 : yellow ? 2'd1 : 2'd2;
    end
  end

  // buckets, written once per round each
  for (genvar m = 0; m < 16; m++) begin : g_meter
    logic bucket_clock;
    logic [35:0] committed_bucket;
    logic [35:0] excess_bucket;

    clock_gate u_bucket_gate (
      .clk_in(clk),
      .enable(stage4_meter == 4'(m)),
      .test_enable(scan_enable),
      .clk_out(bucket_clock)
    );

    always_ff @(posedge bucket_clock or negedge rst_n) begin
      if (!rst_n) begin
        committed_bucket <= '0;
        excess_bucket <= '0;
      end else begin
        committed_bucket <= stage4_committed;
        excess_bucket <= stage4_excess;
      end
    end

    assign committed[m] = committed_bucket;
    assign excess[m] = excess_bucket;
  end

endmodule
