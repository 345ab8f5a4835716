// Leading-zero count and left alignment of a 32-bit value
module smu_shared_normalize (
  input  logic [31:0] value,
  output logic [31:0] aligned,
  output logic [4:0]  zeros
);

  logic [31:0] step16;
  logic [31:0] step8;
  logic [31:0] step4;
  logic [31:0] step2;

  always_comb begin
    zeros[4] = value[31:16] == '0;
    step16 = zeros[4] ? {value[15:0], 16'd0} : value;

    zeros[3] = step16[31:24] == '0;
    step8 = zeros[3] ? {step16[23:0], 8'd0} : step16;

    zeros[2] = step8[31:28] == '0;
    step4 = zeros[2] ? {step8[27:0], 4'd0} : step8;

    zeros[1] = step4[31:30] == '0;
    step2 = zeros[1] ? {step4[29:0], 2'd0} : step4;

    zeros[0] = !step2[31];
    aligned = zeros[0] ? {step2[30:0], 1'b0} : step2;
  end

endmodule
