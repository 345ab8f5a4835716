// E4M3 element and E8M0 block scale to significand and shift
module smu_elem_decode (
  input  logic              [7:0] code,
  input  logic              [7:0] scale,
  output logic                    sign,
  output logic              [3:0] mant,
  output logic signed       [8:0] shift,
  output logic signed       [8:0] mexp,
  output logic                    zero,
  output logic                    nan
);

  logic       normal;
  logic [3:0] exponent;
  logic [1:0] lead;

  assign sign = code[7];
  assign normal = code[6:3] != 4'd0;
  assign mant = {normal, code[2:0]};
  assign exponent = normal ? code[6:3] : 4'd1;
  assign shift = $signed({5'd0, exponent}) + $signed({1'b0, scale}) - 9'sd137;

  // leading one of the significand
  always_comb begin
    if (mant[3]) begin
      lead = 2'd3;
    end else if (mant[2]) begin
      lead = 2'd2;
    end else if (mant[1]) begin
      lead = 2'd1;
    end else begin
      lead = 2'd0;
    end
  end

  assign mexp = shift + $signed({7'd0, lead});
  assign zero = code[6:0] == 7'd0;
  assign nan = code[6:0] == 7'h7F || scale == 8'hFF;

endmodule
