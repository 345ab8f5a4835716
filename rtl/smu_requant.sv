// Block requantizer. Values enter a two-bank block buffer one beat at a time
// while the block maximum is reduced across the lanes and beats. After a block's
// last beat the maximum is registered, the E8M0 scale is formed from it in a
// stage of its own, and the block's beats are then rounded and emitted from the
// buffer while the next block fills the other bank.
module smu_requant (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     stall,

  input  logic                     in_valid,
  input  logic                     in_block_first,
  input  logic               [3:0] in_tag,
  input  logic                     in_nan,
  input  logic  [17*smu_pkg::LANES-1:0] in_value,

  output logic                     out_valid,
  output logic               [3:0] out_tag,
  output logic               [7:0] out_scale,
  output logic [8*smu_pkg::LANES-1:0] out_data,
  output logic                     out_sat
);

  import smu_pkg::*;

  localparam int SLOTS = BEATS_PER_BLOCK;
  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int LEVELS = $clog2(LANES);

  // clocks
  logic clk_control;
  logic clk_beat;

  smu_clock_gate u_gate_control (
    .clk     (clk),
    .en      (!stall || !rst_n),
    .test_en (test_en),
    .gclk    (clk_control)
  );

  smu_clock_gate u_gate_beat (
    .clk     (clk),
    .en      (!stall && in_valid),
    .test_en (test_en),
    .gclk    (clk_beat)
  );

  // write position
  logic                 write_bank_q;
  logic [INDEX_BITS-1:0] write_slot_q;
  logic                 write_bank;
  logic [INDEX_BITS-1:0] write_slot;

  assign write_bank = in_block_first ? !write_bank_q : write_bank_q;
  assign write_slot = in_block_first ? '0 : write_slot_q + 1'b1;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      write_bank_q <= 1'b0;
      write_slot_q <= '0;
    end else if (in_valid) begin
      write_bank_q <= write_bank;
      write_slot_q <= write_slot;
    end
  end

  // block buffer, one gated clock per slot
  logic [2*SLOTS*17*LANES-1:0] stored;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                clk_slot;
      logic [17*LANES-1:0] slot_value;

      smu_clock_gate u_gate_slot (
        .clk     (clk),
        .en      (!stall && in_valid && write_bank == 1'(bank) && write_slot == INDEX_BITS'(slot)),
        .test_en (test_en),
        .gclk    (clk_slot)
      );

      always_ff @(posedge clk_slot) begin
        slot_value <= in_value;
      end

      assign stored[17*LANES*(SLOTS*bank+slot) +: 17*LANES] = slot_value;
    end
  end

  // beat maximum over the lanes, ordered by exponent, top bits and sticky
  logic [15:0] lane_key [LANES];
  logic        lane_ovf [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane] = {!in_value[17*lane+15], in_value[17*lane +: 15]};
      lane_ovf[lane] = in_value[17*lane+2 +: 3] == 3'b111 || (in_value[17*lane+2 +: 3] == 3'b110 && in_value[17*lane+1] && in_value[17*lane]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (LANES >> level); node++) begin
        if (lane_key[2*node] >= lane_key[2*node+1]) begin
          lane_key[node] = lane_key[2*node];
          lane_ovf[node] = lane_ovf[2*node];
        end else begin
          lane_key[node] = lane_key[2*node+1];
          lane_ovf[node] = lane_ovf[2*node+1];
        end
      end
    end
  end

  logic [15:0] beat_key_q;
  logic        beat_ovf_q;

  always_ff @(posedge clk_beat) begin
    beat_key_q <= lane_key[0];
    beat_ovf_q <= lane_ovf[0];
  end

  logic                 beat_valid_q;
  logic                 beat_nan_q;
  logic [3:0]           beat_tag_q;
  logic                 beat_bank_q;
  logic [INDEX_BITS-1:0] beat_slot_q;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk_beat) begin
    beat_nan_q <= in_nan;
    beat_tag_q <= in_tag;
    beat_bank_q <= write_bank;
    beat_slot_q <= write_slot;
  end

  // running maximum over the block
  logic        block_start;
  logic        block_end;
  logic [15:0] running_key_q;
  logic        running_ovf_q;
  logic        running_nan_q;
  logic        running_first_q;
  logic [15:0] next_key;
  logic        next_ovf;
  logic        next_nan;

  assign block_start = beat_slot_q == '0;
  assign block_end = beat_slot_q == INDEX_BITS'(SLOTS - 1);

  always_comb begin
    if (block_start || beat_key_q > running_key_q) begin
      next_key = beat_key_q;
      next_ovf = beat_ovf_q;
    end else begin
      next_key = running_key_q;
      next_ovf = running_ovf_q;
    end
  end

  assign next_nan = beat_nan_q || (!block_start && running_nan_q);

  logic clk_running;

  smu_clock_gate u_gate_running (
    .clk     (clk),
    .en      (!stall && beat_valid_q),
    .test_en (test_en),
    .gclk    (clk_running)
  );

  always_ff @(posedge clk_running) begin
    running_key_q <= next_key;
    running_ovf_q <= next_ovf;
    running_nan_q <= next_nan;
    if (block_start) begin
      running_first_q <= beat_tag_q[2];
    end
  end

  // registered block maximum
  logic               block_valid_q;
  logic signed [10:0] next_exp;
  logic signed [11:0] block_max_q;
  logic               block_ovf_q;
  logic               block_nan_q;
  logic         [3:0] block_tag_q;
  logic               block_bank_q;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      block_valid_q <= 1'b0;
    end else begin
      block_valid_q <= beat_valid_q && block_end;
    end
  end

  logic clk_block;

  smu_clock_gate u_gate_block (
    .clk     (clk),
    .en      (!stall && beat_valid_q && block_end),
    .test_en (test_en),
    .gclk    (clk_block)
  );

  // The maximum is held biased to the scale (e_max - 8 + 127) so that the
  // scale stage below is only a clamp.
  assign next_exp = {!next_key[15], next_key[14:5]};

  always_ff @(posedge clk_block) begin
    block_max_q <= 12'(next_exp) + 12'sd119;
    block_ovf_q <= next_ovf;
    block_nan_q <= next_nan;
    block_tag_q <= {beat_tag_q[3], running_first_q, beat_tag_q[1:0]};
    block_bank_q <= beat_bank_q;
  end

  // Scale stage. It holds only the clamp so that a carry-in of the overflow
  // bit can be added here later without touching the rounding.
  logic         [7:0] block_scale_q;
  logic               block_sat_q;
  logic               emit_nan_q;
  logic         [3:0] emit_tag_q;
  logic               emit_bank_q;

  logic clk_scale;

  smu_clock_gate u_gate_scale (
    .clk     (clk),
    .en      (!stall && block_valid_q),
    .test_en (test_en),
    .gclk    (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    if (block_max_q < 0) begin
      block_scale_q <= 8'd0;
    end else if (block_max_q > 12'sd254) begin
      block_scale_q <= 8'd254;
    end else begin
      block_scale_q <= block_max_q[7:0];
    end
  end

  // Saturated when the maximum lies above the clamped range or rounds past 448
  always_ff @(posedge clk_scale) begin
    block_sat_q <= !block_nan_q && (block_max_q > 12'sd254 || (block_max_q >= 0 && block_ovf_q));
    emit_nan_q <= block_nan_q;
    emit_tag_q <= block_tag_q;
    emit_bank_q <= block_bank_q;
  end

  // emission
  logic                 emit_active_q;
  logic [INDEX_BITS-1:0] emit_slot_q;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      emit_active_q <= 1'b0;
      emit_slot_q <= '0;
    end else if (block_valid_q) begin
      emit_active_q <= 1'b1;
      emit_slot_q <= '0;
    end else if (emit_active_q) begin
      emit_active_q <= emit_slot_q != INDEX_BITS'(SLOTS - 1);
      emit_slot_q <= emit_slot_q + 1'b1;
    end
  end

  logic [17*LANES-1:0] emit_values;
  logic [8*LANES-1:0]  emit_codes;

  assign emit_values = stored[17*LANES*{emit_bank_q, emit_slot_q} +: 17*LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    smu_requant_round u_round (
      .scale (block_scale_q),
      .value (emit_values[17*lane +: 17]),
      .code  (emit_codes[8*lane +: 8])
    );
  end

  // output register
  logic emit_first;
  logic emit_last;

  assign emit_first = emit_slot_q == '0;
  assign emit_last = emit_slot_q == INDEX_BITS'(SLOTS - 1);

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sat <= 1'b0;
    end else begin
      out_valid <= emit_active_q;
      out_sat <= emit_active_q && emit_first && block_sat_q;
    end
  end

  logic clk_out;

  smu_clock_gate u_gate_out (
    .clk     (clk),
    .en      (!stall && emit_active_q),
    .test_en (test_en),
    .gclk    (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_tag <= {emit_tag_q[3] && emit_last, emit_tag_q[2] && emit_first, emit_tag_q[1:0]};
    out_scale <= emit_nan_q ? 8'hFF : block_scale_q;
    out_data <= emit_nan_q ? {LANES{8'h7F}} : emit_codes;
  end

endmodule
