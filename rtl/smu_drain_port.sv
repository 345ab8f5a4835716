// Drain stream input. Beats are registered at the pins and passed to the
// distributor, through a two-entry skid buffer when it is not taking them.
// drn_ready is a register, so it is lowered as soon as the buffer could not
// take a beat still in flight plus one more.
module smu_drain_port
  import smu_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 logic_rst_n,

  input  logic                 drn_valid,
  output logic                 drn_ready,
  input  logic [BEAT_BITS-1:0] drn_data,

  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  input  logic                 head_pop
);

  localparam int DEPTH = 2;

  logic                 taken;
  logic [BEAT_BITS-1:0] taken_data;
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic                 write_ptr;
  logic                 read_ptr;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 empty;
  logic                 push;
  logic                 pull;
  logic [2:0]           committed;

  // pin registers
  always_ff @(posedge clk) begin
    if (!logic_rst_n)
      taken <= 1'b0;
    else
      taken <= drn_valid & drn_ready;
  end

  always_ff @(posedge clk) begin
    taken_data <= drn_data;
  end

  // An empty buffer is bypassed, so a steady stream never enters it.
  assign empty = (count == '0);
  assign head_valid = ~empty | taken;
  assign head_data = empty ? taken_data : entry[read_ptr];
  assign push = taken & ~(empty & head_pop);
  assign pull = head_pop & ~empty;

  // skid buffer
  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= taken_data;
  end

  assign count_next = count + 2'(push) - 2'(pull);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= ~write_ptr;
      if (pull)
        read_ptr <= ~read_ptr;
      count <= count_next;
    end
  end

  // The beat taken at this edge is not yet in taken, so count it through
  // drn_ready and keep room for one more.
  assign committed = {1'b0, count_next} + 3'(drn_ready);

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      drn_ready <= 1'b0;
    else
      drn_ready <= (committed <= 3'(DEPTH - 1));
  end

endmodule
