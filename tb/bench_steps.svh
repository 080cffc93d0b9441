// Testbench steps shared by the runs

task automatic wait_core(input int cycles);
  repeat (cycles) @(posedge test_tick);
endtask

task automatic read_register(input logic [12:0] address, output logic [31:0] value);
  u_apb.read_ok(address, value);
endtask

function automatic logic [12:0] table_address(bit rx, int entry, bit high);
  return (rx ? RX_TABLE_BASE : TX_TABLE_BASE) + 13'(8 * entry) + (high ? 13'd4 : 13'd0);
endfunction

// Wait until an access completes without PSLVERR; counts the refused ones
task automatic wait_core_ready(output int refused);
  logic [31:0] value;
  bit slverr;
  refused = 0;
  forever begin
    u_apb.read(REG_ID, value, slverr);
    if (!slverr)
      break;
    refused++;
    if (refused > 200) begin
      bench_error("every APB access still refused after 200 tries");
      break;
    end
  end
  if (!slverr && value !== ID_VALUE)
    bench_error($sformatf("ID reads %h", value));
endtask

// Restart every bench component after a reset or initialization of the block
function automatic void restart_components();
  flush_link_state();
  u_checker.restart();
  u_link.restart();
  u_lockstep.restart();
  u_sink.restart();
endfunction

