// Transmit sampler

module tx_sampler #(
  parameter int  WORDS = 1024,
  localparam int ROWS = WORDS / 8,
  localparam int ROW_WIDTH = $clog2(ROWS),
  localparam int FIFO_DEPTH = ROWS / 2,
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1),
  localparam int ENTRY_WIDTH = ROW_WIDTH + 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             init_busy,
  input  logic [ROW_WIDTH-1:0] init_row,
  input  logic             link_stop,
  input  logic             cfg_tx_enable,

  input  logic [255:0]     fab_in_data,
  input  logic             fab_in_valid,
  input  logic             fab_in_last,
  output logic             fab_in_ready,
  output logic             beat_first_taken,
  output logic             beat_last_taken,
  output logic             fab_last_error,

  input  logic             run_enable,
  input  logic             map_busy,
  input  logic             map_clear,
  input  logic             entry_valid,
  input  logic             entry_map,
  input  logic [35:0]      entry_data,
  input  logic             frame_done,
  output logic             cycle_sampled,
  output logic             sampler_quiet,
  output logic [255:0]     shadow_data,

  input  logic [7:0][COUNT_WIDTH-1:0] fifo_count,
  input  logic             overflow_active,
  output logic [7:0]       push,
  output logic [7:0][ENTRY_WIDTH-1:0] push_data,
  output logic             sweep_clear
);

  // Fabric input stage
  logic [255:0] beat_data;
  logic         beat_taken;
  logic [ROW_WIDTH-1:0] beat_row;
  logic [ROW_WIDTH-1:0] beat_count;
  logic         cycle_open;
  logic         beats_complete;
  logic         frame_done_seen;

  logic take;
  logic take_first;
  logic take_last;
  logic cycle_open_next;
  logic beats_complete_next;
  logic ready_next;

  assign take = fab_in_valid && fab_in_ready;
  assign take_first = take && (beat_count == '0);
  assign take_last = take && (beat_count == ROW_WIDTH'(ROWS - 1));
  assign cycle_open_next = (cycle_open || take_first) && !frame_done_seen;
  assign beats_complete_next = (beats_complete || take_last) && !frame_done_seen;
  assign ready_next = run_enable && !link_stop && !beats_complete_next
                   && (cycle_open_next || cfg_tx_enable);

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      fab_in_ready <= 1'b0;
      beat_count <= '0;
      cycle_open <= 1'b0;
      beats_complete <= 1'b0;
      frame_done_seen <= 1'b0;
      sampler_quiet <= 1'b1;
      beat_taken <= 1'b0;
      beat_first_taken <= 1'b0;
      beat_last_taken <= 1'b0;
      fab_last_error <= 1'b0;
    end else begin
      fab_in_ready <= ready_next;
      if (take) begin
        beat_count <= beat_count + ROW_WIDTH'(1);
      end
      cycle_open <= cycle_open_next;
      beats_complete <= beats_complete_next;
      frame_done_seen <= frame_done;
      sampler_quiet <= !cycle_open_next && !ready_next;
      beat_taken <= take;
      beat_first_taken <= take_first;
      beat_last_taken <= take_last;
      fab_last_error <= take && (fab_in_last != (beat_count == ROW_WIDTH'(ROWS - 1)));
    end
  end

`ifdef CROCODILE_DMX_LP_BEAT
  // Load each lane of the beat register only where the fabric word changes it; synthesis gates its clock
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (fab_in_data[32*lane +: 32] != beat_data[32*lane +: 32]) begin
        beat_data[32*lane +: 32] <= fab_in_data[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_row <= beat_count;
  end
`else
  always_ff @(posedge clk) begin
    beat_data <= fab_in_data;
    beat_row <= beat_count;
  end
`endif

  // Scheduled map, one bit per word
  logic [ROWS-1:0][7:0] schedule_map;
  logic              schedule_map_clk;

  clock_gate u_schedule_map_clock_gate (
    .clk         (clk),
    .enable      (map_busy || init_busy),
    .test_enable (scan_en),
    .gated_clk   (schedule_map_clk)
  );

  always_ff @(posedge schedule_map_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (map_clear || init_busy) begin
          schedule_map[row][lane] <= 1'b0;
        end else if (entry_valid && entry_map
                     && entry_data[9*(lane/2) +: ROW_WIDTH] == ROW_WIDTH'(row)
                     && entry_data[9*(lane/2) + 7 + lane%2]) begin
          schedule_map[row][lane] <= 1'b1;
        end
      end
    end
  end

  // Compare stage, one cycle after the shadow read of the beat's row
  logic [255:0] compare_data;
  logic [ROW_WIDTH-1:0] compare_row;
  logic [7:0]   schedule_bits;
  logic         compare_valid;
  logic         compare_clk;

  clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_data <= beat_data;
    compare_row <= beat_row;
    schedule_bits <= schedule_map[beat_row];
  end

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= beat_taken;
    end
  end

  // Classify changed words
  logic [7:0]      changed;
  logic [7:0]      sample_push;
  logic [7:0]      sample_spill;
  logic [7:0][COUNT_WIDTH-1:0] allocated;
  logic [7:0][COUNT_WIDTH-1:0] allocated_now;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      changed[lane] = shadow_data[32*lane +: 32] != compare_data[32*lane +: 32];
      allocated_now[lane] = (compare_row == '0) ? '0 : allocated[lane];
      sample_push[lane] = compare_valid && changed[lane] && !schedule_bits[lane]
                       && !allocated_now[lane][COUNT_WIDTH-1];
      sample_spill[lane] = compare_valid && changed[lane] && !schedule_bits[lane]
                        && allocated_now[lane][COUNT_WIDTH-1];
    end
  end

  // Count the pushes of this cycle per lane; the FIFOs are empty at beat 0
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      allocated <= '0;
    end else if (compare_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        allocated[lane] <= allocated_now[lane] + COUNT_WIDTH'(sample_push[lane]);
      end
    end
  end

  // Sweeper, one row per bank and cycle during the overflow section.
  // A lane spills only after FIFO_DEPTH pushes, at most one per row, so only
  // the upper half of the rows can hold spilled words and the spill map covers
  // just those.
  localparam int SPILL_ROWS = ROWS / 2;
  localparam int SPILL_ROW_WIDTH = ROW_WIDTH - 1;

  logic [7:0]                          room;
  logic [SPILL_ROWS-1:0][7:0]          spill_map;
  logic [3:0][SPILL_ROWS-1:0]          candidate;
  logic [3:0][SPILL_ROWS-1:0]          candidate_prefix;
  logic [3:0][SPILL_ROWS-1:0]          first;
  logic [3:0]                          found;
  logic [3:0][SPILL_ROW_WIDTH-1:0]     first_row;
  logic [7:0]                          serve;
  logic [3:0]                          sweep_read;
  logic [3:0][SPILL_ROW_WIDTH-1:0]     sweep_row;
  logic [3:0][SPILL_ROW_WIDTH-1:0]     sweep_row_read;
  logic [3:0][SPILL_ROW_WIDTH-1:0]     sweep_row_data;
  logic [7:0]          sweep_lanes;
  logic [7:0]          sweep_lanes_read;
  logic [7:0]          sweep_lanes_data;

  // Leave room for the six pushes that can be in flight
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      room[lane] <= fifo_count[lane] <= COUNT_WIDTH'(FIFO_DEPTH - 6);
    end
  end

  // Pick the lowest row with a spilled word whose FIFO has room
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < SPILL_ROWS; row++) begin
        candidate[bank][row] = (spill_map[row][2*bank] && room[2*bank])
                            || (spill_map[row][2*bank+1] && room[2*bank+1]);
      end
      candidate_prefix[bank] = candidate[bank];
      for (int span = 1; span < SPILL_ROWS; span = span * 2) begin
        candidate_prefix[bank] = candidate_prefix[bank] | (candidate_prefix[bank] << span);
      end
      first[bank] = candidate[bank] & ~(candidate_prefix[bank] << 1) & {SPILL_ROWS{overflow_active}};
      found[bank] = overflow_active && |candidate[bank];
      first_row[bank] = '0;
      serve[2*bank] = 1'b0;
      serve[2*bank+1] = 1'b0;
      for (int row = 0; row < SPILL_ROWS; row++) begin
        if (first[bank][row]) begin
          first_row[bank] = first_row[bank] | SPILL_ROW_WIDTH'(row);
        end
        serve[2*bank] = serve[2*bank] || (first[bank][row] && spill_map[row][2*bank]);
        serve[2*bank+1] = serve[2*bank+1] || (first[bank][row] && spill_map[row][2*bank+1]);
      end
      serve[2*bank] = serve[2*bank] && room[2*bank];
      serve[2*bank+1] = serve[2*bank+1] && room[2*bank+1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      sweep_read <= '0;
      sweep_lanes <= '0;
      sweep_lanes_read <= '0;
      sweep_lanes_data <= '0;
    end else begin
      sweep_read <= found;
      sweep_lanes <= serve;
      sweep_lanes_read <= sweep_lanes;
      sweep_lanes_data <= sweep_lanes_read;
    end
  end

  always_ff @(posedge clk) begin
    sweep_row <= first_row;
    sweep_row_read <= sweep_row;
    sweep_row_data <= sweep_row_read;
  end

  // Spill map, one bit per word
  logic spill_map_clk;

  clock_gate u_spill_map_clock_gate (
    .clk         (clk),
    .enable      (compare_valid || overflow_active || init_busy),
    .test_enable (scan_en),
    .gated_clk   (spill_map_clk)
  );

  always_ff @(posedge spill_map_clk) begin
    for (int row = 0; row < SPILL_ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (init_busy) begin
          spill_map[row][lane] <= 1'b0;
        end else if (compare_valid && compare_row == ROW_WIDTH'(SPILL_ROWS + row) && sample_spill[lane]) begin
          spill_map[row][lane] <= 1'b1;
        end else if (first[lane/2][row] && room[lane]) begin
          spill_map[row][lane] <= 1'b0;
        end
      end
    end
  end

  // Shadow banks
  logic [3:0]        read_enable;
  logic [3:0][ROW_WIDTH-1:0] read_address;
  logic [3:0][63:0]  read_word;
  logic [3:0]        read_issued;
  logic [3:0]        schedule_read;
  logic              write_enable;
  logic [ROW_WIDTH-1:0] write_address;
  logic [3:0][63:0]  write_data;

  // Share the read port between beats, scheduled words and the sweeper
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      schedule_read[bank] = entry_valid && !entry_map
                         && (entry_data[9*bank + 7] || entry_data[9*bank + 8]);
      read_enable[bank] = !init_busy && (fab_in_ready || schedule_read[bank] || sweep_read[bank]);
      if (sweep_read[bank]) begin
        read_address[bank] = {1'b1, sweep_row[bank]};
      end else if (schedule_read[bank]) begin
        read_address[bank] = entry_data[9*bank +: ROW_WIDTH];
      end else begin
        read_address[bank] = beat_count;
      end
    end
  end

  // Write each beat back in its compare cycle; zero rows during initialization
  assign write_enable = init_busy || compare_valid;
  assign write_address = init_busy ? init_row : compare_row;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_data[bank] = init_busy ? 64'd0 : compare_data[64*bank +: 64];
    end
  end

  sram_2p_128x64 #(
    .WORDS (WORDS)
  ) u_tx_shadow_0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_word[0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[0]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_128x64 #(
    .WORDS (WORDS)
  ) u_tx_shadow_1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_word[1]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[1]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_128x64 #(
    .WORDS (WORDS)
  ) u_tx_shadow_2 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_word[2]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[2]),
    .write_mask    ({64{1'b1}})
  );

  sram_2p_128x64 #(
    .WORDS (WORDS)
  ) u_tx_shadow_3 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_word[3]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[3]),
    .write_mask    ({64{1'b1}})
  );

  // Register each bank's read data in the cycle it arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_enable;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_shadow_data
    logic        shadow_data_clk;
    logic [63:0] bank_data;

    clock_gate u_shadow_data_clock_gate (
      .clk         (clk),
      .enable      (read_issued[bank]),
      .test_enable (scan_en),
      .gated_clk   (shadow_data_clk)
    );

    always_ff @(posedge shadow_data_clk) begin
      bank_data <= read_word[bank];
    end

    assign shadow_data[64*bank +: 64] = bank_data;
  end

  // Push stage towards the change FIFOs
  logic sample_last;

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      push <= '0;
      sample_last <= 1'b0;
      cycle_sampled <= 1'b0;
    end else begin
      push <= sample_push | sweep_lanes_data;
      sample_last <= compare_valid && compare_row == ROW_WIDTH'(ROWS - 1);
      cycle_sampled <= sample_last;
    end
  end

`ifdef CROCODILE_DMX_LP_PUSH
  // Load each lane of the push register only where its value changes, since it follows the shadow word between
  // samples; synthesis gates its clock
  logic [7:0][ENTRY_WIDTH-1:0] push_data_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      push_data_next[lane] = compare_valid ? {compare_row, compare_data[32*lane +: 32]}
                                           : {1'b1, sweep_row_data[lane/2], shadow_data[32*lane +: 32]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (push_data_next[lane] != push_data[lane]) begin
        push_data[lane] <= push_data_next[lane];
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (compare_valid) begin
        push_data[lane] <= {compare_row, compare_data[32*lane +: 32]};
      end else begin
        push_data[lane] <= {1'b1, sweep_row_data[lane/2], shadow_data[32*lane +: 32]};
      end
    end
  end
`endif

  // Report an empty spill map with nothing in flight
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      sweep_clear <= 1'b0;
    end else begin
      sweep_clear <= !(|spill_map) && !(|sweep_lanes) && !(|sweep_lanes_read)
                  && !(|sweep_lanes_data) && !(|push);
    end
  end

  // Check port sharing, the shadow row hazard and the empty FIFOs at beat 0
  always_ff @(posedge clk) begin
    if (!reset && !init_busy) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (32'(fab_in_ready) + 32'(schedule_read[bank]) + 32'(sweep_read[bank]) <= 1);
        assert (!(read_enable[bank] && write_enable && read_address[bank] == write_address));
      end
      assert (!(compare_valid && sweep_lanes_data != '0));
      assert (!(sample_spill != '0 && !compare_row[ROW_WIDTH-1]));
      if (compare_valid && compare_row == '0) begin
        for (int lane = 0; lane < 8; lane++) begin
          assert (fifo_count[lane] == '0 && !push[lane]);
        end
      end
    end
  end

endmodule
