// Streamer with and without CROCODILE_DMX_LP_FABRIC_OUT

module lp_gates_fabric_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         stream_permit,
  input  logic [3:0]   bank_drained,
  input  logic [3:0]   bank_collision,
  input  logic [255:0] bank_read_data,
  input  logic         fab_out_ready
);

  logic         gated_read_enable;
  logic [6:0]   gated_read_row;
  logic         gated_read_data_enable;
  logic         gated_frame_committed;
  logic [255:0] gated_fab_out_data;
  logic         gated_fab_out_valid;
  logic         gated_fab_out_last;
  logic         gated_stream_done;
  logic         plain_read_enable;
  logic [6:0]   plain_read_row;
  logic         plain_read_data_enable;
  logic         plain_frame_committed;
  logic [255:0] plain_fab_out_data;
  logic         plain_fab_out_valid;
  logic         plain_fab_out_last;
  logic         plain_stream_done;

  // The streamer with its switch defined and without it, on the same inputs
  rx_streamer_gated u_gated (
    .*,
    .read_enable      (gated_read_enable),
    .read_row         (gated_read_row),
    .read_data_enable (gated_read_data_enable),
    .frame_committed  (gated_frame_committed),
    .fab_out_data     (gated_fab_out_data),
    .fab_out_valid    (gated_fab_out_valid),
    .fab_out_last     (gated_fab_out_last),
    .stream_done      (gated_stream_done)
  );

  rx_streamer_plain u_plain (
    .*,
    .read_enable      (plain_read_enable),
    .read_row         (plain_read_row),
    .read_data_enable (plain_read_data_enable),
    .frame_committed  (plain_frame_committed),
    .fab_out_data     (plain_fab_out_data),
    .fab_out_valid    (plain_fab_out_valid),
    .fab_out_last     (plain_fab_out_last),
    .stream_done      (plain_stream_done)
  );

  // Start both copies from one arbitrary state. A register left out here starts from a different free value in
  // each copy.
  logic first_step;

  start_step u_start_step (
    .first (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (u_gated.init_q == u_plain.init_q);
      assume (u_gated.permit_q == u_plain.permit_q);
      assume (u_gated.frame_committed == u_plain.frame_committed);
      assume (u_gated.streaming == u_plain.streaming);
      assume (u_gated.read_enable == u_plain.read_enable);
      assume (u_gated.next_row == u_plain.next_row);
      assume (u_gated.outstanding == u_plain.outstanding);
      assume (u_gated.read_data_enable == u_plain.read_data_enable);
      assume (u_gated.good_read_2 == u_plain.good_read_2);
      assume (u_gated.good_read_3 == u_plain.good_read_3);
      assume (u_gated.read_row == u_plain.read_row);
      assume (u_gated.middle_data == u_plain.middle_data);
      assume (u_gated.g_skid[0].data == u_plain.g_skid[0].data);
      assume (u_gated.g_skid[1].data == u_plain.g_skid[1].data);
      assume (u_gated.g_skid[2].data == u_plain.g_skid[2].data);
      assume (u_gated.g_skid[3].data == u_plain.g_skid[3].data);
      assume (u_gated.g_skid[4].data == u_plain.g_skid[4].data);
      assume (u_gated.skid_write == u_plain.skid_write);
      assume (u_gated.skid_read == u_plain.skid_read);
      assume (u_gated.skid_count == u_plain.skid_count);
      assume (u_gated.fab_out_valid == u_plain.fab_out_valid);
      assume (u_gated.fab_out_last == u_plain.fab_out_last);
      assume (u_gated.beat == u_plain.beat);
      assume (u_gated.taken_q == u_plain.taken_q);
      assume (u_gated.stream_done == u_plain.stream_done);
      assume (u_gated.fab_out_data == u_plain.fab_out_data);
    end
  end

  // Outputs
  always_comb begin
    assert (gated_read_enable == plain_read_enable);
    assert (gated_read_row == plain_read_row);
    assert (gated_read_data_enable == plain_read_data_enable);
    assert (gated_frame_committed == plain_frame_committed);
    assert (gated_fab_out_data == plain_fab_out_data);
    assert (gated_fab_out_valid == plain_fab_out_valid);
    assert (gated_fab_out_last == plain_fab_out_last);
    assert (gated_stream_done == plain_stream_done);
  end

  // Hold the two copies in step, for the induction
  always_comb begin
    assert (u_gated.init_q == u_plain.init_q);
    assert (u_gated.permit_q == u_plain.permit_q);
    assert (u_gated.streaming == u_plain.streaming);
    assert (u_gated.next_row == u_plain.next_row);
    assert (u_gated.outstanding == u_plain.outstanding);
    assert (u_gated.good_read_2 == u_plain.good_read_2);
    assert (u_gated.good_read_3 == u_plain.good_read_3);
    assert (u_gated.middle_data == u_plain.middle_data);
    assert (u_gated.skid_write == u_plain.skid_write);
    assert (u_gated.skid_read == u_plain.skid_read);
    assert (u_gated.skid_count == u_plain.skid_count);
    assert (u_gated.beat == u_plain.beat);
    assert (u_gated.taken_q == u_plain.taken_q);
  end

  for (genvar slot = 0; slot < 5; slot++) begin : g_slot
    always_comb begin
      assert (u_gated.g_skid[slot].data == u_plain.g_skid[slot].data);
    end
  end

endmodule
