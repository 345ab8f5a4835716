// Writeback stream output. The engines' output slots come as two engine beats
// each, which are gathered into one beat and queued in a skid FIFO ahead of the
// wb_valid and wb_data registers. The FIFO raises the registered stall when it
// is near full, and the gather and merge registers and the push are frozen in
// the cycles in which pass 2 is frozen.
module smu_wb_port
  import smu_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_rst_n,
  input  logic                  logic_rst_n,
  input  logic                  scan_en,

  input  logic                  out_valid,
  input  logic [15:0]           out_tag,
  input  logic [31:0]           out_scale,
  input  logic [4*ENGINE_DATA_BITS-1:0] out_data,
  input  logic [3:0]            out_sat,

  output logic                  wb_valid,
  input  logic                  wb_ready,
  output logic [BEAT_BITS-1:0]  wb_data,

  output logic                  stall,
  output logic                  stall_q,
  output logic                  group_done,
  output logic [2:0]            sat_count
);

  // The FIFO is bypassed while the output register can take the beat, so with
  // wb_ready high it stays empty. The stall rises with the first beat queued,
  // and one more beat can arrive before pass 2 freezes.
  localparam int DEPTH = 2;
  localparam int STALL_LEVEL = 1;
  localparam int LAST_BIT = SLOT_DATA_BITS + 11;

  logic                 gclk;
  logic                 run;

  logic                 half;
  logic [4*ENGINE_DATA_BITS-1:0] first_data;
  logic [3:0]           first_mark;
  logic [3:0]           first_sat;
  logic                 merged_valid;
  logic [BEAT_BITS-1:0] merged;
  logic [3:0]           merged_sat;
  logic [2:0]           saturated;
  logic                 push;
  logic                 empty;

  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic                 write_ptr;
  logic                 read_ptr;
  logic [1:0]           count;

  assign run = ~stall_q | ~logic_rst_n;

  smu_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // gather and merge, frozen with pass 2
  // Every row is an even number of engine beats, so the halves alternate.
  // The first half brings the row's first mark and a block's saturation, the
  // second its last mark, and both the same scale and kind.
  always_ff @(posedge gclk) begin
    if (!logic_rst_n) begin
      half <= 1'b0;
      merged_valid <= 1'b0;
    end else begin
      if (out_valid)
        half <= ~half;
      merged_valid <= out_valid & half;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_valid && !half) begin
      first_data <= out_data;
      for (int slot = 0; slot < 4; slot++)
        first_mark[slot] <= out_tag[4*slot + 2];
      first_sat <= out_sat;
    end
  end

  always_ff @(posedge gclk) begin
    merged_sat <= first_sat | out_sat;
    for (int slot = 0; slot < 4; slot++)
      merged[SLOT_BITS*slot +: SLOT_BITS] <= {out_tag[4*slot + 3], first_mark[slot], out_tag[4*slot +: 2],
                                              out_scale[8*slot +: 8],
                                              out_data[ENGINE_DATA_BITS*slot +: ENGINE_DATA_BITS],
                                              first_data[ENGINE_DATA_BITS*slot +: ENGINE_DATA_BITS]};
  end

  assign push = merged_valid & ~stall_q;

  // Skid FIFO
  // Every push writes the slot under the write pointer, which is free even
  // when the beat bypasses the FIFO. This keeps wb_ready off the entries, so
  // that it drives only the port registers and the pointers.
  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= merged;
  end

  // Next state for both values of wb_ready, which selects last because it
  // arrives late from the pin.
  logic                 advance [2];
  logic                 pull [2];
  logic                 queue [2];
  logic [1:0]           count_next [2];
  logic                 write_ptr_next [2];
  logic                 read_ptr_next [2];
  logic                 stall_next [2];
  logic                 valid_next [2];
  logic [BEAT_BITS-1:0] data_next [2];
  logic [BEAT_BITS-1:0] head;

  assign empty = (count == '0);
  assign head = empty ? merged : entry[read_ptr];

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      advance[ready] = port_rst_n & (~wb_valid | ready[0]);
      pull[ready] = advance[ready] & ~empty;
      queue[ready] = push & ~(advance[ready] & empty);
      count_next[ready] = count + 2'(queue[ready]) - 2'(pull[ready]);
      write_ptr_next[ready] = write_ptr ^ queue[ready];
      read_ptr_next[ready] = read_ptr ^ pull[ready];
      stall_next[ready] = count_next[ready] >= 2'(STALL_LEVEL);
      valid_next[ready] = advance[ready] ? ~empty | push : wb_valid;
      data_next[ready] = advance[ready] ? head : wb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      stall <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next[wb_ready];
      read_ptr <= read_ptr_next[wb_ready];
      count <= count_next[wb_ready];
      stall <= stall_next[wb_ready];
      stall_q <= stall;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      wb_valid <= 1'b0;
    else
      wb_valid <= valid_next[wb_ready];
  end

  always_ff @(posedge clk) begin
    wb_data <= data_next[wb_ready];
  end

  // counters for the register block
  assign saturated = 3'(merged_sat[0]) + 3'(merged_sat[1]) + 3'(merged_sat[2]) + 3'(merged_sat[3]);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      group_done <= 1'b0;
      sat_count <= '0;
    end else begin
      group_done <= wb_valid & wb_ready & wb_data[LAST_BIT];
      sat_count <= push ? saturated : '0;
    end
  end

endmodule
