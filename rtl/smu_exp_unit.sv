// Base-2 exponential of an element against the row reference R.
// The first stage scales the significand by log2(e) and shifts it into the
// 16-fraction-bit domain, the second forms the integer part and sets up the
// SoftEx quadratic on the ten fraction bits, and the third multiplies it out.
// Without OUTPUT_REGISTER the third stage's result is left to the user's own
// register.
module smu_exp_unit #(
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic                    clk,
  input  logic                    sign,
  input  logic              [3:0] mant,
  input  logic signed       [8:0] shift,
  input  logic signed      [18:0] ref_r,
  output logic signed      [19:0] int_part,
  output logic             [12:0] e12
);

  // round(log2(e) * 2^16)
  localparam logic [16:0] LOG2E = 17'd94548;

  // SoftEx coefficients, six fraction bits (alpha, beta) and ten (gamma)
  localparam logic [4:0]  ALPHA = 5'd14;
  localparam logic [4:0]  BETA = 5'd28;
  localparam logic [11:0] GAMMA1 = 12'd3376;
  localparam logic [11:0] GAMMA2 = 12'd2224;

  // stage 1: scale and shift
  logic        [20:0] product;
  logic        [4:0]  lead;
  logic signed [9:0]  top;
  logic        [9:0]  right;
  logic        [31:0] wide;
  logic               over;
  logic        [1:0]  mant_lead;
  logic        [2:0]  mant_below;
  logic        [8:0]  level;
  logic        [11:0] key_rise;

  logic               sign_1;
  logic        [17:0] high_1;
  logic               low_zero_1;
  logic               round_zero_1;
  logic        [9:0]  fraction_1;
  logic signed [18:0] ref_1;

  // The significand has four bits, so the product is looked up from sixteen
  // constants rather than built as an adder chain.
  always_comb begin
    product = '0;
    for (int m = 1; m < 16; m++) begin
      if (mant == 4'(m)) begin
        product = 21'(m * LOG2E);
      end
    end
  end

  always_comb begin
    lead = 5'd16;
    for (int b = 17; b < 21; b++) begin
      if (product[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign top = 10'(shift) + 10'(lead);
  assign over = product != 21'd0 && top > 10'sd31;
  assign right = 10'sd15 - 10'(shift);
  assign wide = 32'({product, 15'd0} >> right);

  // element key, the level and the three bits below the leading one
  always_comb begin
    if (mant[3]) begin
      mant_lead = 2'd3;
      mant_below = mant[2:0];
    end else if (mant[2]) begin
      mant_lead = 2'd2;
      mant_below = {mant[1:0], 1'b0};
    end else if (mant[1]) begin
      mant_lead = 2'd1;
      mant_below = {mant[0], 2'b00};
    end else begin
      mant_lead = 2'd0;
      mant_below = 3'd0;
    end
  end

  assign level = 9'(shift) + 9'd137 + {7'd0, mant_lead};
  // (key - 512) modulo 2^11, exact for the keys at 2^32 and above (1,220 to
  // 2,182)
  assign key_rise = {level, mant_below} + 12'd1536;

  // At 2^32 and above the key replaces the magnitude: 2^32 plus
  // (key - 1024) times 2^23, which is (key - 512) times 128 integer units.
  // Adjacent keys lie 128 units apart, beyond the 64 below which pass 2 still
  // forms a term, so that only elements equal to the maximum stay within
  // reach of R.
  always_ff @(posedge clk) begin
    sign_1 <= sign;
    if (over) begin
      high_1 <= {key_rise[10:0], 7'd0};
      low_zero_1 <= 1'b1;
      round_zero_1 <= 1'b1;
      fraction_1 <= 10'd0;
    end else begin
      high_1 <= {2'b00, wide[31:16]};
      low_zero_1 <= wide[15:0] == 16'd0;
      round_zero_1 <= wide[5:0] == 6'd0;
      fraction_1 <= wide[15:6];
    end
    ref_1 <= ref_r;
  end

  // stage 2: integer part and quadratic operands
  logic        [9:0]  fraction;
  logic signed [18:0] high_signed;
  logic signed [19:0] int_value;
  logic               lower;
  logic        [11:0] factor_b;
  logic        [16:0] factor_b_scaled;
  logic        [10:0] fraction_window;
  logic        [4:0]  digit_one;
  logic        [4:0]  digit_two;
  logic        [4:0]  digit_negative;

  logic signed [19:0] int_2;
  logic               lower_2;
  logic        [4:0]  factor_a_one_2;
  logic        [4:0]  factor_a_two_2;
  logic        [4:0]  factor_a_negative_2;
  logic        [16:0] factor_b_scaled_2;

  assign high_signed = sign_1 ? $signed(~{1'b0, high_1}) + $signed({18'd0, low_zero_1}) : $signed({1'b0, high_1});
  assign int_value = $signed({high_signed[18], high_signed}) - $signed({ref_1[18], ref_1});

  // A negative element takes the fraction of its negated magnitude.
  assign fraction = sign_1 ? ~fraction_1 + {9'd0, round_zero_1} : fraction_1;
  assign lower = !fraction[9];
  assign factor_b = {2'b00, fraction} + (lower ? GAMMA1 : GAMMA2);
  assign factor_b_scaled = lower ? factor_b * ALPHA : factor_b * BETA;

  // The first factor is the fraction on the lower branch and 1024 minus it on
  // the upper one, where the quadratic is also subtracted. Both cases are the
  // fraction read as a signed number, so its Booth digits are registered and
  // the negation disappears.
  assign fraction_window = {fraction, 1'b0};

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      digit_one[d] = fraction_window[2*d+1] ^ fraction_window[2*d];
      digit_two[d] = fraction_window[2*d+2] ? !fraction_window[2*d+1] && !fraction_window[2*d]
                                            : fraction_window[2*d+1] && fraction_window[2*d];
      digit_negative[d] = fraction_window[2*d+2];
    end
  end

  always_ff @(posedge clk) begin
    int_2 <= int_value;
    lower_2 <= lower;
    factor_a_one_2 <= digit_one;
    factor_a_two_2 <= digit_two;
    factor_a_negative_2 <= digit_negative;
    factor_b_scaled_2 <= factor_b_scaled;
  end

  // stage 3: quadratic
  // The sum is taken modulo 2^27 and e12 is its top thirteen bits. The last
  // row adds 2^26 on the lower branch (the 4096 of the result) and
  // 2^14 + 2^8 - 1 on the upper one. Of that, 2^14 - 1 turns the truncation of
  // the negative product into the negated truncation of the positive one, and
  // 2^8 is the +1 of the top digit, which is negative exactly there.
  logic [26:0] booth_row [6];

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      logic [17:0] multiple;

      multiple = ({18{factor_a_one_2[d]}} & {1'b0, factor_b_scaled_2})
                | ({18{factor_a_two_2[d]}} & {factor_b_scaled_2, 1'b0});
      multiple = multiple ^ {18{factor_a_negative_2[d]}};
      if (d == 0) begin
        booth_row[d] = 27'({!factor_a_negative_2[d], factor_a_negative_2[d], factor_a_negative_2[d], multiple});
      end else begin
        booth_row[d] = 27'({1'b1, !factor_a_negative_2[d], multiple, 1'b0, factor_a_negative_2[d-1]}) << (2*d - 2);
      end
    end
    booth_row[5] = {lower_2, 11'd0, !lower_2, 6'd0, {8{!lower_2}}};
  end

  function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [26:0] level_1 [4];
  logic [26:0] level_2 [3];
  logic [26:0] quad_sum;
  logic [26:0] quad_carry;
  logic [26:0] quad;
  logic [12:0] e12_next;

  always_comb begin
    {level_1[1], level_1[0]} = compress(booth_row[0], booth_row[1], booth_row[2]);
    {level_1[3], level_1[2]} = compress(booth_row[3], booth_row[4], booth_row[5]);
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    level_2[2] = level_1[3];
    {quad_carry, quad_sum} = compress(level_2[0], level_2[1], level_2[2]);
  end

  assign quad = quad_sum + quad_carry;
  assign e12_next = quad[26:14];

  if (OUTPUT_REGISTER) begin : g_output
    always_ff @(posedge clk) begin
      int_part <= int_2;
      e12 <= e12_next;
    end
  end else begin : g_direct
    assign int_part = int_2;
    assign e12 = e12_next;
  end

endmodule
