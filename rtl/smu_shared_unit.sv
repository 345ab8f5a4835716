// Scale factor and mean of every engine's row, one engine per cycle.
// The statistics are held at start and shifted down one engine a cycle into a
// nine-stage pipeline. Softmax rows take two Newton steps of the reciprocal of
// S, LayerNorm and RMSNorm rows two of the inverse square root of the variance
// plus epsilon. Results gather behind the pipeline and all four leave with done,
// 13 cycles after start. Starts must be at least four cycles apart.
module smu_shared_unit
  import smu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   kind,
  input  logic [3:0]   nan,
  input  logic [127:0] sum,
  input  logic [127:0] sumsq,
  input  logic [39:0]  ref_q,
  input  logic [31:0]  blocks,
  // the sign of epsilon is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  epsilon,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic [135:0] factor,
  output logic [127:0] mean
);

  localparam logic [33:0] FACTOR_OF_ZERO = {10'd255, 24'hFFFFFF};

  // statistics held at start, engine 0 in slot 0
  logic [1:0]  held_mode [4];
  logic [31:0] held_sum [4];
  logic [31:0] held_sumsq [4];
  logic [9:0]  held_ref [4];
  logic [6:0]  held_blocks [1:3];
  logic [30:0] held_epsilon;
  logic [30:0] inverse_blocks;

  logic [6:0]  blocks_index;
  logic [30:0] blocks_rom;

  // B = 128 reads entry 0
  assign blocks_index = start ? blocks[6:0] : held_blocks[1];

  smu_invb_rom u_invb_rom (
    .index   (blocks_index),
    .inverse (blocks_rom)
  );

  always_ff @(posedge clk) begin
    inverse_blocks <= blocks_rom;
    if (start) begin
      for (int e = 0; e < 4; e++) begin
        held_mode[e] <= nan[e] ? KIND_EMPTY : kind[2*e +: 2];
        held_sum[e] <= sum[32*e +: 32];
        held_sumsq[e] <= sumsq[32*e +: 32];
        held_ref[e] <= ref_q[10*e +: 10];
      end
      for (int e = 1; e < 4; e++) begin
        held_blocks[e] <= blocks[8*e +: 7];
      end
      held_epsilon <= epsilon[30:0];
    end else begin
      for (int e = 0; e < 3; e++) begin
        held_mode[e] <= held_mode[e+1];
        held_sum[e] <= held_sum[e+1];
        held_sumsq[e] <= held_sumsq[e+1];
        held_ref[e] <= held_ref[e+1];
      end
      for (int e = 1; e < 3; e++) begin
        held_blocks[e] <= held_blocks[e+1];
      end
    end
  end

  // Stage 1: sums over 32*B, align S, scale epsilon by 2^-2Q
  logic signed [62:0] mean_product;
  logic [61:0]        square_product;
  logic [31:0]        sum_aligned;
  logic [4:0]         sum_zeros;
  logic [7:0]         epsilon_field;

  assign mean_product = 63'($signed(held_sum[0])) * 63'($signed({1'b0, inverse_blocks}));
  assign square_product = 62'(held_sumsq[0]) * 62'(inverse_blocks);
  assign epsilon_field = held_epsilon[30:23];

  smu_shared_normalize u_sum_normalize (
    .value   (held_sum[0]),
    .aligned (sum_aligned),
    .zeros   (sum_zeros)
  );

  logic [1:0]         p1_mode;
  logic signed [26:0] p1_mean;
  logic [26:0]        p1_square;
  logic [23:0]        p1_soft_mant;
  logic [4:0]         p1_soft_zeros;
  logic               p1_soft_zero;
  logic signed [9:0]  p1_epsilon_exp;
  logic [23:0]        p1_epsilon_mant;

  always_ff @(posedge clk) begin
    p1_mode <= held_mode[0];
    p1_mean <= 27'(mean_product >>> 35);
    p1_square <= 27'(square_product >> 35);
    p1_soft_mant <= 24'(sum_aligned >> 8);
    p1_soft_zeros <= sum_zeros;
    p1_soft_zero <= held_sum[0] == '0;
    p1_epsilon_exp <= 10'({2'b00, epsilon_field}) - 10'd127 - 10'({held_ref[0], 1'b0});
    if (epsilon_field == 8'd0 || epsilon_field == 8'd255) begin
      p1_epsilon_mant <= '0;
    end else begin
      p1_epsilon_mant <= {1'b1, held_epsilon[22:0]};
    end
  end

  // Stage 2: variance, first reciprocal estimate
  logic signed [54:0] variance_wide;
  logic [6:0]         recip_index;
  logic [8:0]         recip_seed;
  logic [32:0]        recip_product0;

  // The +2^18-1 turns ms - floor(mean^2 / 2^18) into one floor of a difference.
  assign variance_wide = 55'($signed({1'b0, p1_square, 18'h3FFFF})) - 55'(p1_mean) * 55'(p1_mean);
  assign recip_index = p1_soft_mant[22:16];

  smu_recip_seed_rom u_recip_seed_rom (
    .index (recip_index),
    .seed  (recip_seed)
  );

  assign recip_product0 = 33'(p1_soft_mant) * 33'(recip_seed);

  logic [1:0]         p2_mode;
  logic signed [26:0] p2_mean;
  logic [26:0]        p2_variance;
  logic [23:0]        p2_soft_mant;
  logic [4:0]         p2_soft_zeros;
  logic               p2_soft_zero;
  logic [8:0]         p2_recip_seed;
  logic [23:0]        p2_recip_t;
  logic signed [9:0]  p2_epsilon_exp;
  logic [23:0]        p2_epsilon_mant;

  always_ff @(posedge clk) begin
    p2_mode <= p1_mode;
    p2_mean <= p1_mean;
    if (p1_mode == KIND_RMSNORM) begin
      p2_variance <= p1_square;
    end else if (variance_wide < 0) begin
      p2_variance <= '0;
    end else begin
      p2_variance <= variance_wide[44:18];
    end
    p2_soft_mant <= p1_soft_mant;
    p2_soft_zeros <= p1_soft_zeros;
    p2_soft_zero <= p1_soft_zero;
    p2_recip_seed <= recip_seed;
    p2_recip_t <= 24'(recip_product0 >> 9);
    p2_epsilon_exp <= p1_epsilon_exp;
    p2_epsilon_mant <= p1_epsilon_mant;
  end

  // Stage 3: align the variance, order the two addends
  logic [31:0]        variance_aligned;
  logic [4:0]         variance_zeros;
  logic               variance_zero;
  logic signed [9:0]  variance_exp;
  logic signed [10:0] variance_ahead;
  logic signed [10:0] epsilon_ahead;
  logic               take_variance;
  logic [4:0]         align_shift;
  logic [31:0]        recip_step0;

  smu_shared_normalize u_variance_normalize (
    .value   ({5'd0, p2_variance}),
    .aligned (variance_aligned),
    .zeros   (variance_zeros)
  );

  assign variance_zero = p2_variance == '0;
  assign variance_exp = 10'sd13 - 10'($signed({1'b0, variance_zeros}));
  assign variance_ahead = 11'(variance_exp) - 11'(p2_epsilon_exp);
  assign epsilon_ahead = 11'(p2_epsilon_exp) - 11'(variance_exp);
  assign take_variance = p2_epsilon_mant == '0 || (!variance_zero && !variance_ahead[10]);

  // A zero addend has mantissa 0, so its shift does not matter.
  always_comb begin
    if (take_variance) begin
      align_shift = variance_ahead > 11'sd31 ? 5'd31 : variance_ahead[4:0];
    end else begin
      align_shift = epsilon_ahead > 11'sd31 ? 5'd31 : epsilon_ahead[4:0];
    end
  end

  assign recip_step0 = 32'({p2_recip_seed, 24'd0}) - 32'(p2_recip_seed) * 32'(p2_recip_t);

  logic [1:0]         p3_mode;
  logic signed [26:0] p3_mean;
  logic [23:0]        p3_big_mant;
  logic [23:0]        p3_small_mant;
  logic signed [9:0]  p3_big_exp;
  logic [4:0]         p3_align_shift;
  logic [23:0]        p3_soft_mant;
  logic [4:0]         p3_soft_zeros;
  logic               p3_soft_zero;
  logic [22:0]        p3_recip_y;

  always_ff @(posedge clk) begin
    p3_mode <= p2_mode;
    p3_mean <= p2_mean;
    if (take_variance) begin
      p3_big_mant <= 24'(variance_aligned >> 8);
      p3_small_mant <= p2_epsilon_mant;
      p3_big_exp <= variance_exp;
    end else begin
      p3_big_mant <= p2_epsilon_mant;
      p3_small_mant <= 24'(variance_aligned >> 8);
      p3_big_exp <= p2_epsilon_exp;
    end
    p3_align_shift <= align_shift;
    p3_soft_mant <= p2_soft_mant;
    p3_soft_zeros <= p2_soft_zeros;
    p3_soft_zero <= p2_soft_zero;
    p3_recip_y <= 23'(recip_step0 >> 9);
  end

  // Stage 4: float add of var' and eps'
  logic [24:0] addend_sum;
  logic [46:0] recip_product1;

  assign addend_sum = {1'b0, p3_big_mant} + 25'(p3_small_mant >> p3_align_shift);
  assign recip_product1 = 47'(p3_soft_mant) * 47'(p3_recip_y);

  logic [1:0]         p4_mode;
  logic signed [26:0] p4_mean;
  logic [23:0]        p4_root_mant;
  logic signed [9:0]  p4_root_exp;
  logic               p4_root_zero;
  logic [4:0]         p4_soft_zeros;
  logic               p4_soft_zero;
  logic [22:0]        p4_recip_y;
  logic [23:0]        p4_recip_t;

  always_ff @(posedge clk) begin
    p4_mode <= p3_mode;
    p4_mean <= p3_mean;
    if (addend_sum[24]) begin
      p4_root_mant <= addend_sum[24:1];
      p4_root_exp <= p3_big_exp + 10'sd1;
    end else begin
      p4_root_mant <= addend_sum[23:0];
      p4_root_exp <= p3_big_exp;
    end
    p4_root_zero <= p3_big_mant == '0;
    p4_soft_zeros <= p3_soft_zeros;
    p4_soft_zero <= p3_soft_zero;
    p4_recip_y <= p3_recip_y;
    p4_recip_t <= 24'(recip_product1 >> 23);
  end

  // Stage 5: rsqrt seed and first W*y^2, second reciprocal estimate
  logic        root_odd;
  logic [24:0] root_w;
  logic [8:0]  root_seed;
  logic [17:0] root_square;
  logic [41:0] root_product0;
  logic [45:0] recip_step1;
  logic [33:0] soft_factor;

  assign root_odd = p4_root_exp[0];
  assign root_w = root_odd ? {p4_root_mant, 1'b0} : {1'b0, p4_root_mant};

  smu_rsqrt_seed_rom u_rsqrt_seed_rom (
    .index  ({root_odd, p4_root_mant[22:17]}),
    .seed   (root_seed),
    .square (root_square)
  );

  // y = seed << 14, so y*y >> 23 is the square << 5 and W*y^2 >> 23 is W*square >> 18.
  assign root_product0 = 42'(root_w) * 42'(root_square);
  assign recip_step1 = 46'({p4_recip_y, 24'd0}) - 46'(p4_recip_y) * 46'(p4_recip_t);

  // The reciprocal always lands in [2^22, 2^23), so renorm is a fixed shift by one.
  always_comb begin
    if (p4_soft_zero) begin
      soft_factor = FACTOR_OF_ZERO;
    end else begin
      soft_factor = {10'sd18 - 10'(p4_soft_zeros ^ 5'd31), 23'(recip_step1 >> 23), 1'b0};
    end
  end

  logic [1:0]         p5_mode;
  logic signed [26:0] p5_mean;
  logic [33:0]        p5_soft_factor;
  logic [24:0]        p5_root_w;
  logic [8:0]         p5_root_seed;
  logic [23:0]        p5_root_h;
  logic [9:0]         p5_root_exp;
  logic               p5_root_zero;

  always_ff @(posedge clk) begin
    p5_mode <= p4_mode;
    p5_mean <= p4_mean;
    p5_soft_factor <= soft_factor;
    p5_root_w <= root_w;
    p5_root_seed <= root_seed;
    p5_root_h <= 24'(root_product0 >> 18);
    p5_root_exp <= ~(p4_root_exp >>> 1);
    p5_root_zero <= p4_root_zero;
  end

  // Stage 6: first rsqrt step
  logic [32:0] root_step0;

  assign root_step0 = {p5_root_seed, 24'd0} + 33'({p5_root_seed, 23'd0}) - 33'(p5_root_seed) * 33'(p5_root_h);

  logic [1:0]         p6_mode;
  logic signed [26:0] p6_mean;
  logic [33:0]        p6_soft_factor;
  logic [24:0]        p6_root_w;
  logic [22:0]        p6_root_y;
  logic [9:0]         p6_root_exp;
  logic               p6_root_zero;

  always_ff @(posedge clk) begin
    p6_mode <= p5_mode;
    p6_mean <= p5_mean;
    p6_soft_factor <= p5_soft_factor;
    p6_root_w <= p5_root_w;
    p6_root_y <= 23'(root_step0 >> 10);
    p6_root_exp <= p5_root_exp;
    p6_root_zero <= p5_root_zero;
  end

  // Stage 7: y*y
  logic [45:0] root_product1;

  assign root_product1 = 46'(p6_root_y) * 46'(p6_root_y);

  logic [1:0]         p7_mode;
  logic signed [26:0] p7_mean;
  logic [33:0]        p7_soft_factor;
  logic [24:0]        p7_root_w;
  logic [22:0]        p7_root_y;
  logic [22:0]        p7_root_y2;
  logic [9:0]         p7_root_exp;
  logic               p7_root_zero;

  always_ff @(posedge clk) begin
    p7_mode <= p6_mode;
    p7_mean <= p6_mean;
    p7_soft_factor <= p6_soft_factor;
    p7_root_w <= p6_root_w;
    p7_root_y <= p6_root_y;
    p7_root_y2 <= 23'(root_product1 >> 23);
    p7_root_exp <= p6_root_exp;
    p7_root_zero <= p6_root_zero;
  end

  // Stage 8: W*y^2
  logic [46:0] root_product2;

  assign root_product2 = 47'(p7_root_w) * 47'(p7_root_y2);

  logic [1:0]         p8_mode;
  logic signed [26:0] p8_mean;
  logic [33:0]        p8_soft_factor;
  logic [22:0]        p8_root_y;
  logic [23:0]        p8_root_h;
  logic [9:0]         p8_root_exp;
  logic               p8_root_zero;

  always_ff @(posedge clk) begin
    p8_mode <= p7_mode;
    p8_mean <= p7_mean;
    p8_soft_factor <= p7_soft_factor;
    p8_root_y <= p7_root_y;
    p8_root_h <= 24'(root_product2 >> 23);
    p8_root_exp <= p7_root_exp;
    p8_root_zero <= p7_root_zero;
  end

  // Stage 9: second rsqrt step, pick the result
  logic [46:0] root_step1;
  logic [33:0] factor_result;
  logic [31:0] mean_result;

  assign root_step1 = {p8_root_y, 24'd0} + 47'({p8_root_y, 23'd0}) - 47'(p8_root_y) * 47'(p8_root_h);

  // rsqrt lands in [2^22, 2^23) as well
  always_comb begin
    case (p8_mode)
      KIND_SOFTMAX: factor_result = p8_soft_factor;
      KIND_LAYERNORM, KIND_RMSNORM: factor_result = p8_root_zero ? FACTOR_OF_ZERO : {p8_root_exp, 23'(root_step1 >> 24), 1'b0};
      default: factor_result = '0;
    endcase
  end

  assign mean_result = p8_mode == KIND_LAYERNORM ? 32'(p8_mean) : '0;

  // gather engines 0 to 2 until engine 3 arrives
  logic [11:0] start_delay;
  logic [33:0] gathered_factor [3];
  logic [31:0] gathered_mean [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      done <= 1'b0;
    end else begin
      start_delay <= {start_delay[10:0], start};
      done <= start_delay[11];
    end
  end

  always_ff @(posedge clk) begin
    gathered_factor[0] <= gathered_factor[1];
    gathered_factor[1] <= gathered_factor[2];
    gathered_factor[2] <= factor_result;
    gathered_mean[0] <= gathered_mean[1];
    gathered_mean[1] <= gathered_mean[2];
    gathered_mean[2] <= mean_result;
    if (start_delay[11]) begin
      factor <= {factor_result, gathered_factor[2], gathered_factor[1], gathered_factor[0]};
      mean <= {mean_result, gathered_mean[2], gathered_mean[1], gathered_mean[0]};
    end
  end

endmodule
