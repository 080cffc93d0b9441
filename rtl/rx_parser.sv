// Receive link parser

module rx_parser #(
  parameter int  RX_WBUF_DEPTH = 8,
  parameter int  WORDS = 1024,
  localparam int TABLE_ADDRESS_WIDTH = $clog2(WORDS / 4),
  localparam bit INDEX_CHECK = WORDS < 1024,
  localparam int CAUSE_WIDTH = INDEX_CHECK ? 8 : 7
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         link_stop,
  input  logic         cfg_rx_enable,
  input  logic [8:0]   cfg_rx_slots,
  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  input  logic         rx_table_enable,
  input  logic         rx_table_write,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] rx_table_address,
  input  logic [63:0]  rx_table_write_data,
  output logic [63:0]  rx_table_read_data,
  input  logic         frame_committed,
  output logic         rx_idle,
  output logic         rx_running,
  output logic         frame_landed,
  output logic         frame_error,
  output logic [CAUSE_WIDTH-1:0] frame_error_cause,
  output logic         route_valid,
  output logic         route_load,
  output logic         route_scheduled,
  output logic [255:0] route_data,
  output logic [35:0]  route_entry,
  output logic [3:0]   route_first_valid,
  output logic [3:0]   route_second_valid,
  output logic [23:0]  route_first_select,
  output logic [23:0]  route_second_select,
  output logic         route_abort,
  output logic         route_landed
);

  localparam int CAUSE_HEADER = 0;
  localparam int CAUSE_BANK = 1;
  localparam int CAUSE_MARKER = 2;
  localparam int CAUSE_SHORT = 3;
  localparam int CAUSE_LONG = 4;
  localparam int CAUSE_EARLY = 5;
  localparam int CAUSE_OVERRUN = 6;
  localparam int OCCUPANCY_WIDTH = $clog2(RX_WBUF_DEPTH + 1);

  // Register the link at the west edge
  logic [255:0] a_data;
  logic         a_valid;

