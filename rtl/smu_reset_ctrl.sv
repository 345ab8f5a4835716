// Core reset sequencing. When rst_n is asserted the port registers are reset
// one edge ahead of the logic behind them, and the clk side of the register
// block only at the 20th edge, once the reg_clk side has closed its port. On
// release everything but the ports leaves reset together, two cycles before
// the ports open.
module smu_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic logic_rst_n,
  output logic engine_rst_n,
  output logic register_rst_n
);

  // edges from the assertion to the register block's reset, less the two
  // registers ahead of it
  localparam int REGISTER_DELAY = 18;

  logic                      sync_n;
  logic                      core_n;
  logic                      pending;
  logic [REGISTER_DELAY-1:0] elapsed_n;
  logic                      stage1_n;
  logic                      stage2_n;
  logic                      stage3_n;

  smu_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (sync_n)
  );

  // These flops carry the reset itself and need none of their own.
  // elapsed_n[k] is low once the core has been in reset for k + 1 edges in a
  // row. A pulse shorter than that is stretched by pending, so the register
  // block is reset on every assertion and never after the rest is released.
  assign core_n = sync_n & ~pending;

  always_ff @(posedge clk) begin
    elapsed_n[0] <= core_n;
    for (int k = 1; k < REGISTER_DELAY; k++)
      elapsed_n[k] <= elapsed_n[k-1] | core_n;
    pending <= (~sync_n | pending) & elapsed_n[REGISTER_DELAY-1];
  end

  always_ff @(posedge clk) begin
    stage1_n <= core_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // logic, its engine copy and the register block
  always_ff @(posedge clk) begin
    logic_rst_n <= stage1_n;
    engine_rst_n <= stage1_n;
    register_rst_n <= elapsed_n[REGISTER_DELAY-1];
  end

  // ports: early in, late out
  always_ff @(posedge clk) begin
    port_rst_n <= core_n & stage1_n & stage2_n & stage3_n;
  end

endmodule
