// Receive word router

module rx_word_router #(
  parameter int  WORDS = 1024,
  localparam int ROW_WIDTH = $clog2(WORDS / 8)
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         route_valid,
  input  logic         route_load,
  input  logic         route_scheduled,
  input  logic [255:0] route_data,
  input  logic [35:0]  route_entry,
  input  logic [3:0]   route_first_valid,
  input  logic [3:0]   route_second_valid,
  input  logic [23:0]  route_first_select,
  input  logic [23:0]  route_second_select,
  input  logic         route_abort,
  input  logic         route_landed,
  output logic [3:0]   insert0_valid,
  output logic [4*ROW_WIDTH-1:0] insert0_row,
  output logic [7:0]   insert0_halves,
  output logic [255:0] insert0_data,
  output logic [3:0]   insert1_valid,
  output logic [4*ROW_WIDTH-1:0] insert1_row,
  output logic [3:0]   insert1_half,
  output logic [127:0] insert1_data,
  output logic [3:0]   bank_abort,
  output logic [3:0]   bank_landed
);

  // Register initialization
  logic init_q;
  logic clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_q <= 1'b0;
    end else begin
      init_q <= init_busy;
    end
  end

  assign clear = reset | init_q;

  // Middle rank, placed between the parser and the banks
  logic [3:0]   middle_first_valid;
  logic [3:0]   middle_second_valid;
  logic         middle_abort;
  logic         middle_landed;
  logic         middle_scheduled;
  logic [255:0] middle_data;
  logic [35:0]  middle_entry;
  logic [23:0]  middle_first_select;
  logic [23:0]  middle_second_select;
  logic         middle_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      middle_first_valid <= '0;
      middle_second_valid <= '0;
      middle_abort <= 1'b0;
      middle_landed <= 1'b0;
    end else begin
      middle_first_valid <= route_valid ? route_first_valid : 4'b0;
      middle_second_valid <= route_valid ? route_second_valid : 4'b0;
      middle_abort <= route_abort;
      middle_landed <= route_landed;
    end
  end

  clock_gate u_middle_clock_gate (
    .clk         (clk),
    .enable      (route_load),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_scheduled <= route_scheduled;
    middle_data <= route_data;
    middle_entry <= route_entry;
    middle_first_select <= route_first_select;
    middle_second_select <= route_second_select;
  end

  // Bank rank, one next to each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [5:0]  first_select;
    logic [5:0]  second_select;
    logic [ROW_WIDTH-1:0] first_row;
    logic [1:0]  first_halves;
    logic [31:0] first_word;
    logic [ROW_WIDTH-1:0] second_row;
    logic        second_half;
    logic [31:0] second_word;
    logic        bank_clk;

    assign first_select = middle_first_select[6*bank +: 6];
    assign second_select = middle_second_select[6*bank +: 6];

    // Select the overflow slots of this bank
    always_comb begin
      first_row = '0;
      first_halves = '0;
      first_word = '0;
      second_row = '0;
      second_half = 1'b0;
      second_word = '0;
      for (int slot = 0; slot < 6; slot++) begin
        if (first_select[slot]) begin
          first_row = first_row | middle_data[42*slot+35 +: ROW_WIDTH];
          first_halves = first_halves | (middle_data[42*slot+32] ? 2'b10 : 2'b01);
          first_word = first_word | middle_data[42*slot +: 32];
        end
        if (second_select[slot]) begin
          second_row = second_row | middle_data[42*slot+35 +: ROW_WIDTH];
          second_half = second_half | middle_data[42*slot+32];
          second_word = second_word | middle_data[42*slot +: 32];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        insert0_valid[bank] <= 1'b0;
        insert1_valid[bank] <= 1'b0;
        bank_abort[bank] <= 1'b0;
        bank_landed[bank] <= 1'b0;
      end else begin
        insert0_valid[bank] <= middle_first_valid[bank];
        insert1_valid[bank] <= middle_second_valid[bank];
        bank_abort[bank] <= middle_abort;
        bank_landed[bank] <= middle_landed;
      end
    end

    clock_gate u_bank_clock_gate (
      .clk         (clk),
      .enable      (middle_first_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // Take a scheduled row whole, or an overflow word in both halves
    logic [ROW_WIDTH-1:0] row0;
    logic [1:0]  halves0;
    logic [63:0] data0;
    logic [ROW_WIDTH-1:0] row1;
    logic        half1;
    logic [31:0] data1;

    always_ff @(posedge bank_clk) begin
      if (middle_scheduled) begin
        row0 <= middle_entry[9*bank +: ROW_WIDTH];
        halves0 <= middle_entry[9*bank+7 +: 2];
        data0 <= middle_data[64*bank +: 64];
      end else begin
        row0 <= first_row;
        halves0 <= first_halves;
        data0 <= {first_word, first_word};
      end
      row1 <= second_row;
      half1 <= second_half;
      data1 <= second_word;
    end

    // Leave the top bits of the row field unread below 1,024 words; the slot table stores them for a read back
    if (ROW_WIDTH < 7) begin : g_row_top
      logic unused_row_top;
      assign unused_row_top = ^middle_entry[9*bank+ROW_WIDTH +: 7-ROW_WIDTH];
    end

    assign insert0_row[ROW_WIDTH*bank +: ROW_WIDTH] = row0;
    assign insert0_halves[2*bank +: 2] = halves0;
    assign insert0_data[64*bank +: 64] = data0;
    assign insert1_row[ROW_WIDTH*bank +: ROW_WIDTH] = row1;
    assign insert1_half[bank] = half1;
    assign insert1_data[32*bank +: 32] = data1;
  end

endmodule
