// Copy-select clear of receive bank 0

module copy_select_clear #(
  parameter int RX_WBUF_DEPTH = 10
) (
  input  logic          clk,
  input  logic          reset_in,

  // Configuration registers
  input  logic          bridge_request,
  input  logic          bridge_write,
  input  logic [12:2]   bridge_address,
  input  logic [31:0]   bridge_write_data,
  input  logic [63:0]   tx_table_read_data,
  input  logic [63:0]   rx_table_read_data,
  input  logic          tx_idle,
  input  logic          rx_idle,
  input  logic          map_busy,
  input  logic          credit_pending,
  input  logic          stall,
  input  logic          marker_sent,
  input  logic          frame_error,
  input  logic [6:0]    frame_error_cause,
  input  logic          credit_error,
  input  logic          fab_last_error,

  // Parser side of the router
  input  logic          route_valid,
  input  logic          route_load,
  input  logic          route_scheduled,
  input  logic [255:0]  route_data,
  input  logic [35:0]   route_entry,
  input  logic [3:0]    route_first_valid,
  input  logic [3:0]    route_second_valid,
  input  logic [23:0]   route_first_select,
  input  logic [23:0]   route_second_select,
  input  logic          route_abort,
  input  logic          route_landed,

  // Other banks and the fabric
  input  logic          stream_permit,
  input  logic [3:1]    other_drained,
  input  logic [3:1]    other_collision,
  input  logic [255:64] other_read_data,
  input  logic          fab_out_ready
);

  logic         reset;
  logic         init_busy;
  logic [6:0]   init_row;
  logic         frame_committed;
  logic [3:0]   insert0_valid;
  logic [27:0]  insert0_row;
  logic [7:0]   insert0_halves;
  logic [255:0] insert0_data;
  logic [3:0]   insert1_valid;
  logic [27:0]  insert1_row;
  logic [3:0]   insert1_half;
  logic [127:0] insert1_data;
  logic [3:0]   bank_abort;
  logic [3:0]   bank_landed;
  logic         read_enable;
  logic [6:0]   read_row;
  logic         read_data_enable;
  logic [63:0]  original_read_data;
  logic         original_collision;
  logic         original_drained;
  logic [63:0]  mutant_read_data;
  logic         mutant_collision;
  logic         mutant_drained;

  // Take the core reset from a flop, as the reset synchronizer delivers it
  always_ff @(posedge clk)
    reset <= reset_in;

  // Initialization sequencer, in functional mode
  config_regs u_config (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .core_acknowledge    (),
    .core_read_data      (),
    .core_error          (),
    .core_ready          (),
    .init_busy           (init_busy),
    .init_row            (init_row),
    .link_stop           (),
    .cfg_tx_enable       (),
    .cfg_tx_slots        (),
    .cfg_rx_enable       (),
    .cfg_rx_slots        (),
    .tx_table_enable     (),
    .tx_table_write      (),
    .tx_table_address    (),
    .tx_table_write_data (),
    .tx_table_read_data  (tx_table_read_data),
    .rx_table_enable     (),
    .rx_table_write      (),
    .rx_table_address    (),
    .rx_table_write_data (),
    .rx_table_read_data  (rx_table_read_data),
    .tx_idle             (tx_idle),
    .rx_idle             (rx_idle),
    .map_busy            (map_busy),
    .credit_pending      (credit_pending),
    .stall               (stall),
    .marker_sent         (marker_sent),
    .frame_committed     (frame_committed),
    .frame_error         (frame_error),
    .frame_error_cause   (frame_error_cause),
    .credit_error        (credit_error),
    .fab_last_error      (fab_last_error)
  );

  rx_word_router u_router (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .init_busy           (init_busy),
    .route_valid         (route_valid),
    .route_load          (route_load),
    .route_scheduled     (route_scheduled),
    .route_data          (route_data),
    .route_entry         (route_entry),
    .route_first_valid   (route_first_valid),
    .route_second_valid  (route_second_valid),
    .route_first_select  (route_first_select),
    .route_second_select (route_second_select),
    .route_abort         (route_abort),
    .route_landed        (route_landed),
    .insert0_valid       (insert0_valid),
    .insert0_row         (insert0_row),
    .insert0_halves      (insert0_halves),
    .insert0_data        (insert0_data),
    .insert1_valid       (insert1_valid),
    .insert1_row         (insert1_row),
    .insert1_half        (insert1_half),
    .insert1_data        (insert1_data),
    .bank_abort          (bank_abort),
    .bank_landed         (bank_landed)
  );

  // Bank 0 as written and with the clear term of its copy-select clock gate stuck at 0
  rx_bank #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH)
  ) u_original (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .insert0_valid    (insert0_valid[0]),
    .insert0_row      (insert0_row[6:0]),
    .insert0_halves   (insert0_halves[1:0]),
    .insert0_data     (insert0_data[63:0]),
    .insert1_valid    (insert1_valid[0]),
    .insert1_row      (insert1_row[6:0]),
    .insert1_half     (insert1_half[0]),
    .insert1_data     (insert1_data[31:0]),
    .frame_abort      (bank_abort[0]),
    .landed           (bank_landed[0]),
    .commit           (frame_committed),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data_enable (read_data_enable),
    .read_data        (original_read_data),
    .read_collision   (original_collision),
    .frame_drained    (original_drained)
  );

  rx_bank_mutant #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH)
  ) u_mutant (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .insert0_valid    (insert0_valid[0]),
    .insert0_row      (insert0_row[6:0]),
    .insert0_halves   (insert0_halves[1:0]),
    .insert0_data     (insert0_data[63:0]),
    .insert1_valid    (insert1_valid[0]),
    .insert1_row      (insert1_row[6:0]),
    .insert1_half     (insert1_half[0]),
    .insert1_data     (insert1_data[31:0]),
    .frame_abort      (bank_abort[0]),
    .landed           (bank_landed[0]),
    .commit           (frame_committed),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data_enable (read_data_enable),
    .read_data        (mutant_read_data),
    .read_collision   (mutant_collision),
    .frame_drained    (mutant_drained)
  );

  // The streamer follows the original bank; the properties below keep the mutant's flags equal to it
  rx_streamer u_streamer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .init_busy        (init_busy),
    .stream_permit    (stream_permit),
    .bank_drained     ({other_drained, original_drained}),
    .bank_collision   ({other_collision, original_collision}),
    .bank_read_data   ({other_read_data, original_read_data}),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data_enable (read_data_enable),
    .frame_committed  (frame_committed),
    .fab_out_data     (),
    .fab_out_valid    (),
    .fab_out_last     (),
    .fab_out_ready    (fab_out_ready),
    .stream_done      ()
  );

  // One row of the four macros is kept exactly. Since the row is free, the proof covers every row.
  logic [6:0] tracked;

  tracked_row u_tracked_row (
    .row (tracked)
  );

  always_comb begin
    assume (u_original.u_rx_state.tracked == tracked);
    assume (u_original.u_rx_landing.tracked == tracked);
    assume (u_mutant.u_rx_state.tracked == tracked);
    assume (u_mutant.u_rx_landing.tracked == tracked);
  end

  // A clear starts with the row dirty: the two copy-select bits may disagree while the copies have not been
  // zeroed. The initialization pass then writes zeros to both copies of the row.
  logic clear_q = 1'b0;
  logic dirty = 1'b0;
  logic zeroed;

  assign zeroed = u_original.write_state_enable && u_original.write_landing_enable
               && u_original.write_state_mask == 2'b11 && u_original.write_landing_mask == 2'b11
               && u_original.write_row == tracked;

  always_ff @(posedge clk) begin
    clear_q <= u_original.clear;
    if (u_original.clear && !clear_q)
      dirty <= 1'b1;
    else if (zeroed)
      dirty <= 1'b0;
  end

  // Follow reads of the tracked row into the read data register
  logic read_tracked = 1'b0;
  logic captured_tracked = 1'b0;

  always_ff @(posedge clk) begin
    if (read_enable)
      read_tracked <= read_row == tracked && !original_collision;
    if (read_data_enable)
      captured_tracked <= read_tracked;
  end

  // Outputs: the same flags in every cycle, and the same data from every read of the tracked row
  always_comb begin
    assert (mutant_collision == original_collision);
    assert (mutant_drained == original_drained);
    if (captured_tracked)
      assert (mutant_read_data == original_read_data);
  end

  // The tracked row of the two banks: the same copies, or the copies exchanged where the copy-select bits
  // differ, as long as the row is not dirty
  logic [1:0]  original_select;
  logic [1:0]  mutant_select;
  logic [63:0] original_state;
  logic [63:0] original_landing;
  logic [63:0] mutant_state;
  logic [63:0] mutant_landing;

  assign original_select = u_original.copy_select[{tracked, 1'b0} +: 2];
  assign mutant_select = u_mutant.copy_select[{tracked, 1'b0} +: 2];
  assign original_state = u_original.u_rx_state.row_data;
  assign original_landing = u_original.u_rx_landing.row_data;
  assign mutant_state = u_mutant.u_rx_state.row_data;
  assign mutant_landing = u_mutant.u_rx_landing.row_data;

  // Cases that the checks above reach, for the cover task
  always_comb begin
    cover (captured_tracked && original_read_data != '0);
    cover (dirty && u_original.init_q && original_select != mutant_select);
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_comb begin
      if (!dirty) begin
        if (original_select[half] == mutant_select[half]) begin
          assert (original_state[32*half +: 32] == mutant_state[32*half +: 32]);
          assert (original_landing[32*half +: 32] == mutant_landing[32*half +: 32]);
        end else begin
          assert (original_state[32*half +: 32] == mutant_landing[32*half +: 32]);
          assert (original_landing[32*half +: 32] == mutant_state[32*half +: 32]);
        end
      end

      // A pending write of the tracked row goes to the matching copies
      if (!dirty && u_original.write_row == tracked
          && (u_original.write_state_enable || u_original.write_landing_enable)) begin
        if (original_select[half] == mutant_select[half]) begin
          assert (u_original.write_state_mask[half] == u_mutant.write_state_mask[half]);
          assert (u_original.write_landing_mask[half] == u_mutant.write_landing_mask[half]);
        end else begin
          assert (u_original.write_state_mask[half] == u_mutant.write_landing_mask[half]);
          assert (u_original.write_landing_mask[half] == u_mutant.write_state_mask[half]);
        end
      end

      // A read of the tracked row holds matching copies and selects
      if (read_tracked) begin
        if (u_original.read_select[half] == u_mutant.read_select[half]) begin
          assert (u_original.u_rx_state.read_data[32*half +: 32] == u_mutant.u_rx_state.read_data[32*half +: 32]);
          assert (u_original.u_rx_landing.read_data[32*half +: 32] == u_mutant.u_rx_landing.read_data[32*half +: 32]);
        end else begin
          assert (u_original.u_rx_state.read_data[32*half +: 32] == u_mutant.u_rx_landing.read_data[32*half +: 32]);
          assert (u_original.u_rx_landing.read_data[32*half +: 32] == u_mutant.u_rx_state.read_data[32*half +: 32]);
        end
      end
    end
  end

  // The rest of the two banks is in step
  always_comb begin
    assert (u_original.head < RX_WBUF_DEPTH && u_original.tail < RX_WBUF_DEPTH);
    if (u_original.write_state_enable || u_original.write_landing_enable)
      assert (u_original.write_state_enable == |u_original.write_state_mask
              && u_original.write_landing_enable == |u_original.write_landing_mask);
    if (u_mutant.write_state_enable || u_mutant.write_landing_enable)
      assert (u_mutant.write_state_enable == |u_mutant.write_state_mask
              && u_mutant.write_landing_enable == |u_mutant.write_landing_mask);
    assert (u_mutant.init_q == u_original.init_q);
    assert (u_mutant.init_row_q == u_original.init_row_q);
    assert (u_mutant.head == u_original.head);
    assert (u_mutant.tail == u_original.tail);
    assert (u_mutant.count == u_original.count);
    assert (u_mutant.pending == u_original.pending);
    assert (u_mutant.landed_frame == u_original.landed_frame);
    assert (u_mutant.write_row == u_original.write_row);
    assert (u_mutant.write_data == u_original.write_data);
    assert ((u_mutant.write_state_enable | u_mutant.write_landing_enable)
            == (u_original.write_state_enable | u_original.write_landing_enable));
    assert ((u_mutant.write_state_mask | u_mutant.write_landing_mask)
            == (u_original.write_state_mask | u_original.write_landing_mask));
    assert (u_mutant.u_pending_clock_gate.open_q == u_original.u_pending_clock_gate.open_q);
    assert (u_mutant.u_write_clock_gate.open_q == u_original.u_write_clock_gate.open_q);
    assert (u_mutant.u_read_data_clock_gate.open_q == u_original.u_read_data_clock_gate.open_q);
  end

  for (genvar slot = 0; slot < RX_WBUF_DEPTH; slot++) begin : g_slot
    always_comb begin
      assert (u_mutant.g_entry[slot].row == u_original.g_entry[slot].row);
      assert (u_mutant.g_entry[slot].halves == u_original.g_entry[slot].halves);
      assert (u_mutant.g_entry[slot].data == u_original.g_entry[slot].data);
      assert (u_mutant.g_entry[slot].u_entry_clock_gate.open_q == u_original.g_entry[slot].u_entry_clock_gate.open_q);
    end
  end

  // While the row is dirty nothing reads or drains, and the pass is on its way to the row
  always_comb begin
    if (dirty) begin
      assert (u_original.clear || clear_q);
      assert (!read_enable);
      assert (!read_data_enable);
      assert (u_original.count == '0);
      assert (!insert0_valid[0] && !insert1_valid[0] && !bank_landed[0]);
      assert (u_router.clear || (u_router.middle_first_valid[0] == 1'b0 && u_router.middle_second_valid[0] == 1'b0
                                 && !u_router.middle_landed));
      assert (!u_streamer.streaming && !frame_committed);
      assert (!original_drained && !u_original.landed_frame);
      assert (zeroed
              || (u_original.init_q && u_original.init_row_q == tracked)
              || (init_busy && init_row <= tracked));
      assert (!(u_original.write_state_enable || u_original.write_landing_enable)
              || (u_original.write_state_mask == 2'b11 && u_original.write_landing_mask == 2'b11));
    end
  end

  // Inside a clear the write stage carries only the zeros of the pass, and a row that the pass has reached
  // is zero in every copy
  always_comb begin
    if (clear_q) begin
      assert (!(u_original.write_state_enable || u_original.write_landing_enable)
              || (u_original.write_state_mask == 2'b11 && u_original.write_landing_mask == 2'b11
                  && u_original.write_data == '0));
      assert (!(u_mutant.write_state_enable || u_mutant.write_landing_enable)
              || (u_mutant.write_state_mask == 2'b11 && u_mutant.write_landing_mask == 2'b11));
      if (!dirty)
        assert (original_state == '0 && original_landing == '0 && mutant_state == '0 && mutant_landing == '0);
    end
  end

  // Alignment of the sequencer and the copies of its state in the bank, router and streamer
  always_comb begin
    assert (u_router.init_q == u_original.init_q);
    assert (u_streamer.init_q == u_original.init_q);
    if (init_busy && !u_original.init_q)
      assert (init_row == '0);
    if (init_busy && u_original.init_q)
      assert (init_row == u_original.init_row_q + 7'd1);
    if (!init_busy && u_original.init_q)
      assert (u_original.init_row_q == 7'd127);
    if (u_original.init_q && !clear_q)
      assert (u_original.init_row_q == '0);
    if (u_config.init_pending)
      assert (!init_busy);
  end

endmodule
