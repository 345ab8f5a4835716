// Gamma/beta store of four macros, written by load beats and read once per
// pass-2 engine beat. A word holds four columns and serves two engine beats,
// and each beat reads it again and keeps its own column pair, so that both
// take the same GB_PATH edges from the address register to the engines. The
// address register and the spine register to the engines run on the
// stall-gated clock. The capture register after the macros is never frozen,
// so a hold register keeps the pair that a frozen spine has not yet taken.
module smu_gb_store
  import smu_pkg::*;
(
  input  logic               clk,
  input  logic               logic_rst_n,
  input  logic               scan_en,
  input  logic               stall_q,

  input  logic               gb_issue,
  input  logic               gb_first,
  output logic               read_pending,

  input  logic               store_write,
  input  logic [9:0]         store_word,
  input  logic [GB_BITS-1:0] store_data,

  output logic [ENGINE_GB_BITS-1:0] gb_data
);

  logic               gclk;
  logic               run;

  logic [POSITION_BITS-1:0] read_beat;
  logic               [9:0] read_word;
  logic                     read;
  logic                     read_late;
  logic               [1:0] read_macro;
  logic                     read_pair;
  logic               [7:0] address;
  logic       [GB_BITS-1:0] macro_data [4];
  logic [ENGINE_GB_BITS-1:0] capture;
  logic [ENGINE_GB_BITS-1:0] hold;
  logic                     held;
  logic                     advanced;

  assign run = ~stall_q | ~logic_rst_n;

  smu_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // address register, one read per beat
  always_ff @(posedge gclk) begin
    if (!logic_rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= gb_issue;
  end

  always_ff @(posedge gclk) begin
    if (gb_issue)
      read_beat <= gb_first ? '0 : read_beat + POSITION_BITS'(1);
  end

  assign read_word = read_beat[POSITION_BITS-1:1];

  // Reads happen only at unfrozen edges. Loads never meet a read, because a
  // load waits until every earlier beat has read the store.
  assign read = read_pending & ~stall_q;
  assign address = store_write ? store_word[7:0] : read_word[7:0];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = store_write & (store_word[9:8] == 2'(m));
    assign read_here = read & (read_word[9:8] == 2'(m));

    smu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (address),
      .wdata (store_data),
      .rdata (macro_data[m])
    );
  end

  // capture, never frozen
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_late <= 1'b0;
      advanced <= 1'b0;
    end else begin
      read_late <= read;
      advanced <= ~stall_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_macro <= read_word[9:8];
      read_pair <= read_beat[0];
    end
  end

  // column pair of the beat
  always_ff @(posedge clk) begin
    if (read_late)
      capture <= macro_data[read_macro][ENGINE_GB_BITS*read_pair +: ENGINE_GB_BITS];
  end

  // The capture register moves on at the first frozen edge after an unfrozen
  // one, so we keep its old pair until the spine takes it.
  always_ff @(posedge clk) begin
    if (!logic_rst_n)
      held <= 1'b0;
    else if (!stall_q)
      held <= 1'b0;
    else if (advanced)
      held <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (stall_q && advanced)
      hold <= capture;
  end

  // spine to the engines
  always_ff @(posedge gclk) begin
    gb_data <= held ? hold : capture;
  end

endmodule
