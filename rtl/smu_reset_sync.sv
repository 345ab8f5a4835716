// Two-stage reset synchronizer: asserted asynchronously, released on clk.
module smu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      rst_out_n <= stage1_n;
    end
  end

endmodule
