// Pass-1 sums of a row. The norm path finds each element's distance below the
// beat's Q, then aligns the elements and their squares and compresses each
// beat's values into a carry-save pair. The softmax path runs the exponent units
// against the beat's R and compresses the terms the same way. Every accumulator
// first realigns to the beat's reference by the step that the running maximum
// computed. The signed sum is resolved every beat, so its pair is added up one
// stage ahead of it.
module smu_p1_accum
  import smu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     sign_a [LANES],
  input  logic               [3:0] mant_a [LANES],
  input  logic signed        [8:0] shift_a [LANES],

  input  logic               [8:0] ref_level,
  input  logic               [5:0] level_step,

  input  logic                     valid_c,
  input  logic                     first_c,
  input  logic                     last_c,
  input  logic signed       [18:0] ref_r,

  input  logic               [5:0] ref_step,

  input  logic               [1:0] row_kind,

  output logic                     st_valid,
  output logic              [31:0] st_sum,
  output logic              [31:0] st_sumsq
);

  // lanes follow the running maximum
  logic              sign_b [LANES];
  logic        [3:0] mant_b [LANES];
  logic signed [8:0] shift_b [LANES];
  logic              sign_c [LANES];
  logic        [3:0] mant_c [LANES];
  logic signed [8:0] shift_c [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sign_b[lane] <= sign_a[lane];
      mant_b[lane] <= mant_a[lane];
      shift_b[lane] <= shift_a[lane];
      sign_c[lane] <= sign_b[lane];
      mant_c[lane] <= mant_b[lane];
      shift_c[lane] <= shift_b[lane];
    end
  end

  // beat position down the pipe
  logic valid_d, first_d, last_d;
  logic valid_e, last_e;
  logic valid_f, first_f, last_f;
  logic valid_g, first_g, last_g;
  logic valid_h, last_h;
  logic first_e;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      valid_g <= 1'b0;
      valid_h <= 1'b0;
      first_d <= 1'b0;
      first_e <= 1'b0;
      first_f <= 1'b0;
      first_g <= 1'b0;
      last_d <= 1'b0;
      last_e <= 1'b0;
      last_f <= 1'b0;
      last_g <= 1'b0;
      last_h <= 1'b0;
    end else begin
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      valid_g <= valid_f;
      valid_h <= valid_g;
      first_d <= first_c;
      first_e <= first_d;
      first_f <= first_e;
      first_g <= first_f;
      last_d <= last_c;
      last_e <= last_d;
      last_f <= last_e;
      last_g <= last_f;
      last_h <= last_g;
    end
  end

  // distance of each element below Q, in binades
  // Only distances up to 21 leave anything of a value, and up to 12 of a square.
  logic [4:0] depth_c [LANES];
  logic       near_c [LANES];
  logic [5:0] level_step_c;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_depth
    logic signed [10:0] depth;

    assign depth = $signed({2'b00, ref_level}) - 11'(shift_b[lane]) - 11'sd137;

    always_ff @(posedge clk) begin
      depth_c[lane] <= depth[4:0];
      near_c[lane] <= depth >= 11'sd0 && depth <= 11'sd21;
    end
  end

  always_ff @(posedge clk) begin
    level_step_c <= level_step;
  end

  // aligned values and squares
  // A negative value enters as its complement. The +1 that completes its
  // negation goes into a free low carry bit here or in one of the adders below.
  logic [31:0] value_bits [LANES];
  logic [21:0] square_bits [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_norm
    logic  [7:0] mant_squared;
    logic [18:0] magnitude;

    assign mant_squared = mant_c[lane] * mant_c[lane];
    assign magnitude = near_c[lane] ? 19'({mant_c[lane], 18'd0} >> depth_c[lane]) : 19'd0;
    assign value_bits[lane] = {32{sign_c[lane]}} ^ {13'd0, magnitude};
    assign square_bits[lane] = near_c[lane] ? 22'(20'({mant_squared, 18'd0} >> {depth_c[lane], 1'b0})) : 22'd0;
  end

  // norm beat totals, carry-save
  logic [31:0] norm_half;
  logic [31:0] norm_pair;
  logic [31:0] norm_next_half;
  logic [21:0] square_half;
  logic [21:0] square_pair;
  logic [21:0] square_next_half;
  logic [31:0] norm_beat_sum;
  logic [31:0] norm_beat_carry;
  logic  [1:0] norm_signs;
  logic [21:0] square_beat_sum;
  logic [21:0] square_beat_carry;
  logic  [5:0] norm_step_d;
  logic  [5:0] square_step_d;

  always_comb begin
    norm_half = value_bits[0];
    norm_pair = value_bits[1];
    square_half = square_bits[0];
    square_pair = square_bits[1];
    for (int lane = 2; lane < LANES; lane++) begin
      norm_next_half = norm_half ^ norm_pair ^ value_bits[lane];
      norm_pair = {(norm_half[30:0] & norm_pair[30:0])
                   | (norm_half[30:0] & value_bits[lane][30:0])
                   | (norm_pair[30:0] & value_bits[lane][30:0]), sign_c[lane - 2]};
      norm_half = norm_next_half;
      square_next_half = square_half ^ square_pair ^ square_bits[lane];
      square_pair = {(square_half[20:0] & square_pair[20:0])
                     | (square_half[20:0] & square_bits[lane][20:0])
                     | (square_pair[20:0] & square_bits[lane][20:0]), 1'b0};
      square_half = square_next_half;
    end
  end

  always_ff @(posedge clk) begin
    norm_beat_sum <= norm_half;
    norm_beat_carry <= norm_pair;
    norm_signs <= {sign_c[LANES - 1], sign_c[LANES - 2]};
    square_beat_sum <= square_half;
    square_beat_carry <= square_pair;
    norm_step_d <= level_step_c;
    square_step_d <= level_step_c > 6'd15 ? 6'd32 : {level_step_c[4:0], 1'b0};
  end

  // Each of the last two sign bits is the carry into a spare low bit of an
  // adder, one here and one in the accumulator.
  logic [31:0] norm_total;
  logic [31:0] norm_total_e;
  logic        norm_sign_e;
  logic  [5:0] norm_step_e;

  assign norm_total = 32'(({norm_beat_sum, 1'b1} + {norm_beat_carry, norm_signs[0]}) >> 1);

  always_ff @(posedge clk) begin
    norm_total_e <= norm_total;
    norm_sign_e <= norm_signs[1];
    norm_step_e <= norm_step_d;
  end

  // signed sum, resolved every beat
  logic signed [31:0] norm_sum;
  logic signed [31:0] norm_realigned;
  logic        [31:0] norm_base;

  // the concatenation would make a conditional unsigned and the shift logical
  always_comb begin
    if (norm_step_e[5]) begin
      norm_realigned = {32{norm_sum[31]}};
    end else begin
      norm_realigned = norm_sum >>> norm_step_e[4:0];
    end
  end

  assign norm_base = first_e ? 32'd0 : norm_realigned;

  always_ff @(posedge clk) begin
    if (valid_e) begin
      norm_sum <= 32'(({norm_base, 1'b1} + {norm_total_e, norm_sign_e}) >> 1);
    end
  end

  // sum of squares, carry-save
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_sum_realigned;
  logic [31:0] square_carry_realigned;
  logic [21:0] square_total;
  logic [31:0] square_term;

  assign square_sum_realigned = square_step_d[5] ? 32'd0 : square_sum >> square_step_d[4:0];
  assign square_carry_realigned = square_step_d[5] ? 32'd0 : square_carry >> square_step_d[4:0];
  assign square_total = square_beat_sum + square_beat_carry;
  assign square_term = {10'd0, square_total};

  always_ff @(posedge clk) begin
    if (valid_d) begin
      if (first_d) begin
        square_sum <= square_term;
        square_carry <= 32'd0;
      end else begin
        square_sum <= square_sum_realigned ^ square_carry_realigned ^ square_term;
        square_carry <= {(square_sum_realigned[30:0] & square_carry_realigned[30:0])
                         | (square_sum_realigned[30:0] & square_term[30:0])
                         | (square_carry_realigned[30:0] & square_term[30:0]), 1'b0};
      end
    end
  end

  // exponentials of the beat
  logic signed [19:0] int_part [LANES];
  logic        [12:0] e12 [LANES];
  logic        [21:0] term [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_exp
    smu_exp_unit u_exp (
      .clk      (clk),
      .sign     (sign_c[lane]),
      .mant     (mant_c[lane]),
      .shift    (shift_c[lane]),
      .ref_r    (ref_r),
      .int_part (int_part[lane]),
      .e12      (e12[lane])
    );

    // The integer part is never above zero, and a term below 2^-31 is dropped.
    // A shift by -i is taken as a shift by one and then by ~i, so that no
    // negation stands before the shifter.
    always_comb begin
      if (int_part[lane] == 20'sd0) begin
        term[lane] = {2'b00, e12[lane], 7'd0};
      end else if (int_part[lane] >= -20'sd31 && int_part[lane] < 20'sd0) begin
        term[lane] = 22'({e12[lane], 6'd0} >> ~int_part[lane][4:0]);
      end else begin
        term[lane] = 22'd0;
      end
    end
  end

  logic [21:0] exp_half;
  logic [21:0] exp_pair;
  logic [21:0] exp_next_half;
  logic [21:0] exp_beat_sum;
  logic [21:0] exp_beat_carry;
  logic  [5:0] exp_step_e;
  logic  [5:0] exp_step_f;
  logic  [5:0] exp_step_g;

  always_comb begin
    exp_half = term[0];
    exp_pair = term[1];
    for (int lane = 2; lane < LANES; lane++) begin
      exp_next_half = exp_half ^ exp_pair ^ term[lane];
      exp_pair = {(exp_half[20:0] & exp_pair[20:0])
                  | (exp_half[20:0] & term[lane][20:0])
                  | (exp_pair[20:0] & term[lane][20:0]), 1'b0};
      exp_half = exp_next_half;
    end
  end

  always_ff @(posedge clk) begin
    exp_step_e <= ref_step;
    exp_step_f <= exp_step_e;
    exp_step_g <= exp_step_f;
    exp_beat_sum <= exp_half;
    exp_beat_carry <= exp_pair;
  end

  // sum of exponentials, carry-save
  logic [31:0] exp_sum;
  logic [31:0] exp_carry;
  logic [31:0] exp_sum_realigned;
  logic [31:0] exp_carry_realigned;
  logic [21:0] exp_total;
  logic [31:0] exp_term;

  assign exp_sum_realigned = exp_step_g[5] ? 32'd0 : exp_sum >> exp_step_g[4:0];
  assign exp_carry_realigned = exp_step_g[5] ? 32'd0 : exp_carry >> exp_step_g[4:0];
  assign exp_total = exp_beat_sum + exp_beat_carry;
  assign exp_term = {10'd0, exp_total};

  always_ff @(posedge clk) begin
    if (valid_g) begin
      if (first_g) begin
        exp_sum <= exp_term;
        exp_carry <= 32'd0;
      end else begin
        exp_sum <= exp_sum_realigned ^ exp_carry_realigned ^ exp_term;
        exp_carry <= {(exp_sum_realigned[30:0] & exp_carry_realigned[30:0])
                      | (exp_sum_realigned[30:0] & exp_term[30:0])
                      | (exp_carry_realigned[30:0] & exp_term[30:0]), 1'b0};
      end
    end
  end

  // statistics
  // The norm sums are final a few cycles before st_valid and are taken then.
  // Rows are at least a block of beats apart, so they hold until the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= valid_h && last_h;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e && last_e) begin
      st_sumsq <= square_sum + square_carry;
    end
    if (valid_f && last_f && row_kind != KIND_SOFTMAX) begin
      st_sum <= row_kind == KIND_LAYERNORM ? norm_sum : 32'd0;
    end else if (valid_h && last_h && row_kind == KIND_SOFTMAX) begin
      st_sum <= exp_sum + exp_carry;
    end
  end

endmodule
