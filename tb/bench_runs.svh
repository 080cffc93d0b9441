// Testbench runs

// Core reset alone; the outputs must stay quiet until the link is enabled again
task automatic core_reset_pulse(input string what);
  bench_note($sformatf("core reset: %s", what));
  core_rst_n = 1'b0;
  core_in_reset = 1'b1;
  expected_err_count = 0;
  expected_credit_timeout = 0;
  link_running = 1'b0;
  ignore_stall = 1'b1;
  restart_components();
  wait_core(3);
  quiet_expected = 1'b1;
  wait_core(10);
  core_rst_n = 1'b1;
endtask

// APB reset alone, asserted between edges while an access may be in flight
task automatic apb_reset_during_access(input bit write_access, input logic [12:0] address, input logic [31:0] wdata,
                                       output bit aborted);
  logic [31:0] rdata;
  bit slverr;
  aborted = 1'b0;
  fork
    u_apb.access(write_access, address, wdata, rdata, slverr, aborted);
    begin
      repeat (2) @(negedge apb_pclk);
      #2;
      apb_presetn = 1'b0;
    end
  join
  if (!aborted)
    bench_note("the access completed before the APB reset reached it");
  repeat (3) @(negedge apb_pclk);
  apb_presetn = 1'b1;
endtask

// Expect exactly these ERR_CAUSE bits, the error count, and a stopped link
task automatic expect_link_causes(input logic [31:0] causes, input int count, input string what);
  u_apb.expect_read(REG_ERR_CAUSE, causes, 32'hFFFF_FFFF, {what, ": ERR_CAUSE"});
  u_apb.expect_read(REG_ERR_COUNT, count, 32'hFFFF_FFFF, {what, ": ERR_COUNT"});
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h48, {what, ": STATUS.LINK_ERR and STALL"});
endtask

task automatic expect_link_error(input int cause, input int count, input string what);
  expect_link_causes(32'h1 << cause, count, what);
endtask

// Clear one enable in mid-frame and try the table and S at once; each try is refused until the side is idle
task automatic disable_in_mid_frame(input bit rx, input int table_id, input int entry, input string what);
  logic [31:0] status;
  logic [31:0] low;
  logic [31:0] high;
  bit slverr;
  bit accepted = 1'b0;
  bit table_written = 1'b0;
  int refused = 0;
  int frames_before = rx ? u_link.frames_seen : frames_sent;
  int idle_bit = rx ? STATUS_RX_IDLE : STATUS_TX_IDLE;
  logic [12:0] slots_register = rx ? REG_RX_SLOTS : REG_TX_SLOTS;
  logic [31:0] new_high = table_entry[table_id][entry][63:32] ^ 32'h0000_0005;

  link_running = 1'b0;
  u_apb.write_ok(REG_CTRL, rx ? 32'h1 : 32'h2);
  for (int k = 0; k < 100 && !accepted; k++) begin
    u_apb.write(table_address(rx, entry, 1'b1), new_high, slverr);
    if (!slverr) begin
      accepted = 1'b1;
      table_written = 1'b1;
    end else
      refused++;
    u_apb.write(slots_register, table_slots[table_id], slverr);
    if (!slverr)
      accepted = 1'b1;
    else
      refused++;
    read_register(REG_STATUS, status);
    if (accepted && !status[idle_bit])
      bench_error($sformatf("%s: a table or S write was accepted while the side was not idle", what));
    if (status[idle_bit] && !accepted) begin
      // Idle now, so the next write must go through
      u_apb.write(table_address(rx, entry, 1'b1), new_high, slverr);
      if (slverr)
        bench_error($sformatf("%s: table write refused although STATUS shows the side idle", what));
      accepted = 1'b1;
      table_written = 1'b1;
    end
  end

  // The side may go idle between the table write and the S write, so that only the S write is accepted
  if (accepted && !table_written) begin
    u_apb.write(table_address(rx, entry, 1'b1), new_high, slverr);
    if (slverr)
      bench_error($sformatf("%s: table write refused after the S write was accepted", what));
  end
  if (refused == 0)
    bench_error($sformatf("%s: no write was refused while the frame was in flight", what));
  if (rx ? (u_link.frames_seen <= frames_before) : (frames_sent <= frames_before))
    bench_error($sformatf("%s: the side went idle before the frame in flight had ended", what));
  bench_note($sformatf("%s: %0d writes refused before the side went idle", what, refused));

  // The refused writes changed nothing; the accepted one wrote the high word
  read_register(table_address(rx, entry, 1'b1), high);
  if (high !== new_high)
    bench_error($sformatf("%s: entry %0d high word reads %h after the accepted write of %h", what, entry, high, new_high));
  u_apb.write_ok(table_address(rx, entry, 1'b0), table_entry[table_id][entry][31:0]);
  u_apb.write_ok(table_address(rx, entry, 1'b1), table_entry[table_id][entry][63:32]);
  read_register(table_address(rx, entry, 1'b0), low);
  if (low !== table_entry[table_id][entry][31:0])
    bench_error($sformatf("%s: entry %0d low word reads %h after restoring", what, entry, low));
endtask

task automatic report_frame(input int record);
  bench_note($sformatf("record %0d: %0d words changed, %0d of them unscheduled; frame of %0d link words, %0d words in overflow",
                       record, near_change_count[record], near_overflow_count[record],
                       u_checker.frame_words_of[record], u_checker.frame_entries_of[record]));
endtask

task automatic run_workload();
  real tx_rate;
  real rx_rate;
  longint start_ns;
  longint end_ns;
  loopback = 1'b1;
  restart_link(0, 1'b1, -1, -1, "workload bring-up");
  start_ns = $time;
`ifdef CROCODILE_DMX_WD
  // Write CREDIT_TIMEOUT (+credit_timeout, 0 by default) while the first cycle is sampled, so that the figures
  // do not move with the access
  fork
    emulate(0, record_count, 5);
    begin
      int timeout = 0;
      if ($value$plusargs("credit_timeout=%d", timeout))
        ;
      write_credit_timeout(32'(timeout), "workload: CREDIT_TIMEOUT");
      expect_credit_timeout("workload");
      bench_note($sformatf("workload: CREDIT_TIMEOUT %0d", expected_credit_timeout));
    end
  join
`else
  emulate(0, record_count, 5);
`endif
  wait_streams(record_count);
  end_ns = $time;
  expect_frame_counters(record_count, "workload");
  expect_no_errors("workload");
  if (u_checker.link_cycles == 0 || u_link.rx_cycles == 0) begin
    bench_error("workload: no frames to measure");
    return;
  end
  tx_rate = real'(u_checker.link_words) / real'(u_checker.link_cycles);
  rx_rate = real'(u_link.rx_words) / real'(u_link.rx_cycles);
  $display("FIGURE link_tx_words_per_cycle %0.3f", tx_rate);
  $display("FIGURE link_rx_words_per_cycle %0.3f", rx_rate);
  $display("FIGURE workload_start_ns %0d", start_ns);
  $display("FIGURE workload_end_ns %0d", end_ns);
  if (tx_rate < 1.0)
    bench_error($sformatf("link_tx_words_per_cycle %0.3f below 1.0", tx_rate));
  if (rx_rate < 1.0)
    bench_error($sformatf("link_rx_words_per_cycle %0.3f below 1.0", rx_rate));
endtask

task automatic run_schedule_full();
  int waited = 0;
  loopback = 1'b0;
  u_far.step_delay = 140;
  initialize_block("schedule_full bring-up");
  load_schedule(0, 1);
  expect_table(1'b0, 0, 0, MAX_SLOTS - 1, 17);
  expect_table(1'b1, 1, 0, MAX_SLOTS - 1, 17);
  enable_link();
  plan_far(0, 4);
  emulate(0, 3, 5);

  // TX_EN cleared while cycle 3 is being sampled: the cycle completes and is sent with the old map
  fork
    emulate(3, 1, 5);
    begin
      while (u_source.beats_taken < ROWS * 15 / 32 || !u_source.sending)
        @(posedge test_tick);
      link_running = 1'b0;
      u_apb.write_ok(REG_CTRL, 32'h2);
    end
  join
  wait_frames_sent(4);
  wait_status(32'h01, 32'h21, "schedule_full: TX idle, no credit outstanding");
  ready_low_expected = 1'b1;
  u_far.tx_enable = 1'b0;
  while (!(u_far.idle() && u_far.sent == 4) && waited < 20000) begin
    @(posedge test_tick);
    waited++;
  end
  if (!u_far.idle())
    bench_error("schedule_full: the far end did not go idle");
  u_apb.write_ok(REG_CTRL, 32'h0);
  u_far.rx_enable = 1'b0;
  wait_status(32'h03, 32'h03, "schedule_full: RX idle");
  wait_streams(4);

  // New schedules at both ends
  load_schedule(2, 3);
  expect_table(1'b0, 2, 0, MAX_SLOTS - 1, 51);
  expect_table(1'b1, 3, 0, table_slots[3] - 1, 33);
  enable_link();
  plan_far(4, 3);
  emulate(4, 3, 5);
  wait_streams(7);
  expect_frame_counters(7, "schedule_full");
  expect_no_errors("schedule_full");
`ifdef CROCODILE_DMX_P512
  run_longest_frame();
`endif
endtask

`ifdef CROCODILE_DMX_P512
// The longest far frame: S_rx scheduled words that carry nothing, then one overflow word for each far word, so
// 641 link words at 128 slots. The parser's word count holds at 256, and every later word must still be taken as
// an overflow word or the marker. Only the far end's schedule changes, in the documented order.
task automatic run_longest_frame();
  int table_id = record_far_table[7];
  int expected = table_slots[table_id] + far_overflow_count[7] + 1;
  begin_check("longest_frame");
  link_running = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h2, "longest_frame: TX_EN cleared");
  u_far.tx_enable = 1'b0;
  wait_status(32'h01, 32'h21, "longest_frame: TX idle, no credit outstanding");
  ready_low_expected = 1'b1;
  wait_far_idle("longest_frame");
  u_apb.write_ok(REG_CTRL, 32'h0, "longest_frame: RX_EN cleared");
  u_far.rx_enable = 1'b0;
  wait_status(32'h03, 32'h03, "longest_frame: RX idle");
  write_table(1'b1, table_id, table_slots[table_id]);
  u_apb.write_ok(REG_RX_SLOTS, table_slots[table_id]);
  expect_table(1'b1, table_id, 0, table_slots[table_id] - 1, 9);
  enable_link();

  // One word in each overflow word
  u_far.pack_limit = 1;
  plan_far(7, 1);
  emulate(7, 1, 5);
  wait_streams(8);
  u_far.pack_limit = 6;
  if (u_link.last_frame_words != expected || expected <= WORDS)
    bench_error($sformatf("longest_frame: the far frame had %0d link words, %0d planned, more than %0d needed",
                          u_link.last_frame_words, expected, WORDS));
  bench_note($sformatf("longest_frame: far frame of %0d link words (%0d scheduled, %0d overflow words, the marker) landed and streamed out",
                       u_link.last_frame_words, table_slots[table_id], far_overflow_count[7]));
  expect_frame_counters(8, "longest_frame");
  expect_no_errors("longest_frame");
  end_check();
endtask
`endif

task automatic run_spill_and_lane();
  loopback = 1'b1;
  restart_link(0, 1'b1, -1, -1, "spill_and_lane bring-up");
  u_checker.report_frames = 1'b1;
  emulate(0, record_count, 0);
  wait_streams(record_count);
  for (int r = 0; r < record_count; r++)
    report_frame(r);
  bench_note($sformatf("DR-4: lane 0 alone, %0d unscheduled words changed and %0d sent; lane 5 alone, %0d changed and %0d sent",
                       near_overflow_count[2], u_checker.frame_entries_of[2],
                       near_overflow_count[3], u_checker.frame_entries_of[3]));
  bench_note($sformatf("round-robin order checked on %0d overflow words; a lane with words left waited at most %0d words",
                       u_checker.order_checked, u_checker.longest_skip));
`ifdef CROCODILE_DMX_P512
  // Lane 3 changes in all 64 rows with none of its words scheduled: rows 32 to 63 spill and are swept
  if (near_change_count[9] != ROWS || near_overflow_count[9] != ROWS || u_checker.frame_entries_of[9] != ROWS)
    bench_error($sformatf("lane 3 alone: %0d words changed, %0d unscheduled, %0d sent, %0d expected each",
                          near_change_count[9], near_overflow_count[9], u_checker.frame_entries_of[9], ROWS));
  bench_note($sformatf("lane 3 alone, none of its words scheduled: %0d words changed and %0d sent in a frame of %0d link words",
                       near_change_count[9], u_checker.frame_entries_of[9], u_checker.frame_words_of[9]));
`endif
  expect_frame_counters(record_count, "spill_and_lane");
  expect_no_errors("spill_and_lane");
endtask

// Link words of a frame that carries n words for one bank, split evenly over its two lanes, with S = 0,
// when the arbiter grants against the full depth under the buffer law
function automatic int skewed_frame_words(int words, int depth);
  int occupancy = 0;
  int overflow_words = 0;
  while (words > 0) begin
    int room = depth - occupancy + (occupancy > 0 ? 1 : 0);
    int inserts = words < 2 ? words : 2;
    if (inserts > room)
      inserts = room;
    occupancy = occupancy + inserts - (occupancy > 0 ? 1 : 0);
    words -= inserts;
    overflow_words++;
  end
  return overflow_words + 1;
endfunction

task automatic run_bank_skew();
  int ideal;
  int skewed [0:4] = '{1, 2, 4, 5, 6};
  loopback = 1'b1;
  restart_link(0, 1'b1, -1, -1, "bank_skew bring-up");
  u_checker.report_frames = 1'b1;
  emulate(0, record_count, 0);
  wait_streams(record_count);
  for (int r = 0; r < record_count; r++)
    report_frame(r);

  // Without the buffer limit, bank 0's words would fill two slots of every overflow word
  ideal = (near_overflow_count[1] + 1) / 2 + 1;
  $display("FIGURE skew_stall_cycles %0d", u_checker.frame_words_of[1] - ideal);

  // Each skewed frame is as short as the buffer law allows at the planned depth
  foreach (skewed[k]) begin
    int expected = skewed_frame_words(near_overflow_count[skewed[k]], RX_CHECK_DEPTH);
    if (u_checker.frame_words_of[skewed[k]] != expected)
      bench_error($sformatf("skewed frame of record %0d: %0d link words for %0d words of one bank, %0d at depth %0d",
                            skewed[k], u_checker.frame_words_of[skewed[k]], near_overflow_count[skewed[k]], expected,
                            RX_CHECK_DEPTH));
  end
  expect_frame_counters(record_count, "bank_skew");
  expect_no_errors("bank_skew");
endtask

task automatic run_resets();
  bit aborted;
  bit slverr;
  logic [31:0] value;
  int waited;
  int near_table = record_near_table[0];
  int far_table = record_far_table[0];
  loopback = 1'b0;
  u_far.step_delay = 140;
  restart_link(0, 1'b1, -1, -1, "resets bring-up");
  plan_far(0, 4);
  emulate(0, 2, 5);
  wait_streams(2);

  // APB reset alone in mid-traffic and in mid-transfer, then an access in the first APB cycle
  fork
    emulate(2, 1, 5);
    begin
      while (u_source.beats_taken < 40 || !u_source.sending)
        @(posedge test_tick);
      apb_reset_during_access(1'b0, REG_STATUS, 32'h0, aborted);
      u_apb.access(1'b0, REG_CTRL, 32'h0, value, slverr, aborted, 1'b1);
      if (slverr || aborted || value !== 32'h3)
        bench_error($sformatf("first access after the APB reset: CTRL %h, PSLVERR %b", value, slverr));
    end
  join
  u_apb.expect_read(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "after the APB reset: CTRL");
  expect_no_errors("after the APB reset");
  emulate(3, 1, 5);
  wait_streams(4);
  expect_frame_counters(4, "after the APB reset");

  // Core reset while the far frame of cycle 4 is received, with an APB access in flight
  u_far.step_delay = 400;
  plan_far(4, 1);
  emulate(4, 1, 5);
  waited = 0;
  while (!u_far.sending && waited < 5000) begin
    @(posedge test_tick);
    waited++;
  end
  if (!u_far.sending)
    bench_error("resets: the far frame of cycle 4 never started");
  wait_core(8);
  fork
    begin
      u_apb.access(1'b0, REG_STATUS, 32'h0, value, slverr, aborted);
      if (aborted || !slverr)
        bench_error("core reset during an APB access: the access did not end with PSLVERR");
    end
    begin
      wait_core(12);
      if (!u_far.sending)
        bench_error("resets: the far frame ended before the core reset");
      core_reset_pulse("in the middle of a received frame");
      u_apb.expect_error(1'b0, REG_CTRL, 32'h0, "first access after the core reset");
    end
  join
  wait_core_ready(waited);
  expect_registers_after_init(0, 0, "after the core reset");
  // A credit that arrives after the reset is ignored, since no frame has been sent
  u_far.spurious_credit_at = u_far.cycle + 5;
  wait_core(20);
  expect_no_errors("credit after the core reset");

  // RX_EN set in the middle of a run on pcs_rx: its words are dropped until pcs_rx_valid falls
  waited = 0;
  while (u_far.sending && waited < 5000) begin
    @(posedge test_tick);
    waited++;
  end
  core_in_reset = 1'b0;
  restart_components();
  u_far.junk_words = 300;
  wait_core(10);
  u_apb.write_ok(REG_CTRL, 32'h2, "RX_EN during a run on pcs_rx");
  if (!u_far.sending)
    bench_error("resets: the run on pcs_rx ended before RX_EN was set");
  waited = 0;
  while (u_far.sending && waited < 5000) begin
    @(posedge test_tick);
    waited++;
  end
  wait_core(20);
  expect_no_errors("words of a run that started before RX_EN");
  restart_link(5, 1'b1, -1, -1, "restart after the core reset");
  u_far.step_delay = 140;
  plan_far(5, 2);
  emulate(5, 2, 5);
  wait_streams(2);

  // Core reset while this end's frame of cycle 7 is sent
  u_far.step_delay = 3000;
  plan_far(7, 1);
  emulate(7, 1, 5);
  wait_tx_frame_start();
  wait_core(10);
  if (pcs_tx_valid !== 1'b1)
    bench_error("resets: this end's frame ended before the core reset");
  core_reset_pulse("in the middle of a sent frame");
  u_apb.expect_error(1'b0, REG_CTRL, 32'h0, "first access after the core reset");
  wait_core_ready(waited);
  expect_registers_after_init(0, 0, "after the core reset");
  restart_link(8, 1'b1, -1, -1, "restart after the core reset");
  u_far.step_delay = 140;
  plan_far(8, 1);
  emulate(8, 1, 5);
  wait_streams(1);

  // Core reset after 50 of the cycle's 128 beats; the fabric then resends the cycle from beat 0
  plan_far(9, 1);
  u_source.run(9, 1, 0, LAST_CORRECT, 50);
  wait_core(10);
  core_reset_pulse("after 50 beats of a cycle");
  u_apb.expect_error(1'b0, REG_CTRL, 32'h0, "first access after the core reset");
  wait_core(200);
  restart_link(10, 1'b1, -1, -1, "restart after the core reset in mid-cycle");
  plan_far(10, 3);
  emulate(10, 1, 5);
  wait_streams(1);
  expect_no_errors("cycle sent again from beat 0 after the core reset");

  // fab_in_last on a wrong beat sets FAB_LAST and the beats count as the block counts them
  u_source.run(11, 1, 5, LAST_EXTRA);
  u_source.run(12, 1, 5, LAST_MISSING);
  wait_streams(3);
  u_apb.expect_read(REG_ERR_CAUSE, 32'h1 << CAUSE_FAB_LAST, 32'hFFFF_FFFF, "FAB_LAST: ERR_CAUSE");
  u_apb.expect_read(REG_ERR_COUNT, expected_err_count, 32'hFFFF_FFFF, "FAB_LAST: ERR_COUNT");
  u_apb.expect_read(REG_STATUS, 32'h0, 32'h08, "FAB_LAST: STATUS.LINK_ERR");

  // INIT after traffic keeps S and the tables, and clears the rest
  waited = 0;
  while (!u_far.idle() && waited < 5000) begin
    @(posedge test_tick);
    waited++;
  end
`ifdef CROCODILE_DMX_WD
  // A limit well above the credit's round trip at the long link delay below
  write_credit_timeout(32'h0000_A5A5, "resets: CREDIT_TIMEOUT before INIT");
`endif
  initialize_block("INIT after traffic");
  u_far.restart();
  expect_registers_after_init(table_slots[near_table], table_slots[far_table], "after INIT");
  expect_table(1'b0, near_table, 0, table_slots[near_table] - 1, 1);
  expect_table(1'b1, far_table, 0, table_slots[far_table] - 1, 1);

  // APB reset alone in the middle of a write while idle; the write lands once or not at all
  apb_reset_during_access(1'b1, REG_TX_SLOTS, table_slots[near_table] + 1, aborted);
  u_apb.access(1'b0, REG_TX_SLOTS, 32'h0, value, slverr, aborted, 1'b1);
  if (slverr || aborted || (value !== table_slots[near_table] && value !== table_slots[near_table] + 1))
    bench_error($sformatf("first access after the APB reset: TX_SLOTS %h, PSLVERR %b", value, slverr));
  u_apb.write_ok(REG_TX_SLOTS, table_slots[near_table]);
  expect_registers_after_init(table_slots[near_table], table_slots[far_table], "after the APB reset");

  restart_link(13, 1'b0, table_slots[near_table], table_slots[far_table], "restart after INIT");
  u_far.step_delay = 140;
  plan_far(13, 2);
  emulate(13, 2, 5);
  wait_streams(2);
  expect_frame_counters(2, "resets");
  expect_no_errors("resets");

  // Long link delay: a core reset while the far end sends its frame of cycle 16, with that frame and the
  // credit of this end's frame of cycle 16 on the link; the restart waits until the link is empty
  begin_check("restart_long_delay");
  wait_far_idle("restart_long_delay");
  u_far.set_link_delay(LONG_LINK_DELAY);
  u_far.step_delay = 4;
  plan_far(15, 1);
  emulate(15, 1, 5);
  wait_streams(3);
  emulate(16, 1, 5);
`ifdef CROCODILE_DMX_P512
  // The frames are shorter at 512 words: the far frame starts with this end's frame, so that it is still being
  // sent when the credit of this end's frame enters the link
  wait_tx_frame_start();
`endif
  plan_far(16, 1);
  waited = 0;
  while (!(u_far.sending && u_far.credits_in_flight() > 0) && waited < 5000) begin
    @(posedge test_tick);
    waited++;
  end
  if (!(u_far.sending && u_far.credits_in_flight() > 0))
    bench_error("restart_long_delay: no credit on the link while the far end sends its frame of cycle 16");
  core_reset_pulse("in the middle of the far frame of cycle 16, with a long link delay");
  link_draining = 1'b1;
  u_apb.expect_error(1'b0, REG_CTRL, 32'h0, "restart_long_delay: first access after the core reset");
  wait_core_ready(waited);
  expect_registers_after_init(0, 0, "restart_long_delay: after the core reset");
`ifdef CROCODILE_DMX_WD
  watch_longest_wait = 0;
`endif
  late_words = 0;
  late_credits = 0;
  restart_link(17, 1'b1, -1, -1, "restart_long_delay: restart");
  if (drain_cycles == 0 || late_words == 0 || late_credits == 0)
    bench_error($sformatf("restart_long_delay: the link was empty before the enables (%0d words and %0d credits arrived late)",
                          late_words, late_credits));
  plan_far(17, 2);
  emulate(17, 2, 5);
  wait_streams(2);
  expect_frame_counters(2, "restart_long_delay");
  expect_no_errors("restart_long_delay");
`ifdef CROCODILE_DMX_WD
  // With CREDIT_TIMEOUT at 0 the watchdog stays quiet however long the credit takes
  if (watch_longest_wait < LONG_LINK_DELAY)
    bench_error($sformatf("restart_long_delay: the longest credit wait was %0d cycles", watch_longest_wait));
  bench_note($sformatf("restart_long_delay: credits returned up to %0d cycles after their markers with CREDIT_TIMEOUT 0",
                       watch_longest_wait));
`endif
  end_check();

  // Ends one cycle apart: the far end has sent its frame of cycle 20, which has landed here while this end
  // has not taken beat 0 of cycle 20; the far end is reset, and both resume at cycle 19
  begin_check("restart_one_cycle_apart");
  wait_far_idle("restart_one_cycle_apart");
  u_far.set_link_delay(0);
  u_far.step_delay = 4;
  plan_far(19, 2);
  emulate(19, 1, 5);
  wait_streams(3);
  waited = 0;
  while (!(u_far.sent == 4 && u_far.idle()) && waited < 5000) begin
    @(posedge test_tick);
    waited++;
  end
  if (landed_records.size() != 1 || landed_records[0] != 20 || cycles_started != 3)
    bench_error($sformatf("restart_one_cycle_apart: %0d frames held and %0d cycles started when the far end is reset",
                          landed_records.size(), cycles_started));
  bench_note("restart_one_cycle_apart: far end reset just after it has stepped");
  u_far.restart();
  restart_link(21, 1'b0, table_slots[record_near_table[21]], table_slots[record_far_table[21]],
               "restart_one_cycle_apart: restart");
  plan_far(21, 2);
  emulate(21, 2, 5);
  wait_streams(2);
  expect_frame_counters(2, "restart_one_cycle_apart");
  expect_no_errors("restart_one_cycle_apart");
  end_check();
endtask

task automatic run_enables();
  int waited = 0;
  loopback = 1'b1;
  restart_link(0, 1'b1, -1, -1, "enables bring-up");
  emulate(0, 1, 5);
  wait_streams(1);

  // TX_EN cleared in mid-frame, with slot table writes at once
  fork
    emulate(1, 1, 5);
    begin
      wait_tx_frame_start();
      disable_in_mid_frame(1'b0, 0, 120, "TX_EN cleared in mid-frame");
    end
  join
  wait_streams(2);
  u_apb.write_ok(REG_CTRL, 32'h3);
  wait_status(32'h0, 32'h13, "TX running again");
  link_running = 1'b1;

  // RX_EN cleared in mid-frame, with slot table writes at once
  fork
    emulate(2, 1, 5);
    begin
      wait_tx_frame_start();
      disable_in_mid_frame(1'b1, 0, 120, "RX_EN cleared in mid-frame");
    end
  join
  wait_streams(3);
  u_lockstep.stall_high_expected = 1'b1;
  wait_core(50);
  u_lockstep.stall_high_expected = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h3);
  wait_status(32'h0, 32'h13, "RX running again");
  link_running = 1'b1;

  emulate(3, 1, 5);
  wait_streams(4);

  // Schedule change after TX_EN was cleared in mid-frame: word 5 leaves the schedule, then changes
  fork
    emulate(4, 1, 5);
    begin
      wait_tx_frame_start();
      link_running = 1'b0;
      u_apb.write_ok(REG_CTRL, 32'h2);
    end
  join
  wait_status(32'h01, 32'h21, "TX idle, no credit outstanding");
  ready_low_expected = 1'b1;
  u_apb.write_ok(REG_CTRL, 32'h0);
  wait_status(32'h03, 32'h03, "RX idle");
  wait_streams(5);
  load_schedule(1, 1);
  expect_table(1'b0, 1, 0, table_slots[1] - 1, 19);
  expect_table(1'b1, 1, 0, table_slots[1] - 1, 19);
  enable_link();
  emulate(5, 2, 5);
  wait_streams(7);
  report_frame(5);
  if (!near_overflow[5][5])
    bench_error("enables: the model does not list word 5 as an overflow word of record 5");

  // INIT keeps S and the tables; the write of CTRL.INIT completes without PSLVERR
  restart_link(7, 1'b0, table_slots[1], table_slots[1], "INIT with the tables kept");
  emulate(7, 2, 5);
  wait_streams(2);
  expect_frame_counters(2, "enables");
  expect_no_errors("enables");
endtask

// Two far frames, then a faulty third one while the stream-out of the second is held at beat 2; a CREDIT
// fault sends two frames and a credit that no frame is waiting for
task automatic send_faulty_frame(input int first, input int fault);
  int waited = 0;
  u_far.step_delay = 140;
  plan_far(first, fault == FAULT_CREDIT ? 2 : 3);
  emulate(first, 1, 5);
  wait_streams(1);
  u_sink.hold_at_beat = 2;
  u_far.step_delay = 0;
  if (fault != FAULT_CREDIT) begin
    u_far.fault = fault;
    u_far.fault_frame = 2;
  end
  emulate(first + 1, 1, 5);
  if (fault == FAULT_CREDIT) begin
    while (!(u_far.near_markers == 2 && u_far.credit_due.size() == 0) && waited < 20000) begin
      @(posedge test_tick);
      waited++;
    end
    wait_core(10);
    u_far.spurious_credit_at = u_far.cycle + 10;
  end else begin
    while (u_far.sent < 3 && waited < 20000) begin
      @(posedge test_tick);
      waited++;
    end
  end
endtask

task automatic run_framing_errors();
`ifdef CROCODILE_DMX_P512
  // Revision p512 adds INDEX: alone in three places, with BANK in one word, in the word that would overrun, and
  // with EARLY in the first word of a frame
  int causes [0:16] = '{CAUSE_BANK, CAUSE_HEADER, CAUSE_MARKER, CAUSE_MARKER, CAUSE_SHORT, CAUSE_SHORT,
                        CAUSE_LONG, CAUSE_EARLY, CAUSE_EARLY, CAUSE_OVERRUN, CAUSE_CREDIT,
                        CAUSE_INDEX, CAUSE_INDEX, CAUSE_INDEX, CAUSE_INDEX, CAUSE_INDEX, CAUSE_INDEX};
  string names [0:16] = '{"BANK", "HEADER", "MARKER count", "MARKER sequence", "SHORT", "SHORT in the scheduled section",
                          "LONG", "EARLY", "EARLY right after a credit", "OVERRUN", "CREDIT",
                          "INDEX in the first overflow word", "INDEX in a middle overflow word",
                          "INDEX in the last overflow word", "INDEX with BANK", "INDEX in the word that would overrun",
                          "INDEX with EARLY"};
`else
  int causes [0:10] = '{CAUSE_BANK, CAUSE_HEADER, CAUSE_MARKER, CAUSE_MARKER, CAUSE_SHORT, CAUSE_SHORT,
                        CAUSE_LONG, CAUSE_EARLY, CAUSE_EARLY, CAUSE_OVERRUN, CAUSE_CREDIT};
  string names [0:10] = '{"BANK", "HEADER", "MARKER count", "MARKER sequence", "SHORT", "SHORT in the scheduled section",
                          "LONG", "EARLY", "EARLY right after a credit", "OVERRUN", "CREDIT"};
`endif
  bit loaded = 1'b0;
  // +faults=MASK runs a subset of the cases, for debugging; the default runs them all
  int selected = (1 << $size(causes)) - 1;
  if ($value$plusargs("faults=%h", selected))
    bench_note($sformatf("framing error cases selected by mask %h", selected));
  loopback = 1'b0;
  for (int i = 0; i < $size(causes); i++) begin
    int first = 3 * i;
    int fault = i + 1;
    int waited = 0;
    string what = {"framing error ", names[i]};
    if (!selected[i])
      continue;
    bench_note(what);
    // The case of INDEX in an early frame brings a far table of its own, with S_rx = 0
    restart_link(first, !loaded || fault == FAULT_INDEX_EARLY, -1, -1, what);
    loaded = 1'b1;
    link_running = 1'b0;
    if (fault == FAULT_EARLY || fault == FAULT_INDEX_EARLY) begin
      // The second frame lands once the first is streaming and held, so it cannot commit before the third
      emulate(first, 1, 5);
      u_sink.hold_at_beat = 2;
      plan_far(first, 1);
      while (!u_sink.holding && waited < 20000) begin
        @(posedge test_tick);
        waited++;
      end
      u_far.ignore_lockstep = 1'b1;
      u_far.fault = fault;
      u_far.fault_frame = 2;
      plan_far(first + 1, 2);
      while (u_far.sent < 3 && waited < 20000) begin
        @(posedge test_tick);
        waited++;
      end
    end else if (fault == FAULT_EARLY_AFTER_CREDIT) begin
      // The far end sends on credits alone; whether the second frame is early depends on how soon the
      // first commits, which the specification leaves open, but the first frame must stream out intact
      emulate(first, 1, 5);
      u_sink.hold_at_beat = 2;
      u_far.ignore_lockstep = 1'b1;
      u_far.fault = FAULT_EARLY;
      u_far.fault_frame = 2;
      u_far.optional_frame = 1;
      plan_far(first, 3);
      while (u_far.sent < 2 && waited < 20000) begin
        @(posedge test_tick);
        waited++;
      end
      wait_core(100);
    end else begin
      send_faulty_frame(first, fault);
    end
    wait_core(60);
    // The stream-out of the committed frame goes on with the committed values
    u_sink.release_hold = 1'b1;
    wait_streams(fault == FAULT_EARLY || fault == FAULT_EARLY_AFTER_CREDIT || fault == FAULT_INDEX_EARLY ? 1 : 2);
    // A CREDIT error stops the link but is no framing error
    if (fault != FAULT_CREDIT)
      count_framing_error();
`ifdef CROCODILE_DMX_P512
    // INDEX sets BANK or EARLY too where the word has that fault as well, and never OVERRUN. The faulty frame is
    // not committed, so RX_FRAMES counts the two frames before it, or the first alone where the second waits
    // for a cycle of this end that never comes.
    if (causes[i] == CAUSE_INDEX) begin
      expect_link_causes((32'h1 << CAUSE_INDEX) | ((fault == FAULT_INDEX_BANK) ? 32'h1 << CAUSE_BANK : 32'h0)
                         | ((fault == FAULT_INDEX_EARLY) ? 32'h1 << CAUSE_EARLY : 32'h0), expected_err_count, what);
      u_apb.expect_read(REG_RX_FRAMES, (fault == FAULT_INDEX_EARLY) ? 32'd1 : 32'd2, 32'hFFFF_FFFF, {what, ": RX_FRAMES"});
      bench_note($sformatf("%s: ERR_COUNT %0d, no credit and no commit of the faulty frame", what, expected_err_count));
    end else
`endif
    expect_link_error(causes[i], expected_err_count, what);
    ready_low_expected = 1'b1;
    wait_core(50);
  end
`ifdef CROCODILE_DMX_P512
  // Load the first cases' tables again for the checks that follow
  if (selected[FAULT_INDEX_EARLY - 1]) begin
    initialize_block("framing errors: the first tables again");
    load_schedule(record_near_table[0], record_far_table[0]);
  end
`endif
`ifdef CROCODILE_DMX_WD
  run_stall_held();
  run_credit_stop_framing();
`endif
endtask

// Framing error, restart, framing error, restart: ERR_COUNT by revision, then a core reset
task automatic run_error_restarts();
  int near_slots = table_slots[record_near_table[0]];
  int far_slots = table_slots[record_far_table[0]];
  int first_faults [0:1] = '{FAULT_BANK, FAULT_HEADER};
  int first_causes [0:1] = '{CAUSE_BANK, CAUSE_HEADER};
  int refused;
  loopback = 1'b0;
  if (INIT_CLEARS_ERR_COUNT)
    bench_note($sformatf("revision %s: ID %h, INIT clears ERR_COUNT", REVISION, ID_VALUE));
  else
    bench_note($sformatf("revision %s: ID %h, INIT keeps ERR_COUNT", REVISION, ID_VALUE));
  restart_link(0, 1'b1, -1, -1, "error_restarts bring-up");

  // Two rounds of traffic, a framing error and the restart sequence
  for (int round = 0; round < 2; round++) begin
    int first = 3 * round;
    string what = $sformatf("error_restarts, error %0d", round + 1);
    bench_note(what);
    link_running = 1'b0;
    send_faulty_frame(first, first_faults[round]);
    wait_core(60);
    u_sink.release_hold = 1'b1;
    wait_streams(2);
    count_framing_error();
    expect_frame_counters(2, what);
    expect_link_error(first_causes[round], INIT_CLEARS_ERR_COUNT ? 1 : round + 1, what);
    ready_low_expected = 1'b1;
    wait_core(50);

    // The restart clears ERR_COUNT in the base and the stepping, and keeps it in revision m1
    what = $sformatf("error_restarts, restart %0d", round + 1);
    bench_note(what);
    restart_link(first + 3, 1'b0, near_slots, far_slots, what);
    u_apb.expect_read(REG_ERR_COUNT, INIT_CLEARS_ERR_COUNT ? 0 : round + 1, 32'hFFFF_FFFF, {what, ": ERR_COUNT"});
  end

  // Traffic after the second restart
  plan_far(6, 2);
  emulate(6, 2, 5);
  wait_streams(2);
  expect_frame_counters(2, "error_restarts, traffic after the second restart");
  expect_no_errors("error_restarts, traffic after the second restart");
  u_apb.expect_read(REG_ERR_COUNT, INIT_CLEARS_ERR_COUNT ? 0 : 2, 32'hFFFF_FFFF,
                    "error_restarts, traffic after the second restart: ERR_COUNT");
  u_apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "error_restarts: ID");

  // A core reset clears ERR_COUNT in every revision
  wait_far_idle("error_restarts, before the core reset");
`ifdef CROCODILE_DMX_WD
  write_credit_timeout(32'h0000_1234, "error_restarts, before the core reset");
`endif
  core_reset_pulse("after two framing errors");
  wait_core_ready(refused);
  u_apb.expect_read(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "error_restarts, after the core reset: ERR_COUNT");
  expect_registers_after_init(0, 0, "error_restarts, after the core reset");
  restart_link(9, 1'b1, -1, -1, "error_restarts, restart after the core reset");
  plan_far(9, 1);
  emulate(9, 1, 5);
  wait_streams(1);
  expect_frame_counters(1, "error_restarts, traffic after the core reset");
  expect_no_errors("error_restarts, traffic after the core reset");
`ifdef CROCODILE_DMX_WD
  run_watchdog_trials();
  run_watchdog_round_trip();
  run_framing_two_cycles_after();
`endif
endtask

`ifdef CROCODILE_DMX_WD
// The credit of a frame reaches ctl_credit_in L + 6 + C cycles after its marker (link and credit-path latencies),
// so CREDIT_TIMEOUT must be above L + C + 6. The far-end model returns the credit 6 cycles after the marker, as
// the block does, and its link delay stands for L + C. At each of the bench's link delays, a limit one above the
// round trip never fires, and a limit equal to it fires in the cycle that the credit arrives.
task automatic round_trip_trial(input int delay, input int record, input string what);
  string label;
  wait_far_idle(what);
  u_far.set_link_delay(delay);
  u_far.step_delay = 4;

  // One above the round trip: two frames each way, no firing
  label = $sformatf("%s, CREDIT_TIMEOUT %0d", what, delay + CREDIT_CYCLES + 1);
  write_credit_timeout(32'(delay + CREDIT_CYCLES + 1), label);
  watchdog_restart(record, {label, ": restart"});
  plan_far(record, 2);
  for (int k = 0; k < 2; k++) begin
    watchdog_cycle(record + k, label);
    expect_fire(0, $sformatf("%s, frame %0d", label, k));
  end
  wait_streams(2);
  expect_frame_counters(2, label);
  expect_no_errors(label);

  // Equal to the round trip: the watchdog fires as the credit arrives, and the credit is the waiting frame's
  label = $sformatf("%s, CREDIT_TIMEOUT %0d", what, delay + CREDIT_CYCLES);
  write_credit_timeout(32'(delay + CREDIT_CYCLES), label);
  watchdog_restart(record + 3, {label, ": restart"});
  link_running = 1'b0;
  plan_far(record + 3, 1);
  watchdog_cycle(record + 3, label);
  expect_fire(delay + CREDIT_CYCLES, label);
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, label);
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h68, {label, ": STATUS.CREDIT_OUT clear"});
endtask

task automatic run_watchdog_round_trip();
  string what = "watchdog_round_trip";
  begin_check(what);
  round_trip_trial(0, 12, {what, ", ends back to back"});
  round_trip_trial(LONG_LINK_DELAY, 18, $sformatf("%s, link delay %0d", what, LONG_LINK_DELAY));
  u_far.step_delay = 140;
  end_check();
endtask
`endif

task automatic run_backpressure();
  int spread_cycles = 8;
  loopback = 1'b0;
  u_far.step_delay = 8;
  restart_link(0, 1'b1, -1, -1, "backpressure bring-up");
  u_sink.mode = READY_BURSTS;
  plan_far(0, spread_cycles);
  emulate(0, spread_cycles, 50);
  wait_streams(spread_cycles, 200000);
  bench_note($sformatf("DR-8: %0d frames landed during a stream-out, %0d beats held by fab_out_ready",
                       stream_collision_chances, u_sink.stalled_beats));
  if (stream_collision_chances == 0)
    bench_error("backpressure: no frame landed during a stream-out");
  expect_frame_counters(spread_cycles, "backpressure");
  expect_no_errors("backpressure");

  // Far frames with all overflow words in one bank, packed against the planned depth so that the bank's
  // write buffer stays full, land while fab_out_ready is low in bursts
  begin_check("full_buffer_backpressure");
  u_far.pack_depth = RX_CHECK_DEPTH;
  count_full_held = 1'b1;
  plan_far(spread_cycles, record_count - spread_cycles);
  emulate(spread_cycles, record_count - spread_cycles, 50);
  wait_streams(record_count, 200000);
  count_full_held = 1'b0;
  bench_note($sformatf("full_buffer_backpressure: %0d link words sent into a full bank buffer, %0d of them while fab_out_ready held a beat",
                       full_sent_cycles, full_held_cycles));
  if (full_held_cycles == 0)
    bench_error("full_buffer_backpressure: no stream-out beat was held while a bank buffer was full");
  u_apb.expect_read(REG_ERR_CAUSE, 32'h0, 32'h1 << CAUSE_OVERRUN, "full_buffer_backpressure: ERR_CAUSE.OVERRUN");
  expect_frame_counters(record_count, "full_buffer_backpressure");
  expect_no_errors("full_buffer_backpressure");
  end_check();
endtask

task automatic run_farend();
  int waited = 0;
  loopback = 1'b0;
  u_far.step_delay = 4;
  u_far.credit_jitter = 10;
  restart_link(0, 1'b1, -1, -1, "farend bring-up");
  plan_far(0, 6);
  emulate(0, 5, 60);

  // CREDIT_OUT shows while the far end holds this end's credit
  u_far.credit_delay = 300;
  emulate(5, 1, 60);
  wait_frames_sent(6);
  wait_core(20);
  u_apb.expect_read(REG_STATUS, 32'h60, 32'h60, "STATUS while a credit is outstanding");
  u_far.credit_delay = CREDIT_CYCLES;
  wait_streams(6);
  bench_note($sformatf("RC-1: %0d far frames landed before this end had taken beat %0d of the same cycle", early_arrivals,
                       ROWS - 1));
  if (early_arrivals == 0)
    bench_error("farend: the far end was never a cycle ahead");

  // Schedule change of the far end only, in the documented order
  link_running = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h2);
  u_far.tx_enable = 1'b0;
  wait_status(32'h01, 32'h21, "farend: TX idle, no credit outstanding");
  ready_low_expected = 1'b1;
  while (!u_far.idle() && waited < 20000) begin
    @(posedge test_tick);
    waited++;
  end
  u_apb.write_ok(REG_CTRL, 32'h0);
  u_far.rx_enable = 1'b0;
  wait_status(32'h03, 32'h03, "farend: RX idle");
  write_table(1'b1, record_far_table[6], table_slots[record_far_table[6]]);
  u_apb.write_ok(REG_RX_SLOTS, table_slots[record_far_table[6]]);
  expect_table(1'b1, record_far_table[6], 0, table_slots[record_far_table[6]] - 1, 5);
  enable_link();
  plan_far(6, 4);
  emulate(6, 4, 60);
  wait_streams(10);
  expect_frame_counters(10, "farend");
  expect_no_errors("farend");

  // Schedule change while the far end has taken beat 0 of cycle 10 and this end has not: the far frame
  // of cycle 10 lands with the old table and must wait, through RX_IDLE, for this end's cycle 10
  begin_check("schedule_change_one_ahead");
  plan_far(10, 1);
  waited = 0;
  while (!u_far.sending && waited < 20000) begin
    @(posedge test_tick);
    waited++;
  end
  if (!u_far.sending)
    bench_error("schedule_change_one_ahead: the far end did not start its frame of cycle 10");
  link_running = 1'b0;
  u_far.tx_enable = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h2, "schedule_change_one_ahead: TX_EN cleared");
  wait_status(32'h01, 32'h21, "schedule_change_one_ahead: TX idle, no credit outstanding");
  ready_low_expected = 1'b1;
  wait_far_idle("schedule_change_one_ahead");
  u_apb.write_ok(REG_CTRL, 32'h0, "schedule_change_one_ahead: RX_EN cleared");
  u_far.rx_enable = 1'b0;
  wait_status(32'h03, 32'h03, "schedule_change_one_ahead: RX idle while the landed frame waits for its commit");
  if (landed_records.size() != 1 || landed_records[0] != 10)
    bench_error($sformatf("schedule_change_one_ahead: %0d frames wait for their stream-out, expected the far frame of cycle 10 alone",
                          landed_records.size()));
  if (cycles_started != 10 || fab_out_valid !== 1'b0)
    bench_error($sformatf("schedule_change_one_ahead: %0d cycles started, fab_out_valid %b before the change",
                          cycles_started, fab_out_valid));
  u_apb.expect_read(REG_RX_FRAMES, 32'd10, 32'hFFFF_FFFF, "schedule_change_one_ahead: RX_FRAMES with the frame held");
  u_apb.expect_read(REG_STATUS, 32'h43, 32'h6B, "schedule_change_one_ahead: STATUS with both sides idle");

  // New tables in both directions, then RX_EN and TX_EN at both ends
  load_schedule(record_near_table[10], record_far_table[11]);
  expect_table(1'b0, record_near_table[10], 0, table_slots[record_near_table[10]] - 1, 3);
  expect_table(1'b1, record_far_table[11], 0, table_slots[record_far_table[11]] - 1, 7);
  wait_core(50);
  if (fab_out_valid !== 1'b0 || streams_done != 10)
    bench_error("schedule_change_one_ahead: the held frame streamed out while both sides were idle");
  enable_link();

  // The held frame streams out only after this end has taken the last beat of cycle 10
  plan_far(11, 2);
  fork
    emulate(10, 3, 60);
    begin
      waited = 0;
      while (fab_out_valid !== 1'b1 && waited < 20000) begin
        @(posedge test_tick);
        waited++;
      end
      if (cycles_sampled < 11)
        bench_error($sformatf("schedule_change_one_ahead: the held frame streams out after %0d beats of cycle 10",
                              u_source.beats_taken));
      else
        bench_note($sformatf("schedule_change_one_ahead: the held frame streams out %0d cycles after the enable", waited));
    end
  join
  wait_streams(13);
  expect_frame_counters(13, "schedule_change_one_ahead");
  expect_no_errors("schedule_change_one_ahead");
  end_check();
endtask

`ifdef CROCODILE_DMX_P512
// Entries 128 to 255 are unlisted addresses: every access gets PSLVERR and changes neither the table nor its
// staging register, so an entry that a 7-bit address would alias (0, 1 and 127) keeps its value
task automatic slot_table_bounds(input int beyond [0:3]);
  begin_check("slot_table_bounds");
  for (int rx = 0; rx < 2; rx++) begin
    string side = rx ? "RX" : "TX";
    u_apb.write_ok(table_address(rx, 0, 1'b0), 32'h1357_9BDF);
    u_apb.write_ok(table_address(rx, 0, 1'b1), 32'h0000_000A);
    u_apb.write_ok(table_address(rx, 127, 1'b0), 32'h0246_8ACE);
    u_apb.write_ok(table_address(rx, 127, 1'b1), 32'h0000_0005);

    // Stage a low word for entry 1, then try every word of the unlisted entries
    u_apb.write_ok(table_address(rx, 1, 1'b0), 32'h0FED_CBA9);
    foreach (beyond[k]) begin
      u_apb.expect_error(1'b1, table_address(rx, beyond[k], 1'b0), 32'hA5A5_A5A5,
                         $sformatf("%s table entry %0d, low word written", side, beyond[k]));
      u_apb.expect_error(1'b1, table_address(rx, beyond[k], 1'b1), 32'h0000_000F,
                         $sformatf("%s table entry %0d, high word written", side, beyond[k]));
      u_apb.expect_error(1'b0, table_address(rx, beyond[k], 1'b0), 32'h0,
                         $sformatf("%s table entry %0d, low word read", side, beyond[k]));
      u_apb.expect_error(1'b0, table_address(rx, beyond[k], 1'b1), 32'h0,
                         $sformatf("%s table entry %0d, high word read", side, beyond[k]));
    end
    u_apb.write_ok(table_address(rx, 1, 1'b1), 32'h0000_0003);

    // The staged word and the entries below 128 are untouched
    u_apb.expect_read(table_address(rx, 1, 1'b0), 32'h0FED_CBA9, 32'hFFFF_FFFF, {side, " table entry 1 after the refused writes"});
    u_apb.expect_read(table_address(rx, 1, 1'b1), 32'h0000_0003, 32'hFFFF_FFFF, {side, " table entry 1, high word"});
    u_apb.expect_read(table_address(rx, 0, 1'b0), 32'h1357_9BDF, 32'hFFFF_FFFF, {side, " table entry 0, low word"});
    u_apb.expect_read(table_address(rx, 0, 1'b1), 32'h0000_000A, 32'hFFFF_FFFF, {side, " table entry 0, high word"});
    u_apb.expect_read(table_address(rx, 127, 1'b0), 32'h0246_8ACE, 32'hFFFF_FFFF, {side, " table entry 127, low word"});
    u_apb.expect_read(table_address(rx, 127, 1'b1), 32'h0000_0005, 32'hFFFF_FFFF, {side, " table entry 127, high word"});
  end
  bench_note($sformatf("slot_table_bounds: entries %0d, %0d, %0d and %0d refused in both tables, entries 0, 1 and 127 kept",
                       beyond[0], beyond[1], beyond[2], beyond[3]));
  end_check();
endtask
`endif

task automatic run_registers();
`ifdef CROCODILE_DMX_WD
  logic [12:0] unlisted [0:7] = '{13'h02C, 13'h028, 13'h03C, 13'h100, 13'h400, 13'h7FC, 13'h1800, 13'h1FFC};
  logic [31:0] timeouts_written [0:6] = '{32'hFFFF_FFFF, 32'h1234_5678, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0001_0000,
                                         32'h8000_0001, 32'h0000_FFFF};
`else
  logic [12:0] unlisted [0:7] = '{13'h024, 13'h028, 13'h03C, 13'h100, 13'h400, 13'h7FC, 13'h1800, 13'h1FFC};
`endif
  logic [12:0] read_only [0:5] = '{REG_ID, REG_STATUS, REG_ERR_CAUSE, REG_ERR_COUNT, REG_TX_FRAMES, REG_RX_FRAMES};
`ifdef CROCODILE_DMX_P512
  int slots_written [0:9] = '{128, 129, 255, 256, 257, 511, 32'h12345, 127, 0, 1};
  int slots_read [0:9] = '{128, 128, 128, 128, 128, 128, 128, 127, 0, 1};
  int beyond [0:3] = '{128, 129, 200, 255};
`else
  int slots_written [0:6] = '{257, 511, 32'h12345, 255, 256, 0, 1};
  int slots_read [0:6] = '{256, 256, 256, 255, 256, 0, 1};
`endif
  loopback = 1'b1;

  // Power-on: refused until the core has initialized
  wait_power_on();
  expect_registers_after_init(0, 0, "after power-on");

  // Unlisted addresses
  foreach (unlisted[k]) begin
    u_apb.expect_error(1'b0, unlisted[k], 32'h0, "read of an unlisted address");
    u_apb.expect_error(1'b1, unlisted[k], 32'hFFFF_FFFF, "write of an unlisted address");
  end

  // Writes to read-only registers complete without error and change nothing
  foreach (read_only[k])
    u_apb.write_ok(read_only[k], 32'hFFFF_FFFF, "write of a read-only register");
  u_apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  expect_registers_after_init(0, 0, "after writes to read-only registers");

  // CTRL bits other than TX_EN, RX_EN and INIT read 0; INIT reads 0
  u_apb.write_ok(REG_CTRL, 32'hFFFF_FEFC);
  u_apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing its other bits");
  u_apb.expect_read(REG_STATUS, 32'h43, 32'h7F, "STATUS after writing CTRL's other bits");

  // S is stored from bits 8 to 0, and values above the table's length as that length
  foreach (slots_written[k]) begin
    u_apb.write_ok(REG_TX_SLOTS, slots_written[k]);
    u_apb.expect_read(REG_TX_SLOTS, slots_read[k], 32'hFFFF_FFFF, $sformatf("TX_SLOTS after writing %0d", slots_written[k]));
    u_apb.write_ok(REG_RX_SLOTS, slots_written[k]);
    u_apb.expect_read(REG_RX_SLOTS, slots_read[k], 32'hFFFF_FFFF, $sformatf("RX_SLOTS after writing %0d", slots_written[k]));
  end

  // Staging: the high word writes the entry with the last low word written to that table
  for (int rx = 0; rx < 2; rx++) begin
    u_apb.write_ok(table_address(rx, 3, 1'b0), 32'h0123_4567);
    u_apb.write_ok(table_address(rx, 3, 1'b1), 32'h0000_0009);
    u_apb.expect_read(table_address(rx, 3, 1'b0), 32'h0123_4567, 32'hFFFF_FFFF, "table entry 3, low word");
    u_apb.expect_read(table_address(rx, 3, 1'b1), 32'h0000_0009, 32'hFFFF_FFFF, "table entry 3, high word");
    u_apb.write_ok(table_address(rx, 4, 1'b0), 32'h0765_4321);
    u_apb.write_ok(table_address(rx, 7, 1'b1), 32'h0000_0006);
    u_apb.expect_read(table_address(rx, 7, 1'b0), 32'h0765_4321, 32'hFFFF_FFFF, "table entry 7 after a staged low word");
    u_apb.expect_read(table_address(rx, 7, 1'b1), 32'h0000_0006, 32'hFFFF_FFFF, "table entry 7, high word");
    u_apb.expect_read(table_address(rx, 3, 1'b0), 32'h0123_4567, 32'hFFFF_FFFF, "table entry 3 kept");
  end
`ifdef CROCODILE_DMX_P512
  slot_table_bounds(beyond);
`endif

  // Tables of the schedule
  load_schedule(0, 0);
  expect_table(1'b0, 0, 0, table_slots[0] - 1, 1);
  expect_table(1'b1, 0, 0, table_slots[0] - 1, 1);
  enable_link();

  // Tables and S refuse every access while their side runs
  u_apb.expect_error(1'b0, table_address(0, 0, 1'b0), 32'h0, "TX table read while TX runs");
  u_apb.expect_error(1'b1, table_address(0, 0, 1'b1), 32'h0, "TX table write while TX runs");
  u_apb.expect_error(1'b0, REG_TX_SLOTS, 32'h0, "TX_SLOTS read while TX runs");
  u_apb.expect_error(1'b1, REG_TX_SLOTS, 32'h5, "TX_SLOTS write while TX runs");
  u_apb.expect_error(1'b0, table_address(1, 0, 1'b0), 32'h0, "RX table read while RX runs");
  u_apb.expect_error(1'b1, table_address(1, 0, 1'b0), 32'h0, "RX table write while RX runs");
  u_apb.expect_error(1'b0, REG_RX_SLOTS, 32'h0, "RX_SLOTS read while RX runs");
  u_apb.expect_error(1'b1, REG_RX_SLOTS, 32'h5, "RX_SLOTS write while RX runs");
`ifdef CROCODILE_DMX_P512
  foreach (beyond[k])
    for (int rx = 0; rx < 2; rx++) begin
      u_apb.expect_error(1'b1, table_address(rx, beyond[k], 1'b0), 32'h0, "unlisted table entry written while the side runs");
      u_apb.expect_error(1'b0, table_address(rx, beyond[k], 1'b1), 32'h0, "unlisted table entry read while the side runs");
    end
`endif

`ifdef CROCODILE_DMX_WD
  // CREDIT_TIMEOUT takes writes while the link runs, keeps bits 15 to 0 and reads 0 above them; the traffic
  // below runs at the largest limit
  foreach (timeouts_written[k]) begin
    write_credit_timeout(timeouts_written[k], "CREDIT_TIMEOUT write while the link runs");
    expect_credit_timeout($sformatf("after writing %h", timeouts_written[k]));
  end
`endif
  emulate(0, record_count, 5);
  wait_streams(record_count);
  expect_frame_counters(record_count, "registers");
  expect_no_errors("registers");
  u_apb.expect_read(REG_STATUS, 32'h0, 32'h7F, "STATUS with the link running and idle");

  // TX_EN cleared between cycles takes effect at once
  link_running = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h2);
  u_apb.expect_read(REG_STATUS, 32'h41, 32'h41, "STATUS after TX_EN was cleared between cycles");
  u_apb.expect_read(REG_TX_SLOTS, table_slots[0], 32'hFFFF_FFFF, "TX_SLOTS while TX is idle");
  ready_low_expected = 1'b1;
  wait_core(50);
`ifdef CROCODILE_DMX_WD
  // INIT keeps CREDIT_TIMEOUT
  initialize_block("registers: INIT");
  expect_registers_after_init(table_slots[0], table_slots[0], "registers: after INIT");
  bench_note($sformatf("CREDIT_TIMEOUT: %0d writes read back, %0d kept through the traffic and INIT",
                       $size(timeouts_written), expected_credit_timeout));
`endif
endtask

// Register values that the APB reset runs keep track of
logic [8:0] held_tx_slots = '0;
logic [8:0] held_rx_slots = '0;
int apb_trials = 0;
int apb_trials_in_flight = 0;
int apb_longest_wait = 0;

// Slot count for trial n, from 1 to one below the table's length and never the value given
function automatic logic [8:0] trial_slots(int trial, int salt, logic [8:0] avoid);
  logic [8:0] value = 9'((trial * 37 + salt * 101) % (MAX_SLOTS - 1) + 1);
  if (value == avoid)
    value = (value == 9'(MAX_SLOTS - 1)) ? 9'd1 : value + 9'd1;
  return value;
endfunction

// APB reset alone while an access is in flight, then an access in the first APB cycle after the reset.
// The access in flight reads ID or writes RX_SLOTS (kind modulo 2). The new access reads TX_SLOTS, writes
// it, or writes CTRL.INIT (kind / 2 modulo 3). The reset comes reset_at APB cycles after the edge that takes
// the setup phase, or 0.5 ns after that edge for reset_at 0. With hold_at 0 or more, the core clock stops
// that many core edges after the same edge and runs again hold_after APB cycles after the reset ends.
task automatic apb_reset_trial(input int kind, input int reset_at, input int reset_cycles, input int hold_at,
                               input int hold_after, input string what);
  bit old_write = kind % 2 == 1;
  int new_kind = (kind / 2) % 3;
  bit new_write = new_kind != 0;
  bit new_init = new_kind == 2;
  logic [8:0] old_value = trial_slots(apb_trials, 1, held_rx_slots);
  logic [8:0] new_value = trial_slots(apb_trials, 2, held_tx_slots);
  logic [12:0] new_address = new_init ? REG_CTRL : REG_TX_SLOTS;
  logic [31:0] new_wdata = new_init ? 32'h100 : 32'(new_value);
  int refused;
  logic [31:0] old_rdata;
  logic [31:0] new_rdata;
  logic [31:0] value;
  bit old_slverr;
  bit old_aborted;
  bit new_slverr;
  bit new_aborted;
  bit old_done = 1'b0;
  bit reset_released = 1'b0;
  realtime released_at;
  int waited;
  string old_name = old_write ? "write" : "read";
  string new_name = new_init ? "INIT" : (new_write ? "write" : "read");
  string label = $sformatf("%s, trial %0d (%s then %s, reset of %0d cycles at %0d, hold at %0d until %0d after)",
                           what, apb_trials, old_name, new_name, reset_cycles, reset_at, hold_at, hold_after);

  @(negedge apb_pclk);
  fork
    begin
      logic [31:0] unused_rdata;
      bit unused_slverr;
      bit unused_aborted;
      u_apb.access(old_write, old_write ? REG_RX_SLOTS : REG_ID, 32'(old_value), unused_rdata, unused_slverr,
                   unused_aborted, 1'b1);
    end
    begin
      @(posedge apb_pclk);
      if (reset_at == 0)
        #0.5;
      else begin
        repeat (reset_at) @(negedge apb_pclk);
        #2;
      end
      apb_presetn = 1'b0;

      // The master drops the access at its next falling edge; take its result from there
      wait (u_apb.done_count == u_apb.request_count);
      old_done = !u_apb.result_aborted;
      old_rdata = u_apb.result_rdata;
      old_slverr = u_apb.result_slverr;
      repeat (reset_cycles) @(negedge apb_pclk);
      apb_presetn = 1'b1;
      reset_released = 1'b1;
      released_at = $realtime;
      u_apb.access(new_write, new_address, new_wdata, new_rdata, new_slverr, new_aborted, 1'b1);
      waited = int'(($realtime - released_at) / 10.0);
    end
    begin
      if (hold_at >= 0) begin
        @(posedge apb_pclk);
        repeat (hold_at) @(posedge core_clk);
        core_clock_held = 1'b1;
        wait (reset_released);
        repeat (hold_after) @(negedge apb_pclk);
        core_clock_held = 1'b0;
      end
    end
  join
  apb_trials++;
  if (!old_done)
    apb_trials_in_flight++;
  if (waited > apb_longest_wait)
    apb_longest_wait = waited;

  // The new access completes with its own answer
  if (new_aborted)
    bench_error($sformatf("%s: the access after the reset did not complete", label));
  else if (new_slverr)
    bench_error($sformatf("%s: the access after the reset got PSLVERR", label));
  else if (!new_write && new_rdata !== 32'(held_tx_slots))
    bench_error($sformatf("%s: the read after the reset returned %h, TX_SLOTS holds %h", label, new_rdata,
                          held_tx_slots));
  if (old_done && old_slverr)
    bench_error($sformatf("%s: the access before the reset got PSLVERR", label));
  if (old_done && !old_write && old_rdata !== ID_VALUE)
    bench_error($sformatf("%s: the read before the reset returned %h", label, old_rdata));
  if (new_write && !new_init && !new_aborted)
    held_tx_slots = new_value;

  // INIT took effect once. A second execution would have been refused, and a lost one refuses nothing.
  if (new_init) begin
    wait_core_ready(refused);
    if (refused == 0)
      bench_error($sformatf("%s: no access was refused after the write of CTRL.INIT", label));
  end

  // The write in flight lands once or not at all, and nothing else changes
  u_apb.read_ok(REG_RX_SLOTS, value, {label, ": RX_SLOTS"});
  if (old_write && value === 32'(old_value))
    held_rx_slots = old_value;
  else if (old_write && old_done)
    bench_error($sformatf("%s: the write of RX_SLOTS completed before the reset but RX_SLOTS reads %h", label, value));
  if (value !== 32'(held_rx_slots))
    bench_error($sformatf("%s: RX_SLOTS reads %h, expected %h", label, value, held_rx_slots));
  u_apb.expect_read(REG_TX_SLOTS, 32'(held_tx_slots), 32'hFFFF_FFFF, {label, ": TX_SLOTS"});
  u_apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {label, ": CTRL"});
  if (old_done)
    bench_note($sformatf("%s: access completed before the reset, new access done %0d APB cycles after it", label, waited));
  else
    bench_note($sformatf("%s: access in flight at the reset, new access done %0d APB cycles after it", label, waited));
endtask

task automatic run_apb_reset_clocks();
  real nominal_ns = period_ns;
  real slow_ns [0:2] = '{25.3, 31.7, 39.1};
  int kind = 0;
  // +parts=MASK runs the slow (bit 0) or held (bit 1) trials alone, for debugging; the default runs both
  int parts = 3;
  if ($value$plusargs("parts=%h", parts))
    bench_note($sformatf("APB reset parts selected by mask %h", parts));
  loopback = 1'b1;
  wait_power_on();
  load_schedule(0, 0);
  held_tx_slots = 9'(table_slots[0]);
  held_rx_slots = 9'(table_slots[0]);

  // Core clock slower than the APB clock
  begin_check("apb_reset_slow_core");
  foreach (slow_ns[p]) begin
    if (!parts[0])
      break;
    period_ns = slow_ns[p];
    kind++;
    bench_note($sformatf("core clock %0.1f ns against the APB clock's 10 ns", period_ns));
    wait_core(4);
    for (int at = 0; at <= 14; at++)
      for (int length = 1; length <= 3; length += 2) begin
        apb_reset_trial(kind, at, length, -1, 0, "slow core");
        kind++;
      end
  end
  end_check();

  // Core clock held around the reset, at the nominal and at a slow period
  begin_check("apb_reset_held_core");
  for (int pass = 0; pass < 2 && parts[1]; pass++) begin
    period_ns = (pass == 0) ? nominal_ns : slow_ns[1];
    kind++;
    bench_note($sformatf("core clock %0.2f ns, held around the reset", period_ns));
    wait_core(4);

    // The request rises just before the reset, with the core held before it can see the request
    for (int after = 0; after <= 4; after += 2) begin
      apb_reset_trial(kind, 0, 1, 0, after, "request just before the reset, core held");
      kind++;
    end

    // The hold starts before, during and after the core's answer, and the reset comes after it
    for (int hold = 0; hold <= 8; hold++)
      for (int after = 0; after <= 3; after += 3) begin
        int reset_at = int'($ceil(real'(hold) * period_ns / 10.0)) + 1;
        apb_reset_trial(kind, reset_at, 2, hold, after, "core held around the reset");
        kind++;
      end
  end
  period_ns = nominal_ns;
  end_check();
  bench_note($sformatf("%0d trials, %0d with the access in flight at the reset; the longest wait after a reset was %0d APB cycles",
                       apb_trials, apb_trials_in_flight, apb_longest_wait));

  // The tables and the link are untouched, and traffic still runs
  wait_core(4);
  expect_table(1'b0, 0, 0, table_slots[0] - 1, 1);
  expect_table(1'b1, 0, 0, table_slots[0] - 1, 1);
  u_apb.write_ok(REG_TX_SLOTS, table_slots[0]);
  u_apb.write_ok(REG_RX_SLOTS, table_slots[0]);
  expect_registers_after_init(table_slots[0], table_slots[0], "after the APB resets");
  enable_link();
  emulate(0, record_count, 5);
  wait_streams(record_count);
  expect_frame_counters(record_count, "after the APB resets");
  expect_no_errors("after the APB resets");
endtask
