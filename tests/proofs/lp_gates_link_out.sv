// Frame builder with and without CROCODILE_DMX_LP_LINK_OUT

module lp_gates_link_out #(
  parameter bit INVARIANTS = 1'b1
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
  input  logic [7:0]       tx_table_address,
  input  logic [63:0]      tx_table_write_data,
  input  logic             cycle_sampled,
  input  logic             sampler_quiet,
  input  logic [255:0]     shadow_data,
  input  logic [7:0]       pop,
  input  logic [7:0][38:0] pop_data,
  input  logic             overflow_done
);

  logic [63:0]  gated_tx_table_read_data;
  logic [255:0] gated_pcs_tx_data;
  logic         gated_pcs_tx_valid;
  logic         gated_tx_idle;
  logic         gated_map_busy;
  logic         gated_tx_running;
  logic         gated_marker_sent;
  logic         gated_run_enable;
  logic         gated_map_clear;
  logic         gated_entry_valid;
  logic         gated_entry_map;
  logic [35:0]  gated_entry_data;
  logic         gated_overflow_start;
  logic [3:0]   gated_schedule_insert;
  logic [63:0]  plain_tx_table_read_data;
  logic [255:0] plain_pcs_tx_data;
  logic         plain_pcs_tx_valid;
  logic         plain_tx_idle;
  logic         plain_map_busy;
  logic         plain_tx_running;
  logic         plain_marker_sent;
  logic         plain_run_enable;
  logic         plain_map_clear;
  logic         plain_entry_valid;
  logic         plain_entry_map;
  logic [35:0]  plain_entry_data;
  logic         plain_overflow_start;
  logic [3:0]   plain_schedule_insert;

  // The frame builder with its switch defined and without it, on the same inputs
  tx_frame_builder_gated u_gated (
    .*,
    .tx_table_read_data (gated_tx_table_read_data),
    .pcs_tx_data        (gated_pcs_tx_data),
    .pcs_tx_valid       (gated_pcs_tx_valid),
    .tx_idle            (gated_tx_idle),
    .map_busy           (gated_map_busy),
    .tx_running         (gated_tx_running),
    .marker_sent        (gated_marker_sent),
    .run_enable         (gated_run_enable),
    .map_clear          (gated_map_clear),
    .entry_valid        (gated_entry_valid),
    .entry_map          (gated_entry_map),
    .entry_data         (gated_entry_data),
    .overflow_start     (gated_overflow_start),
    .schedule_insert    (gated_schedule_insert)
  );

  tx_frame_builder_plain u_plain (
    .*,
    .tx_table_read_data (plain_tx_table_read_data),
    .pcs_tx_data        (plain_pcs_tx_data),
    .pcs_tx_valid       (plain_pcs_tx_valid),
    .tx_idle            (plain_tx_idle),
    .map_busy           (plain_map_busy),
    .tx_running         (plain_tx_running),
    .marker_sent        (plain_marker_sent),
    .run_enable         (plain_run_enable),
    .map_clear          (plain_map_clear),
    .entry_valid        (plain_entry_valid),
    .entry_map          (plain_entry_map),
    .entry_data         (plain_entry_data),
    .overflow_start     (plain_overflow_start),
    .schedule_insert    (plain_schedule_insert)
  );

  // Give both slot tables the same free read word. The checks below hold the inputs of the two macro wrappers
  // equal, so the two words are those of one macro, whatever it holds.
  always_comb begin
    assume (u_gated.u_tx_slot_table.read_data == u_plain.u_tx_slot_table.read_data);
  end

  // Start both copies from one arbitrary state. A register left out here starts from a different free value in
  // each copy.
  logic first_step;

  start_step u_start_step (
    .first (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (u_gated.tx_idle == u_plain.tx_idle);
      assume (u_gated.map_busy == u_plain.map_busy);
      assume (u_gated.run_enable == u_plain.run_enable);
      assume (u_gated.tx_running == u_plain.tx_running);
      assume (u_gated.map_clear == u_plain.map_clear);
      assume (u_gated.frame_pending == u_plain.frame_pending);
      assume (u_gated.frame_active == u_plain.frame_active);
      assume (u_gated.reading == u_plain.reading);
      assume (u_gated.reading_map == u_plain.reading_map);
      assume (u_gated.slot == u_plain.slot);
      assume (u_gated.token_last == u_plain.token_last);
      assume (u_gated.table_valid == u_plain.table_valid);
      assume (u_gated.table_last == u_plain.table_last);
      assume (u_gated.entry_stage_valid == u_plain.entry_stage_valid);
      assume (u_gated.entry_stage_last == u_plain.entry_stage_last);
      assume (u_gated.entry_valid == u_plain.entry_valid);
      assume (u_gated.entry_last == u_plain.entry_last);
      assume (u_gated.table_map == u_plain.table_map);
      assume (u_gated.entry_stage_data == u_plain.entry_stage_data);
      assume (u_gated.entry_stage_map == u_plain.entry_stage_map);
      assume (u_gated.entry_data == u_plain.entry_data);
      assume (u_gated.entry_map == u_plain.entry_map);
      assume (u_gated.schedule_read_valid == u_plain.schedule_read_valid);
      assume (u_gated.schedule_data_valid == u_plain.schedule_data_valid);
      assume (u_gated.schedule_read_lanes == u_plain.schedule_read_lanes);
      assume (u_gated.schedule_data_lanes == u_plain.schedule_data_lanes);
      assume (u_gated.grant == u_plain.grant);
      assume (u_gated.pack_valid == u_plain.pack_valid);
      assume (u_gated.slot_select == u_plain.slot_select);
      assume (u_gated.slot_count == u_plain.slot_count);
      assume (u_gated.sequence_number == u_plain.sequence_number);
      assume (u_gated.overflow_count == u_plain.overflow_count);
      assume (u_gated.link_data == u_plain.link_data);
      assume (u_gated.link_valid == u_plain.link_valid);
      assume (u_gated.link_marker == u_plain.link_marker);
      assume (u_gated.pcs_tx_data == u_plain.pcs_tx_data);
      assume (u_gated.pcs_tx_valid == u_plain.pcs_tx_valid);
      assume (u_gated.marker_sent == u_plain.marker_sent);
      assume (u_gated.frame_words == u_plain.frame_words);
    end
  end

  // Outputs
  always_comb begin
    assert (gated_tx_table_read_data == plain_tx_table_read_data);
    assert (gated_pcs_tx_data == plain_pcs_tx_data);
    assert (gated_pcs_tx_valid == plain_pcs_tx_valid);
    assert (gated_tx_idle == plain_tx_idle);
    assert (gated_map_busy == plain_map_busy);
    assert (gated_tx_running == plain_tx_running);
    assert (gated_marker_sent == plain_marker_sent);
    assert (gated_run_enable == plain_run_enable);
    assert (gated_map_clear == plain_map_clear);
    assert (gated_entry_valid == plain_entry_valid);
    assert (gated_entry_map == plain_entry_map);
    assert (gated_entry_data == plain_entry_data);
    assert (gated_overflow_start == plain_overflow_start);
    assert (gated_schedule_insert == plain_schedule_insert);
  end

  // Macro inputs
  always_comb begin
    assert (u_gated.u_tx_slot_table.test_enable == u_plain.u_tx_slot_table.test_enable);
    assert (u_gated.u_tx_slot_table.chip_enable == u_plain.u_tx_slot_table.chip_enable);
    assert (u_gated.u_tx_slot_table.write_enable == u_plain.u_tx_slot_table.write_enable);
    assert (u_gated.u_tx_slot_table.address == u_plain.u_tx_slot_table.address);
    assert (u_gated.u_tx_slot_table.write_data == u_plain.u_tx_slot_table.write_data);
  end

  // Hold the two copies in step, for the induction. The bad task leaves these out, so that a changed copy fails on
  // an output rather than on the link word inside.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      assert (u_gated.frame_pending == u_plain.frame_pending);
      assert (u_gated.frame_active == u_plain.frame_active);
      assert (u_gated.reading == u_plain.reading);
      assert (u_gated.reading_map == u_plain.reading_map);
      assert (u_gated.slot == u_plain.slot);
      assert (u_gated.token_last == u_plain.token_last);
      assert (u_gated.table_valid == u_plain.table_valid);
      assert (u_gated.table_last == u_plain.table_last);
      assert (u_gated.table_map == u_plain.table_map);
      assert (u_gated.entry_stage_data == u_plain.entry_stage_data);
      assert (u_gated.entry_stage_valid == u_plain.entry_stage_valid);
      assert (u_gated.entry_stage_last == u_plain.entry_stage_last);
      assert (u_gated.entry_stage_map == u_plain.entry_stage_map);
      assert (u_gated.entry_last == u_plain.entry_last);
      assert (u_gated.schedule_read_valid == u_plain.schedule_read_valid);
      assert (u_gated.schedule_read_lanes == u_plain.schedule_read_lanes);
      assert (u_gated.schedule_data_valid == u_plain.schedule_data_valid);
      assert (u_gated.schedule_data_lanes == u_plain.schedule_data_lanes);
      assert (u_gated.grant == u_plain.grant);
      assert (u_gated.pack_valid == u_plain.pack_valid);
      assert (u_gated.slot_select == u_plain.slot_select);
      assert (u_gated.slot_count == u_plain.slot_count);
      assert (u_gated.sequence_number == u_plain.sequence_number);
      assert (u_gated.overflow_count == u_plain.overflow_count);
      assert (u_gated.link_data == u_plain.link_data);
      assert (u_gated.link_valid == u_plain.link_valid);
      assert (u_gated.link_marker == u_plain.link_marker);
      assert (u_gated.frame_words == u_plain.frame_words);
    end
  end

endmodule