`ifdef CROCODILE_DMX_LP_LINK_IN
  // Load each lane of the link input register only where the PCS word changes it; synthesis gates its clock
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (pcs_rx_data[32*lane +: 32] != a_data[32*lane +: 32]) begin
        a_data[32*lane +: 32] <= pcs_rx_data[32*lane +: 32];
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    a_data <= pcs_rx_data;
  end
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= pcs_rx_valid;
    end
  end

  // Register the controls that come from across the block
  logic       init_q;
  logic       link_stop_q;
  logic       enable_q;
  logic       commit_seen;
  logic [8:0] slots_q;
  logic       clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_q <= 1'b0;
      link_stop_q <= 1'b0;
      enable_q <= 1'b0;
      commit_seen <= 1'b0;
    end else begin
      init_q <= init_busy;
      link_stop_q <= link_stop;
      enable_q <= cfg_rx_enable;
      commit_seen <= frame_committed;
    end
  end

  always_ff @(posedge clk) begin
    slots_q <= cfg_rx_slots;
  end

  assign clear = reset | init_q;

  // Frame state shared by the stages
  logic halted;
  logic blocked;
  logic active;
  logic awaiting_commit;
  logic landed_now;

  assign blocked = halted | link_stop_q;
  assign active = enable_q & ~blocked & ~init_q;

  // Delimit the frame and classify its words
  logic       listening;
  logic       in_frame;
  logic       after_marker;
  logic [8:0] word_index;
  logic [3:0] a_header;
  logic       a_start;
  logic       a_word;
  logic       a_scheduled;
  logic       a_marker;
  logic       a_overflow;
  logic       a_short;
  logic       a_long;
  logic       a_early;
  logic       a_continues;
  logic [8:0] next_index;

  assign a_header = a_data[255:252];
  assign a_start = a_valid & listening & active;
  assign a_word = a_valid & (a_start | in_frame) & ~blocked & ~init_q;
  assign a_scheduled = a_word & (word_index < slots_q);
  assign a_marker = a_word & ~a_scheduled & (a_header == 4'hF);
  assign a_overflow = a_word & ~a_scheduled & (a_header >= 4'd1) & (a_header <= 4'd6);
  assign a_short = in_frame & ~a_valid & ~blocked & ~init_q;
  assign a_long = after_marker & a_valid & ~blocked & ~init_q;
  assign a_early = a_start & ((awaiting_commit & ~commit_seen) | landed_now);
  assign a_continues = a_word & ~a_marker;
  assign next_index = ~a_continues ? 9'd0 : (word_index[8] ? word_index : word_index + 9'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      listening <= 1'b0;
      in_frame <= 1'b0;
      after_marker <= 1'b0;
      word_index <= '0;
    end else begin
      listening <= active & ~a_valid;
      in_frame <= a_continues;
      after_marker <= a_valid & (a_marker | after_marker) & ~blocked;
      word_index <= next_index;
    end
  end

  // Read the slot entry of the next word one cycle ahead
  logic        table_read;
  logic        entry_zero_read;
  logic [63:0] table_data;

  assign table_read = (next_index < slots_q) & (a_continues | (active & ~entry_zero_read));

  always_ff @(posedge clk) begin
    if (clear | rx_table_enable) begin
      entry_zero_read <= 1'b0;
    end else if (table_read) begin
      entry_zero_read <= (next_index == 9'd0);
    end
  end

  sram_1p_256x64 #(
    .WORDS (WORDS)
  ) u_rx_slot_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (rx_table_enable | table_read),
    .write_enable (rx_table_enable & rx_table_write),
    .address      (rx_table_enable ? rx_table_address : next_index[TABLE_ADDRESS_WIDTH-1:0]),
    .write_data   (rx_table_write_data),
    .read_data    (table_data)
  );

  assign rx_table_read_data = table_data;

  // Register stage B
  logic         b_word;
  logic         b_start;
  logic         b_scheduled;
  logic         b_overflow;
  logic         b_marker;
  logic [6:0]   b_causes;
  logic [255:0] b_data;
  logic [35:0]  b_entry;
  logic         b_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      b_word <= 1'b0;
      b_start <= 1'b0;
      b_scheduled <= 1'b0;
      b_overflow <= 1'b0;
      b_marker <= 1'b0;
      b_causes <= '0;
    end else begin
      b_word <= a_word;
      b_start <= a_start;
      b_scheduled <= a_scheduled;
      b_overflow <= a_overflow;
      b_marker <= a_marker;
      b_causes <= '0;
      b_causes[CAUSE_HEADER] <= a_word & ~a_scheduled & ~a_marker & ~a_overflow;
      b_causes[CAUSE_SHORT] <= a_short;
      b_causes[CAUSE_LONG] <= a_long;
      b_causes[CAUSE_EARLY] <= a_early;
    end
  end

  clock_gate u_b_clock_gate (
    .clk         (clk),
    .enable      (a_word),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data <= a_data;
    b_entry <= table_data[35:0];
  end

  // Find the overflow slots of each bank
  logic [3:0]  slot_count;
  logic [5:0]  slot_valid;
  logic [23:0] first_select;
  logic [23:0] second_select;
  logic [3:0]  first_valid;
  logic [3:0]  second_valid;
  logic [3:0]  bank_crowded;

  assign slot_count = b_data[255:252];

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    assign slot_valid[slot] = b_overflow & (slot_count > 4'(slot));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [5:0] match;
    logic [5:0] rest;
    logic [5:0] first;
    logic [5:0] second;

    for (genvar slot = 0; slot < 6; slot++) begin : g_match
      assign match[slot] = slot_valid[slot] & (b_data[42*slot+33 +: 2] == 2'(bank));
    end

    assign first = match & ~(match - 6'd1);
    assign rest = match & ~first;
    assign second = rest & ~(rest - 6'd1);
    assign bank_crowded[bank] = |(rest & ~second);
    assign first_select[6*bank +: 6] = first;
    assign second_select[6*bank +: 6] = second;
    assign first_valid[bank] = b_scheduled ? (|b_entry[9*bank+7 +: 2]) : (|first);
    assign second_valid[bank] = |second;
  end

  // Check the marker
  logic [15:0] overflow_words;
  logic [15:0] expected_sequence;
  logic [15:0] expected_count;
  logic        marker_wrong;

  assign expected_count = b_start ? 16'd0 : overflow_words;
  assign marker_wrong = b_marker & ((b_data[31:16] != expected_sequence) | (b_data[15:0] != expected_count));

  always_ff @(posedge clk) begin
    if (clear) begin
      overflow_words <= '0;
    end else if (b_word) begin
      overflow_words <= expected_count + {15'd0, b_overflow};
    end
  end

  // Register stage C, the router's input
  logic       c_word;
  logic       c_start;
  logic       c_marker;
  logic       c_load;
  logic [6:0] c_causes;
  logic [3:0] c_first_valid;
  logic [3:0] c_second_valid;
  logic       c_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      c_word <= 1'b0;
      c_start <= 1'b0;
      c_marker <= 1'b0;
      c_load <= 1'b0;
      c_causes <= '0;
      c_first_valid <= '0;
      c_second_valid <= '0;
    end else begin
      c_word <= b_word;
      c_start <= b_start;
      c_marker <= b_marker;
      c_load <= b_scheduled | b_overflow;
      c_causes <= b_causes;
      c_causes[CAUSE_BANK] <= |bank_crowded;
      c_causes[CAUSE_MARKER] <= marker_wrong;
      c_first_valid <= first_valid;
      c_second_valid <= second_valid;
    end
  end

  clock_gate u_c_clock_gate (
    .clk         (clk),
    .enable      (b_scheduled | b_overflow),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    route_scheduled <= b_scheduled;
    route_data <= b_data;
    route_entry <= b_entry;
    route_first_select <= first_select;
    route_second_select <= second_select;
  end

  // Model the bank write buffers as the far end does. The banks follow the same
  // law two cycles later and never stall, so an overrun is found here in order.
  logic [OCCUPANCY_WIDTH-1:0] occupancy [4];
  logic [3:0]                 overrun_bank;
  logic [3:0]                 bank_drain;
  logic [1:0]                 bank_inserts [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_model
    logic [OCCUPANCY_WIDTH:0] after;

    assign bank_drain[bank] = (occupancy[bank] != '0);
    assign bank_inserts[bank] = {1'b0, c_first_valid[bank]} + {1'b0, c_second_valid[bank]};
    assign after = {1'b0, occupancy[bank]} - (OCCUPANCY_WIDTH + 1)'(bank_drain[bank])
                 + (OCCUPANCY_WIDTH + 1)'(bank_inserts[bank]);
    assign overrun_bank[bank] = (after > (OCCUPANCY_WIDTH + 1)'(RX_WBUF_DEPTH));
  end

  // Check every overflow index against the number of words, beside the bank
  // check, and let the fault join the other causes of its word in stage C.
  // A port of 1,024 words takes every 10-bit index.
  logic [CAUSE_WIDTH-1:0] c_word_causes;

  if (INDEX_CHECK) begin : g_index_check
    logic [5:0] index_high;
    logic       c_index;

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      assign index_high[slot] = slot_valid[slot] & (b_data[42*slot+32 +: 10] >= 10'(WORDS));
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        c_index <= 1'b0;
      end else begin
        c_index <= |index_high;
      end
    end

    assign c_word_causes = {c_index, c_causes};
  end else begin : g_no_index_check
    assign c_word_causes = c_causes;
  end

  // Stop on the first framing error
  logic                   frame_open;
  logic                   overrun;
  logic [CAUSE_WIDTH-1:0] causes;
  logic                   error_now;
  logic                   cancel_now;
  logic                   forward;

  assign overrun = c_word & (|overrun_bank) & ~(|c_word_causes);
  assign causes = c_word_causes | (CAUSE_WIDTH'(overrun) << CAUSE_OVERRUN);
  assign error_now = ~blocked & (|causes);
  assign cancel_now = link_stop_q & ~halted & frame_open;
  assign forward = c_word & ~blocked & ~(|causes);
  assign landed_now = forward & c_marker & ~b_causes[CAUSE_LONG];

  for (genvar bank = 0; bank < 4; bank++) begin : g_occupancy
    always_ff @(posedge clk) begin
      if (clear) begin
        occupancy[bank] <= '0;
      end else begin
        occupancy[bank] <= occupancy[bank] - OCCUPANCY_WIDTH'(bank_drain[bank])
                         + (forward ? OCCUPANCY_WIDTH'(bank_inserts[bank]) : '0);
      end
    end
  end

  assign route_valid = forward;
  assign route_load = c_load;
  assign route_first_valid = c_first_valid;
  assign route_second_valid = c_second_valid;
  // An early frame is stopped at its first word, before any entry, so the
  // pending bits then belong to the landed frame that still waits for its commit
  assign route_abort = (error_now & ~causes[CAUSE_EARLY]) | cancel_now;
  assign route_landed = landed_now;

  // Count landed frames; the increment is ready before the landing decision
  logic [15:0] sequence_after;

  assign sequence_after = expected_sequence + 16'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      halted <= 1'b0;
      frame_open <= 1'b0;
      awaiting_commit <= 1'b0;
      expected_sequence <= '0;
    end else begin
      halted <= halted | error_now;
      frame_open <= (frame_open | (forward & c_start)) & ~landed_now & ~error_now & ~cancel_now;
      awaiting_commit <= landed_now | (awaiting_commit & ~commit_seen & ~error_now);
      expected_sequence <= landed_now ? sequence_after : expected_sequence;
    end
  end

  // Report errors and landings. frame_landed is high five cycles after the marker
  // was on pcs_rx_data, whatever the banks are doing.
  logic landed_delayed;

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_error <= 1'b0;
      frame_error_cause <= '0;
      landed_delayed <= 1'b0;
      frame_landed <= 1'b0;
    end else begin
      frame_error <= error_now;
      frame_error_cause <= error_now ? causes : '0;
      landed_delayed <= landed_now;
      frame_landed <= landed_delayed;
    end
  end

  // Show the side idle
  // A landed frame that waits for its commit does not hold RX busy: the commit
  // waits for this end's own cycle, which a stopped TX never takes.
  logic frame_busy;

  assign frame_busy = in_frame | b_word | c_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      rx_idle <= 1'b1;
      rx_running <= 1'b0;
    end else begin
      rx_idle <= ~enable_q & ~frame_busy;
      rx_running <= enable_q;
    end
  end

endmodule
