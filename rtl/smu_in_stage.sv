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

  localparam int NODES = 2 * LANES - 1;

  logic              lane_sign [LANES];
  logic        [3:0] lane_mant [LANES];
  logic signed [8:0] lane_shift [LANES];
  logic       [12:0] lane_value [LANES];
  logic        [8:0] lane_level [LANES];
  logic  [LANES-1:0] lane_nan;
  logic       [12:0] value_tree [NODES];
  logic        [8:0] level_tree [NODES];

  // lane decode and keys
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        [3:0] decoded_mant;
    logic              zero;
    logic              nonzero;
    logic signed [8:0] mexp;
    logic        [2:0] below_lead;
    logic        [8:0] level;

    smu_elem_decode u_decode (
      .code  (beat_data[8*lane +: 8]),
      .scale (beat_scale),
      .sign  (lane_sign[lane]),
      .mant  (decoded_mant),
      .shift (lane_shift[lane]),
      .mexp  (mexp),
      .zero  (zero),
      .nan   (lane_nan[lane])
    );

    assign nonzero = !zero && !lane_nan[lane];
    assign lane_mant[lane] = lane_nan[lane] ? 4'd0 : decoded_mant;

    always_comb begin
      if (decoded_mant[3]) begin
        below_lead = decoded_mant[2:0];
      end else if (decoded_mant[2]) begin
        below_lead = {decoded_mant[1:0], 1'b0};
      end else if (decoded_mant[1]) begin
        below_lead = {decoded_mant[0], 2'b00};
      end else begin
        below_lead = 3'b000;
      end
    end

    assign level = nonzero ? 9'(mexp + 9'sd137) : 9'd0;
    assign lane_level[lane] = level;

    // negative values sort below zero, larger magnitudes further down
    always_comb begin
      if (!nonzero) begin
        lane_value[lane] = {1'b1, 12'd0};
      end else if (lane_sign[lane]) begin
        lane_value[lane] = {1'b0, ~{level, below_lead}};
      end else begin
        lane_value[lane] = {1'b1, level, below_lead};
      end
    end
  end

  // beat maximum, a tree over the lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      value_tree[LANES - 1 + lane] = lane_value[lane];
      level_tree[LANES - 1 + lane] = lane_level[lane];
    end
    for (int node = LANES - 2; node >= 0; node--) begin
      value_tree[node] = value_tree[2*node + 1] > value_tree[2*node + 2] ? value_tree[2*node + 1] : value_tree[2*node + 2];
      level_tree[node] = level_tree[2*node + 1] > level_tree[2*node + 2] ? level_tree[2*node + 1] : level_tree[2*node + 2];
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
    value_key <= value_tree[0];
    level_key <= level_tree[0];
  end

endmodule
