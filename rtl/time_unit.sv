// Time of day and SFD timestamps
// The time of day (48-bit seconds, 32-bit nanoseconds, 32-bit fraction) advances by the active increment every
// cycle. We add the nanoseconds three ways in parallel (plain, minus 10^9, plus 10^9 for a backward adjust) and pick
// by sign, and the seconds pick between registers that already hold seconds - 1, seconds and seconds + 1, so the
// wrap and the carry land in the same cycle. The fraction carry is computed one cycle ahead to keep it off that path.
module time_unit #(
  parameter int TIMESTAMP_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // increment
  input  logic [7:0]   increment_ns,
  input  logic [31:0]  increment_fraction,
  input  logic         servo_enable,
  input  logic [7:0]   servo_increment_ns,
  input  logic [31:0]  servo_increment_fraction,
  output logic [7:0]   active_increment_ns,
  output logic [31:0]  active_increment_fraction,

  // set, adjust and snapshot
  input  logic         time_ctrl_set,
  input  logic [31:0]  tod_set_ns,
  input  logic [31:0]  tod_set_sec_lo,
  input  logic [15:0]  tod_set_sec_hi,
  input  logic         time_adjust_write,
  input  logic [31:0]  time_adjust,
  input  logic         tod_snapshot,
  output logic [47:0]  tod_snapshot_seconds,
  output logic [31:0]  tod_snapshot_fraction,

  // time of day
  output logic [31:0]  time_ns,
  output logic [47:0]  time_seconds,
  output logic [31:0]  time_fraction,
  output logic         time_step,

  // receive captures, port p at [80p +: 80]
  input  logic [1:0]   rx_start_event,
  output logic [159:0] rx_start_time,
  output logic [1:0]   rx_start_time_valid,

  // transmit timestamp FIFOs, port p at [Wp +: W]
  input  logic [1:0]   tx_sfd_event,
  input  logic [5:0]   tx_sfd_class,
  input  logic [15:0]  tx_sfd_sequence,
  input  logic [1:0]   tx_sfd_timestamp_request,
  input  logic [1:0]   ts_pop,
  output logic [1:0]   ts_valid,
  output logic [9:0]   ts_count,
  output logic [5:0]   ts_class,
  output logic [15:0]  ts_sequence,
  output logic [63:0]  ts_ns,
  output logic [95:0]  ts_seconds,
  output logic [1:0]   ts_nonempty_event,
  output logic [1:0]   ts_overflow_event
);

  localparam logic [31:0] BILLION = 32'd1_000_000_000;
  localparam int POINTER_BITS = $clog2(TIMESTAMP_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int ENTRY_BITS = 48 + 32 + 3 + 8;

  // increment source
  logic [7:0]  source_ns;
  logic [31:0] source_fraction;

  assign source_ns = servo_enable ? servo_increment_ns : increment_ns;
  assign source_fraction = servo_enable ? servo_increment_fraction : increment_fraction;

  // The ns part waits one stage more than the fraction so that both reach the adders in the same cycle. The first
  // stage gives the sum of two neighbouring increments time for two 16-bit halves.
  logic [7:0]  stage0_ns;
  logic [31:0] stage0_fraction;
  logic [7:0]  stage1_ns;
  logic [31:0] stage1_fraction;
  logic [7:0]  stage2_ns;
  logic [31:0] pending_fraction;
  logic [7:0]  current_ns;
  logic [31:0] current_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_ns <= 8'd8;
      stage0_fraction <= 32'h82B9_3105;
      stage1_ns <= 8'd8;
      stage1_fraction <= 32'h82B9_3105;
      stage2_ns <= 8'd8;
      pending_fraction <= 32'h82B9_3105;
      current_ns <= 8'd8;
      current_fraction <= 32'h82B9_3105;
    end else begin
      stage0_ns <= source_ns;
      stage0_fraction <= source_fraction;
      stage1_ns <= stage0_ns;
      stage1_fraction <= stage0_fraction;
      stage2_ns <= stage1_ns;
      pending_fraction <= stage1_fraction;
      current_ns <= stage2_ns;
      current_fraction <= pending_fraction;
    end
  end

  assign active_increment_ns = current_ns;
  assign active_increment_fraction = current_fraction;

  // Adjust sequence. A negative adjust -a is done as a forward step of 10^9 - a with one second taken off, so the
  // nanoseconds only ever need the plain and the minus-10^9 candidates.
  logic [1:0]  adjust_state;
  logic [31:0] adjust_low;
  logic [31:0] adjust_high;
  logic        adjust_back;
  logic        adjust_apply;

  logic adjust_take;
  logic adjust_clock;

  assign adjust_take = adjust_state == 2'd0 && time_adjust_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_state <= 2'd0;
    end else begin
      case (adjust_state)
        2'd0: begin
          if (time_adjust_write) begin
            adjust_state <= 2'd1;
          end
        end
        2'd1: begin
          adjust_state <= 2'd2;
        end
        default: begin
          adjust_state <= 2'd0;
        end
      endcase
    end
  end

  clock_gate u_adjust_gate (
    .clk_in(clk),
    .enable(adjust_take),
    .test_enable(scan_enable),
    .clk_out(adjust_clock)
  );

  always_ff @(posedge adjust_clock or negedge rst_n) begin
    if (!rst_n) begin
      adjust_low <= '0;
      adjust_high <= '0;
      adjust_back <= 1'b0;
    end else if (adjust_take) begin
      adjust_low <= time_adjust[31] ? time_adjust + BILLION : time_adjust;
      adjust_high <= time_adjust[31] ? time_adjust : time_adjust - BILLION;
      adjust_back <= time_adjust[31];
    end
  end

  assign adjust_apply = adjust_state == 2'd2;

  // Step terms: 0 and -10^9, or for one cycle the adjust values. Their upper 24 bits plus one are ready, so adding
  // the 8-bit increment only needs an 8-bit adder and a select.
  localparam logic [31:0] TERM_MINUS = 32'd0 - BILLION;

  logic [23:0] adjust_upper_plus [2];
  logic        upper_plus_clock;

  clock_gate u_upper_plus_gate (
    .clk_in(clk),
    .enable(adjust_state == 2'd1),
    .test_enable(scan_enable),
    .clk_out(upper_plus_clock)
  );

  always_ff @(posedge upper_plus_clock or negedge rst_n) begin
    if (!rst_n) begin
      adjust_upper_plus[0] <= '0;
      adjust_upper_plus[1] <= '0;
    end else if (adjust_state == 2'd1) begin
      adjust_upper_plus[0] <= adjust_low[31:8] + 24'd1;
      adjust_upper_plus[1] <= adjust_high[31:8] + 24'd1;
    end
  end

  logic [31:0] term [2];
  logic [23:0] term_upper_plus [2];

  assign term[0] = adjust_apply ? adjust_low : 32'd0;
  assign term[1] = adjust_apply ? adjust_high : TERM_MINUS;
  assign term_upper_plus[0] = adjust_apply ? adjust_upper_plus[0] : 24'd1;
  assign term_upper_plus[1] = adjust_apply ? adjust_upper_plus[1] : TERM_MINUS[31:8] + 24'd1;

  // step registers, signed nanoseconds, and the second taken off by a negative adjust
  logic [31:0] step;
  logic [31:0] step_minus;
  logic [16:0] step_upper_plus;
  logic [16:0] step_minus_upper_plus;
  logic        step_back;
  logic [8:0]  step_low [2];
  logic [31:0] step_next [2];

  for (genvar k = 0; k < 2; k++) begin : g_step_low
    assign step_low[k] = {1'b0, stage2_ns} + {1'b0, term[k][7:0]};
    assign step_next[k] = {step_low[k][8] ? term_upper_plus[k] : term[k][31:8], step_low[k][7:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 32'd8;
      step_minus <= 32'd8 - BILLION;
      step_upper_plus <= 17'd1;
      step_minus_upper_plus <= 17'((32'd8 - BILLION) >> 16) + 17'd1;
      step_back <= 1'b0;
    end else begin
      step <= step_next[0];
      step_minus <= step_next[1];
      step_upper_plus <= {step_next[0][31], step_next[0][31:16]} + 17'd1;
      step_minus_upper_plus <= {step_next[1][31], step_next[1][31:16]} + 17'd1;
      step_back <= adjust_apply & adjust_back;
    end
  end

  // Seconds plus and minus one work on 16-bit pieces. The carries between pieces come from flags that are kept in
  // registers beside each value, so no carry chain runs through all 48 bits.
  function automatic logic [47:0] increment(input logic [47:0] value, input logic [1:0] ones);
    return {&ones ? value[47:32] + 16'd1 : value[47:32],
            ones[0] ? value[31:16] + 16'd1 : value[31:16],
            value[15:0] + 16'd1};
  endfunction

  function automatic logic [1:0] increment_ones(input logic [47:0] value, input logic [1:0] ones);
    return {ones[0] ? value[31:16] == 16'hFFFE : value[31:16] == 16'hFFFF, value[15:0] == 16'hFFFE};
  endfunction

  function automatic logic [47:0] decrement(input logic [47:0] value, input logic [1:0] zeros);
    return {&zeros ? value[47:32] - 16'd1 : value[47:32],
            zeros[0] ? value[31:16] - 16'd1 : value[31:16],
            value[15:0] - 16'd1};
  endfunction

  function automatic logic [1:0] decrement_zeros(input logic [47:0] value, input logic [1:0] zeros);
    return {zeros[0] ? value[31:16] == 16'h0001 : value[31:16] == 16'h0000, value[15:0] == 16'h0001};
  endfunction

  function automatic logic [1:0] ones_of(input logic [47:0] value);
    return {&value[31:16], &value[15:0]};
  endfunction

  function automatic logic [1:0] zeros_of(input logic [47:0] value);
    return {~|value[31:16], ~|value[15:0]};
  endfunction

  // A set loads seconds into all three seconds registers, and the next cycle moves seconds + 1 and seconds - 1 to
  // their values with the same step logic that the wraps use.
  logic        set_load;
  logic [47:0] set_seconds;

  assign set_seconds = {tod_set_sec_hi, tod_set_sec_lo};
  assign set_load = time_ctrl_set;

  // fraction and its carry one cycle ahead
  logic [31:0] fraction;
  logic        fraction_carry;
  logic [32:0] fraction_sum;
  logic [33:0] fraction_sum_ahead;
  logic        fraction_carry_next;

  // The sum of the increments of this and the next cycle, and its upper half plus one, are built over the two
  // cycles before they are used, a lower half in the first and the upper halves in the second.
  logic [16:0] pair_lower;
  logic [32:0] increment_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_lower <= 17'h0620A;
      increment_pair <= {32'h82B9_3105, 1'b0};
    end else begin
      pair_lower <= {1'b0, stage1_fraction[15:0]} + {1'b0, stage0_fraction[15:0]};
      increment_pair <= {{1'b0, pending_fraction[31:16]} + {1'b0, stage1_fraction[31:16]} + {16'd0, pair_lower[16]},
                         pair_lower[15:0]};
    end
  end

  // Both fraction sums are split at bit 16. The upper halves of the increments plus one are kept in registers, so
  // the two upper sums are separate adders and the carry of the lower half only selects between them.
  logic [16:0] current_upper_plus;
  logic [17:0] pair_upper_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_upper_plus <= 17'h082BA;
      pair_upper_plus <= 18'h10573;
    end else begin
      current_upper_plus <= {1'b0, pending_fraction[31:16]} + 17'd1;
      pair_upper_plus <= {1'b0, pending_fraction[31:16]} + {1'b0, stage1_fraction[31:16]} + {16'd0, pair_lower[16]} + 18'd1;
    end
  end

  logic [16:0] sum_lower;
  logic [16:0] sum_upper;
  logic [16:0] sum_upper_carry;
  logic [16:0] ahead_lower;
  logic [17:0] ahead_upper;
  logic [17:0] ahead_upper_carry;

  assign sum_lower = {1'b0, fraction[15:0]} + {1'b0, current_fraction[15:0]};
  assign sum_upper = {1'b0, fraction[31:16]} + {1'b0, current_fraction[31:16]};
  assign sum_upper_carry = {1'b0, fraction[31:16]} + current_upper_plus;
  assign ahead_lower = {1'b0, fraction[15:0]} + {1'b0, increment_pair[15:0]};
  assign ahead_upper = {2'b0, fraction[31:16]} + {1'b0, increment_pair[32:16]};
  assign ahead_upper_carry = {2'b0, fraction[31:16]} + pair_upper_plus;
  assign fraction_sum = {sum_lower[16] ? sum_upper_carry : sum_upper, sum_lower[15:0]};
  assign fraction_sum_ahead = {ahead_lower[16] ? ahead_upper_carry : ahead_upper, ahead_lower[15:0]};
  assign fraction_carry_next = fraction_sum[32] ? fraction_sum_ahead[33] : fraction_sum_ahead[32];

  // Nanosecond candidates, each split at bit 16 with both upper halves ready, so the sign that picks the candidate
  // comes out of a 17-bit add.
  logic [31:0] nanoseconds;
  logic [32:0] sum_low;
  logic [32:0] sum_high;
  logic        wrap_up;
  logic        wrap_down;
  logic        hold_seconds;

  // The upper halves of the steps plus one come from registers, so the two upper sums are separate adders.
  function automatic logic [32:0] add_split(input logic [30:0] base, input logic [31:0] addend,
                                            input logic [16:0] addend_upper_plus, input logic carry);
    logic [16:0] lower;
    logic [16:0] upper;
    logic [16:0] upper_carry;
    lower = {1'b0, base[15:0]} + {1'b0, addend[15:0]} + {16'd0, carry};
    upper = {2'b0, base[30:16]} + {addend[31], addend[31:16]};
    upper_carry = {2'b0, base[30:16]} + addend_upper_plus;
    return {lower[16] ? upper_carry : upper, lower[15:0]};
  endfunction

  assign sum_low = add_split(nanoseconds[30:0], step, step_upper_plus, fraction_carry);
  assign sum_high = add_split(nanoseconds[30:0], step_minus, step_minus_upper_plus, fraction_carry);
  assign wrap_up = !sum_high[32] & !step_back;
  assign hold_seconds = !sum_high[32] & step_back;
  assign wrap_down = sum_high[32] & step_back;

  // seconds registers
  logic [47:0] seconds;
  logic [47:0] seconds_plus;
  logic [47:0] seconds_minus;
  logic [1:0]  plus_ones;
  logic [1:0]  minus_zeros;
  logic        fix_plus;
  logic        fix_minus;
  logic [47:0] plus_next;
  logic [47:0] minus_next;

  assign plus_next = increment(seconds_plus, plus_ones);
  assign minus_next = decrement(seconds_minus, minus_zeros);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      fraction_carry <= 1'b0;
      nanoseconds <= '0;
      seconds <= '0;
      seconds_plus <= 48'd1;
      seconds_minus <= '1;
      plus_ones <= 2'b00;
      minus_zeros <= 2'b00;
      fix_plus <= 1'b0;
      fix_minus <= 1'b0;
    end else if (set_load) begin
      fraction <= '0;
      fraction_carry <= 1'b0;
      nanoseconds <= tod_set_ns;
      seconds <= set_seconds;
      seconds_plus <= set_seconds;
      seconds_minus <= set_seconds;
      plus_ones <= ones_of(set_seconds);
      minus_zeros <= zeros_of(set_seconds);
      fix_plus <= 1'b1;
      fix_minus <= 1'b1;
    end else begin
      fraction <= fraction_sum[31:0];
      fraction_carry <= fraction_carry_next;

      // A wrap in the cycle after a set finds seconds + 1 still equal to seconds, so it takes one more step.
      if (wrap_up) begin
        nanoseconds <= sum_high[31:0];
        seconds <= fix_plus ? plus_next : seconds_plus;
        seconds_plus <= plus_next;
        plus_ones <= increment_ones(seconds_plus, plus_ones);
        seconds_minus <= seconds;
        minus_zeros <= zeros_of(seconds);
        fix_minus <= 1'b0;
      end else if (hold_seconds) begin
        nanoseconds <= sum_high[31:0];
      end else if (wrap_down) begin
        nanoseconds <= sum_low[31:0];
        seconds <= fix_minus ? minus_next : seconds_minus;
        seconds_plus <= seconds;
        plus_ones <= ones_of(seconds);
        seconds_minus <= minus_next;
        minus_zeros <= decrement_zeros(seconds_minus, minus_zeros);
        fix_plus <= 1'b0;
      end else begin
        nanoseconds <= sum_low[31:0];
        if (fix_plus) begin
          seconds_plus <= plus_next;
          plus_ones <= increment_ones(seconds_plus, plus_ones);
          fix_plus <= 1'b0;
        end
        if (fix_minus) begin
          seconds_minus <= minus_next;
          minus_zeros <= decrement_zeros(seconds_minus, minus_zeros);
          fix_minus <= 1'b0;
        end
      end
    end
  end

  assign time_ns = nanoseconds;
  assign time_seconds = seconds;
  assign time_fraction = fraction;

  // high in the first cycle that shows a set or adjusted time
  logic adjust_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_done <= 1'b0;
      time_step <= 1'b0;
    end else begin
      adjust_done <= adjust_apply;
      time_step <= set_load | adjust_done;
    end
  end

  // host snapshot
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk_in(clk),
    .enable(tod_snapshot),
    .test_enable(scan_enable),
    .clk_out(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      tod_snapshot_seconds <= '0;
      tod_snapshot_fraction <= '0;
    end else begin
      tod_snapshot_seconds <= seconds;
      tod_snapshot_fraction <= fraction;
    end
  end

  // One capture serves both ports: events of one cycle share its time, and each port takes its stamp in the cycle
  // after its event.
  logic        capture_clock;
  logic [79:0] captured_time;

  clock_gate u_capture_gate (
    .clk_in(clk),
    .enable(|rx_start_event),
    .test_enable(scan_enable),
    .clk_out(capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      captured_time <= '0;
    end else begin
      captured_time <= {seconds, nanoseconds};
    end
  end

  // per-port stamps and FIFOs
  for (genvar p = 0; p < 2; p++) begin : g_port

    assign rx_start_time[80*p +: 80] = captured_time;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_start_time_valid[p] <= 1'b0;
      end else begin
        rx_start_time_valid[p] <= rx_start_event[p];
      end
    end

    // transmit timestamp FIFO
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic                    push;
    logic                    pop;
    logic                    full;
    logic                    empty;
    logic                    accept;
    logic [ENTRY_BITS-1:0]   entries [TIMESTAMP_DEPTH];
    logic [ENTRY_BITS-1:0]   head;
    logic [ENTRY_BITS-1:0]   new_entry;

    assign push = tx_sfd_event[p] & tx_sfd_timestamp_request[p];
    assign empty = count == '0;
    assign full = count == COUNT_BITS'(TIMESTAMP_DEPTH);
    assign pop = ts_pop[p] & !empty;
    assign accept = push & (!full | pop);
    assign new_entry = {seconds, nanoseconds, tx_sfd_class[3*p +: 3], tx_sfd_sequence[8*p +: 8]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        ts_nonempty_event[p] <= 1'b0;
        ts_overflow_event[p] <= 1'b0;
      end else begin
        if (accept) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (accept && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !accept) begin
          count <= count - 1'b1;
        end
        ts_nonempty_event[p] <= accept & empty;
        ts_overflow_event[p] <= push & !accept;
      end
    end

    // Entries are written once and read many times, so each sits behind its own clock gate.
    for (genvar i = 0; i < TIMESTAMP_DEPTH; i++) begin : g_entry
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] entry;

      clock_gate u_entry_gate (
        .clk_in(clk),
        .enable(accept && write_pointer == POINTER_BITS'(i)),
        .test_enable(scan_enable),
        .clk_out(entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= new_entry;
        end
      end

      assign entries[i] = entry;
    end

    assign head = entries[read_pointer];

    assign ts_valid[p] = !empty;
    assign ts_count[5*p +: 5] = 5'(count);
    assign ts_seconds[48*p +: 48] = head[ENTRY_BITS-1 -: 48];
    assign ts_ns[32*p +: 32] = head[42:11];
    assign ts_class[3*p +: 3] = head[10:8];
    assign ts_sequence[8*p +: 8] = head[7:0];

  end

endmodule
