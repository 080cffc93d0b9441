// Two-port 128x64 register file wrapper

module sram_2p_128x64 #(
  parameter int  WORDS = 1024,
  localparam int ROWS = WORDS / 8,
  localparam int ADDRESS_WIDTH = $clog2(ROWS)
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

  logic read_clk;
  logic write_clk;

  // Gate each port's clock with its own enable
  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Take the 64x64 file for 512 words. The define that sets WORDS picks the macro, because a macro chosen by the
  // parameter would sit in a generate block and change its name in the released netlists.
`ifdef CROCODILE_DMX_P512
  fakeregfile_64x64 u_macro (
`else
  fakeregfile_128x64 u_macro (
`endif
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
