// One lane of pass 2, from the stored element to the value handed to the
// requantizer. Softmax runs through the exponential unit, LayerNorm through the
// aligned center and RMSNorm through x', and all three meet at the factor
// multiply. Gamma and beta follow for every kind, with softmax seeing a gamma of
// one and a beta of zero so that its value passes unchanged.
module smu_p2_lane (
  input  logic                    clk_decode,
  input  logic                    clk_exp,
  input  logic                    clk_align,
  input  logic                    clk_center,
  input  logic                    clk_kind,
  input  logic                    clk_select,
  input  logic                    clk_product,
  input  logic                    clk_scaled,
  input  logic                    clk_gamma,
  input  logic                    clk_normal,
  input  logic                    clk_order,
  input  logic                    clk_sum,
  input  logic                    clk_value,

  input  logic              [7:0] code,
  input  logic              [7:0] scale,
  input  logic signed      [18:0] decode_ref_r,
  input  logic signed       [9:0] decode_ref_q,
  input  logic signed      [20:0] align_mean,
  input  logic                    align_rms,
  input  logic              [1:0] kind,
  input  logic             [23:0] center_factor,
  input  logic signed       [9:0] operand_factor_exp,
  input  logic              [1:0] product_kind,
  input  logic             [31:0] gamma_beta,

  output logic                    gb_nan,
  output logic             [16:0] value
);

  import smu_pkg::*;

  // decode
  logic              element_sign;
  logic        [3:0] element_mant;
  logic signed [8:0] element_shift;
  logic signed [8:0] element_mexp;
  logic              element_zero;
  logic              element_nan;

  logic              decode_sign;
  logic        [3:0] decode_mant;
  logic signed [8:0] decode_shift;
  logic signed [8:0] decode_mexp;
  logic              decode_zero;

  smu_elem_decode u_decode (
    .code  (code),
    .scale (scale),
    .sign  (element_sign),
    .mant  (element_mant),
    .shift (element_shift),
    .mexp  (element_mexp),
    .zero  (element_zero),
    .nan   (element_nan)
  );

  always_ff @(posedge clk_decode) begin
    decode_sign <= element_sign;
    decode_mant <= element_nan ? 4'd0 : element_mant;
    decode_zero <= element_zero || element_nan;
    decode_shift <= element_shift;
    decode_mexp <= element_mexp;
  end

  // softmax exponential, two stages and the operand register
  logic signed [19:0] exp_int;
  logic        [12:0] exp_e12;

  smu_exp_unit #(
    .OUTPUT_REGISTER (1'b0)
  ) u_exp (
    .clk      (clk_exp),
    .sign     (decode_sign),
    .mant     (decode_mant),
    .shift    (decode_shift),
    .ref_r    (decode_ref_r),
    .int_part (exp_int),
    .e12      (exp_e12)
  );

  // LayerNorm alignment and RMSNorm x'
  logic signed [19:0] aligned;
  logic        [2:0]  rms_fraction;

  smu_align u_align (
    .sign   (decode_sign),
    .mant   (decode_mant),
    .shift  (decode_shift),
    .ref_q  (decode_ref_q),
    .value  (aligned)
  );

  always_comb begin
    if (decode_mant[3]) begin
      rms_fraction = decode_mant[2:0];
    end else if (decode_mant[2]) begin
      rms_fraction = {decode_mant[1:0], 1'b0};
    end else if (decode_mant[1]) begin
      rms_fraction = {decode_mant[0], 2'b0};
    end else begin
      rms_fraction = 3'd0;
    end
  end

  logic signed [19:0] align_xa;
  logic               align_rms_sign;
  logic               align_rms_zero;
  logic        [2:0]  align_rms_mant;
  logic signed [10:0] align_rms_exp;

  always_ff @(posedge clk_align) begin
    align_xa <= aligned;
    align_rms_sign <= decode_sign;
    align_rms_zero <= decode_zero;
    align_rms_mant <= rms_fraction;
    align_rms_exp <= 11'(decode_mexp) - 11'(decode_ref_q);
  end

  // center on the mean
  logic signed [20:0] centered;
  logic signed [20:0] centered_negative;
  logic               center_rms;
  logic        [20:0] center_abs;
  logic               center_sign;
  logic               center_rms_sign;
  logic               center_rms_zero;
  logic        [2:0]  center_rms_mant;
  logic signed [10:0] center_rms_exp;

  // Both differences are formed side by side and the sign of the first picks
  // one, to avoid a negation in series with the subtraction. The pick is
  // written as and-or because synthesis turns a mux of the two into one
  // subtractor behind muxed operands, which puts the sign in series again.
  assign centered = 21'(align_xa) - align_mean;
  assign centered_negative = align_mean - 21'(align_xa);

  always_ff @(posedge clk_center) begin
    center_abs <= ({21{centered[20]}} & centered_negative) | ({21{!centered[20]}} & centered);
    center_rms <= align_rms;
    center_sign <= centered[20];
    center_rms_sign <= align_rms_sign;
    center_rms_zero <= align_rms_zero;
    center_rms_mant <= align_rms_mant;
    center_rms_exp <= align_rms_exp;
  end

  // normalize |c| to 16 bits
  logic        [4:0]  lead;
  logic        [15:0] center_mant;
  logic signed [10:0] center_exp;

  always_comb begin
    lead = 5'd0;
    for (int b = 0; b < 21; b++) begin
      if (center_abs[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign center_mant = lead > 5'd15 ? 16'(center_abs >> (lead - 5'd15)) : 16'(center_abs << (5'd15 - lead));
  assign center_exp = 11'(lead) - 11'sd18;

  // kind, one copy per lane
  logic select_softmax;
  logic select_empty;

  always_ff @(posedge clk_kind) begin
    select_softmax <= kind == KIND_SOFTMAX;
    select_empty <= kind == KIND_EMPTY;
  end

  // multiplier operand
  // The kind selects the operand here and the selection is registered, so
  // that the factor multiply starts straight from registers.
  logic               operand_sign;
  logic               operand_zero;
  logic        [15:0] operand_mant;
  logic signed [10:0] operand_exp;

  always_comb begin
    if (select_softmax) begin
      operand_sign = 1'b0;
      operand_zero = exp_int < -20'sd64;
      operand_mant = {exp_e12, 3'd0};
      operand_exp = 11'(exp_int);
    end else if (center_rms) begin
      operand_sign = center_rms_sign;
      operand_zero = center_rms_zero || select_empty;
      operand_mant = {1'b1, center_rms_mant, 12'd0};
      operand_exp = center_rms_exp;
    end else begin
      operand_sign = center_sign;
      operand_zero = center_abs == 21'd0 || select_empty;
      operand_mant = center_mant;
      operand_exp = center_exp;
    end
  end

  // times the factor
  // The factor is recoded into radix-4 Booth digits as it is registered, so
  // that the product stage starts from the digit selects. The factor is
  // unsigned, so its top bit adds a thirteenth row of the plain multiplicand.
  logic               multiplier_sign;
  logic               multiplier_zero;
  logic        [15:0] multiplier_mant;
  logic signed [10:0] multiplier_exp;
  logic               factor_zero;
  logic        [11:0] factor_one;
  logic        [11:0] factor_two;
  logic        [11:0] factor_negative;
  logic               factor_top;
  logic        [24:0] factor_window;
  logic        [11:0] digit_one;
  logic        [11:0] digit_two;
  logic        [11:0] digit_negative;

  assign factor_window = {center_factor, 1'b0};

  always_comb begin
    for (int d = 0; d < 12; d++) begin
      digit_one[d] = factor_window[2*d+1] ^ factor_window[2*d];
      digit_two[d] = factor_window[2*d+2] ? !factor_window[2*d+1] && !factor_window[2*d]
                                          : factor_window[2*d+1] && factor_window[2*d];
      digit_negative[d] = factor_window[2*d+2];
    end
  end

  always_ff @(posedge clk_select) begin
    multiplier_sign <= operand_sign;
    multiplier_zero <= operand_zero;
    multiplier_mant <= operand_mant;
    multiplier_exp <= operand_exp;
    factor_zero <= center_factor == 24'd0;
    factor_one <= digit_one;
    factor_two <= digit_two;
    factor_negative <= digit_negative;
    factor_top <= center_factor[23];
  end

  // Booth rows
  // Each row is its digit times the multiplicand, inverted when negative.
  // The missing +1 of a negative row sits two places up in the next row, and
  // the sign extensions are folded into the usual leading constant bits
  // (s s ~s on the first row, ~s 1 on the others). Every sum is taken modulo
  // 2^40, which holds the whole product.
  logic [39:0] booth_row [13];

  always_comb begin
    for (int d = 0; d < 12; d++) begin
      logic [16:0] multiple;

      multiple = ({17{factor_one[d]}} & {1'b0, multiplier_mant})
                | ({17{factor_two[d]}} & {multiplier_mant, 1'b0});
      multiple = multiple ^ {17{factor_negative[d]}};
      if (d == 0) begin
        booth_row[d] = 40'({!factor_negative[d], factor_negative[d], factor_negative[d], multiple});
      end else begin
        booth_row[d] = 40'({1'b1, !factor_negative[d], multiple, 1'b0, factor_negative[d-1]}) << (2*d - 2);
      end
    end
    booth_row[12] = {{16{factor_top}} & multiplier_mant, 1'b0, factor_negative[11], 22'd0};
  end

  // carry-save tree, five levels of 3:2 compressors
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [39:0] level_1 [9];
  logic [39:0] level_2 [6];
  logic [39:0] level_3 [4];
  logic [39:0] level_4 [3];
  logic [39:0] tree_sum;
  logic [39:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level_1[2*g+1], level_1[2*g]} = compress(booth_row[3*g], booth_row[3*g+1], booth_row[3*g+2]);
    end
    level_1[8] = booth_row[12];

    for (int g = 0; g < 3; g++) begin
      {level_2[2*g+1], level_2[2*g]} = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level_3[2*g+1], level_3[2*g]} = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end

    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    {tree_carry, tree_sum} = compress(level_4[0], level_4[1], level_4[2]);
  end

  // The product leaves this stage as a sum and carry pair, and the next stage
  // makes the one carry-propagate add. Only bits 39 to 23 of the product are
  // kept after it.
  logic               product_sign;
  logic               product_zero;
  logic        [39:0] product_sum;
  logic        [39:0] product_carry;
  logic signed [10:0] product_exp;
  logic signed [10:0] product_exp_next;

  // Both exponents are registered, to keep the increment out of the path
  // from the top product bit.
  always_ff @(posedge clk_product) begin
    product_sign <= multiplier_sign;
    product_zero <= multiplier_zero || factor_zero;
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    product_exp <= multiplier_exp + 11'(operand_factor_exp);
    product_exp_next <= multiplier_exp + 11'(operand_factor_exp) + 11'sd1;
  end

  // add and normalize
  logic        [39:0] product_total;
  logic        [16:0] product_top;

  assign product_total = product_sum + product_carry;
  assign product_top = product_total[39:23];

  logic               scaled_sign;
  logic               scaled_zero;
  logic        [15:0] scaled_mant;
  logic signed [10:0] scaled_exp;
  logic               scaled_gamma;
  logic               scaled_beta;

  always_ff @(posedge clk_scaled) begin
    scaled_sign <= product_sign;
    scaled_zero <= product_zero;
    scaled_mant <= product_top[16] ? product_top[16:1] : product_top[15:0];
    scaled_exp <= product_top[16] ? product_exp_next : product_exp;
    scaled_gamma <= product_kind[1];
    scaled_beta <= product_kind == KIND_LAYERNORM;
  end

  // times gamma, which arrives in this cycle
  logic        [6:0]  gamma_fraction;
  logic        [7:0]  gamma_field;
  logic               gamma_sign;
  logic        [15:0] beta;

  assign gamma_fraction = scaled_gamma ? gamma_beta[22:16] : 7'd0;
  assign gamma_field = scaled_gamma ? gamma_beta[30:23] : 8'd127;
  assign gamma_sign = scaled_gamma && gamma_beta[31];
  assign beta = scaled_beta ? gamma_beta[15:0] : 16'd0;
  assign gb_nan = (scaled_gamma && gamma_beta[30:23] == 8'hFF) || (scaled_beta && gamma_beta[14:7] == 8'hFF);

  // The gamma significand is a leading one over seven fraction bits, so the
  // product is eight shifted copies of scaled_mant, reduced in four levels.
  logic [39:0] gamma_row [8];
  logic [39:0] gamma_level_1 [6];
  logic [39:0] gamma_level_2 [4];
  logic [39:0] gamma_level_3 [3];
  logic [39:0] gamma_sum;
  logic [39:0] gamma_carry;

  always_comb begin
    gamma_row[0] = 40'(scaled_mant) << 7;
    for (int k = 0; k < 7; k++) begin
      gamma_row[k+1] = 40'(gamma_fraction[k] ? scaled_mant : 16'd0) << k;
    end

    for (int g = 0; g < 2; g++) begin
      {gamma_level_1[2*g+1], gamma_level_1[2*g]} = compress(gamma_row[3*g], gamma_row[3*g+1], gamma_row[3*g+2]);
    end
    gamma_level_1[4] = gamma_row[6];
    gamma_level_1[5] = gamma_row[7];

    for (int g = 0; g < 2; g++) begin
      {gamma_level_2[2*g+1], gamma_level_2[2*g]} = compress(gamma_level_1[3*g], gamma_level_1[3*g+1], gamma_level_1[3*g+2]);
    end

    {gamma_level_3[1], gamma_level_3[0]} = compress(gamma_level_2[0], gamma_level_2[1], gamma_level_2[2]);
    gamma_level_3[2] = gamma_level_2[3];

    {gamma_carry, gamma_sum} = compress(gamma_level_3[0], gamma_level_3[1], gamma_level_3[2]);
  end

  // The 24-bit product is kept as a sum and carry pair, as in the factor
  // multiply, and the exponent for a carry into bit 23 is made here.
  logic               weighted_sign;
  logic               weighted_zero;
  logic        [23:0] weighted_sum;
  logic        [23:0] weighted_carry;
  logic signed [10:0] weighted_exp;
  logic signed [10:0] weighted_exp_next;
  logic        [15:0] weighted_beta;

  always_ff @(posedge clk_gamma) begin
    weighted_sign <= scaled_sign ^ gamma_sign;
    weighted_zero <= scaled_zero || gamma_field == 8'd0;
    weighted_sum <= gamma_sum[23:0];
    weighted_carry <= gamma_carry[23:0];
    weighted_exp <= scaled_exp + 11'(gamma_field) - 11'sd127;
    weighted_exp_next <= scaled_exp + 11'(gamma_field) - 11'sd126;
    weighted_beta <= beta;
  end

  // add and normalize
  logic [23:0] weighted_total;
  logic [16:0] weighted_top;

  assign weighted_total = weighted_sum + weighted_carry;
  assign weighted_top = weighted_total[23:7];

  logic               gamma_sign_q;
  logic               gamma_zero_q;
  logic        [15:0] gamma_mant_q;
  logic signed [10:0] gamma_exp_q;
  logic        [15:0] beta_q;

  always_ff @(posedge clk_normal) begin
    gamma_sign_q <= weighted_sign;
    gamma_zero_q <= weighted_zero;
    gamma_mant_q <= weighted_top[16] ? weighted_top[16:1] : weighted_top[15:0];
    gamma_exp_q <= weighted_top[16] ? weighted_exp_next : weighted_exp;
    beta_q <= weighted_beta;
  end

  // plus beta: order the operands
  logic               beta_zero;
  logic signed [10:0] beta_exp;
  logic        [15:0] beta_mant;
  logic               value_larger;
  logic               value_big;
  logic signed [10:0] value_gap;
  logic signed [10:0] beta_gap;
  logic        [10:0] gap;

  assign beta_zero = beta_q[14:7] == 8'd0;
  assign beta_exp = 11'(beta_q[14:7]) - 11'sd127;
  assign beta_mant = {1'b1, beta_q[6:0], 8'd0};
  assign value_larger = gamma_exp_q > beta_exp || (gamma_exp_q == beta_exp && gamma_mant_q >= beta_mant);
  assign value_big = beta_zero || (!gamma_zero_q && value_larger);
  assign value_gap = gamma_exp_q - beta_exp;
  assign beta_gap = beta_exp - gamma_exp_q;
  // and-or for the same reason as at the center
  assign gap = ({11{value_big}} & value_gap) | ({11{!value_big}} & beta_gap);

  logic               order_sign;
  logic               order_zero;
  logic               order_subtract;
  logic        [15:0] order_big;
  logic        [15:0] order_small;
  logic        [4:0]  order_gap;
  logic signed [10:0] order_exp;

  always_ff @(posedge clk_order) begin
    order_sign <= value_big ? gamma_sign_q : beta_q[15];
    order_zero <= gamma_zero_q && beta_zero;
    order_subtract <= gamma_sign_q != beta_q[15];
    order_big <= value_big ? gamma_mant_q : beta_mant;
    order_exp <= value_big ? gamma_exp_q : beta_exp;
    if (gamma_zero_q || beta_zero) begin
      order_small <= 16'd0;
    end else begin
      order_small <= value_big ? beta_mant : gamma_mant_q;
    end
    order_gap <= gap > 11'd31 ? 5'd31 : gap[4:0];
  end

  // aligned add
  logic [18:0] addend;
  logic [19:0] total;

  assign addend = {order_small, 3'd0} >> order_gap;
  assign total = order_subtract ? {1'b0, order_big, 3'd0} - {1'b0, addend} : {1'b0, order_big, 3'd0} + {1'b0, addend};

  logic               sum_sign;
  logic               sum_zero;
  logic        [19:0] sum_total;
  logic signed [10:0] sum_exp;

  always_ff @(posedge clk_sum) begin
    sum_sign <= order_sign;
    sum_zero <= order_zero;
    sum_total <= total;
    sum_exp <= order_exp;
  end

  // normalize and keep what the rounding needs
  logic        [4:0]  sum_lead;
  logic        [14:0] sum_fraction;
  logic signed [10:0] sum_result_exp;

  always_comb begin
    sum_lead = 5'd0;
    for (int b = 0; b < 20; b++) begin
      if (sum_total[b]) begin
        sum_lead = 5'(b);
      end
    end
  end

  assign sum_fraction = sum_lead > 5'd15 ? 15'(sum_total >> (sum_lead - 5'd15)) : 15'(sum_total << (5'd15 - sum_lead));
  assign sum_result_exp = sum_exp + 11'(sum_lead) - 11'sd18;

  // A zero value is held as the smallest exponent, which orders below every
  // real value in the block maximum and rounds to +0 under any scale.
  always_ff @(posedge clk_value) begin
    if (sum_zero || sum_total == 20'd0) begin
      value <= {1'b0, 11'h400, 5'd0};
    end else begin
      value <= {sum_sign, sum_result_exp, sum_fraction[14:11], sum_fraction[10:0] != 11'd0};
    end
  end

endmodule
