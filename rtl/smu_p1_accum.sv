// Pass-1 sums of a row. The norm path aligns every element to the beat's Q and
// accumulates the signed sum and the sum of squares two stages later. The
// softmax path runs the exponent units against the beat's R and sums the
// exponentials once the units are through. Every accumulator first realigns to
// the beat's reference by the step that the running maximum computed.
module smu_p1_accum
  import smu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     sign_a [LANES],
  input  logic               [3:0] mant_a [LANES],
  input  logic signed        [8:0] shift_a [LANES],

  input  logic signed        [9:0] ref_q,
  input  logic               [5:0] level_step,

  input  logic                     valid_c,
  input  logic                     first_c,
  input  logic                     last_c,
  input  logic signed       [17:0] ref_r,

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

  // aligned values and squares
  logic signed [19:0] aligned [LANES];
  logic        [19:0] square [LANES];
  logic signed [19:0] aligned_c [LANES];
  logic        [19:0] square_c [LANES];
  logic         [5:0] level_step_c;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_norm
    logic        [7:0] mant_squared;
    logic signed [11:0] square_shift;
    logic        [19:0] square_left;

    smu_align u_align (
      .mant  (mant_b[lane]),
      .sign  (sign_b[lane]),
      .shift (shift_b[lane]),
      .ref_q (ref_q),
      .value (aligned[lane])
    );

    assign mant_squared = mant_b[lane] * mant_b[lane];
    assign square_shift = 12'sd2 * (12'(shift_b[lane]) - 12'(ref_q)) + 12'sd18;
    assign square_left = 20'({18'd0, mant_squared} << square_shift[4:0]);

    always_comb begin
      if (square_shift < 0) begin
        square[lane] = square_shift < -12'sd7 ? 20'd0 : 20'(mant_squared >> (-square_shift));
      end else if (square_shift > 12'sd18) begin
        square[lane] = 20'd0;
      end else begin
        square[lane] = square_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      aligned_c[lane] <= aligned[lane];
      square_c[lane] <= square[lane];
    end
    level_step_c <= level_step;
  end

  // norm beat totals
  logic signed [21:0] norm_total;
  logic        [21:0] square_total;
  logic signed [21:0] norm_total_d;
  logic        [21:0] square_total_d;
  logic         [5:0] norm_step_d;
  logic         [5:0] square_step_d;

  always_comb begin
    norm_total = '0;
    square_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      norm_total = norm_total + 22'(aligned_c[lane]);
      square_total = square_total + 22'(square_c[lane]);
    end
  end

  always_ff @(posedge clk) begin
    norm_total_d <= norm_total;
    square_total_d <= square_total;
    norm_step_d <= level_step_c;
    square_step_d <= level_step_c > 6'd15 ? 6'd32 : {level_step_c[4:0], 1'b0};
  end

  // signed sum, resolved every beat
  logic signed [31:0] norm_sum;
  logic signed [31:0] norm_realigned;

  // the concatenation would make a conditional unsigned and the shift logical
  always_comb begin
    if (norm_step_d[5]) begin
      norm_realigned = {32{norm_sum[31]}};
    end else begin
      norm_realigned = norm_sum >>> norm_step_d[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d) begin
      if (first_d) begin
        norm_sum <= 32'(norm_total_d);
      end else begin
        norm_sum <= norm_realigned + 32'(norm_total_d);
      end
    end
  end

  // sum of squares, carry-save
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_sum_realigned;
  logic [31:0] square_carry_realigned;
  logic [31:0] square_term;

  assign square_sum_realigned = square_step_d[5] ? 32'd0 : square_sum >> square_step_d[4:0];
  assign square_carry_realigned = square_step_d[5] ? 32'd0 : square_carry >> square_step_d[4:0];
  assign square_term = 32'(square_total_d);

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
  logic signed [17:0] int_part [LANES];
  logic        [12:0] e12 [LANES];
  logic        [19:0] term [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_exp
    logic [17:0] down;

    smu_exp_unit u_exp (
      .clk      (clk),
      .sign     (sign_c[lane]),
      .mant     (mant_c[lane]),
      .shift    (shift_c[lane]),
      .ref_r    (ref_r),
      .int_part (int_part[lane]),
      .e12      (e12[lane])
    );

    assign down = 18'(-int_part[lane]);
    assign term[lane] = down > 18'd31 ? 20'd0 : {e12[lane], 7'd0} >> down[4:0];
  end

  logic [21:0] exp_total;
  logic [21:0] exp_total_g;
  logic  [5:0] exp_step_e;
  logic  [5:0] exp_step_f;
  logic  [5:0] exp_step_g;

  always_comb begin
    exp_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      exp_total = exp_total + 22'(term[lane]);
    end
  end

  always_ff @(posedge clk) begin
    exp_step_e <= ref_step;
    exp_step_f <= exp_step_e;
    exp_step_g <= exp_step_f;
    exp_total_g <= exp_total;
  end

  // sum of exponentials, carry-save
  logic [31:0] exp_sum;
  logic [31:0] exp_carry;
  logic [31:0] exp_sum_realigned;
  logic [31:0] exp_carry_realigned;
  logic [31:0] exp_term;

  assign exp_sum_realigned = exp_step_g[5] ? 32'd0 : exp_sum >> exp_step_g[4:0];
  assign exp_carry_realigned = exp_step_g[5] ? 32'd0 : exp_carry >> exp_step_g[4:0];
  assign exp_term = 32'(exp_total_g);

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
  // The norm sums are final three cycles before st_valid and are taken then.
  // Rows are at least eight beats apart, so they hold until the pulse.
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
    if (valid_e && last_e && row_kind != KIND_SOFTMAX) begin
      st_sum <= row_kind == KIND_LAYERNORM ? norm_sum : 32'd0;
    end else if (valid_h && last_h && row_kind == KIND_SOFTMAX) begin
      st_sum <= exp_sum + exp_carry;
    end
  end

endmodule
