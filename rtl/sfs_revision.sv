// Revision number built from kit tie cells, so that a metal-only change can flip any bit.
module sfs_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // One tie-high and one tie-low cell sit side by side for every bit. The bit
  // takes the output of the cell that gives its value, and the other output is
  // left open for a later change in metal.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
