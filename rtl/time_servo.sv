// PI servo of the time-of-day increment
// A write of SERVO_OFFSET starts one update: the offset is added to the integral with saturation, then one 16 x 32
// bit shift-add multiplier accumulates KP x offset and then KI x integral in carry-save form, 16 steps each, and the
// increment becomes the nominal one minus their sum, limited by SERVO_LIMIT_UP and SERVO_LIMIT_DOWN. Every carrying
// sum is at most 20 bits wide in one cycle, with the carry between pieces in a register, and an update takes 43
// cycles.
module time_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // configuration
  input  logic        servo_enable,
  input  logic        servo_clear,
  input  logic        servo_offset_write,
  input  logic [31:0] servo_offset,
  input  logic [15:0] servo_kp,
  input  logic [15:0] servo_ki,
  input  logic [31:0] servo_limit_up,
  input  logic [31:0] servo_limit_down,
  input  logic [7:0]  increment_ns,
  input  logic [31:0] increment_fraction,

  // increment to the time unit
  output logic [7:0]  servo_increment_ns,
  output logic [31:0] servo_increment_fraction,

  // status
  output logic        servo_busy,
  output logic        servo_hit_up,
  output logic        servo_hit_down,
  output logic [31:0] servo_integral,
  output logic        servo_done_event,
  output logic        servo_ignored_event
);

  typedef enum logic [3:0] {
    IDLE,
    INTEGRATE_LOW,
    INTEGRATE_HIGH,
    SATURATE,
    MULTIPLY,
    RESOLVE_LOW,
    RESOLVE_MIDDLE,
    RESOLVE_HIGH,
    COMPARE_LOW,
    COMPARE_HIGH,
    INCREMENT_LOW,
    INCREMENT_HIGH,
    FINISH
  } step_t;

  step_t       step;
  logic        second_product;
  logic [3:0]  bit_count;
  logic [31:0] offset;
  logic [31:0] integral;
  logic [32:0] integral_sum;
  logic        carry;
  logic        clear_pending;

  // carry-save accumulator of both products, modulo 2^49, and the multiplicand shifting left
  logic [48:0] sum_bits;
  logic [48:0] carry_bits;
  logic [48:0] multiplicand;
  logic [15:0] multiplier;
  logic [48:0] addend;
  logic [48:0] correction;

  assign addend = multiplier[0] ? multiplicand : 49'd0;

  // limits: correction against LIMIT_DOWN and -LIMIT_UP, in two 17-bit halves
  logic        beyond;
  logic [16:0] down_low;
  logic [16:0] up_low;
  logic [16:0] down_high;
  logic [16:0] up_high;
  logic        down_carry;
  logic        up_carry;
  logic        down_low_zero;
  logic        hit_up;
  logic        hit_down;

  assign beyond = correction[48:32] != {17{correction[48]}};

  // increment = nominal + operand + carry, where the operand is the negated correction or a limit
  logic [39:0] nominal;
  logic [40:0] operand;
  logic        operand_carry;
  logic [20:0] increment_low;
  logic [40:0] increment_sum;

  assign nominal = {increment_ns, increment_fraction};

  // piece sums shared by the gated words and the carry
  logic [16:0] integrate_low_sum;
  logic [17:0] resolve_low_sum;
  logic [17:0] resolve_middle_sum;
  logic        limit_down_hit;
  logic        limit_up_hit;
  logic [20:0] increment_low_sum;

  assign integrate_low_sum = {1'b0, integral[15:0]} + {1'b0, offset[15:0]};
  assign resolve_low_sum = {1'b0, sum_bits[16:0]} + {1'b0, carry_bits[16:0]};
  assign resolve_middle_sum = {1'b0, sum_bits[33:17]} + {1'b0, carry_bits[33:17]} + {17'd0, carry};
  assign limit_down_hit = !correction[48] && (beyond || (!down_high[16] && !(down_high == 17'd0 && down_low_zero)));
  assign limit_up_hit = correction[48] && (beyond || up_high[16]);

  always_comb begin
    if (limit_down_hit) begin
      increment_low_sum = {1'b0, nominal[19:0]} + {1'b0, ~servo_limit_down[19:0]} + 21'd1;
    end else if (limit_up_hit) begin
      increment_low_sum = {1'b0, nominal[19:0]} + {1'b0, servo_limit_up[19:0]};
    end else begin
      increment_low_sum = {1'b0, nominal[19:0]} + {1'b0, ~correction[19:0]} + 21'd1;
    end
  end

  // step, carry and results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      carry <= 1'b0;
      clear_pending <= 1'b0;
      servo_increment_ns <= 8'd8;
      servo_increment_fraction <= 32'h82B9_3105;
      servo_hit_up <= 1'b0;
      servo_hit_down <= 1'b0;
      servo_done_event <= 1'b0;
      servo_ignored_event <= 1'b0;
    end else begin
      servo_done_event <= 1'b0;
      servo_ignored_event <= servo_offset_write & servo_enable & (step != IDLE);

      // a clear waits for an update in progress to end
      if (servo_clear) begin
        clear_pending <= 1'b1;
      end
      if (step == IDLE && (servo_clear || clear_pending)) begin
        clear_pending <= 1'b0;
      end

      case (step)
        IDLE: begin
          if (!servo_enable) begin
            servo_increment_ns <= increment_ns;
            servo_increment_fraction <= increment_fraction;
          end
          if (servo_offset_write && servo_enable) begin
            step <= INTEGRATE_LOW;
          end
        end

        INTEGRATE_LOW: begin
          carry <= integrate_low_sum[16];
          step <= INTEGRATE_HIGH;
        end

        INTEGRATE_HIGH: step <= SATURATE;
        SATURATE: step <= MULTIPLY;

        MULTIPLY: begin
          if (bit_count == 4'd15 && second_product) begin
            step <= RESOLVE_LOW;
          end
        end

        RESOLVE_LOW: begin
          carry <= resolve_low_sum[17];
          step <= RESOLVE_MIDDLE;
        end

        RESOLVE_MIDDLE: begin
          carry <= resolve_middle_sum[17];
          step <= RESOLVE_HIGH;
        end

        RESOLVE_HIGH: step <= COMPARE_LOW;
        COMPARE_LOW: step <= COMPARE_HIGH;
        COMPARE_HIGH: step <= INCREMENT_LOW;

        INCREMENT_LOW: begin
          carry <= increment_low_sum[20];
          step <= INCREMENT_HIGH;
        end

        INCREMENT_HIGH: step <= FINISH;

        // limited to the range of the increment register
        default: begin
          if (increment_sum[40]) begin
            {servo_increment_ns, servo_increment_fraction} <= operand[40] ? 40'd0 : '1;
          end else begin
            {servo_increment_ns, servo_increment_fraction} <= increment_sum[39:0];
          end
          servo_hit_up <= hit_up;
          servo_hit_down <= hit_down;
          servo_done_event <= 1'b1;
          step <= IDLE;
        end
      endcase
    end
  end

  // offset
  logic offset_clock;

  clock_gate u_offset_gate (
    .clk_in(clk),
    .enable(step == IDLE & servo_offset_write & servo_enable),
    .test_enable(scan_enable),
    .clk_out(offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (step == IDLE && servo_offset_write && servo_enable) begin
      offset <= servo_offset;
    end
  end

  // integral, cleared or saturated
  logic integral_clock;

  clock_gate u_integral_gate (
    .clk_in(clk),
    .enable((step == IDLE & (servo_clear | clear_pending)) | step == SATURATE),
    .test_enable(scan_enable),
    .clk_out(integral_clock)
  );

  always_ff @(posedge integral_clock or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (step == IDLE && (servo_clear || clear_pending)) begin
      integral <= '0;
    end else if (step == SATURATE) begin
      if (integral_sum[32] != integral_sum[31]) begin
        integral <= integral_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        integral <= integral_sum[31:0];
      end
    end
  end

  // integral + offset in two halves
  logic integrate_clock;

  clock_gate u_integrate_gate (
    .clk_in(clk),
    .enable(step == INTEGRATE_LOW | step == INTEGRATE_HIGH),
    .test_enable(scan_enable),
    .clk_out(integrate_clock)
  );

  always_ff @(posedge integrate_clock or negedge rst_n) begin
    if (!rst_n) begin
      integral_sum <= '0;
    end else if (step == INTEGRATE_LOW) begin
      integral_sum[15:0] <= integrate_low_sum[15:0];
    end else if (step == INTEGRATE_HIGH) begin
      integral_sum[32:16] <= {integral[31], integral[31:16]} + {offset[31], offset[31:16]} + {16'd0, carry};
    end
  end

  // multiplier, one bit per cycle through a carry-save adder
  logic multiply_clock;

  clock_gate u_multiply_gate (
    .clk_in(clk),
    .enable(step == SATURATE | step == MULTIPLY),
    .test_enable(scan_enable),
    .clk_out(multiply_clock)
  );

  always_ff @(posedge multiply_clock or negedge rst_n) begin
    if (!rst_n) begin
      second_product <= 1'b0;
      bit_count <= '0;
      sum_bits <= '0;
      carry_bits <= '0;
      multiplicand <= '0;
      multiplier <= '0;
    end else if (step == SATURATE) begin
      sum_bits <= '0;
      carry_bits <= '0;
      multiplicand <= {{17{offset[31]}}, offset};
      multiplier <= servo_kp;
      second_product <= 1'b0;
      bit_count <= '0;
    end else if (step == MULTIPLY) begin
      sum_bits <= sum_bits ^ carry_bits ^ addend;
      carry_bits <= {(sum_bits[47:0] & carry_bits[47:0]) | (sum_bits[47:0] & addend[47:0])
                     | (carry_bits[47:0] & addend[47:0]), 1'b0};
      multiplicand <= {multiplicand[47:0], 1'b0};
      multiplier <= {1'b0, multiplier[15:1]};
      bit_count <= bit_count + 4'd1;
      if (bit_count == 4'd15 && !second_product) begin
        multiplicand <= {{17{integral[31]}}, integral};
        multiplier <= servo_ki;
        second_product <= 1'b1;
      end
    end
  end

  // correction = sum + carry, in three pieces
  logic resolve_clock;

  clock_gate u_resolve_gate (
    .clk_in(clk),
    .enable(step == RESOLVE_LOW | step == RESOLVE_MIDDLE | step == RESOLVE_HIGH),
    .test_enable(scan_enable),
    .clk_out(resolve_clock)
  );

  always_ff @(posedge resolve_clock or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else if (step == RESOLVE_LOW) begin
      correction[16:0] <= resolve_low_sum[16:0];
    end else if (step == RESOLVE_MIDDLE) begin
      correction[33:17] <= resolve_middle_sum[16:0];
    end else if (step == RESOLVE_HIGH) begin
      correction[48:34] <= sum_bits[48:34] + carry_bits[48:34] + {14'd0, carry};
    end
  end

  // correction - LIMIT_DOWN and correction + LIMIT_UP on the low 33 bits, low halves first
  logic compare_clock;

  clock_gate u_compare_gate (
    .clk_in(clk),
    .enable(step == COMPARE_LOW | step == COMPARE_HIGH),
    .test_enable(scan_enable),
    .clk_out(compare_clock)
  );

  always_ff @(posedge compare_clock or negedge rst_n) begin
    if (!rst_n) begin
      down_high <= '0;
      up_high <= '0;
      down_carry <= 1'b0;
      up_carry <= 1'b0;
      down_low_zero <= 1'b0;
      operand_carry <= 1'b0;
    end else if (step == COMPARE_LOW) begin
      {down_carry, down_low[16:0]} <= {1'b0, correction[16:0]} + {1'b0, ~servo_limit_down[16:0]} + 18'd1;
      {up_carry, up_low[16:0]} <= {1'b0, correction[16:0]} + {1'b0, servo_limit_up[16:0]};
    end else if (step == COMPARE_HIGH) begin
      down_high <= {correction[32], correction[32:17]} + {2'b11, ~servo_limit_down[31:17]} + {16'd0, down_carry};
      up_high <= {correction[32], correction[32:17]} + {2'b00, servo_limit_up[31:17]} + {16'd0, up_carry};
      down_low_zero <= down_low[16:0] == 17'd0;
      operand_carry <= 1'b0;
    end
  end

  // choose the operand, then add it to the nominal increment in two halves
  logic increment_clock;

  clock_gate u_increment_gate (
    .clk_in(clk),
    .enable(step == INCREMENT_LOW | step == INCREMENT_HIGH),
    .test_enable(scan_enable),
    .clk_out(increment_clock)
  );

  always_ff @(posedge increment_clock or negedge rst_n) begin
    if (!rst_n) begin
      hit_up <= 1'b0;
      hit_down <= 1'b0;
      operand <= '0;
      increment_low <= '0;
      increment_sum <= '0;
    end else if (step == INCREMENT_LOW) begin
      hit_down <= limit_down_hit;
      hit_up <= limit_up_hit;
      if (limit_down_hit) begin
        operand <= ~{9'd0, servo_limit_down};
      end else if (limit_up_hit) begin
        operand <= {9'd0, servo_limit_up};
      end else begin
        operand <= ~{{8{correction[32]}}, correction[32:0]};
      end
      increment_low[19:0] <= increment_low_sum[19:0];
    end else if (step == INCREMENT_HIGH) begin
      increment_sum <= {{1'b0, nominal[39:20]} + operand[40:20] + {20'd0, carry}, increment_low[19:0]};
    end
  end

  assign servo_busy = step != IDLE;
  assign servo_integral = integral;

endmodule
