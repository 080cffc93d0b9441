// Metal-programmable revision field

module revision_ties #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] tie_high;
  logic [7:0] tie_low;

  // Place a tie-high and a tie-low cell for each bit and connect one of them.
  // A metal-only change moves the bit to the other cell, which stays placed beside it.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    TIEHIx1_ASAP7_75t_L u_high (
      .H (tie_high[index])
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (tie_low[index])
    );

    assign revision[index] = VALUE[index] ? tie_high[index] : tie_low[index];
  end

endmodule
