// Change FIFO

module change_fifo #(
  parameter int  WORDS = 1024,
  localparam int DEPTH = WORDS / 16,
  localparam int POINTER_WIDTH = $clog2(DEPTH),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1),
  localparam int ENTRY_WIDTH = $clog2(WORDS / 8) + 32,
  localparam int MACRO_WIDTH = (DEPTH == 32) ? 46 : 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   init_busy,
  input  logic                   push,
  input  logic [ENTRY_WIDTH-1:0] push_data,
  input  logic                   pop,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   nonempty,
  output logic [ENTRY_WIDTH-1:0] pop_data
);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [MACRO_WIDTH-1:0]   read_word;
  logic [COUNT_WIDTH-1:0]   count_up;
  logic [COUNT_WIDTH-1:0]   count_down;

  sram_2p_64x64 #(
    .WORDS (WORDS)
  ) u_tx_fifo (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (pop),
    .read_address  (read_pointer),
    .read_data     (read_word),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    ({(MACRO_WIDTH - ENTRY_WIDTH)'(0), push_data}),
    .write_mask    ({MACRO_WIDTH{1'b1}})
  );

  // Precompute both count steps so that the late pop only selects
  assign count_up = count + COUNT_WIDTH'(1);
  assign count_down = count - COUNT_WIDTH'(1);

  // Advance pointers, occupancy and the not-empty flag of the grant loop
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      case ({push, pop})
        2'b10: begin
          count <= count_up;
          nonempty <= 1'b1;
        end
        2'b01: begin
          count <= count_down;
          nonempty <= (count != COUNT_WIDTH'(1));
        end
        default: begin
          count <= count;
          nonempty <= (count != '0);
        end
      endcase
    end
  end

  // Register the macro output in the cycle it arrives
`ifdef CROCODILE_DMX_LP_FIFO_POP
  // Load the output register only where the macro's read word changes it, as the word stands still between pops;
  // synthesis gates its clock
  always_ff @(posedge clk) begin
    if (read_word[ENTRY_WIDTH-1:0] != pop_data) begin
      pop_data <= read_word[ENTRY_WIDTH-1:0];
    end
  end
`else
  always_ff @(posedge clk) begin
    pop_data <= read_word[ENTRY_WIDTH-1:0];
  end
`endif

  // Check occupancy limits
  always_ff @(posedge clk) begin
    if (!reset && !init_busy) begin
      assert (!(pop && count == '0));
      assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH)));
      assert (nonempty == (count != '0));
    end
  end

endmodule
