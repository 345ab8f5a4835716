// Running maximum of a row and the references derived from it. The loop stage
// only compares and selects the beat's keys against the row's, and Q and its
// increase come straight out of it. The terms of U_max that depend on the key
// alone are formed beside the compare and kept with the maximum, so the stage
// after only shifts and rounds them into R = ceil(U_max / 2^16). The increase
// of R follows in the stage after that.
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
  output logic          [8:0] ref_level,
  output logic          [5:0] level_step,

  output logic                valid_c,
  output logic                first_c,
  output logic                last_c,
  output logic signed  [18:0] ref_r,

  output logic          [5:0] ref_step
);

  // round(log2(e) * 2^16)
  localparam logic [16:0] LOG2E = 17'd94548;

  // U_max from a key, ahead of the compare
  // The window of U_max with its 16 fraction bits is the product shifted right.
  // From the top half of level 152 up, U_max is 2^32 plus (key - 1024) times
  // 2^23, as the exponent unit forms it; key_rise is key - 512 modulo 2^11.
  logic        key_negative;
  logic [11:0] key_magnitude;
  logic  [8:0] key_level;
  logic [20:0] key_product;
  logic  [8:0] key_right;
  logic        key_clamp;
  logic [11:0] key_rise;

  assign key_negative = !value_key_a[12];
  assign key_magnitude = key_negative ? ~value_key_a[11:0] : value_key_a[11:0];
  assign key_level = key_magnitude[11:3];
  assign key_product = {17'd0, 1'b1, key_magnitude[2:0]} * {4'd0, LOG2E};
  assign key_right = 9'd156 - key_level;
  assign key_clamp = key_level > 9'd152 || (key_level == 9'd152 && key_product[20]);
  assign key_rise = key_magnitude + 12'd1536;

  // loop stage
  logic        first_b;
  logic [12:0] value_max;
  logic [20:0] max_product;
  logic  [5:0] max_right;
  logic        max_far;
  logic        max_clamp;
  logic [10:0] max_rise;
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
        max_product <= key_product;
        max_right <= key_right[5:0];
        max_far <= key_right > 9'd36;
        max_clamp <= key_clamp;
        max_rise <= key_rise[10:0];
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
  assign ref_level = level_max;

  // R, rounding up for a positive maximum
  logic              negative;
  logic       [32:0] window;
  logic       [17:0] whole;
  logic              sticky;
  logic signed [18:0] reference;

  assign negative = !value_max[12];
  assign window = max_far ? 33'd0 : 33'({max_product, 16'd0} >> max_right);

  always_comb begin
    if (max_clamp) begin
      whole = {max_rise, 7'd0};
      sticky = 1'b0;
    end else begin
      whole = {1'b0, window[32:16]};
      sticky = window[15:0] != 16'd0;
    end
  end

  // negation and rounding share one incrementer
  assign reference = $signed((negative ? {1'b1, ~whole} : {1'b0, whole}) + {18'd0, negative || sticky});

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
  logic signed [18:0] previous_r;
  logic        [18:0] rise;

  assign rise = 19'(ref_r - previous_r);

  always_ff @(posedge clk) begin
    if (valid_c) begin
      previous_r <= ref_r;
    end
    ref_step <= rise > 19'd32 ? 6'd32 : rise[5:0];
  end

endmodule