task automatic expect_registers_after_init(input int tx_slots, input int rx_slots, input string what);
  u_apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
  u_apb.expect_read(REG_TX_SLOTS, tx_slots, 32'hFFFF_FFFF, {what, ": TX_SLOTS"});
  u_apb.expect_read(REG_RX_SLOTS, rx_slots, 32'hFFFF_FFFF, {what, ": RX_SLOTS"});
  u_apb.expect_read(REG_ERR_CAUSE, 32'h0, 32'hFFFF_FFFF, {what, ": ERR_CAUSE"});
  u_apb.expect_read(REG_ERR_COUNT, expected_err_count, 32'hFFFF_FFFF, {what, ": ERR_COUNT"});
  u_apb.expect_read(REG_TX_FRAMES, 32'h0, 32'hFFFF_FFFF, {what, ": TX_FRAMES"});
  u_apb.expect_read(REG_RX_FRAMES, 32'h0, 32'hFFFF_FFFF, {what, ": RX_FRAMES"});
  u_apb.expect_read(REG_STATUS, 32'h43, 32'h7F, {what, ": STATUS"});
`ifdef CROCODILE_DMX_WD
  u_apb.expect_read(REG_CREDIT_TIMEOUT, expected_credit_timeout, 32'hFFFF_FFFF, {what, ": CREDIT_TIMEOUT"});
`endif
endtask

// After the power-on reset: the first accesses are refused while the core initializes
task automatic wait_power_on();
  int refused;
  wait_core_ready(refused);
  if (refused == 0)
    bench_error("no access was refused while the core initialized after the power-on reset");
  restart_components();
  core_in_reset = 1'b0;
  quiet_expected = 1'b1;
endtask

// Framing errors count up to 16 bits and saturate
function automatic void count_framing_error();
  if (expected_err_count < 32'hFFFF)
    expected_err_count++;
endfunction

// Write CTRL.INIT, which must complete without PSLVERR, and wait until initialization ends
task automatic initialize_block(input string what);
  int refused;
  bit slverr;
  link_running = 1'b0;
  ignore_stall = 1'b1;
  wait_core_ready(refused);
  core_in_reset = 1'b1;
  u_apb.write(REG_CTRL, 32'h100, slverr);
  if (slverr)
    bench_error($sformatf("%s: the write of CTRL.INIT got PSLVERR", what));
  wait_core_ready(refused);
  if (refused == 0)
    bench_error($sformatf("%s: no access was refused during initialization", what));
  if (INIT_CLEARS_ERR_COUNT)
    expected_err_count = 0;
  restart_components();
  core_in_reset = 1'b0;
  quiet_expected = 1'b1;
endtask

task automatic write_table(input bit rx, input int table_id, input int entries);
  for (int e = 0; e < entries; e++) begin
    u_apb.write_ok(table_address(rx, e, 1'b0), table_entry[table_id][e][31:0]);
    u_apb.write_ok(table_address(rx, e, 1'b1), table_entry[table_id][e][63:32]);
  end
endtask

int current_tx_slots = 0;

task automatic load_schedule(input int tx_table, input int rx_table);
  current_tx_slots = table_slots[tx_table];
  write_table(1'b0, tx_table, table_slots[tx_table]);
  u_apb.write_ok(REG_TX_SLOTS, table_slots[tx_table]);
  write_table(1'b1, rx_table, table_slots[rx_table]);
  u_apb.write_ok(REG_RX_SLOTS, table_slots[rx_table]);
endtask

// Read back entries of a table; bits 63 to 36 are not compared
task automatic expect_table(input bit rx, input int table_id, input int first, input int last, input int step);
  for (int e = first; e <= last; e += step) begin
    u_apb.expect_read(table_address(rx, e, 1'b0), table_entry[table_id][e][31:0], 32'hFFFF_FFFF,
                      $sformatf("%s table entry %0d, low word", rx ? "RX" : "TX", e));
    u_apb.expect_read(table_address(rx, e, 1'b1), table_entry[table_id][e][63:32], 32'h0000_000F,
                      $sformatf("%s table entry %0d, high word", rx ? "RX" : "TX", e));
  end
endtask

// Poll STATUS until the masked bits match, within a number of accesses
task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input string what,
                           input int tries = 400);
  logic [31:0] status;
  for (int k = 0; k < tries; k++) begin
    read_register(REG_STATUS, status);
    if ((status & mask) == (expected & mask))
      return;
  end
  bench_error($sformatf("%s: STATUS stays %h, waiting for %h under mask %h", what, status, expected, mask));
endtask

// Set RX_EN, then TX_EN, at both ends, and wait until the scheduled map is built
task automatic enable_link();
  int waited = 0;
  quiet_expected = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h2);
  if (!loopback)
    u_far.rx_enable = 1'b1;
  ready_low_expected = 1'b0;
  u_apb.write_ok(REG_CTRL, 32'h3);
  // Takes beats once the map is built, within S_tx + 8 cycles of the enable
  while (fab_in_ready !== 1'b1 && waited < current_tx_slots + 8) begin
    @(posedge test_tick);
    waited++;
  end
  if (fab_in_ready !== 1'b1)
    bench_error($sformatf("fab_in_ready still low %0d cycles after TX_EN was set with S_tx = %0d",
                          waited, current_tx_slots));
  wait_status(32'h0, 32'h1B, "enable");
  if (!loopback)
    u_far.tx_enable = 1'b1;
  link_running = 1'b1;
  ignore_stall = 1'b0;
endtask

// Words and credits that reach this end after its initialization, while the link drains
int drain_cycles = 0;
int late_words = 0;
int late_credits = 0;
always @(posedge sample_clk)
  if (link_draining && !core_in_reset) begin
    late_words += int'(pcs_rx_valid === 1'b1);
    late_credits += int'(ctl_credit_in === 1'b1);
  end

// Restart sequence: INIT at both ends, slot tables if they changed, RX_EN, then TX_EN
task automatic restart_link(input int record, input bit load_tables, input int tx_slots_kept,
                            input int rx_slots_kept, input string what);
  if (!loopback && u_far.link_delay > 0)
    link_draining = 1'b1;
  initialize_block(what);
  if (tx_slots_kept >= 0)
    expect_registers_after_init(tx_slots_kept, rx_slots_kept, what);
  if (!loopback) begin
    int waited = 0;
    while (u_far.sending && waited < 5000) begin
      @(posedge test_tick);
      waited++;
    end
    u_far.restart();
  end
  if (load_tables)
    load_schedule(record_near_table[record], loopback ? record_near_table[record] : record_far_table[record]);

  // Wait until no word or credit sent before the initializations can still arrive
  if (!loopback) begin
    int waited = 0;
    drain_cycles = 0;
    while (u_far.in_flight() && waited < 20000) begin
      @(posedge test_tick);
      waited++;
    end
    if (u_far.in_flight())
      bench_error($sformatf("%s: words or credits still in flight %0d cycles after the tables were loaded", what, waited));
    else if (u_far.link_delay > 0)
      bench_note($sformatf("%s: link empty %0d cycles after the tables were loaded; %0d words and %0d credits arrived after the initialization",
                           what, waited, late_words, late_credits));
    drain_cycles = waited;
    wait_core(2);
    rx_frame_records.delete();
    rx_frame_good.delete();
    link_draining = 1'b0;
  end
  enable_link();
endtask

function automatic void plan_far(input int first, input int count);
  for (int r = first; r < first + count; r++)
    u_far.plan.push_back(r);
endfunction

// Emulator: each cycle starts once ctl_stall is low
task automatic emulate(input int first, input int count, input int gap_percent);
  u_source.run(first, count, gap_percent);
endtask

task automatic wait_streams(input int count, input int limit = 60000);
  int waited = 0;
  while (streams_done < count && waited < limit) begin
    @(posedge test_tick);
    waited++;
  end
  if (streams_done < count)
    bench_error($sformatf("%0d of %0d stream-outs done after %0d cycles", streams_done, count, limit));
endtask

task automatic wait_frames_sent(input int count, input int limit = 20000);
  int waited = 0;
  while (frames_sent < count && waited < limit) begin
    @(posedge test_tick);
    waited++;
  end
  if (frames_sent < count)
    bench_error($sformatf("%0d of %0d frames sent after %0d cycles", frames_sent, count, limit));
endtask

task automatic wait_tx_frame_start(input int limit = 20000);
  int waited = 0;
  while (pcs_tx_valid !== 1'b1 && waited < limit) begin
    @(posedge test_tick);
    waited++;
  end
  if (pcs_tx_valid !== 1'b1)
    bench_error("no frame started on pcs_tx");
endtask

// Counters once every frame since the last initialization has been sent, credited and streamed out
task automatic expect_frame_counters(input int count, input string what);
  int waited = 0;
  wait_frames_sent(count);
  wait_streams(count);
  while (u_lockstep.outstanding && waited < 100 + (loopback ? 0 : u_far.link_delay + u_far.credit_delay)) begin
    @(posedge test_tick);
    waited++;
  end
  if (u_lockstep.outstanding)
    bench_error($sformatf("%s: the credit of the last frame did not return", what));
  u_apb.expect_read(REG_TX_FRAMES, count, 32'hFFFF_FFFF, {what, ": TX_FRAMES"});
  u_apb.expect_read(REG_RX_FRAMES, count, 32'hFFFF_FFFF, {what, ": RX_FRAMES"});
endtask

task automatic expect_no_errors(input string what);
  u_apb.expect_read(REG_ERR_CAUSE, 32'h0, 32'hFFFF_FFFF, {what, ": ERR_CAUSE"});
  u_apb.expect_read(REG_ERR_COUNT, expected_err_count, 32'hFFFF_FFFF, {what, ": ERR_COUNT"});
  u_apb.expect_read(REG_STATUS, 32'h0, 32'h08, {what, ": STATUS.LINK_ERR"});
endtask

function automatic void print_credit_figure();
  if (u_link.credits > 0)
    $display("FIGURE credit_latency_cycles %0d", u_link.max_latency);
endfunction

// Named checks report their own error count, so that a miss can be cited by run and check
string check_name = "";
int check_errors_before = 0;

function automatic void begin_check(input string name);
  check_name = name;
  check_errors_before = error_count;
  bench_note($sformatf("check %s: start", name));
endfunction

function automatic void end_check();
  int errors = error_count - check_errors_before;
  bench_note($sformatf("check %s: %s", check_name, errors == 0 ? "pass" : $sformatf("%0d errors", errors)));
endfunction

task automatic wait_far_idle(input string what, input int limit = 20000);
  int waited = 0;
  while (!(u_far.idle() && !u_far.in_flight()) && waited < limit) begin
    @(posedge test_tick);
    waited++;
  end
  if (!u_far.idle() || u_far.in_flight())
    bench_error($sformatf("%s: the far end did not go idle", what));
endtask

task automatic finish_run();
  wait_core(20);
  print_credit_figure();
  $display("FIGURE cycles %0d", core_cycles);
  bench_note($sformatf("%0d frames checked on pcs_tx, %0d frames on pcs_rx, %0d stream beats checked, %0d credits",
                       u_checker.frames_checked, u_link.frames_seen, u_sink.beats_checked, u_link.credits));
  if (error_count == 0)
    $display("BENCH PASS");
  else begin
    $display("%0d errors", error_count);
    $display("BENCH FAIL");
  end
  $finish;
endtask
