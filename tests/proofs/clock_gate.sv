// Clock gate model for the proofs

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_q;

  // Latch the enable while the clock is low, as the kit's gate does
  always_latch begin
    if (!clk)
      open_q = enable | test_enable;
  end

  assign gated_clk = clk & open_q;

endmodule
