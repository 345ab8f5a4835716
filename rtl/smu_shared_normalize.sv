// Leading-zero count and left alignment of a 32-bit value. The count comes
// from a tree over the input, so every shift select is ready before the data.
module smu_shared_normalize (
  input  logic [31:0] value,
  output logic [31:0] aligned,
  output logic [4:0]  zeros
);

  // zero flag and count of every group of 2, 4, 8 and 16 bits
  logic [15:0]     empty2;
  logic [15:0]     count2;
  logic [7:0]      empty4;
  logic [1:0]      count4 [8];
  logic [3:0]      empty8;
  logic [2:0]      count8 [4];
  logic            empty16;
  logic [3:0]      count16 [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      empty2[i] = value[2*i +: 2] == 2'b00;
      count2[i] = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      empty4[i] = empty2[2*i+1] && empty2[2*i];
      count4[i] = empty2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      empty8[i] = empty4[2*i+1] && empty4[2*i];
      count8[i] = empty4[2*i+1] ? {1'b1, count4[2*i]} : {1'b0, count4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count16[i] = empty8[2*i+1] ? {1'b1, count8[2*i]} : {1'b0, count8[2*i+1]};
    end
    empty16 = empty8[3] && empty8[2];
  end

  assign zeros = empty16 ? {1'b1, count16[0]} : {1'b0, count16[1]};

  logic [31:0] step16;
  logic [31:0] step8;
  logic [31:0] step4;
  logic [31:0] step2;

  assign step16 = zeros[4] ? {value[15:0], 16'd0} : value;
  assign step8 = zeros[3] ? {step16[23:0], 8'd0} : step16;
  assign step4 = zeros[2] ? {step8[27:0], 4'd0} : step8;
  assign step2 = zeros[1] ? {step4[29:0], 2'd0} : step4;
  assign aligned = zeros[0] ? {step2[30:0], 1'b0} : step2;

endmodule
