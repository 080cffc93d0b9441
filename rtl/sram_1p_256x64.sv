// Single-port 256x64 RAM wrapper

module sram_1p_256x64 #(
  parameter int  WORDS = 1024,
  localparam int ENTRIES = WORDS / 4,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     chip_enable,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [63:0]              write_data,
  output logic [63:0]              read_data
);

  logic ram_clk;

  // Gate the clock with the access enable
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  // Take the 128-entry RAM for 512 words. The define that sets WORDS picks the macro, because a macro chosen by the
  // parameter would sit in a generate block and change its name in the released netlists.
`ifdef CROCODILE_DMX_P512
  fakeram7_128x64 u_macro (
`else
  fakeram_256x64 u_macro (
`endif
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
