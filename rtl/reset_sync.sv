// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic stage_1;
  logic stage_2;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // The pin drives the reset directly in test mode, so that scan controls it
  assign reset_n_sync = test_mode ? reset_n_async : stage_2;

endmodule
