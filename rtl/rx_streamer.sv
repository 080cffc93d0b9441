// Receive state streamer

module rx_streamer #(
  parameter int  WORDS = 1024,
  localparam int ROWS = WORDS / 8,
  localparam int ROW_WIDTH = $clog2(ROWS)
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         stream_permit,
  input  logic [3:0]   bank_drained,
  input  logic [3:0]   bank_collision,
  input  logic [255:0] bank_read_data,
  output logic         read_enable,
  output logic [ROW_WIDTH-1:0] read_row,
  output logic         read_data_enable,
  output logic         frame_committed,
  output logic [255:0] fab_out_data,
  output logic         fab_out_valid,
  output logic         fab_out_last,
  input  logic         fab_out_ready,
  output logic         stream_done
);

  // Beats that may be read but not yet taken, enough to cover the loop
  // from a beat taken at the east edge to the read that replaces it
  localparam int CREDITS = 6;
  localparam int SKID_DEPTH = CREDITS - 1;
  localparam int SKID_WIDTH = $clog2(SKID_DEPTH);

  // Register the controls that come from across the block
  logic init_q;
  logic permit_q;
  logic clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_q <= 1'b0;
      permit_q <= 1'b0;
    end else begin
      init_q <= init_busy;
      permit_q <= stream_permit;
    end
  end

  assign clear = reset | init_q;

  // Commit a drained frame once the last stream-out has ended. A frame that
  // landed before a framing error is still committed; later frames never land.
  logic streaming;
  logic commit_now;
  logic taken_q;

  assign commit_now = ~streaming & ~frame_committed & (&bank_drained) & permit_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_committed <= 1'b0;
      streaming <= 1'b0;
    end else begin
      frame_committed <= commit_now;
      streaming <= commit_now | (streaming & ~stream_done);
    end
  end

  // Issue reads and repeat a collided row. The collision flags come back from all
  // four banks in the same cycle, so this one path spans the bank row.
  logic [ROW_WIDTH:0]         next_row;
  logic [$clog2(CREDITS+1)-1:0] outstanding;
  logic                       collided;
  logic                       issue;
  logic                       good_read_2;
  logic                       good_read_3;

  assign collided = read_enable & (|bank_collision);
  assign issue = streaming & ~frame_committed & ~collided & ~next_row[ROW_WIDTH]
               & ((outstanding - {{($clog2(CREDITS+1)-1){1'b0}}, taken_q}) < ($clog2(CREDITS+1))'(CREDITS));

  always_ff @(posedge clk) begin
    if (clear) begin
      read_enable <= 1'b0;
      next_row <= '0;
      outstanding <= '0;
      read_data_enable <= 1'b0;
      good_read_2 <= 1'b0;
      good_read_3 <= 1'b0;
    end else begin
      read_enable <= collided | issue;
      if (frame_committed) begin
        next_row <= '0;
      end else if (issue) begin
        next_row <= next_row + (ROW_WIDTH + 1)'(1);
      end
      outstanding <= outstanding + {{($clog2(CREDITS+1)-1){1'b0}}, issue}
                   - {{($clog2(CREDITS+1)-1){1'b0}}, taken_q};
      read_data_enable <= read_enable & ~collided;
      good_read_2 <= read_data_enable;
      good_read_3 <= good_read_2;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_row <= next_row[ROW_WIDTH-1:0];
    end
  end

  // Middle rank between the banks and the east edge
  logic [255:0] middle_data;
  logic         middle_clk;

  clock_gate u_middle_clock_gate (
    .clk         (clk),
    .enable      (good_read_2),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= bank_read_data;
  end

  // Buffer beats at the east edge. A push is always written, but kept only when it
  // does not go straight to the output register.
  logic [255:0]          skid_data [SKID_DEPTH];
  logic [SKID_WIDTH-1:0] skid_write;
  logic [SKID_WIDTH-1:0] skid_read;
  logic [SKID_WIDTH:0]   skid_count;
  logic                  out_free;
  logic                  from_skid;
  logic                  pass_on;
  logic                  keep;

  function automatic logic [SKID_WIDTH-1:0] skid_advance(input logic [SKID_WIDTH-1:0] pointer);
    return (pointer == SKID_WIDTH'(SKID_DEPTH - 1)) ? '0 : pointer + SKID_WIDTH'(1);
  endfunction

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_skid
    logic skid_clk;

    clock_gate u_skid_clock_gate (
      .clk         (clk),
      .enable      (good_read_3 & (skid_write == SKID_WIDTH'(slot))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    logic [255:0] data;

    always_ff @(posedge skid_clk) begin
      data <= middle_data;
    end

    assign skid_data[slot] = data;
  end

  assign out_free = ~fab_out_valid | fab_out_ready;
  assign from_skid = out_free & (skid_count != '0);
  assign pass_on = out_free & (skid_count == '0) & good_read_3;
  assign keep = good_read_3 & ~pass_on;

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (keep) begin
        skid_write <= skid_advance(skid_write);
      end
      if (from_skid) begin
        skid_read <= skid_advance(skid_read);
      end
      skid_count <= skid_count + (SKID_WIDTH + 1)'(keep) - (SKID_WIDTH + 1)'(from_skid);
    end
  end

  // Drive the fabric from the output register
  logic [ROW_WIDTH-1:0] beat;

  always_ff @(posedge clk) begin
    if (clear) begin
      fab_out_valid <= 1'b0;
      fab_out_last <= 1'b0;
      beat <= '0;
      taken_q <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      if (from_skid | pass_on) begin
        fab_out_valid <= 1'b1;
        fab_out_last <= (beat == ROW_WIDTH'(ROWS - 1));
        beat <= beat + ROW_WIDTH'(1);
      end else if (fab_out_ready) begin
        fab_out_valid <= 1'b0;
        fab_out_last <= 1'b0;
      end
      taken_q <= fab_out_valid & fab_out_ready;
      stream_done <= fab_out_valid & fab_out_ready & fab_out_last;
    end
  end

  // Select the oldest buffered beat; pointers never pass the last entry
  logic [255:0] skid_oldest;

  always_comb begin
    skid_oldest = skid_data[0];
    for (int slot = 1; slot < SKID_DEPTH; slot++) begin
      if (skid_read == SKID_WIDTH'(slot)) begin
        skid_oldest = skid_data[slot];
      end
    end
  end

`ifdef CROCODILE_DMX_LP_FABRIC_OUT
  // Load each lane of the output register only when a word is on offer (a buffered one, or a good read) and differs
  // from the lane held, inside the register's own select; synthesis gates its clock
  logic [255:0] out_candidate;
  logic         out_offered;

  assign out_candidate = (skid_count != '0) ? skid_oldest : middle_data;
  assign out_offered = (skid_count != '0) | good_read_3;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (out_offered && out_candidate[32*lane +: 32] != fab_out_data[32*lane +: 32]) begin
        if (from_skid) begin
          fab_out_data[32*lane +: 32] <= skid_oldest[32*lane +: 32];
        end else if (pass_on) begin
          fab_out_data[32*lane +: 32] <= middle_data[32*lane +: 32];
        end
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (from_skid) begin
      fab_out_data <= skid_oldest;
    end else if (pass_on) begin
      fab_out_data <= middle_data;
    end
  end
`endif

  // Check that the credits bound the skid buffer
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(keep && !from_skid && skid_count == (SKID_WIDTH + 1)'(SKID_DEPTH)));
      assert (outstanding <= ($clog2(CREDITS+1))'(CREDITS));
    end
  end

endmodule
