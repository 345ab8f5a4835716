// Row engine. Pass 1 reduces a row as it arrives and stores it in a row buffer,
// and pass 2 reads it back through the datapath as the top issues its beats.
// Every port has its register here. Pass-2 registers, ports included, run on a
// clock that is gated off in the cycles in which the registered stall is high.
module smu_engine
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 scan_en,
  // chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic           [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic           [3:0] scan_out,

  input  logic                 in_valid,
  input  logic           [3:0] in_tag,
  input  logic           [7:0] in_scale,
  input  logic   [8*LANES-1:0] in_data,

  input  logic  [32*LANES-1:0] gb_data,

  output logic                 st_valid,
  output logic           [1:0] st_kind,
  output logic                 st_nan,
  output logic          [31:0] st_sum,
  output logic          [31:0] st_sumsq,
  output logic           [9:0] st_ref,
  output logic           [7:0] st_blocks,
  input  logic          [33:0] st_factor,
  input  logic          [31:0] st_mean,

  input  logic                 ctl_start,
  input  logic                 ctl_issue,
  input  logic                 ctl_stall,

  output logic                 out_valid,
  output logic           [3:0] out_tag,
  output logic           [7:0] out_scale,
  output logic   [8*LANES-1:0] out_data,
  output logic                 out_sat,

  output logic                 spare_out
);

  assign scan_out = 4'd0;
  assign spare_out = 1'b0;

  // reset port register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input ports
  logic               beat_valid;
  logic         [3:0] beat_tag;
  logic         [7:0] beat_scale;
  logic [8*LANES-1:0] beat_data;
  logic               stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      stall <= ctl_stall;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= in_tag;
    beat_scale <= in_scale;
    beat_data <= in_data;
  end

  // pass-2 clock
  logic pass2_clk;

  smu_clock_gate u_pass2_gate (
    .clk     (clk),
    .en      (!stall),
    .test_en (scan_en),
    .gclk    (pass2_clk)
  );

  logic               start;
  logic               issue;
  logic        [33:0] factor;
  logic        [31:0] mean;
  logic [32*LANES-1:0] gamma_beta;

  always_ff @(posedge pass2_clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      issue <= 1'b0;
    end else begin
      start <= ctl_start;
      issue <= ctl_issue;
    end
  end

  always_ff @(posedge pass2_clk) begin
    factor <= st_factor;
    mean <= st_mean;
    gamma_beta <= gb_data;
  end

  // pass 1
  logic              valid_a;
  logic              first_a;
  logic              last_a;
  logic              sign_a [LANES];
  logic        [3:0] mant_a [LANES];
  logic signed [8:0] shift_a [LANES];
  logic              nan_a;
  logic       [12:0] value_key_a;
  logic        [8:0] level_key_a;

  smu_in_stage u_in_stage (
    .clk        (clk),
    .rst_n      (reset_n),
    .beat_valid (beat_valid),
    .beat_first (beat_tag[2]),
    .beat_last  (beat_tag[3]),
    .beat_scale (beat_scale),
    .beat_data  (beat_data),
    .valid      (valid_a),
    .first      (first_a),
    .last       (last_a),
    .sign       (sign_a),
    .mant       (mant_a),
    .shift      (shift_a),
    .nan        (nan_a),
    .value_key  (value_key_a),
    .level_key  (level_key_a)
  );

  logic               valid_b;
  logic               last_b;
  logic               row_nan;
  logic signed  [9:0] ref_q;
  logic         [8:0] ref_level;
  logic         [5:0] level_step;
  logic               valid_c;
  logic               first_c;
  logic               last_c;
  logic signed [18:0] ref_r;
  logic         [5:0] ref_step;

  smu_running_max u_running_max (
    .clk         (clk),
    .rst_n       (reset_n),
    .valid_a     (valid_a),
    .first_a     (first_a),
    .last_a      (last_a),
    .nan_a       (nan_a),
    .value_key_a (value_key_a),
    .level_key_a (level_key_a),
    .valid_b     (valid_b),
    .last_b      (last_b),
    .row_nan     (row_nan),
    .ref_q       (ref_q),
    .ref_level   (ref_level),
    .level_step  (level_step),
    .valid_c     (valid_c),
    .first_c     (first_c),
    .last_c      (last_c),
    .ref_r       (ref_r),
    .ref_step    (ref_step)
  );

  smu_p1_accum u_p1_accum (
    .clk        (clk),
    .rst_n      (reset_n),
    .sign_a     (sign_a),
    .mant_a     (mant_a),
    .shift_a    (shift_a),
    .ref_level  (ref_level),
    .level_step (level_step),
    .valid_c    (valid_c),
    .first_c    (first_c),
    .last_c     (last_c),
    .ref_r      (ref_r),
    .ref_step   (ref_step),
    .row_kind   (st_kind),
    .st_valid   (st_valid),
    .st_sum     (st_sum),
    .st_sumsq   (st_sumsq)
  );

  // sequencing and memories
  logic         [3:0] bank_ce;
  logic         [3:0] bank_we;
  logic         [7:0] bank_addr [4];
  logic        [63:0] bank_wdata;
  logic        [63:0] bank_rdata [4];
  logic               rf_wen;
  logic         [5:0] rf_waddr;
  logic        [63:0] rf_wdata;
  logic        [63:0] rf_wmask;
  logic               rf_ren;
  logic         [5:0] rf_raddr;
  logic        [63:0] rf_rdata;

  logic               p2_valid;
  logic         [3:0] p2_tag;
  logic               p2_block_first;
  logic         [7:0] p2_scale;
  logic [8*LANES-1:0] p2_data;
  logic signed [18:0] p2_ref_r;
  logic signed  [9:0] p2_ref_q;
  logic        [33:0] p2_factor;
  logic        [31:0] p2_mean;
  logic               p2_nan;

  smu_row_seq u_row_seq (
    .clk            (clk),
    .pass2_clk      (pass2_clk),
    .rst_n          (reset_n),
    .stall          (stall),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_scale     (beat_scale),
    .beat_data      (beat_data),
    .valid_b        (valid_b),
    .last_b         (last_b),
    .row_nan        (row_nan),
    .ref_q          (ref_q),
    .valid_c        (valid_c),
    .last_c         (last_c),
    .ref_r          (ref_r),
    .st_kind        (st_kind),
    .st_nan         (st_nan),
    .st_ref         (st_ref),
    .st_blocks      (st_blocks),
    .start          (start),
    .factor         (factor),
    .mean           (mean),
    .issue          (issue),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .rf_wen         (rf_wen),
    .rf_waddr       (rf_waddr),
    .rf_wdata       (rf_wdata),
    .rf_wmask       (rf_wmask),
    .rf_ren         (rf_ren),
    .rf_raddr       (rf_raddr),
    .rf_rdata       (rf_rdata),
    .p2_valid       (p2_valid),
    .p2_tag         (p2_tag),
    .p2_block_first (p2_block_first),
    .p2_scale       (p2_scale),
    .p2_data        (p2_data),
    .p2_ref_r       (p2_ref_r),
    .p2_ref_q       (p2_ref_q),
    .p2_factor      (p2_factor),
    .p2_mean        (p2_mean),
    .p2_nan         (p2_nan)
  );

  // row buffers, bank 2b + w[8] of buffer b
  for (genvar bank = 0; bank < 4; bank++) begin : g_row_bank
    smu_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  smu_rf_64x64 u_scales (
    .clk   (clk),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .wmask (rf_wmask),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  // pass 2
  logic               result_valid;
  logic         [3:0] result_tag;
  logic         [7:0] result_scale;
  logic [8*LANES-1:0] result_data;
  logic               result_sat;

  smu_p2_datapath u_p2_datapath (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_en        (scan_en),
    .stall          (stall),
    .in_valid       (p2_valid),
    .in_tag         (p2_tag),
    .in_block_first (p2_block_first),
    .in_scale       (p2_scale),
    .in_data        (p2_data),
    .in_ref_r       (p2_ref_r),
    .in_ref_q       (p2_ref_q),
    .in_factor      (p2_factor),
    .in_mean        (p2_mean),
    .in_nan         (p2_nan),
    .gb_data        (gamma_beta),
    .out_valid      (result_valid),
    .out_tag        (result_tag),
    .out_scale      (result_scale),
    .out_data       (result_data),
    .out_sat        (result_sat)
  );

  // output ports
  always_ff @(posedge pass2_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      out_valid <= result_valid;
      out_sat <= result_sat;
    end
  end

  always_ff @(posedge pass2_clk) begin
    out_tag <= result_tag;
    out_scale <= result_scale;
    out_data <= result_data;
  end

endmodule
