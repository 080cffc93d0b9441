// Transmit frame builder

module tx_frame_builder #(
  parameter int  WORDS = 1024,
  localparam int ROW_WIDTH = $clog2(WORDS / 8),
  localparam int TABLE_ADDRESS_WIDTH = $clog2(WORDS / 4),
  localparam int ENTRY_WIDTH = ROW_WIDTH + 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             init_busy,
  input  logic             link_stop,
  input  logic             cfg_tx_enable,
  input  logic [8:0]       cfg_tx_slots,
  input  logic             credit_ok,

  input  logic             tx_table_enable,
  input  logic             tx_table_write,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] tx_table_address,
  input  logic [63:0]      tx_table_write_data,
  output logic [63:0]      tx_table_read_data,

  output logic [255:0]     pcs_tx_data,
  output logic             pcs_tx_valid,
  output logic             tx_idle,
  output logic             map_busy,
  output logic             tx_running,
  output logic             marker_sent,

  input  logic             cycle_sampled,
  input  logic             sampler_quiet,
  input  logic [255:0]     shadow_data,
  output logic             run_enable,
  output logic             map_clear,
  output logic             entry_valid,
  output logic             entry_map,
  output logic [35:0]      entry_data,

  input  logic [7:0]       pop,
  input  logic [7:0][ENTRY_WIDTH-1:0] pop_data,
  input  logic             overflow_done,
  output logic             overflow_start,
  output logic [3:0]       schedule_insert
);

  // Transmit state
  logic frame_pending;
  logic frame_active;
  logic frame_start;
  logic map_start;
  logic map_done;
  logic go_idle;

  logic       reading;
  logic       reading_map;
  logic [8:0] slot;
  logic       read_last;
  logic       token_last;

  logic       table_valid;
  logic       table_last;
  logic       table_map;
  logic [35:0] entry_stage_data;
  logic       entry_stage_valid;
  logic       entry_stage_last;
  logic       entry_stage_map;
  logic       entry_last;

  assign map_start = tx_idle && cfg_tx_enable;
  assign map_done = map_busy && entry_last && entry_map;
  assign go_idle = run_enable && !cfg_tx_enable && sampler_quiet;
  assign frame_start = run_enable && frame_pending && !frame_active && credit_ok && !link_stop;

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      tx_idle <= 1'b1;
      map_busy <= 1'b0;
      run_enable <= 1'b0;
      tx_running <= 1'b0;
      map_clear <= 1'b0;
    end else begin
      if (map_start) begin
        tx_idle <= 1'b0;
        map_busy <= 1'b1;
      end else if (map_done) begin
        map_busy <= 1'b0;
        run_enable <= 1'b1;
      end else if (go_idle) begin
        run_enable <= 1'b0;
        tx_idle <= 1'b1;
      end
      tx_running <= cfg_tx_enable && (map_done || (run_enable && !go_idle));
      map_clear <= map_start;
    end
  end

  // Track the sampled cycle and the frame in flight
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      frame_pending <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      if (cycle_sampled) begin
        frame_pending <= 1'b1;
      end else if (frame_start) begin
        frame_pending <= 1'b0;
      end
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (marker_sent) begin
        frame_active <= 1'b0;
      end
    end
  end

  // Walk the slot table for the map build and for each frame.
  // With no slots a token without a read still marks the end of the walk.
  assign read_last = reading && (slot == cfg_tx_slots - 9'd1);

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      reading <= 1'b0;
      reading_map <= 1'b0;
      slot <= '0;
      token_last <= 1'b0;
    end else begin
      if (map_start || frame_start) begin
        reading <= (cfg_tx_slots != 9'd0);
        reading_map <= map_start;
        slot <= '0;
      end else if (reading) begin
        reading <= !read_last;
        slot <= slot + 9'd1;
      end
      token_last <= (map_start || frame_start) && (cfg_tx_slots == 9'd0);
    end
  end

  // Table port, shared with register access while idle
  sram_1p_256x64 #(
    .WORDS (WORDS)
  ) u_tx_slot_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (tx_idle ? tx_table_enable : reading),
    .write_enable (tx_idle && tx_table_write),
    .address      (tx_idle ? tx_table_address : slot[TABLE_ADDRESS_WIDTH-1:0]),
    .write_data   (tx_table_write_data),
    .read_data    (tx_table_read_data)
  );

  // Carry each entry to the middle of the die
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      table_valid <= 1'b0;
      table_last <= 1'b0;
      entry_stage_valid <= 1'b0;
      entry_stage_last <= 1'b0;
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      table_valid <= reading;
      table_last <= read_last || token_last;
      entry_stage_valid <= table_valid;
      entry_stage_last <= table_last;
      entry_valid <= entry_stage_valid;
      entry_last <= entry_stage_last;
    end
  end

  always_ff @(posedge clk) begin
    table_map <= reading_map;
    entry_stage_data <= tx_table_read_data[35:0];
    entry_stage_map <= table_map;
    entry_data <= entry_stage_data;
    entry_map <= entry_stage_map;
  end

  // Step the far-end model with each scheduled word
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      schedule_insert[bank] = entry_valid && !entry_map
                           && (entry_data[9*bank + 7] || entry_data[9*bank + 8]);
    end
  end

  assign overflow_start = entry_last && !entry_map;

  // Follow the scheduled shadow read
  logic       schedule_read_valid;
  logic [7:0] schedule_read_lanes;
  logic       schedule_data_valid;
  logic [7:0] schedule_data_lanes;

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      schedule_read_valid <= 1'b0;
      schedule_data_valid <= 1'b0;
    end else begin
      schedule_read_valid <= entry_valid && !entry_map;
      schedule_data_valid <= schedule_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      schedule_read_lanes[2*bank] <= entry_data[9*bank + 7];
      schedule_read_lanes[2*bank+1] <= entry_data[9*bank + 8];
    end
    schedule_data_lanes <= schedule_read_lanes;
  end

  // Assign granted FIFOs to overflow slots in FIFO order
  logic [7:0]      grant;
  logic            grant_any;
  logic [5:0][7:0] slot_select;
  logic [2:0]      slot_count;
  logic            pack_valid;

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      grant <= '0;
      pack_valid <= 1'b0;
    end else begin
      grant <= pop;
      pack_valid <= grant_any;
    end
  end

  assign grant_any = |grant;

  logic [5:0][7:0] slot_select_next;
  logic [2:0]      slot_count_next;

  always_comb begin
    slot_select_next = '0;
    slot_count_next = '0;
    for (int fifo = 0; fifo < 8; fifo++) begin
      if (grant[fifo] && slot_count_next < 3'd6) begin
        slot_select_next[slot_count_next][fifo] = 1'b1;
      end
      slot_count_next = slot_count_next + 3'(grant[fifo]);
    end
  end

  always_ff @(posedge clk) begin
    slot_select <= slot_select_next;
    slot_count <= slot_count_next;
  end

  // Pack the overflow word from the registered FIFO outputs
  // Each index is {row, lane} with zeros above the row, so it stays below the number of words.
  logic [255:0] overflow_word;

  always_comb begin
    overflow_word = '0;
    overflow_word[255:252] = {1'b0, slot_count};
    for (int position = 0; position < 6; position++) begin
      for (int fifo = 0; fifo < 8; fifo++) begin
        if (slot_select[position][fifo]) begin
          overflow_word[42*position +: 42] = overflow_word[42*position +: 42]
            | {10'({pop_data[fifo][ENTRY_WIDTH-1:32], 3'(fifo)}), pop_data[fifo][31:0]};
        end
      end
    end
  end

  // Build the marker
  logic [15:0]  sequence_number;
  logic [15:0]  overflow_count;
  logic [255:0] marker_word;

  assign marker_word = {4'hF, 220'd0, sequence_number, overflow_count};

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      sequence_number <= '0;
      overflow_count <= '0;
    end else begin
      if (frame_start) begin
        overflow_count <= '0;
      end else if (pack_valid) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (overflow_done) begin
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  // Select the next link word in the middle stage
  logic [255:0] link_data;
  logic         link_valid;
  logic         link_marker;
  logic [255:0] schedule_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      schedule_mask[32*lane +: 32] = {32{schedule_data_lanes[lane]}};
    end
  end

`ifdef CROCODILE_DMX_LP_LINK_OUT
  // Load each lane of the link word and of the PCS register only where its value changes, since both hold the marker
  // word through most idle cycles; synthesis turns each lane's enable into a clock gate
  logic [255:0] link_data_next;

  always_comb begin
    if (schedule_data_valid) begin
      link_data_next = shadow_data & schedule_mask;
    end else if (pack_valid) begin
      link_data_next = overflow_word;
    end else begin
      link_data_next = marker_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (link_data_next[32*lane +: 32] != link_data[32*lane +: 32]) begin
        link_data[32*lane +: 32] <= link_data_next[32*lane +: 32];
      end
      if (link_data[32*lane +: 32] != pcs_tx_data[32*lane +: 32]) begin
        pcs_tx_data[32*lane +: 32] <= link_data[32*lane +: 32];
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (schedule_data_valid) begin
      link_data <= shadow_data & schedule_mask;
    end else if (pack_valid) begin
      link_data <= overflow_word;
    end else begin
      link_data <= marker_word;
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      link_valid <= 1'b0;
      link_marker <= 1'b0;
    end else begin
      link_valid <= schedule_data_valid || pack_valid || overflow_done;
      link_marker <= overflow_done;
    end
  end

  // PCS output register at the west edge
`ifndef CROCODILE_DMX_LP_LINK_OUT
  always_ff @(posedge clk) begin
    pcs_tx_data <= link_data;
  end
`endif

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      pcs_tx_valid <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      pcs_tx_valid <= link_valid;
      marker_sent <= link_marker;
    end
  end

  // Check that the sections follow without a gap
  logic frame_words;

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      frame_words <= 1'b0;
    end else begin
      frame_words <= (frame_words || link_valid) && !link_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && !init_busy) begin
      assert (32'(schedule_data_valid) + 32'(pack_valid) + 32'(overflow_done) <= 1);
      assert (!(frame_words && !link_valid));
      assert (!(overflow_done && !frame_active));
    end
  end

endmodule
