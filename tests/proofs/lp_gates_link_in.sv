// Parser with and without CROCODILE_DMX_LP_LINK_IN

module lp_gates_link_in #(
  parameter int RX_WBUF_DEPTH = 10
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
  input  logic [7:0]   rx_table_address,
  input  logic [63:0]  rx_table_write_data,
  input  logic         frame_committed
);

  logic [63:0]  gated_rx_table_read_data;
  logic         gated_rx_idle;
  logic         gated_rx_running;
  logic         gated_frame_landed;
  logic         gated_frame_error;
  logic [6:0]   gated_frame_error_cause;
  logic         gated_route_valid;
  logic         gated_route_load;
  logic         gated_route_scheduled;
  logic [255:0] gated_route_data;
  logic [35:0]  gated_route_entry;
  logic [3:0]   gated_route_first_valid;
  logic [3:0]   gated_route_second_valid;
  logic [23:0]  gated_route_first_select;
  logic [23:0]  gated_route_second_select;
  logic         gated_route_abort;
  logic         gated_route_landed;
  logic [63:0]  plain_rx_table_read_data;
  logic         plain_rx_idle;
  logic         plain_rx_running;
  logic         plain_frame_landed;
  logic         plain_frame_error;
  logic [6:0]   plain_frame_error_cause;
  logic         plain_route_valid;
  logic         plain_route_load;
  logic         plain_route_scheduled;
  logic [255:0] plain_route_data;
  logic [35:0]  plain_route_entry;
  logic [3:0]   plain_route_first_valid;
  logic [3:0]   plain_route_second_valid;
  logic [23:0]  plain_route_first_select;
  logic [23:0]  plain_route_second_select;
  logic         plain_route_abort;
  logic         plain_route_landed;

  // The parser with its switch defined and without it, on the same inputs
  rx_parser_gated #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH)
  ) u_gated (
    .*,
    .rx_table_read_data  (gated_rx_table_read_data),
    .rx_idle             (gated_rx_idle),
    .rx_running          (gated_rx_running),
    .frame_landed        (gated_frame_landed),
    .frame_error         (gated_frame_error),
    .frame_error_cause   (gated_frame_error_cause),
    .route_valid         (gated_route_valid),
    .route_load          (gated_route_load),
    .route_scheduled     (gated_route_scheduled),
    .route_data          (gated_route_data),
    .route_entry         (gated_route_entry),
    .route_first_valid   (gated_route_first_valid),
    .route_second_valid  (gated_route_second_valid),
    .route_first_select  (gated_route_first_select),
    .route_second_select (gated_route_second_select),
    .route_abort         (gated_route_abort),
    .route_landed        (gated_route_landed)
  );

  rx_parser_plain #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH)
  ) u_plain (
    .*,
    .rx_table_read_data  (plain_rx_table_read_data),
    .rx_idle             (plain_rx_idle),
    .rx_running          (plain_rx_running),
    .frame_landed        (plain_frame_landed),
    .frame_error         (plain_frame_error),
    .frame_error_cause   (plain_frame_error_cause),
    .route_valid         (plain_route_valid),
    .route_load          (plain_route_load),
    .route_scheduled     (plain_route_scheduled),
    .route_data          (plain_route_data),
    .route_entry         (plain_route_entry),
    .route_first_valid   (plain_route_first_valid),
    .route_second_valid  (plain_route_second_valid),
    .route_first_select  (plain_route_first_select),
    .route_second_select (plain_route_second_select),
    .route_abort         (plain_route_abort),
    .route_landed        (plain_route_landed)
  );

  // Give both slot tables the same free read word. The checks below hold the inputs of the two macro wrappers
  // equal, so the two words are those of one macro, whatever it holds.
  always_comb begin
    assume (u_gated.u_rx_slot_table.read_data == u_plain.u_rx_slot_table.read_data);
  end

  // Start both copies from one arbitrary state. A register left out here starts from a different free value in
  // each copy.
  logic first_step;

  start_step u_start_step (
    .first (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (u_gated.a_data == u_plain.a_data);
      assume (u_gated.a_valid == u_plain.a_valid);
      assume (u_gated.init_q == u_plain.init_q);
      assume (u_gated.link_stop_q == u_plain.link_stop_q);
      assume (u_gated.enable_q == u_plain.enable_q);
      assume (u_gated.commit_seen == u_plain.commit_seen);
      assume (u_gated.slots_q == u_plain.slots_q);
      assume (u_gated.listening == u_plain.listening);
      assume (u_gated.in_frame == u_plain.in_frame);
      assume (u_gated.after_marker == u_plain.after_marker);
      assume (u_gated.word_index == u_plain.word_index);
      assume (u_gated.entry_zero_read == u_plain.entry_zero_read);
      assume (u_gated.b_word == u_plain.b_word);
      assume (u_gated.b_start == u_plain.b_start);
      assume (u_gated.b_scheduled == u_plain.b_scheduled);
      assume (u_gated.b_overflow == u_plain.b_overflow);
      assume (u_gated.b_marker == u_plain.b_marker);
      assume (u_gated.b_causes == u_plain.b_causes);
      assume (u_gated.b_data == u_plain.b_data);
      assume (u_gated.b_entry == u_plain.b_entry);
      assume (u_gated.overflow_words == u_plain.overflow_words);
      assume (u_gated.c_word == u_plain.c_word);
      assume (u_gated.c_start == u_plain.c_start);
      assume (u_gated.c_marker == u_plain.c_marker);
      assume (u_gated.c_load == u_plain.c_load);
      assume (u_gated.c_causes == u_plain.c_causes);
      assume (u_gated.c_first_valid == u_plain.c_first_valid);
      assume (u_gated.c_second_valid == u_plain.c_second_valid);
      assume (u_gated.route_scheduled == u_plain.route_scheduled);
      assume (u_gated.route_data == u_plain.route_data);
      assume (u_gated.route_entry == u_plain.route_entry);
      assume (u_gated.route_first_select == u_plain.route_first_select);
      assume (u_gated.route_second_select == u_plain.route_second_select);
      assume (u_gated.occupancy[0] == u_plain.occupancy[0]);
      assume (u_gated.occupancy[1] == u_plain.occupancy[1]);
      assume (u_gated.occupancy[2] == u_plain.occupancy[2]);
      assume (u_gated.occupancy[3] == u_plain.occupancy[3]);
      assume (u_gated.halted == u_plain.halted);
      assume (u_gated.frame_open == u_plain.frame_open);
      assume (u_gated.awaiting_commit == u_plain.awaiting_commit);
      assume (u_gated.expected_sequence == u_plain.expected_sequence);
      assume (u_gated.frame_error == u_plain.frame_error);
      assume (u_gated.frame_error_cause == u_plain.frame_error_cause);
      assume (u_gated.landed_delayed == u_plain.landed_delayed);
      assume (u_gated.frame_landed == u_plain.frame_landed);
      assume (u_gated.rx_idle == u_plain.rx_idle);
      assume (u_gated.rx_running == u_plain.rx_running);
    end
  end

  // Outputs
  always_comb begin
    assert (gated_rx_table_read_data == plain_rx_table_read_data);
    assert (gated_rx_idle == plain_rx_idle);
    assert (gated_rx_running == plain_rx_running);
    assert (gated_frame_landed == plain_frame_landed);
    assert (gated_frame_error == plain_frame_error);
    assert (gated_frame_error_cause == plain_frame_error_cause);
    assert (gated_route_valid == plain_route_valid);
    assert (gated_route_load == plain_route_load);
    assert (gated_route_scheduled == plain_route_scheduled);
    assert (gated_route_data == plain_route_data);
    assert (gated_route_entry == plain_route_entry);
    assert (gated_route_first_valid == plain_route_first_valid);
    assert (gated_route_second_valid == plain_route_second_valid);
    assert (gated_route_first_select == plain_route_first_select);
    assert (gated_route_second_select == plain_route_second_select);
    assert (gated_route_abort == plain_route_abort);
    assert (gated_route_landed == plain_route_landed);
  end

  // Macro inputs
  always_comb begin
    assert (u_gated.u_rx_slot_table.test_enable == u_plain.u_rx_slot_table.test_enable);
    assert (u_gated.u_rx_slot_table.chip_enable == u_plain.u_rx_slot_table.chip_enable);
    assert (u_gated.u_rx_slot_table.write_enable == u_plain.u_rx_slot_table.write_enable);
    assert (u_gated.u_rx_slot_table.address == u_plain.u_rx_slot_table.address);
    assert (u_gated.u_rx_slot_table.write_data == u_plain.u_rx_slot_table.write_data);
  end

  // Hold the two copies in step, for the induction
  always_comb begin
    assert (u_gated.a_data == u_plain.a_data);
    assert (u_gated.a_valid == u_plain.a_valid);
    assert (u_gated.init_q == u_plain.init_q);
    assert (u_gated.link_stop_q == u_plain.link_stop_q);
    assert (u_gated.enable_q == u_plain.enable_q);
    assert (u_gated.commit_seen == u_plain.commit_seen);
    assert (u_gated.slots_q == u_plain.slots_q);
    assert (u_gated.listening == u_plain.listening);
    assert (u_gated.in_frame == u_plain.in_frame);
    assert (u_gated.after_marker == u_plain.after_marker);
    assert (u_gated.word_index == u_plain.word_index);
    assert (u_gated.entry_zero_read == u_plain.entry_zero_read);
    assert (u_gated.b_word == u_plain.b_word);
    assert (u_gated.b_start == u_plain.b_start);
    assert (u_gated.b_scheduled == u_plain.b_scheduled);
    assert (u_gated.b_overflow == u_plain.b_overflow);
    assert (u_gated.b_marker == u_plain.b_marker);
    assert (u_gated.b_causes == u_plain.b_causes);
    assert (u_gated.b_data == u_plain.b_data);
    assert (u_gated.b_entry == u_plain.b_entry);
    assert (u_gated.overflow_words == u_plain.overflow_words);
    assert (u_gated.c_word == u_plain.c_word);
    assert (u_gated.c_start == u_plain.c_start);
    assert (u_gated.c_marker == u_plain.c_marker);
    assert (u_gated.c_causes == u_plain.c_causes);
    assert (u_gated.halted == u_plain.halted);
    assert (u_gated.frame_open == u_plain.frame_open);
    assert (u_gated.awaiting_commit == u_plain.awaiting_commit);
    assert (u_gated.expected_sequence == u_plain.expected_sequence);
    assert (u_gated.landed_delayed == u_plain.landed_delayed);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      assert (u_gated.occupancy[bank] == u_plain.occupancy[bank]);
    end
  end

endmodule
