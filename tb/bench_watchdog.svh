// Credit watchdog checks

// This end's last marker, and the credit pulses and falls of fab_in_ready after it, in core cycles
int watch_marker = -1;
int watch_pulses [$];
int watch_ready_falls [$];
int watch_longest_wait = 0;
// Cycles from the firing cycle to the fall of fab_in_ready, as first seen
int watch_lag = -1;
longint watch_cycle = -1;
logic watch_valid_before = 1'b0;
logic watch_ready_before = 1'b0;

// Sample once per core cycle, since the monitor clock runs on while the core clock is held
always @(posedge sample_clk)
  if (core_cycles != watch_cycle) begin
    watch_cycle = core_cycles;
    if (core_in_reset) begin
      watch_marker = -1;
      watch_pulses.delete();
      watch_ready_falls.delete();
    end else begin
      // The marker is the last word of a frame
      if (watch_valid_before === 1'b1 && pcs_tx_valid !== 1'b1) begin
        watch_marker = int'(core_cycles) - 1;
        watch_pulses.delete();
        watch_ready_falls.delete();
      end
      if (watch_marker >= 0 && ctl_credit_in === 1'b1) begin
        if (watch_pulses.size() == 0 && int'(core_cycles) - watch_marker > watch_longest_wait)
          watch_longest_wait = int'(core_cycles) - watch_marker;
        watch_pulses.push_back(int'(core_cycles));
      end
      if (watch_marker >= 0 && watch_ready_before === 1'b1 && fab_in_ready !== 1'b1)
        watch_ready_falls.push_back(int'(core_cycles));
    end
    watch_valid_before = pcs_tx_valid;
    watch_ready_before = fab_in_ready;
  end

// Firing cycle for a marker in cycle marker, or -1 if the watchdog stays quiet, by the reference model's rule
function automatic int watchdog_fire(input int marker, input int timeout, input int pulses [$]);
  if (timeout == 0)
    return -1;
  foreach (pulses[k])
    if (pulses[k] > marker && pulses[k] < marker + timeout)
      return -1;
  return marker + timeout;
endfunction

// Side of a change in cycle boundary on which a read lies: the block took the value in a cycle from first to
// last - 1, so -1 when all of them precede the change, 1 when none does, and 0 when the read straddles it
function automatic int read_side(input int first, input int last, input int boundary);
  if (last <= boundary)
    return -1;
  if (first >= boundary)
    return 1;
  return 0;
endfunction

function automatic string pulse_offsets(input int marker);
  string text = "";
  foreach (watch_pulses[k])
    text = {text, (k == 0) ? "" : ", ", $sformatf("m+%0d", watch_pulses[k] - marker)};
  return (text == "") ? "none" : text;
endfunction

task automatic write_credit_timeout(input logic [31:0] value, input string what);
  u_apb.write_ok(REG_CREDIT_TIMEOUT, value, what);
  expected_credit_timeout = int'(value[15:0]);
endtask

task automatic expect_credit_timeout(input string what);
  u_apb.expect_read(REG_CREDIT_TIMEOUT, expected_credit_timeout, 32'hFFFF_FFFF, {what, ": CREDIT_TIMEOUT"});
endtask

task automatic wait_next_marker(input int previous, input string what);
  int waited = 0;
  while (watch_marker == previous && waited < 20000) begin
    @(posedge test_tick);
    waited++;
  end
  if (watch_marker == previous)
    bench_error($sformatf("%s: no marker on pcs_tx", what));
endtask

task automatic wait_watch_cycle(input int cycle);
  while (watch_cycle < cycle)
    @(posedge test_tick);
endtask

// The watchdog fires in cycle m+offset, or not at all for offset 0. fab_in_ready stays high while the frame
// waits, and falls in the firing cycle plus two, when STATUS.LINK_ERR is first set, or in the cycle after, since
// the port's register may follow the status bit. The first firing sets that lag, and every later one must keep it.
task automatic expect_fire(input int offset, input string what);
  int marker = watch_marker;
  int window = ((offset > 0) ? offset : expected_credit_timeout) + 5;
  int fire;
  int lag;
  wait_watch_cycle(marker + window);
  fire = watchdog_fire(marker, expected_credit_timeout, watch_pulses);
  if (fire != ((offset > 0) ? marker + offset : -1))
    bench_error($sformatf("%s: CREDIT_TIMEOUT %0d and credit pulses at %s fire at m+%0d, the trial expects m+%0d",
                          what, expected_credit_timeout, pulse_offsets(marker), fire - marker, offset));
  if (offset > 0) begin
    if (watch_ready_falls.size() == 0)
      bench_error($sformatf("%s: fab_in_ready still high in cycle m+%0d, after the firing cycle m+%0d", what,
                            window, offset));
    else begin
      lag = watch_ready_falls[0] - (marker + offset);
      if (lag < 2 || lag > 3 || (watch_lag >= 0 && lag != watch_lag))
        bench_error($sformatf("%s: fab_in_ready fell in cycle m+%0d, %0d cycles after the firing cycle m+%0d (%s)", what,
                              watch_ready_falls[0] - marker, lag, offset,
                              (watch_lag >= 0) ? $sformatf("%0d at the first firing", watch_lag) : "2 or 3 expected"));
      else
        bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT %0d, credit pulses at %s; fired in cycle m+%0d, fab_in_ready low from m+%0d",
                             what, marker, expected_credit_timeout, pulse_offsets(marker), offset, offset + lag));
      if (watch_lag < 0)
        watch_lag = lag;
    end
  end else begin
    if (watch_ready_falls.size() > 0)
      bench_error($sformatf("%s: fab_in_ready fell in cycle m+%0d although the credit came in time", what,
                            watch_ready_falls[0] - marker));
    else
      bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT %0d, credit pulses at %s; no firing up to m+%0d",
                           what, marker, expected_credit_timeout, pulse_offsets(marker), window));
  end
endtask

// A write of the limit while a frame waits: the count restarts in the cycle after the write, which the block
// takes in a cycle from first to last - 1, and the watchdog fires the new limit's cycles from there
task automatic expect_fire_after_write(input int first, input int last, input string what);
  int marker = watch_marker;
  int fire;
  wait_watch_cycle(last + expected_credit_timeout + 5);
  if (watch_ready_falls.size() == 0 || watch_lag < 0) begin
    bench_error($sformatf("%s: no firing within %0d cycles of the write of CREDIT_TIMEOUT %0d, or no lag known", what,
                          last + expected_credit_timeout + 5 - first, expected_credit_timeout));
    return;
  end
  fire = watch_ready_falls[0] - watch_lag;
  if (fire < first + expected_credit_timeout || fire > last + expected_credit_timeout)
    bench_error($sformatf("%s: fired in cycle m+%0d, the write of CREDIT_TIMEOUT %0d in cycles m+%0d to m+%0d puts it in m+%0d to m+%0d",
                          what, fire - marker, expected_credit_timeout, first - marker, last - 1 - marker,
                          first + expected_credit_timeout - marker, last + expected_credit_timeout - marker));
  else
    bench_note($sformatf("%s: CREDIT_TIMEOUT %0d written in cycles m+%0d to m+%0d; fired in cycle m+%0d",
                         what, expected_credit_timeout, first - marker, last - 1 - marker, fire - marker));
endtask

// Reads STATUS, ERR_CAUSE and ERR_COUNT back to back across the firing cycle and the late credit. A read is
// judged where every cycle in which the block may have taken its value lies on one side of the change.
task automatic watch_reads(input int fire, input int pulse, input string what);
  logic [12:0] addresses [0:2] = '{REG_STATUS, REG_ERR_CAUSE, REG_ERR_COUNT};
  int count_before = expected_err_count;
  int error_before = 0;
  int error_after = 0;
  int credit_before = 0;
  int credit_after = 0;
  int straddled = 0;
  int last_before = -1;
  int first_after = -1;
  int k = 0;
  while (int'(core_cycles) < pulse + 12) begin
    logic [31:0] value;
    int first;
    int last;
    int side;
    int credit_side;
    logic [12:0] address = addresses[k % 3];
    first = int'(core_cycles);
    u_apb.read_ok(address, value, what);
    last = int'(core_cycles);
    side = read_side(first, last, fire + 2);
    credit_side = read_side(first, last, pulse + 2);
    if ($test$plusargs("trace"))
      bench_note($sformatf("trace: read of %h in cycles m+%0d to m+%0d gave %h", address, first - watch_marker,
                           last - 1 - watch_marker, value));
    if (side == 0)
      straddled++;
    else if (side < 0) begin
      error_before++;
      last_before = last - 1;
    end else begin
      error_after++;
      if (first_after < 0)
        first_after = first;
    end
    case (address)
      REG_STATUS: begin
        if (side != 0 && value[STATUS_LINK_ERR] !== (side > 0))
          bench_error($sformatf("%s: STATUS.LINK_ERR %b in a read of cycles m+%0d to m+%0d, firing cycle m+%0d",
                                what, value[STATUS_LINK_ERR], first - watch_marker, last - 1 - watch_marker,
                                fire - watch_marker));
        if (credit_side < 0)
          credit_before++;
        if (credit_side > 0)
          credit_after++;
        if (credit_side != 0 && value[STATUS_CREDIT_OUT] !== (credit_side < 0))
          bench_error($sformatf("%s: STATUS.CREDIT_OUT %b in a read of cycles m+%0d to m+%0d, credit in m+%0d",
                                what, value[STATUS_CREDIT_OUT], first - watch_marker, last - 1 - watch_marker,
                                pulse - watch_marker));
      end
      REG_ERR_CAUSE:
        if (side != 0 && value !== ((side > 0) ? 32'h1 << CAUSE_CREDIT_TIMEOUT : 32'h0))
          bench_error($sformatf("%s: ERR_CAUSE %h in a read of cycles m+%0d to m+%0d, firing cycle m+%0d", what,
                                value, first - watch_marker, last - 1 - watch_marker, fire - watch_marker));
      default:
        if (side != 0 && value !== count_before + ((side > 0) ? 1 : 0))
          bench_error($sformatf("%s: ERR_COUNT %0d in a read of cycles m+%0d to m+%0d, firing cycle m+%0d", what,
                                value, first - watch_marker, last - 1 - watch_marker, fire - watch_marker));
    endcase
    k++;
  end
  if (error_before == 0 || error_after == 0 || credit_before == 0 || credit_after == 0)
    bench_error($sformatf("%s: reads on both sides of the firing (%0d, %0d) and of the credit (%0d, %0d) are needed",
                          what, error_before, error_after, credit_before, credit_after));
  bench_note($sformatf("%s: %0d reads, %0d before and %0d after the error shows in m+%0d (the last before read up to m+%0d, the first after from m+%0d), %0d straddling it; %0d and %0d of STATUS before and after CREDIT_OUT clears in m+%0d",
                       what, k, error_before, error_after, fire + 2 - watch_marker, last_before - watch_marker,
                       first_after - watch_marker, straddled, credit_before, credit_after, pulse + 2 - watch_marker));
endtask

// After a firing: the link stays stopped until the restart
task automatic hold_stopped_link();
  ready_low_expected = 1'b1;
  u_lockstep.stall_high_expected = 1'b1;
  count_framing_error();
endtask

task automatic watchdog_restart(input int record, input string what);
  u_lockstep.stall_high_expected = 1'b0;
  u_far.credit_delay = CREDIT_CYCLES;
  restart_link(record, 1'b0, table_slots[record_near_table[record]], table_slots[record_far_table[record]], what);
endtask

// One cycle of this end with the far end's frame of the same cycle; returns once the marker has been sent
task automatic watchdog_cycle(input int record, input string what);
  int previous = watch_marker;
  emulate(record, 1, 5);
  wait_next_marker(previous, what);
endtask

task automatic run_watchdog_trials();
  int first;
  int last;
  string what;
  real nominal_ns = period_ns;
  loopback = 1'b0;

  // Credit in the last cycle of the limit: in time, and frames flow on
  what = "watchdog_in_time";
  begin_check(what);
  write_credit_timeout(32'd10, what);
  u_far.step_delay = 4;
  watchdog_restart(12, {what, ": restart"});
  u_far.credit_delay = 9;
  plan_far(12, 2);
  for (int k = 0; k < 2; k++) begin
    watchdog_cycle(12 + k, what);
    expect_fire(0, $sformatf("%s, frame %0d", what, k));
  end
  wait_streams(2);
  expect_frame_counters(2, what);
  expect_no_errors(what);
  end_check();

  // Credit in the firing cycle: the error stands, the credit is the waiting frame's, and a further one is a CREDIT error
  what = "watchdog_credit_in_firing_cycle";
  begin_check(what);
  write_credit_timeout(32'd10, what);
  watchdog_restart(15, {what, ": restart"});
  link_running = 1'b0;
  u_far.credit_delay = 10;
  plan_far(15, 1);
  watchdog_cycle(15, what);
  expect_fire(10, what);
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h68, {what, ": STATUS.CREDIT_OUT clear"});
  u_far.spurious_credit_at = u_far.cycle + 5;
  wait_core(20);
  u_apb.expect_read(REG_ERR_CAUSE, (32'h1 << CAUSE_CREDIT_TIMEOUT) | (32'h1 << CAUSE_CREDIT), 32'hFFFF_FFFF,
                    {what, ": ERR_CAUSE after a further credit"});
  u_apb.expect_read(REG_ERR_COUNT, expected_err_count, 32'hFFFF_FFFF, {what, ": ERR_COUNT after a further credit"});
  end_check();

  // Registers read across the firing and a credit after it, with the core clock slow enough that a read spans a
  // few of its cycles
  what = "watchdog_visible_cycle";
  begin_check(what);
  write_credit_timeout(32'd40, what);
  watchdog_restart(18, {what, ": restart"});
  link_running = 1'b0;
  u_far.credit_delay = 80;
  plan_far(18, 1);
  period_ns = 50.0;
  watchdog_cycle(18, what);
  watch_reads(watch_marker + 40, watch_marker + 80, what);
  expect_fire(40, what);
  hold_stopped_link();
  period_ns = nominal_ns;
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h68, {what, ": STATUS.CREDIT_OUT clear after the late credit"});
  u_far.spurious_credit_at = u_far.cycle + 5;
  wait_core(20);
  u_apb.expect_read(REG_ERR_CAUSE, (32'h1 << CAUSE_CREDIT_TIMEOUT) | (32'h1 << CAUSE_CREDIT), 32'hFFFF_FFFF,
                    {what, ": ERR_CAUSE after a further credit"});
  end_check();

  // A far end that withholds the credit: the link stops, and the far frame that follows is dropped
  what = "watchdog_withheld_credit";
  begin_check(what);
  write_credit_timeout(32'd10, what);
  u_far.step_delay = 140;
  watchdog_restart(21, {what, ": restart"});
  link_running = 1'b0;
  u_far.withheld_credit = 0;
  u_far.dropped_from = 1;
  plan_far(21, 2);
  watchdog_cycle(21, what);
  expect_fire(10, what);
  hold_stopped_link();
  begin
    int waited = 0;
    while (!(u_far.sent == 2 && u_far.idle()) && waited < 20000) begin
      @(posedge test_tick);
      waited++;
    end
    if (u_far.sent != 2)
      bench_error($sformatf("%s: the far frame after the error was not sent", what));
  end
  wait_core(40);
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  u_apb.expect_read(REG_STATUS, 32'h68, 32'h68, {what, ": STATUS.CREDIT_OUT still set"});
  u_apb.expect_read(REG_RX_FRAMES, 32'd1, 32'hFFFF_FFFF, {what, ": RX_FRAMES after the dropped frame"});
  bench_note($sformatf("%s: the far frame of cycle 22 was dropped; ERR_COUNT counted the error once in %0d cycles",
                       what, int'(core_cycles) - watch_marker));
  end_check();

  // Limit 1: every frame fires in the cycle after its marker, and a credit there is the frame's own
  what = "watchdog_limit_one";
  begin_check(what);
  write_credit_timeout(32'd1, what);
  u_far.step_delay = 4;
  watchdog_restart(24, {what, ": restart"});
  link_running = 1'b0;
  u_far.credit_delay = 1;
  plan_far(24, 1);
  watchdog_cycle(24, what);
  expect_fire(1, what);
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h68, {what, ": STATUS.CREDIT_OUT clear"});
  end_check();

  // Limit 0 holds the count while a frame waits; a limit written then is counted from the write
  what = "watchdog_written_from_zero";
  begin_check(what);
  write_credit_timeout(32'd0, what);
  watchdog_restart(27, {what, ": restart"});
  link_running = 1'b0;
  u_far.withheld_credit = 0;
  plan_far(27, 1);
  watchdog_cycle(27, what);
  wait_watch_cycle(watch_marker + 1000);
  if (watch_ready_falls.size() > 0)
    bench_error($sformatf("%s: fab_in_ready fell in cycle m+%0d with CREDIT_TIMEOUT 0", what,
                          watch_ready_falls[0] - watch_marker));
  u_apb.expect_read(REG_ERR_CAUSE, 32'h0, 32'hFFFF_FFFF, {what, ": ERR_CAUSE with CREDIT_TIMEOUT 0"});
  u_apb.expect_read(REG_STATUS, 32'h60, 32'h68, {what, ": STATUS.CREDIT_OUT with CREDIT_TIMEOUT 0"});
  first = int'(core_cycles);
  write_credit_timeout(32'd300, what);
  last = int'(core_cycles);
  expect_fire_after_write(first, last, what);
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  end_check();

  // A smaller limit written while a frame has waited longer than it restarts the count
  what = "watchdog_rewritten";
  begin_check(what);
  write_credit_timeout(32'd65535, what);
  watchdog_restart(30, {what, ": restart"});
  link_running = 1'b0;
  u_far.withheld_credit = 0;
  plan_far(30, 1);
  watchdog_cycle(30, what);
  wait_watch_cycle(watch_marker + 1000);
  first = int'(core_cycles);
  write_credit_timeout(32'd300, what);
  last = int'(core_cycles);
  expect_fire_after_write(first, last, what);
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  end_check();

  // The largest limit
  what = "watchdog_largest";
  begin_check(what);
  write_credit_timeout(32'd65535, what);
  watchdog_restart(0, {what, ": restart"});
  link_running = 1'b0;
  u_far.withheld_credit = 0;
  plan_far(0, 1);
  watchdog_cycle(0, what);
  expect_fire(65535, what);
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  u_apb.expect_read(REG_STATUS, 32'h68, 32'h68, {what, ": STATUS.CREDIT_OUT still set"});
  end_check();

  // The restart sequence after a watchdog error, and frames flowing again under a limit
  what = "watchdog_restart";
  begin_check(what);
  write_credit_timeout(32'd64, what);
  watchdog_restart(3, {what, ": restart"});
  plan_far(3, 2);
  emulate(3, 2, 5);
  wait_streams(2);
  expect_frame_counters(2, what);
  expect_no_errors(what);
  bench_note($sformatf("%s: ERR_COUNT %0d after two framing errors, a core reset and seven watchdog errors", what,
                       expected_err_count));
  end_check();
endtask
