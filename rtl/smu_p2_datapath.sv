// Pass-2 datapath of a row engine. Each beat runs eleven stages through the
// lanes and then the block requantizer, carrying its tag, NaN flag and the row
// constants that later stages need. Gamma and beta are taken from gb_data six
// edges after the beat enters, at the gamma multiply. Every register is frozen
// while stall is high, and kind- and valid-qualified clock gates keep idle
// stages still.
module smu_p2_datapath (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        stall,

  input  logic                        in_valid,
  input  logic                  [3:0] in_tag,
  input  logic                        in_block_first,
  input  logic                  [7:0] in_scale,
  input  logic [8*smu_pkg::LANES-1:0] in_data,
  input  logic signed          [18:0] in_ref_r,
  input  logic signed           [9:0] in_ref_q,
  input  logic                 [33:0] in_factor,
  input  logic                 [31:0] in_mean,
  input  logic                        in_nan,

  input  logic [32*smu_pkg::LANES-1:0] gb_data,

  output logic                        out_valid,
  output logic                  [3:0] out_tag,
  output logic                  [7:0] out_scale,
  output logic [8*smu_pkg::LANES-1:0] out_data,
  output logic                        out_sat
);

  import smu_pkg::*;

  // Stage n register holds the beat n edges after it was on the inputs. The
  // gamma multiply reads gb_data from stage 6 and its result enters stage 7.
  localparam int STAGES = 11;
  localparam int GAMMA_STAGE = GB_LAG - B_TO_C;

  // beat control
  logic clk_control;

  smu_clock_gate u_gate_control (
    .clk     (clk),
    .en      (!stall || !rst_n),
    .test_en (test_en),
    .gclk    (clk_control)
  );

  logic [STAGES:0] valid_q;

  assign valid_q[0] = in_valid;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      valid_q[STAGES:1] <= '0;
    end else begin
      valid_q[STAGES:1] <= valid_q[STAGES-1:0];
    end
  end

  logic [STAGES:1] clk_stage;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    smu_clock_gate u_gate (
      .clk     (clk),
      .en      (!stall && valid_q[stage-1]),
      .test_en (test_en),
      .gclk    (clk_stage[stage])
    );
  end

  logic [3:0] tag_q [1:STAGES];
  logic       block_first_q [1:STAGES];
  logic       nan_q [1:STAGES];
  logic       gb_nan;

  always_ff @(posedge clk_control) begin
    tag_q[1] <= in_tag;
    block_first_q[1] <= in_block_first;
    nan_q[1] <= in_nan && in_tag[1:0] != KIND_EMPTY;
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
      block_first_q[stage] <= block_first_q[stage-1];
      nan_q[stage] <= nan_q[stage-1];
    end
    nan_q[GAMMA_STAGE+1] <= nan_q[GAMMA_STAGE] || gb_nan;
  end

  // kind-qualified clocks
  logic softmax_busy;
  logic norm_align;
  logic norm_center;

  assign softmax_busy = (valid_q[1] && tag_q[1][1:0] == KIND_SOFTMAX)
                     || (valid_q[2] && tag_q[2][1:0] == KIND_SOFTMAX);
  assign norm_align = valid_q[1] && tag_q[1][1];
  assign norm_center = valid_q[2] && tag_q[2][1];

  logic clk_exp;
  logic clk_align;
  logic clk_center;

  smu_clock_gate u_gate_exp (
    .clk     (clk),
    .en      (!stall && softmax_busy),
    .test_en (test_en),
    .gclk    (clk_exp)
  );

  smu_clock_gate u_gate_align (
    .clk     (clk),
    .en      (!stall && norm_align),
    .test_en (test_en),
    .gclk    (clk_align)
  );

  smu_clock_gate u_gate_center (
    .clk     (clk),
    .en      (!stall && norm_center),
    .test_en (test_en),
    .gclk    (clk_center)
  );

  // row constants, kept until their stage
  logic signed [18:0] ref_r_1;
  logic signed  [9:0] ref_q_1;
  logic signed [20:0] mean_1;
  logic signed [20:0] mean_2;
  logic        [33:0] factor_1;
  logic        [33:0] factor_2;
  logic        [33:0] factor_3;
  logic signed  [9:0] factor_exp_4;

  always_ff @(posedge clk_stage[1]) begin
    ref_r_1 <= in_ref_r;
    ref_q_1 <= in_ref_q;
    mean_1 <= 21'(in_mean);
    factor_1 <= in_factor;
  end

  always_ff @(posedge clk_align) begin
    mean_2 <= mean_1;
  end

  always_ff @(posedge clk_stage[2]) begin
    factor_2 <= factor_1;
  end

  always_ff @(posedge clk_stage[3]) begin
    factor_3 <= factor_2;
  end

  always_ff @(posedge clk_stage[4]) begin
    factor_exp_4 <= factor_3[33:24];
  end

  // lanes
  logic [LANES-1:0]    lane_gb_nan;
  logic [17*LANES-1:0] lane_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    smu_p2_lane u_lane (
      .clk_decode         (clk_stage[1]),
      .clk_exp            (clk_exp),
      .clk_align          (clk_align),
      .clk_center         (clk_center),
      .clk_kind           (clk_stage[3]),
      .clk_select         (clk_stage[4]),
      .clk_product        (clk_stage[5]),
      .clk_scaled         (clk_stage[6]),
      .clk_gamma          (clk_stage[7]),
      .clk_normal         (clk_stage[8]),
      .clk_order          (clk_stage[9]),
      .clk_sum            (clk_stage[10]),
      .clk_value          (clk_stage[11]),
      .code               (in_data[8*lane +: 8]),
      .scale              (in_scale),
      .decode_ref_r       (ref_r_1),
      .decode_ref_q       (ref_q_1),
      .align_mean         (mean_2),
      .align_rms          (tag_q[2][0]),
      .kind               (tag_q[2][1:0]),
      .center_factor      (factor_3[23:0]),
      .operand_factor_exp (factor_exp_4),
      .product_kind       (tag_q[GAMMA_STAGE-1][1:0]),
      .gamma_beta         (gb_data[32*lane +: 32]),
      .gb_nan             (lane_gb_nan[lane]),
      .value              (lane_value[17*lane +: 17])
    );
  end

  assign gb_nan = lane_gb_nan != '0;

  // requantizer
  smu_requant u_requant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .stall          (stall),
    .in_valid       (valid_q[STAGES]),
    .in_block_first (block_first_q[STAGES]),
    .in_tag         (tag_q[STAGES]),
    .in_nan         (nan_q[STAGES]),
    .in_value       (lane_value),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .out_scale      (out_scale),
    .out_data       (out_data),
    .out_sat        (out_sat)
  );

endmodule
