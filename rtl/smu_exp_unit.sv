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
  input  logic signed      [17:0] ref_r,
  output logic signed      [17:0] int_part,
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
  logic        [31:0] magnitude;

  logic               sign_1;
  logic        [15:0] high_1;
  logic               low_zero_1;
  logic               round_zero_1;
  logic        [9:0]  fraction_1;
  logic signed [17:0] ref_1;

  assign product = mant * LOG2E;

  always_comb begin
    lead = 5'd16;
    for (int b = 17; b < 21; b++) begin
      if (product[b]) begin
        lead = 5'(b);
      end
    end
  end

  // saturate when the leading one would land at bit 32 or above
  assign top = 10'(shift) + 10'(lead);
  assign over = product != 21'd0 && top > 10'sd31;
  assign right = 10'sd15 - 10'(shift);
  assign wide = 32'({product, 15'd0} >> right);
  assign magnitude = over ? '1 : wide;

  always_ff @(posedge clk) begin
    sign_1 <= sign;
    high_1 <= magnitude[31:16];
    low_zero_1 <= magnitude[15:0] == 16'd0;
    round_zero_1 <= magnitude[5:0] == 6'd0;
    fraction_1 <= magnitude[15:6];
    ref_1 <= ref_r;
  end

  // stage 2: integer part and quadratic operands
  logic        [9:0]  fraction;
  logic signed [17:0] high_signed;
  logic signed [17:0] int_value;
  logic               lower;
  logic        [9:0]  factor_a;
  logic        [11:0] factor_b;
  logic        [16:0] factor_b_scaled;

  logic signed [17:0] int_2;
  logic               lower_2;
  logic        [9:0]  factor_a_2;
  logic        [16:0] factor_b_scaled_2;

  assign high_signed = sign_1 ? $signed(~{2'b00, high_1}) + $signed({17'd0, low_zero_1}) : $signed({2'b00, high_1});
  assign int_value = high_signed - ref_1;

  // A negative element takes the fraction of its negated magnitude.
  assign fraction = sign_1 ? ~fraction_1 + {9'd0, round_zero_1} : fraction_1;
  assign lower = !fraction[9];
  assign factor_a = lower ? fraction : 10'd0 - fraction;
  assign factor_b = {2'b00, fraction} + (lower ? GAMMA1 : GAMMA2);
  assign factor_b_scaled = lower ? factor_b * ALPHA : factor_b * BETA;

  always_ff @(posedge clk) begin
    int_2 <= int_value;
    lower_2 <= lower;
    factor_a_2 <= factor_a;
    factor_b_scaled_2 <= factor_b_scaled;
  end

  // stage 3: quadratic
  logic [26:0] quad;
  logic [12:0] term;
  logic [12:0] e12_next;

  assign quad = factor_a_2 * factor_b_scaled_2;
  assign term = 13'(quad >> 14);
  assign e12_next = lower_2 ? 13'd4096 + term : 13'(14'd8192 - 14'(term));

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
