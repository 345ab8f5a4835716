// Register map in the clk domain behind the register port. The request level
// is synchronized into clk, the access is carried out once, and the
// acknowledge level stays high until the request falls. The clk side has a
// reset of its own that comes later than the core's, so an acknowledge still
// crossing when rst_n falls either reaches reg_ack before this reset or is
// dropped by the port.
module smu_reg_block
  import smu_pkg::*;
(
  input  logic        clk,
  input  logic        register_rst_n,
  input  logic        rst_n,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        load_dropped,
  input  logic [2:0]  sat_count,
  input  logic        group_done,
  output logic [31:0] epsilon
);

  localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;
  localparam logic        STATUS_RESERVED = 1'b0;

  localparam logic [13:0] INDEX_ID = 14'd0;
  localparam logic [13:0] INDEX_EPSILON = 14'd1;
  localparam logic [13:0] INDEX_STATUS = 14'd2;
  localparam logic [13:0] INDEX_SAT_BLOCKS = 14'd3;
  localparam logic [13:0] INDEX_GROUPS_DONE = 14'd4;

  logic        request;
  logic        request_seen;
  logic        access_we;
  logic [13:0] access_index;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        access;
  logic        write;
  logic [31:0] read_value;

  logic [7:0]  revision;
  logic [31:0] id_value;
  logic        load_in_group;
  logic [31:0] sat_blocks;
  logic [32:0] sat_sum;
  logic [31:0] groups_done;

  smu_reg_port u_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_we    (access_we),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  smu_sync u_request_sync (
    .clk   (clk),
    .rst_n (register_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Address and data are stable while the synchronized request is high.
  assign access = request_seen & ~acknowledge;
  assign write = access & access_we;

  always_ff @(posedge clk) begin
    if (!register_rst_n)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // ID
  smu_revision #(
    .BASE (8'h01)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {16'h534D, revision, 8'(LANES)};

  // read mux
  always_comb begin
    case (access_index)
      INDEX_ID:          read_value = id_value;
      INDEX_EPSILON:     read_value = epsilon;
      INDEX_STATUS:      read_value = {30'd0, STATUS_RESERVED, load_in_group};
      INDEX_SAT_BLOCKS:  read_value = sat_blocks;
      INDEX_GROUPS_DONE: read_value = groups_done;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      read_data <= read_value;
  end

  // registers
  assign sat_sum = {1'b0, sat_blocks} + 33'(sat_count);

  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      epsilon <= EPSILON_RESET;
      load_in_group <= 1'b0;
      sat_blocks <= '0;
      groups_done <= '0;
    end else begin
      if (write && access_index == INDEX_EPSILON)
        epsilon <= access_wdata;

      if (load_dropped)
        load_in_group <= 1'b1;
      else if (write && access_index == INDEX_STATUS && access_wdata[0])
        load_in_group <= 1'b0;

      if (write && access_index == INDEX_SAT_BLOCKS)
        sat_blocks <= '0;
      else if (sat_sum[32])
        sat_blocks <= '1;
      else
        sat_blocks <= sat_sum[31:0];

      if (write && access_index == INDEX_GROUPS_DONE)
        groups_done <= '0;
      else if (group_done)
        groups_done <= groups_done + 32'd1;
    end
  end

endmodule
