// Revision field of the ID register, from tie cells
module smu_revision #(
  parameter logic [7:0] BASE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell, and a metal-only respin moves
  // the bit's wire from one to the other, so both stand whatever the value.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] high;
  logic [7:0] low;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high[bit_index])
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low[bit_index])
    );

    assign revision[bit_index] = BASE[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
