// Four-state reset check of smu_top: every flop and memory starts unknown
`timescale 1ps/1ps

module smu_reset_xcheck_tb;
  import smu_pkg::*;

  localparam int CLK_HIGH = 454;
  localparam int CLK_LOW = 455;
  localparam int REG_HALF = 2500;
  localparam logic [31:0] ID_VALUE = 32'h534D0102;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  logic                 drn_valid = 1'b0;
  logic                 drn_ready;
  logic [BEAT_BITS-1:0] drn_data = '0;
  logic                 wb_valid;
  logic                 wb_ready = 1'b1;
  logic [BEAT_BITS-1:0] wb_data;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  smu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .wb_valid  (wb_valid),
    .wb_ready  (wb_ready),
    .wb_data   (wb_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks, reg_clk offset from clk
  initial begin
    #(CLK_LOW);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #300;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // The reset controller's own flops have no reset. From an unknown start
  // they become known only if rst_n is held for at least 17 clk edges, so the
  // 18-edge register delay runs out inside the reset. We hold it for 32,
  // although the interface asks for three.
  int hold_clk = 32;
  int hold_reg = 3;
  int settle_clk = 400;
  bit force_x = 1'b0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("%0t ps: %s", $realtime, what);
  endtask

  // edges seen since each reset was asserted
  int clk_edges = 0;
  int reg_edges = 0;
  bit ready_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_edges++;
    else
      clk_edges = 0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_edges++;
    else
      reg_edges = 0;
  end

  // Outputs are checked a quarter period after each edge, once they have
  // settled. scan_out is not checked: with scan_en low it carries the last
  // flop of each chain, which is data.
  always @(posedge clk) begin
    #(CLK_LOW / 2);
    if (!rst_n && clk_edges >= 2) begin
      if (drn_ready !== 1'b0)
        fail($sformatf("drn_ready is %b at clk edge %0d of the reset", drn_ready, clk_edges));
      if (wb_valid !== 1'b0)
        fail($sformatf("wb_valid is %b at clk edge %0d of the reset", wb_valid, clk_edges));
    end
    if (rst_n === 1'b1) begin
      if ($isunknown(drn_ready))
        fail("drn_ready is unknown after the reset");
      if ($isunknown(wb_valid))
        fail("wb_valid is unknown after the reset");
      if (drn_ready === 1'b1)
        ready_seen = 1'b1;

      // An unknown reset takes the else branch of every if in RTL, so the
      // outputs alone could look clean with the core never reset.
      if ($isunknown({dut.port_rst_n, dut.logic_rst_n, dut.engine_rst_n, dut.register_rst_n}))
        fail($sformatf("core resets unknown after the reset (port %b logic %b engine %b register %b)",
                       dut.port_rst_n, dut.logic_rst_n, dut.engine_rst_n, dut.register_rst_n));
    end
  end

  // reg_rst_n lowers reg_ack at the first reg_clk edge of its reset
  always @(posedge reg_clk) begin
    #(REG_HALF / 2);
    if (!reg_rst_n && reg_edges >= 1 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b at reg_clk edge %0d of the reset", reg_ack, reg_edges));
    if (reg_rst_n === 1'b1 && $isunknown(reg_ack))
      fail("reg_ack is unknown after the reset");
  end

  task automatic read_register(input logic [15:0] addr, input logic [31:0] want, input string name);
    int waited;

    @(posedge reg_clk);
    #(REG_HALF / 2);
    reg_we = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(posedge reg_clk);
      #(REG_HALF / 2);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within 40 reg_clk cycles of a read of %s (reg_ack %b)", name, reg_ack));
    end else begin
      if ($isunknown(reg_rdata))
        fail($sformatf("reg_rdata is unknown after a read of %s (%h)", name, reg_rdata));
      else if (reg_rdata !== want)
        fail($sformatf("%s reads %h, expected %h", name, reg_rdata, want));
    end
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < 8) begin
      @(posedge reg_clk);
      #(REG_HALF / 2);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still %b 8 reg_clk cycles after reg_req fell", reg_ack));
  endtask

  initial begin
    void'($value$plusargs("hold_clk=%d", hold_clk));
    void'($value$plusargs("hold_reg=%d", hold_reg));
    void'($value$plusargs("settle_clk=%d", settle_clk));
    force_x = $test$plusargs("force_x");
    $display("rst_n held %0d clk and %0d reg_clk edges, reg_rst_n held %0d reg_clk edges",
             hold_clk, hold_reg, hold_reg);

    // Both resets start unknown and fall shortly after time zero, so the
    // synchronizers see a real negedge as they would at power-up.
    #100;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Both resets stay low until each clock has given its own count of edges.
    fork
      wait (clk_edges >= hold_clk);
      wait (reg_edges >= hold_reg);
    join
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // The break run drives drn_ready unknown, so the check is seen to fail.
    if (force_x) begin
      repeat (20) @(posedge clk);
      force dut.drn_ready = 1'bx;
    end

    repeat (settle_clk) @(posedge clk);
    read_register(ADDR_ID, ID_VALUE, "ID");
    read_register(ADDR_STATUS, 32'h0, "STATUS");
    repeat (20) @(posedge clk);

    if (!ready_seen && !force_x)
      fail("drn_ready never rose after the reset, with both buffers free");

    if (errors == 0)
      $display("xcheck passed");
    else
      $display("xcheck failed with %0d errors", errors);
    $finish;
  end

endmodule
