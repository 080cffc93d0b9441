// Simulation model of the fakeram7_128x64 macro

module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:127];

  // Write or read one word; the read data of a write cycle is unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
