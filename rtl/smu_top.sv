// Top level of the unit: the drain port and distributor feed four row engines
// in lockstep, half a slot per engine beat. The pass-2 controller and the
// shared unit turn each group's statistics into factors, and the writeback
// port gathers the engines' half slots back into stream beats. The register
// block sits on reg_clk behind a handshake crossing.
module smu_top
  import smu_pkg::*;
(
  input  logic                 clk,
  // rst_n also enters the reg_clk domain as data, through a plain
  // synchronizer, besides resetting the core's reset synchronizer.
  // verilator lint_off SYNCASYNCNET
  input  logic                 rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic                 drn_valid,
  output logic                 drn_ready,
  input  logic [BEAT_BITS-1:0] drn_data,

  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [BEAT_BITS-1:0] wb_data,

  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 scan_en,
  // The top's own chains are stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]          scan_out
);

  // resets
  logic port_rst_n;
  logic logic_rst_n;
  logic engine_rst_n;
  logic register_rst_n;

  // drain and distributor
  logic                   head_valid;
  logic [BEAT_BITS-1:0]   head_data;
  logic                   head_pop;
  logic [3:0]             in_valid;
  logic [15:0]            in_tag;
  logic [31:0]            in_scale;
  logic [4*ENGINE_DATA_BITS-1:0] in_data;
  logic                   row_done;
  logic [COUNT_BITS-1:0]  row_beats;
  logic                   store_write;
  logic [9:0]             store_word;
  logic [GB_BITS-1:0]     store_data;
  logic                   load_dropped;

  // pass 2 and the shared unit
  logic                   buffer_release;
  logic                   release_buffer;
  logic [2*COUNT_BITS-1:0] issues_taken;
  logic                   issue_pending;
  logic                   read_pending;
  logic                   gb_issue;
  logic                   gb_first;
  logic [ENGINE_GB_BITS-1:0] gb_data;
  logic                   ctl_start;
  logic                   ctl_issue;
  logic                   stall;
  logic                   stall_q;
  logic                   shared_start;
  logic                   shared_done;
  logic [7:0]             shared_kind;
  logic [3:0]             shared_nan;
  logic [127:0]           shared_sum;
  logic [127:0]           shared_sumsq;
  logic [39:0]            shared_ref;
  logic [31:0]            shared_blocks;
  logic [135:0]           factor;
  logic [127:0]           mean;
  logic [31:0]            epsilon;

  // engine outputs
  // Engine 0 is the strobe for statistics and output slots, since the
  // engines run in lockstep. spare_out is reserved for the B stepping.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]             st_valid;
  logic [3:0]             out_valid;
  logic [3:0]             spare_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]             st_kind;
  logic [3:0]             st_nan;
  logic [127:0]           st_sum;
  logic [127:0]           st_sumsq;
  logic [39:0]            st_ref;
  logic [31:0]            st_blocks;
  logic [15:0]            out_tag;
  logic [31:0]            out_scale;
  logic [4*ENGINE_DATA_BITS-1:0] out_data;
  logic [3:0]             out_sat;

  // writeback and registers
  logic                   group_done;
  logic [2:0]             sat_count;

  smu_reset_ctrl u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .logic_rst_n    (logic_rst_n),
    .engine_rst_n   (engine_rst_n),
    .register_rst_n (register_rst_n)
  );

  smu_drain_port u_drain (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .drn_data    (drn_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  smu_distributor u_distributor (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .buffer_release (buffer_release),
    .release_buffer (release_buffer),
    .issues_taken   (issues_taken),
    .issue_pending  (issue_pending),
    .read_pending   (read_pending),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_scale       (in_scale),
    .in_data        (in_data),
    .row_done       (row_done),
    .row_beats      (row_beats),
    .store_write    (store_write),
    .store_word     (store_word),
    .store_data     (store_data),
    .load_dropped   (load_dropped)
  );

  smu_gb_store u_gb_store (
    .clk          (clk),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .gb_issue     (gb_issue),
    .gb_first     (gb_first),
    .read_pending (read_pending),
    .store_write  (store_write),
    .store_word   (store_word),
    .store_data   (store_data),
    .gb_data      (gb_data)
  );

  smu_p2_ctrl u_p2_ctrl (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .scan_en        (scan_en),
    .stall_q        (stall_q),
    .row_done       (row_done),
    .row_beats      (row_beats),
    .st_valid       (st_valid[0]),
    .st_kind        (st_kind),
    .st_nan         (st_nan),
    .st_sum         (st_sum),
    .st_sumsq       (st_sumsq),
    .st_ref         (st_ref),
    .st_blocks      (st_blocks),
    .shared_start   (shared_start),
    .shared_kind    (shared_kind),
    .shared_nan     (shared_nan),
    .shared_sum     (shared_sum),
    .shared_sumsq   (shared_sumsq),
    .shared_ref     (shared_ref),
    .shared_blocks  (shared_blocks),
    .shared_done    (shared_done),
    .ctl_start      (ctl_start),
    .ctl_issue      (ctl_issue),
    .buffer_release (buffer_release),
    .release_buffer (release_buffer),
    .issues_taken   (issues_taken),
    .gb_issue       (gb_issue),
    .gb_first       (gb_first),
    .issue_pending  (issue_pending)
  );

  smu_shared_unit u_shared (
    .clk     (clk),
    .rst_n   (logic_rst_n),
    .start   (shared_start),
    .kind    (shared_kind),
    .nan     (shared_nan),
    .sum     (shared_sum),
    .sumsq   (shared_sumsq),
    .ref_q   (shared_ref),
    .blocks  (shared_blocks),
    .epsilon (epsilon),
    .done    (shared_done),
    .factor  (factor),
    .mean    (mean)
  );

  smu_engine u_engine0 (
    .clk       (clk),
    .rst_n     (engine_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .in_valid  (in_valid[0]),
    .in_tag    (in_tag[0+:4]),
    .in_scale  (in_scale[0+:8]),
    .in_data   (in_data[0*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .gb_data   (gb_data),
    .st_valid  (st_valid[0]),
    .st_kind   (st_kind[0+:2]),
    .st_nan    (st_nan[0]),
    .st_sum    (st_sum[0+:32]),
    .st_sumsq  (st_sumsq[0+:32]),
    .st_ref    (st_ref[0+:10]),
    .st_blocks (st_blocks[0+:8]),
    .st_factor (factor[0+:34]),
    .st_mean   (mean[0+:32]),
    .ctl_start (ctl_start),
    .ctl_issue (ctl_issue),
    .ctl_stall (stall),
    .out_valid (out_valid[0]),
    .out_tag   (out_tag[0+:4]),
    .out_scale (out_scale[0+:8]),
    .out_data  (out_data[0*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .out_sat   (out_sat[0]),
    .spare_out (spare_out[0])
  );

  smu_engine u_engine1 (
    .clk       (clk),
    .rst_n     (engine_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .in_valid  (in_valid[1]),
    .in_tag    (in_tag[4+:4]),
    .in_scale  (in_scale[8+:8]),
    .in_data   (in_data[1*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .gb_data   (gb_data),
    .st_valid  (st_valid[1]),
    .st_kind   (st_kind[2+:2]),
    .st_nan    (st_nan[1]),
    .st_sum    (st_sum[32+:32]),
    .st_sumsq  (st_sumsq[32+:32]),
    .st_ref    (st_ref[10+:10]),
    .st_blocks (st_blocks[8+:8]),
    .st_factor (factor[34+:34]),
    .st_mean   (mean[32+:32]),
    .ctl_start (ctl_start),
    .ctl_issue (ctl_issue),
    .ctl_stall (stall),
    .out_valid (out_valid[1]),
    .out_tag   (out_tag[4+:4]),
    .out_scale (out_scale[8+:8]),
    .out_data  (out_data[1*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .out_sat   (out_sat[1]),
    .spare_out (spare_out[1])
  );

  smu_engine u_engine2 (
    .clk       (clk),
    .rst_n     (engine_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .in_valid  (in_valid[2]),
    .in_tag    (in_tag[8+:4]),
    .in_scale  (in_scale[16+:8]),
    .in_data   (in_data[2*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .gb_data   (gb_data),
    .st_valid  (st_valid[2]),
    .st_kind   (st_kind[4+:2]),
    .st_nan    (st_nan[2]),
    .st_sum    (st_sum[64+:32]),
    .st_sumsq  (st_sumsq[64+:32]),
    .st_ref    (st_ref[20+:10]),
    .st_blocks (st_blocks[16+:8]),
    .st_factor (factor[68+:34]),
    .st_mean   (mean[64+:32]),
    .ctl_start (ctl_start),
    .ctl_issue (ctl_issue),
    .ctl_stall (stall),
    .out_valid (out_valid[2]),
    .out_tag   (out_tag[8+:4]),
    .out_scale (out_scale[16+:8]),
    .out_data  (out_data[2*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .out_sat   (out_sat[2]),
    .spare_out (spare_out[2])
  );

  smu_engine u_engine3 (
    .clk       (clk),
    .rst_n     (engine_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .in_valid  (in_valid[3]),
    .in_tag    (in_tag[12+:4]),
    .in_scale  (in_scale[24+:8]),
    .in_data   (in_data[3*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .gb_data   (gb_data),
    .st_valid  (st_valid[3]),
    .st_kind   (st_kind[6+:2]),
    .st_nan    (st_nan[3]),
    .st_sum    (st_sum[96+:32]),
    .st_sumsq  (st_sumsq[96+:32]),
    .st_ref    (st_ref[30+:10]),
    .st_blocks (st_blocks[24+:8]),
    .st_factor (factor[102+:34]),
    .st_mean   (mean[96+:32]),
    .ctl_start (ctl_start),
    .ctl_issue (ctl_issue),
    .ctl_stall (stall),
    .out_valid (out_valid[3]),
    .out_tag   (out_tag[12+:4]),
    .out_scale (out_scale[24+:8]),
    .out_data  (out_data[3*ENGINE_DATA_BITS+:ENGINE_DATA_BITS]),
    .out_sat   (out_sat[3]),
    .spare_out (spare_out[3])
  );

  assign scan_out[19:16] = '0;

  smu_wb_port u_wb (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[0]),
    .out_tag     (out_tag),
    .out_scale   (out_scale),
    .out_data    (out_data),
    .out_sat     (out_sat),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .stall       (stall),
    .stall_q     (stall_q),
    .group_done  (group_done),
    .sat_count   (sat_count)
  );

  smu_reg_block u_regs (
    .clk            (clk),
    .register_rst_n (register_rst_n),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .load_dropped   (load_dropped),
    .sat_count      (sat_count),
    .group_done     (group_done),
    .epsilon        (epsilon)
  );

endmodule
