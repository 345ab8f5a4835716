// Element aligned to the row's largest magnitude, 18 fraction bits of x'
module smu_align (
  input  logic              [3:0] mant,
  input  logic                    sign,
  input  logic signed       [8:0] shift,
  input  logic signed       [9:0] ref_q,
  output logic signed      [19:0] value
);

  logic signed [10:0] amount;
  logic        [18:0] left;
  logic        [3:0]  right;
  logic        [18:0] magnitude;

  assign amount = 11'(shift) - 11'(ref_q) + 11'sd18;
  assign left = {15'd0, mant} << amount[4:0];
  assign right = mant >> (-amount);

  always_comb begin
    if (amount < 0) begin
      magnitude = {15'd0, right};
    end else if (amount > 11'sd18) begin
      magnitude = '0;
    end else begin
      magnitude = left;
    end
  end

  assign value = sign ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
