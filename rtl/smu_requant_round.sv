// Rounding of one value to E4M3 under the block scale
module smu_requant_round (
  input  logic       [7:0]  scale,
  input  logic       [16:0] value,
  output logic       [7:0]  code
);

  logic               sign;
  logic signed [10:0] exponent;
  logic        [4:0]  top;
  logic               sticky;

  assign sign = value[16];
  assign exponent = value[15:5];
  assign top = {1'b1, value[4:1]};
  assign sticky = value[0];

  // position against the scale, r = e - (X - 127)
  logic signed [11:0] position;

  assign position = 12'(exponent) - 12'(scale) + 12'sd127;

  // normal
  logic [4:0]  normal_q;
  logic [11:0] normal_f;
  logic        normal_over;
  logic [7:0]  normal_code;

  assign normal_q = 5'(top[4:1]) + 5'(top[0] && (sticky || top[1]));
  assign normal_f = 12'(position) + 12'd7 + 12'(normal_q[4]);
  assign normal_over = $signed(normal_f) > 12'sd15 || (normal_f == 12'd15 && normal_q == 5'd15);
  assign normal_code = normal_over ? {sign, 7'h7E} : {sign, normal_f[3:0], normal_q[2:0]};

  // subnormal, q in units of 2^-9 of the scale
  logic signed [11:0] drop;
  logic        [2:0]  sub_q;
  logic               sub_guard;
  logic               sub_sticky;
  logic        [3:0]  sub_rounded;

  assign drop = -12'sd5 - position;

  always_comb begin
    case (drop)
      12'sd2: begin
        sub_q = top[4:2];
        sub_guard = top[1];
        sub_sticky = top[0] || sticky;
      end
      12'sd3: begin
        sub_q = {1'b0, top[4:3]};
        sub_guard = top[2];
        sub_sticky = top[1:0] != 2'd0 || sticky;
      end
      12'sd4: begin
        sub_q = {2'b0, top[4]};
        sub_guard = top[3];
        sub_sticky = top[2:0] != 3'd0 || sticky;
      end
      12'sd5: begin
        sub_q = 3'd0;
        sub_guard = top[4];
        sub_sticky = top[3:0] != 4'd0 || sticky;
      end
      default: begin
        sub_q = 3'd0;
        sub_guard = 1'b0;
        sub_sticky = 1'b0;
      end
    endcase
  end

  assign sub_rounded = 4'(sub_q) + 4'(sub_guard && (sub_sticky || sub_q[0]));

  always_comb begin
    if (position >= -12'sd6) begin
      code = normal_code;
    end else if (sub_rounded != 4'd0) begin
      code = {sign, 3'd0, sub_rounded};
    end else begin
      code = 8'd0;
    end
  end

endmodule
