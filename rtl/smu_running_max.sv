// Running maximum of a row and the references derived from it. The loop stage
// only compares and selects the beat's keys against the row's, and Q and its
// increase come straight out of it. We derive R = ceil(U_max / 2^16) from the
// largest value key in the stage after, and its increase in the stage after that.
module smu_running_max
  import smu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                valid_a,
  input  logic                first_a,
  input  logic                last_a,
  input  logic                nan_a,
  input  logic         [12:0] value_key_a,
  input  logic          [8:0] level_key_a,

  output logic                valid_b,
  output logic                last_b,
  output logic                row_nan,
  output logic signed   [9:0] ref_q,
  output logic          [5:0] level_step,

  output logic                valid_c,
  output logic                first_c,
  output logic                last_c,
  output logic signed  [17:0] ref_r,

  output logic          [5:0] ref_step
);

  // round(log2(e) * 2^16)
  localparam logic [16:0] LOG2E = 17'd94548;

  // loop stage
  logic        first_b;
  logic [12:0] value_max;
  logic  [8:0] level_max;
  logic  [9:0] level_rise;

  assign level_rise = {1'b0, level_key_a} - {1'b0, level_max};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      first_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      first_b <= first_a;
      last_b <= last_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      if (first_a || value_key_a > value_max) begin
        value_max <= value_key_a;
      end
      if (first_a || !level_rise[9]) begin
        level_max <= level_key_a;
      end
      if (level_rise[9]) begin
        level_step <= 6'd0;
      end else if (level_rise[8:0] > 9'd32) begin
        level_step <= 6'd32;
      end else begin
        level_step <= level_rise[5:0];
      end
      row_nan <= nan_a || (row_nan && !first_a);
    end
  end

  assign ref_q = $signed({1'b0, level_max}) - 10'sd137;

  // U_max from the key, then R, rounding up for a positive maximum
  // The window is U_max with its 16 fraction bits. Levels above 152 and the top
  // half of level 152 saturate U_max at 2^32 - 1.
  logic              negative;
  logic       [11:0] magnitude_key;
  logic        [8:0] level;
  logic       [20:0] product;
  logic        [8:0] right;
  logic              clamp;
  logic       [32:0] window;
  logic       [16:0] whole;
  logic              sticky;
  logic signed [17:0] reference;

  assign negative = !value_max[12];
  assign magnitude_key = negative ? ~value_max[11:0] : value_max[11:0];
  assign level = magnitude_key[11:3];
  assign product = {17'd0, 1'b1, magnitude_key[2:0]} * {4'd0, LOG2E};
  assign right = 9'd156 - level;
  assign clamp = level > 9'd152 || (level == 9'd152 && product[20]);
  assign window = right > 9'd36 ? 33'd0 : 33'({product, 16'd0} >> right[5:0]);

  always_comb begin
    if (clamp) begin
      whole = 17'h0FFFF;
      sticky = 1'b1;
    end else begin
      whole = window[32:16];
      sticky = window[15:0] != 16'd0;
    end
  end

  assign reference = negative ? -$signed({1'b0, whole}) : $signed({1'b0, whole}) + $signed({17'd0, sticky});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      first_c <= 1'b0;
      last_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
      first_c <= first_b;
      last_c <= last_b;
    end
  end

  always_ff @(posedge clk) begin
    ref_r <= reference;
  end

  // increase of R over the row's previous beat
  logic signed [17:0] previous_r;
  logic        [17:0] rise;

  assign rise = 18'(ref_r - previous_r);

  always_ff @(posedge clk) begin
    if (valid_c) begin
      previous_r <= ref_r;
    end
    ref_step <= rise > 18'd32 ? 6'd32 : rise[5:0];
  end

endmodule
