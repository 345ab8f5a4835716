// Register port on reg_clk. Every flop of the reg_clk domain is in this
// module. An access is passed to the core as a request level with address and
// data held in registers, and reg_ack rises when the core's acknowledge has
// crossed back.
module smu_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        access_we,
  output logic [13:0] access_index,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic port_reset_n;
  logic core_reset_n;
  logic handshake_rst_n;
  logic request_pin;
  logic acknowledged;
  logic start;

  smu_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (port_reset_n)
  );

  // While the core is in reset the handshake stays clear, so an open access
  // is carried out again once the core is back. The core reset is sampled
  // here, not applied asynchronously, so reg_ack's register never sees an
  // edge off reg_clk from it. It closes the port within three reg_clk cycles,
  // ahead of the register map's reset at the 20th clk edge.
  smu_sync u_core_reset (
    .clk   (reg_clk),
    .rst_n (port_reset_n),
    .d     (rst_n),
    .q     (core_reset_n)
  );

  assign handshake_rst_n = port_reset_n & core_reset_n;

  smu_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledged)
  );

  // pin register
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n)
      request_pin <= 1'b0;
    else
      request_pin <= reg_req;
  end

  // The access registers have no reset, so a port reset in the middle of an
  // access cannot tear the value the core is writing.
  assign start = request_pin & ~request & ~reg_ack & ~acknowledged;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_we <= reg_we;
      access_index <= reg_addr[15:2];
      access_wdata <= reg_wdata;
    end
  end

  // four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start)
        request <= 1'b1;
      else if (acknowledged)
        request <= 1'b0;

      if (request && acknowledged)
        reg_ack <= 1'b1;
      else if (!request_pin)
        reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request && acknowledged)
      reg_rdata <= read_data;
  end

endmodule
