// Receive macro that keeps one row, for the proofs

module sram_2p_128x64 #(
  parameter int  WORDS = 1024,
  localparam int ADDRESS_WIDTH = $clog2(WORDS / 8)
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask
);

  logic [ADDRESS_WIDTH-1:0] tracked;
  logic [63:0] row_data;
  logic [63:0] other_data;
  logic        unused_test;

  tracked_row u_tracked_row (
    .row (tracked)
  );

  // Keep the tracked row exactly; a read of any other row, or of a row that is written on the same edge,
  // returns a free value
  always_ff @(posedge clk) begin
    if (write_enable && write_address == tracked)
      row_data <= (row_data & ~write_mask) | (write_data & write_mask);
    if (read_enable) begin
      if (read_address == tracked && !(write_enable && write_address == read_address))
        read_data <= row_data;
      else
        read_data <= other_data;
    end
  end

  assign unused_test = test_enable;

endmodule
