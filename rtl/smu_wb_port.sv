// Writeback stream output. The engines' output slots are merged into one beat
// and queued in a skid FIFO ahead of the wb_valid and wb_data registers. The
// FIFO raises the registered stall when it is near full, and the merge
// register and the push are frozen in the cycles in which pass 2 is frozen.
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
  input  logic [4*8*LANES-1:0]  out_data,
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
  localparam int ELEMENT_BITS = 8 * LANES;
  localparam int LAST_BIT = ELEMENT_BITS + 11;

  logic                 gclk;
  logic                 run;

  logic                 merged_valid;
  logic [BEAT_BITS-1:0] merged;
  logic [3:0]           merged_sat;
  logic [2:0]           saturated;
  logic                 push;
  logic                 advance;
  logic                 empty;
  logic                 queue;
  logic                 pull;

  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic                 write_ptr;
  logic                 read_ptr;
  logic [1:0]           count;
  logic [1:0]           count_next;

  assign run = ~stall_q | ~logic_rst_n;

  smu_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // merge, frozen with pass 2
  always_ff @(posedge gclk) begin
    if (!logic_rst_n)
      merged_valid <= 1'b0;
    else
      merged_valid <= out_valid;
  end

  always_ff @(posedge gclk) begin
    merged_sat <= out_sat;
    for (int slot = 0; slot < 4; slot++)
      merged[SLOT_BITS*slot +: SLOT_BITS] <= {out_tag[4*slot +: 4], out_scale[8*slot +: 8], out_data[ELEMENT_BITS*slot +: ELEMENT_BITS]};
  end

  assign push = merged_valid & ~stall_q;

  // skid FIFO
  assign advance = port_rst_n & (~wb_valid | wb_ready);
  assign empty = (count == '0);
  assign pull = advance & ~empty;
  assign queue = push & ~(advance & empty);
  assign count_next = count + 2'(queue) - 2'(pull);

  always_ff @(posedge clk) begin
    if (queue)
      entry[write_ptr] <= merged;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      stall <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      if (queue)
        write_ptr <= ~write_ptr;
      if (pull)
        read_ptr <= ~read_ptr;
      count <= count_next;
      stall <= (count_next >= 2'(STALL_LEVEL));
      stall_q <= stall;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      wb_valid <= 1'b0;
    else if (advance)
      wb_valid <= ~empty | push;
  end

  always_ff @(posedge clk) begin
    if (advance)
      wb_data <= empty ? merged : entry[read_ptr];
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
