// Pass-1 input stage. We decode the beat and find its largest element under two
// orders. The value key sorts elements by signed value for the softmax
// reference, and the level key is mexp + 137 (zero for a zero element) for the
// norm reference. NaN elements count as zero from here on.
module smu_in_stage
  import smu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beat_valid,
  input  logic                     beat_first,
  input  logic                     beat_last,
  input  logic               [7:0] beat_scale,
  input  logic       [8*LANES-1:0] beat_data,

  output logic                     valid,
  output logic                     first,
  output logic                     last,
  output logic                     sign [LANES],
  output logic               [3:0] mant [LANES],
  output logic signed        [8:0] shift [LANES],
  output logic                     nan,
  output logic              [12:0] value_key,
  output logic               [8:0] level_key
);

  // Every lane shares the block scale, so the lanes are ranked on keys built
  // from their codes alone and the scale is added to each lane's level in
  // parallel. The winner's full key is then only selected.
  logic              scale_nan;
  logic              lane_sign [LANES];
  logic        [3:0] lane_mant [LANES];
  logic signed [8:0] lane_shift [LANES];
  logic  [LANES-1:0] lane_nan;
  logic        [8:0] code_value [LANES];
  logic        [4:0] code_level [LANES];
  logic       [12:0] lane_value [LANES];
  logic        [8:0] lane_level [LANES];
  logic  [LANES-1:0] value_wins;
  logic  [LANES-1:0] level_wins;

  assign scale_nan = beat_scale == 8'hFF;

  // lane decode and keys
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] code;
    logic       normal;
    logic [3:0] exponent;
    logic [4:0] code_lead;
    logic [2:0] below_lead;
    logic       code_nan;
    logic       nonzero;
    logic [8:0] level;

    assign code = beat_data[8*lane +: 8];
    assign normal = code[6:3] != 4'd0;
    assign exponent = normal ? code[6:3] : 4'd1;
    assign code_nan = code[6:0] == 7'h7F;
    assign nonzero = code[6:0] != 7'd0 && !code_nan;

    assign lane_sign[lane] = code[7];
    assign lane_nan[lane] = code_nan || scale_nan;
    assign lane_mant[lane] = lane_nan[lane] ? 4'd0 : {normal, code[2:0]};
    assign lane_shift[lane] = $signed({5'd0, exponent}) + $signed({1'b0, beat_scale}) - 9'sd137;

    // exponent plus the position of the leading one, and the bits below it
    always_comb begin
      if (normal) begin
        code_lead = {1'b0, code[6:3]} + 5'd3;
        below_lead = code[2:0];
      end else if (code[2]) begin
        code_lead = 5'd3;
        below_lead = {code[1:0], 1'b0};
      end else if (code[1]) begin
        code_lead = 5'd2;
        below_lead = {code[0], 2'b00};
      end else begin
        code_lead = 5'd1;
        below_lead = 3'b000;
      end
    end

    // negative values sort below zero, larger magnitudes further down
    always_comb begin
      if (!nonzero) begin
        code_value[lane] = {1'b1, 8'd0};
      end else if (code[7]) begin
        code_value[lane] = {1'b0, ~{code_lead, below_lead}};
      end else begin
        code_value[lane] = {1'b1, code_lead, below_lead};
      end
    end

    assign code_level[lane] = nonzero ? code_lead : 5'd0;

    // full keys with the scale
    assign level = {4'd0, code_lead} + {1'b0, beat_scale};
    assign lane_level[lane] = nonzero && !scale_nan ? level : 9'd0;

    always_comb begin
      if (!nonzero || scale_nan) begin
        lane_value[lane] = {1'b1, 12'd0};
      end else if (code[7]) begin
        lane_value[lane] = {1'b0, ~{level, below_lead}};
      end else begin
        lane_value[lane] = {1'b1, level, below_lead};
      end
    end
  end

  // Pairwise ranking. A lane wins when it beats every lane below it and ties
  // or beats every lane above it, so exactly one lane wins.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
    logic value_ahead;
    logic level_ahead;

    always_comb begin
      value_ahead = 1'b1;
      level_ahead = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          value_ahead = value_ahead && code_value[lane] > code_value[other];
          level_ahead = level_ahead && code_level[lane] > code_level[other];
        end else if (other > lane) begin
          value_ahead = value_ahead && code_value[lane] >= code_value[other];
          level_ahead = level_ahead && code_level[lane] >= code_level[other];
        end
      end
    end

    assign value_wins[lane] = value_ahead;
    assign level_wins[lane] = level_ahead;
  end

  // beat maximum
  logic [12:0] value_pick;
  logic  [8:0] level_pick;

  always_comb begin
    value_pick = '0;
    level_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value_pick = value_pick | ({13{value_wins[lane]}} & lane_value[lane]);
      level_pick = level_pick | ({9{level_wins[lane]}} & lane_level[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      valid <= beat_valid;
      first <= beat_first;
      last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sign[lane] <= lane_sign[lane];
      mant[lane] <= lane_mant[lane];
      shift[lane] <= lane_shift[lane];
    end
    nan <= |lane_nan;
    value_key <= value_pick;
    level_key <= level_pick;
  end

endmodule
