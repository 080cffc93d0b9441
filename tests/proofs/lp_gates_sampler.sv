// Sampler with and without CROCODILE_DMX_LP_PUSH and CROCODILE_DMX_LP_BEAT

module lp_gates_sampler (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            init_busy,
  input  logic [6:0]      init_row,
  input  logic            link_stop,
  input  logic            cfg_tx_enable,
  input  logic [255:0]    fab_in_data,
  input  logic            fab_in_valid,
  input  logic            fab_in_last,
  input  logic            run_enable,
  input  logic            map_busy,
  input  logic            map_clear,
  input  logic            entry_valid,
  input  logic            entry_map,
  input  logic [35:0]     entry_data,
  input  logic            frame_done,
  input  logic [7:0][6:0] fifo_count,
  input  logic            overflow_active
);

  logic             gated_fab_in_ready;
  logic             gated_beat_first_taken;
  logic             gated_beat_last_taken;
  logic             gated_fab_last_error;
  logic             gated_cycle_sampled;
  logic             gated_sampler_quiet;
  logic [255:0]     gated_shadow_data;
  logic [7:0]       gated_push;
  logic [7:0][38:0] gated_push_data;
  logic             gated_sweep_clear;
  logic             plain_fab_in_ready;
  logic             plain_beat_first_taken;
  logic             plain_beat_last_taken;
  logic             plain_fab_last_error;
  logic             plain_cycle_sampled;
  logic             plain_sampler_quiet;
  logic [255:0]     plain_shadow_data;
  logic [7:0]       plain_push;
  logic [7:0][38:0] plain_push_data;
  logic             plain_sweep_clear;

  // The sampler with both of its switches defined and without them, on the same inputs
  tx_sampler_gated u_gated (
    .*,
    .fab_in_ready     (gated_fab_in_ready),
    .beat_first_taken (gated_beat_first_taken),
    .beat_last_taken  (gated_beat_last_taken),
    .fab_last_error   (gated_fab_last_error),
    .cycle_sampled    (gated_cycle_sampled),
    .sampler_quiet    (gated_sampler_quiet),
    .shadow_data      (gated_shadow_data),
    .push             (gated_push),
    .push_data        (gated_push_data),
    .sweep_clear      (gated_sweep_clear)
  );

  tx_sampler_plain u_plain (
    .*,
    .fab_in_ready     (plain_fab_in_ready),
    .beat_first_taken (plain_beat_first_taken),
    .beat_last_taken  (plain_beat_last_taken),
    .fab_last_error   (plain_fab_last_error),
    .cycle_sampled    (plain_cycle_sampled),
    .sampler_quiet    (plain_sampler_quiet),
    .shadow_data      (plain_shadow_data),
    .push             (plain_push),
    .push_data        (plain_push_data),
    .sweep_clear      (plain_sweep_clear)
  );

  // Give each pair of shadow banks the same free read word. The checks below hold the inputs of the two macro
  // wrappers equal, so the two words are those of one macro, whatever it holds.
  always_comb begin
    assume (u_gated.u_tx_shadow_0.read_data == u_plain.u_tx_shadow_0.read_data);
    assume (u_gated.u_tx_shadow_1.read_data == u_plain.u_tx_shadow_1.read_data);
    assume (u_gated.u_tx_shadow_2.read_data == u_plain.u_tx_shadow_2.read_data);
    assume (u_gated.u_tx_shadow_3.read_data == u_plain.u_tx_shadow_3.read_data);
  end

  // Start both copies from one arbitrary state. A register left out here starts from a different free value in
  // each copy.
  logic first_step;

  start_step u_start_step (
    .first (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (u_gated.fab_in_ready == u_plain.fab_in_ready);
      assume (u_gated.beat_count == u_plain.beat_count);
      assume (u_gated.cycle_open == u_plain.cycle_open);
      assume (u_gated.beats_complete == u_plain.beats_complete);
      assume (u_gated.frame_done_seen == u_plain.frame_done_seen);
      assume (u_gated.sampler_quiet == u_plain.sampler_quiet);
      assume (u_gated.beat_taken == u_plain.beat_taken);
      assume (u_gated.beat_first_taken == u_plain.beat_first_taken);
      assume (u_gated.beat_last_taken == u_plain.beat_last_taken);
      assume (u_gated.fab_last_error == u_plain.fab_last_error);
      assume (u_gated.beat_data == u_plain.beat_data);
      assume (u_gated.beat_row == u_plain.beat_row);
      assume (u_gated.schedule_map == u_plain.schedule_map);
      assume (u_gated.compare_data == u_plain.compare_data);
      assume (u_gated.compare_row == u_plain.compare_row);
      assume (u_gated.schedule_bits == u_plain.schedule_bits);
      assume (u_gated.compare_valid == u_plain.compare_valid);
      assume (u_gated.allocated == u_plain.allocated);
      assume (u_gated.room == u_plain.room);
      assume (u_gated.sweep_read == u_plain.sweep_read);
      assume (u_gated.sweep_lanes == u_plain.sweep_lanes);
      assume (u_gated.sweep_lanes_read == u_plain.sweep_lanes_read);
      assume (u_gated.sweep_lanes_data == u_plain.sweep_lanes_data);
      assume (u_gated.sweep_row == u_plain.sweep_row);
      assume (u_gated.sweep_row_read == u_plain.sweep_row_read);
      assume (u_gated.sweep_row_data == u_plain.sweep_row_data);
      assume (u_gated.spill_map == u_plain.spill_map);
      assume (u_gated.read_issued == u_plain.read_issued);
      assume (u_gated.g_shadow_data[0].bank_data == u_plain.g_shadow_data[0].bank_data);
      assume (u_gated.g_shadow_data[1].bank_data == u_plain.g_shadow_data[1].bank_data);
      assume (u_gated.g_shadow_data[2].bank_data == u_plain.g_shadow_data[2].bank_data);
      assume (u_gated.g_shadow_data[3].bank_data == u_plain.g_shadow_data[3].bank_data);
      assume (u_gated.push == u_plain.push);
      assume (u_gated.sample_last == u_plain.sample_last);
      assume (u_gated.cycle_sampled == u_plain.cycle_sampled);
      assume (u_gated.push_data == u_plain.push_data);
      assume (u_gated.sweep_clear == u_plain.sweep_clear);
    end
  end

  // Outputs
  always_comb begin
    assert (gated_fab_in_ready == plain_fab_in_ready);
    assert (gated_beat_first_taken == plain_beat_first_taken);
    assert (gated_beat_last_taken == plain_beat_last_taken);
    assert (gated_fab_last_error == plain_fab_last_error);
    assert (gated_cycle_sampled == plain_cycle_sampled);
    assert (gated_sampler_quiet == plain_sampler_quiet);
    assert (gated_shadow_data == plain_shadow_data);
    assert (gated_push == plain_push);
    assert (gated_push_data == plain_push_data);
    assert (gated_sweep_clear == plain_sweep_clear);
  end

  // Macro inputs
  always_comb begin
    assert (u_gated.u_tx_shadow_0.test_enable == u_plain.u_tx_shadow_0.test_enable);
    assert (u_gated.u_tx_shadow_0.read_enable == u_plain.u_tx_shadow_0.read_enable);
    assert (u_gated.u_tx_shadow_0.read_address == u_plain.u_tx_shadow_0.read_address);
    assert (u_gated.u_tx_shadow_0.write_enable == u_plain.u_tx_shadow_0.write_enable);
    assert (u_gated.u_tx_shadow_0.write_address == u_plain.u_tx_shadow_0.write_address);
    assert (u_gated.u_tx_shadow_0.write_data == u_plain.u_tx_shadow_0.write_data);
    assert (u_gated.u_tx_shadow_0.write_mask == u_plain.u_tx_shadow_0.write_mask);
    assert (u_gated.u_tx_shadow_1.test_enable == u_plain.u_tx_shadow_1.test_enable);
    assert (u_gated.u_tx_shadow_1.read_enable == u_plain.u_tx_shadow_1.read_enable);
    assert (u_gated.u_tx_shadow_1.read_address == u_plain.u_tx_shadow_1.read_address);
    assert (u_gated.u_tx_shadow_1.write_enable == u_plain.u_tx_shadow_1.write_enable);
    assert (u_gated.u_tx_shadow_1.write_address == u_plain.u_tx_shadow_1.write_address);
    assert (u_gated.u_tx_shadow_1.write_data == u_plain.u_tx_shadow_1.write_data);
    assert (u_gated.u_tx_shadow_1.write_mask == u_plain.u_tx_shadow_1.write_mask);
    assert (u_gated.u_tx_shadow_2.test_enable == u_plain.u_tx_shadow_2.test_enable);
    assert (u_gated.u_tx_shadow_2.read_enable == u_plain.u_tx_shadow_2.read_enable);
    assert (u_gated.u_tx_shadow_2.read_address == u_plain.u_tx_shadow_2.read_address);
    assert (u_gated.u_tx_shadow_2.write_enable == u_plain.u_tx_shadow_2.write_enable);
    assert (u_gated.u_tx_shadow_2.write_address == u_plain.u_tx_shadow_2.write_address);
    assert (u_gated.u_tx_shadow_2.write_data == u_plain.u_tx_shadow_2.write_data);
    assert (u_gated.u_tx_shadow_2.write_mask == u_plain.u_tx_shadow_2.write_mask);
    assert (u_gated.u_tx_shadow_3.test_enable == u_plain.u_tx_shadow_3.test_enable);
    assert (u_gated.u_tx_shadow_3.read_enable == u_plain.u_tx_shadow_3.read_enable);
    assert (u_gated.u_tx_shadow_3.read_address == u_plain.u_tx_shadow_3.read_address);
    assert (u_gated.u_tx_shadow_3.write_enable == u_plain.u_tx_shadow_3.write_enable);
    assert (u_gated.u_tx_shadow_3.write_address == u_plain.u_tx_shadow_3.write_address);
    assert (u_gated.u_tx_shadow_3.write_data == u_plain.u_tx_shadow_3.write_data);
    assert (u_gated.u_tx_shadow_3.write_mask == u_plain.u_tx_shadow_3.write_mask);
  end

  // Hold the two copies in step, for the induction
  always_comb begin
    assert (u_gated.beat_data == u_plain.beat_data);
    assert (u_gated.beat_taken == u_plain.beat_taken);
    assert (u_gated.beat_row == u_plain.beat_row);
    assert (u_gated.beat_count == u_plain.beat_count);
    assert (u_gated.cycle_open == u_plain.cycle_open);
    assert (u_gated.beats_complete == u_plain.beats_complete);
    assert (u_gated.frame_done_seen == u_plain.frame_done_seen);
    assert (u_gated.schedule_map == u_plain.schedule_map);
    assert (u_gated.compare_data == u_plain.compare_data);
    assert (u_gated.compare_row == u_plain.compare_row);
    assert (u_gated.schedule_bits == u_plain.schedule_bits);
    assert (u_gated.compare_valid == u_plain.compare_valid);
    assert (u_gated.allocated == u_plain.allocated);
    assert (u_gated.room == u_plain.room);
    assert (u_gated.spill_map == u_plain.spill_map);
    assert (u_gated.sweep_read == u_plain.sweep_read);
    assert (u_gated.sweep_lanes == u_plain.sweep_lanes);
    assert (u_gated.sweep_lanes_read == u_plain.sweep_lanes_read);
    assert (u_gated.sweep_lanes_data == u_plain.sweep_lanes_data);
    assert (u_gated.sweep_row == u_plain.sweep_row);
    assert (u_gated.sweep_row_read == u_plain.sweep_row_read);
    assert (u_gated.sweep_row_data == u_plain.sweep_row_data);
    assert (u_gated.read_issued == u_plain.read_issued);
    assert (u_gated.sample_last == u_plain.sample_last);
  end

endmodule
