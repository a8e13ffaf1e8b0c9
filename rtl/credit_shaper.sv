// 802.1Qav credits of the four shapers of one port, in units of 2^-16 bit
// One datapath serves the four shapers in turn, so each credit moves once every four cycles by four times its
// slope. The conditions are those of the cycle in which the shaper has its turn, and the moved credit is written at
// the end of the second cycle after it, before the same shaper's next turn.
module credit_shaper
  import tsn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  // configuration, shaper s at [W*s +: W]
  input  logic [3:0]         shaper_enable,
  input  logic [11:0]        shaper_class,
  input  logic [127:0]       idle_slope,
  input  logic [127:0]       send_slope,
  input  logic [127:0]       hi_credit,
  input  logic [127:0]       lo_credit,

  // class state
  input  logic [CLASSES-1:0] queue_not_empty,
  input  logic [CLASSES-1:0] gate_states,
  input  logic               sending,
  input  logic [2:0]         sending_class,

  output logic [127:0]       credit,
  output logic [3:0]         credit_negative
);

  logic [1:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // Turn stage: the shaper of this turn, its conditions and the slope and limit it moves by, all registered, so the
  // configuration registers and the gate states feed no arithmetic in the cycle they are read.
  logic        enabled;
  logic [2:0]  bound_class;
  logic [31:0] present;
  logic        own_sending;
  logic        waiting;
  logic        open;
  logic        rise;

  // The enable and class of a shaper are read in the cycle before its turn, so the class compare starts from flops.
  logic [1:0] next_turn;

  assign next_turn = turn + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      bound_class <= '0;
    end else begin
      enabled <= shaper_enable[next_turn];
      bound_class <= shaper_class[3*next_turn +: 3];
    end
  end

  assign present = credit[32*turn +: 32];
  assign own_sending = sending && sending_class == bound_class;
  assign waiting = queue_not_empty[bound_class];
  assign open = gate_states[bound_class];
  assign rise = !own_sending && open && (waiting || present[31]);

  logic [1:0]  move_turn;
  logic        move_sending;
  logic        move_rise;
  logic        move_waiting;
  logic        move_cleared;
  logic [31:0] move_present;
  logic [31:0] move_slope;
  logic [31:0] move_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_turn <= '0;
      move_sending <= 1'b0;
      move_rise <= 1'b0;
      move_waiting <= 1'b0;
      move_cleared <= 1'b0;
      move_present <= '0;
      move_slope <= '0;
      move_limit <= '0;
    end else begin
      move_turn <= turn;
      move_sending <= own_sending;
      move_rise <= rise;
      move_waiting <= waiting;
      move_cleared <= !enabled || (!own_sending && !waiting && !present[31]);
      move_present <= present;
      move_slope <= own_sending ? ~send_slope[32*turn +: 32] : (rise ? idle_slope[32*turn +: 32] : 32'd0);
      move_limit <= own_sending ? lo_credit[32*turn +: 32] : hi_credit[32*turn +: 32];
    end
  end

  // The credit moves by one sum of four slopes, and one check compares it with the limit it moves towards. A credit
  // that does not move adds zero, and the send slope goes in as its complement plus a carry in. The check is a second
  // sum of the same terms and the complemented limit, taken beside the first through one row of full adders: below
  // the limit is difference < 0 with a carry of two, above it is difference >= 0 with none. Both sums are split at
  // bit 22 over two stages, since a 37-bit carry chain does not fit in one cycle.
  localparam int SPLIT = 22;

  function automatic logic [36:0] sum_term(input logic [31:0] value);
    return {{5{value[31]}}, value};
  endfunction

  function automatic logic [36:0] step_term(input logic [31:0] slope, input logic falling);
    return {{3{falling}}, slope, {2{falling}}};
  endfunction

  function automatic logic [36:0] limit_term(input logic [31:0] limit);
    return ~{{5{limit[31]}}, limit};
  endfunction

  function automatic logic [36:0] majority(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Low stage, in the cycle after the turn: the lower bits of both sums.
  logic [36:0]    low_credit;
  logic [36:0]    low_step;
  logic [36:0]    low_limit;
  logic [36:0]    low_partial;
  logic [36:0]    low_carry;
  logic [SPLIT:0] low_moved;
  logic [SPLIT:0] low_difference;

  assign low_credit = sum_term(move_present);
  assign low_step = step_term(move_slope, move_sending);
  assign low_limit = limit_term(move_limit);
  assign low_partial = low_credit ^ low_step ^ low_limit;
  assign low_carry = majority(low_credit, low_step, low_limit);
  assign low_moved = {1'b0, low_credit[SPLIT-1:0]} + {1'b0, low_step[SPLIT-1:0]} + (SPLIT + 1)'(move_sending);
  assign low_difference = {1'b0, low_partial[SPLIT-1:0]} + {low_carry[SPLIT-2:0], move_sending}
                          + (SPLIT + 1)'(move_sending);

  logic [1:0]        high_turn;
  logic              high_sending;
  logic              high_rise;
  logic              high_waiting;
  logic              high_cleared;
  logic [31:SPLIT-1] high_present;
  logic [31:SPLIT-3] high_slope;
  logic [31:0]       high_limit;
  logic [SPLIT-1:0]  high_moved_low;
  logic              high_moved_carry;
  logic              high_difference_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_turn <= '0;
      high_sending <= 1'b0;
      high_rise <= 1'b0;
      high_waiting <= 1'b0;
      high_cleared <= 1'b0;
      high_present <= '0;
      high_slope <= '0;
      high_limit <= '0;
      high_moved_low <= '0;
      high_moved_carry <= 1'b0;
      high_difference_carry <= 1'b0;
    end else begin
      high_turn <= move_turn;
      high_sending <= move_sending;
      high_rise <= move_rise;
      high_waiting <= move_waiting;
      high_cleared <= move_cleared;
      high_present <= move_present[31:SPLIT-1];
      high_slope <= move_slope[31:SPLIT-3];
      high_limit <= move_limit;
      high_moved_low <= low_moved[SPLIT-1:0];
      high_moved_carry <= low_moved[SPLIT];
      high_difference_carry <= low_difference[SPLIT];
    end
  end

  // High stage, two cycles after the turn: the upper bits, the limit check and the new credit. Only the credit and
  // step bits from SPLIT - 1 up are kept, since the carry-save row into bit SPLIT needs bit SPLIT - 1.
  logic [36:0]       high_credit;
  logic [36:0]       high_step;
  logic [36:0]       high_limit_term;
  logic [36:0]       high_partial;
  logic [36:0]       high_carry;
  logic [35:SPLIT]   moved_upper;
  logic [36:SPLIT]   difference_upper;
  logic [35:0]       moved;
  logic              beyond;

  assign high_credit = sum_term({high_present, {(SPLIT - 1){1'b0}}});
  assign high_step = step_term({high_slope, {(SPLIT - 3){1'b0}}}, high_sending);
  assign high_limit_term = limit_term(high_limit);
  assign high_partial = high_credit ^ high_step ^ high_limit_term;
  assign high_carry = majority(high_credit, high_step, high_limit_term);
  assign moved_upper = high_credit[35:SPLIT] + high_step[35:SPLIT] + (36 - SPLIT)'(high_moved_carry);
  assign difference_upper = high_partial[36:SPLIT] + high_carry[35:SPLIT-1] + (37 - SPLIT)'(high_difference_carry);
  assign moved = {moved_upper, high_moved_low};
  assign beyond = high_sending ? difference_upper[36] : !difference_upper[36];

  // A positive credit with nothing waiting drops to 0, and a negative one recovers no further than 0.
  logic        clear;
  logic        clamp;
  logic [31:0] next_credit;

  assign clear = high_cleared || (high_rise && !high_waiting && !moved[35] && !high_limit[31]);
  assign clamp = (high_sending || high_rise) && beyond;
  assign next_credit = clear ? 32'd0 : (clamp ? high_limit : moved[31:0]);

  // credit registers, each loaded in its own turn
  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic        load_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk_in(clk),
      .enable(high_turn == 2'(s)),
      .test_enable(scan_enable),
      .clk_out(load_clock)
    );

    always_ff @(posedge load_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_credit;
      end
    end

    assign credit[32*s +: 32] = value;
    assign credit_negative[s] = value[31];
  end

endmodule
