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

// Port levels in each core cycle after this end's last marker, for checks that judge one cycle exactly.
// Entry k of a level queue holds cycle port_marker + 1 + k.
int port_marker = -1;
longint port_cycle = -1;
logic port_tx_before = 1'b0;
logic port_rx_before = 1'b0;
logic port_ready [$];
logic port_stall [$];
logic port_tx_valid [$];
int port_credits [$];
int port_rx_starts [$];

function automatic void port_clear();
  port_ready.delete();
  port_stall.delete();
  port_tx_valid.delete();
  port_credits.delete();
  port_rx_starts.delete();
endfunction

always @(posedge sample_clk)
  if (core_cycles != port_cycle) begin
    port_cycle = core_cycles;
    if (core_in_reset) begin
      port_marker = -1;
      port_clear();
    end else begin
      if (port_tx_before === 1'b1 && pcs_tx_valid !== 1'b1) begin
        port_marker = int'(core_cycles) - 1;
        port_clear();
      end
      if (port_marker >= 0) begin
        port_ready.push_back(fab_in_ready);
        port_stall.push_back(ctl_stall);
        port_tx_valid.push_back(pcs_tx_valid);
        if (ctl_credit_in === 1'b1)
          port_credits.push_back(int'(core_cycles));
        if (port_rx_before !== 1'b1 && pcs_rx_valid === 1'b1)
          port_rx_starts.push_back(int'(core_cycles));
      end
    end
    port_tx_before = pcs_tx_valid;
    port_rx_before = pcs_rx_valid;
  end

// Cycles from first to last in which a level differs from its value in the cycle before, as offsets from the
// marker; entries up to the first cycle after the marker are not compared
function automatic string port_changes(input logic levels [$], input int first, input int last);
  string text = "";
  for (int cycle = first; cycle <= last; cycle++) begin
    int k = cycle - port_marker - 1;
    if (k < 1 || k >= levels.size())
      continue;
    if (levels[k] !== levels[k - 1])
      text = {text, (text == "") ? "" : ", ", $sformatf("m+%0d to %b", cycle - port_marker, levels[k])};
  end
  return (text == "") ? "none" : text;
endfunction

// First cycle from first to last in which a level is not the value given, or -1
function automatic int port_first_other(input logic levels [$], input logic value, input int first, input int last);
  for (int cycle = first; cycle <= last; cycle++) begin
    int k = cycle - port_marker - 1;
    if (k < 0 || k >= levels.size() || levels[k] !== value)
      return cycle;
  end
  return -1;
endfunction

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

// This end sends its frame of cycle 6, whose credit never comes, and the far end sends its frame of cycle 7
// with a HEADER error in its first overflow word, delay cycles after the marker m. Returns the marker, the
// cycle in which the bad word is on pcs_rx and the cycle in which fab_in_ready falls.
task automatic header_error_trial(input int timeout, input int delay, input string what, output int marker,
                                  output int word, output int fall);
  int slots = table_slots[record_far_table[7]];
  int last;
  write_credit_timeout(32'(timeout), what);
  u_far.step_delay = delay;
  watchdog_restart(6, {what, ": restart"});
  link_running = 1'b0;
  u_far.withheld_credit = 0;
  u_far.fault = FAULT_HEADER;
  u_far.fault_frame = 1;
  plan_far(6, 2);
  watchdog_cycle(6, what);
  marker = port_marker;
  last = marker + ((timeout > delay + slots) ? timeout : delay + slots) + 20;
  wait_watch_cycle(last);
  word = -1;
  if (port_rx_starts.size() == 0 || port_rx_starts[0] != marker + delay)
    bench_error($sformatf("%s: the far frame of cycle 7 started in cycle m+%0d, planned for m+%0d", what,
                          (port_rx_starts.size() > 0) ? port_rx_starts[0] - marker : -1, delay));
  else
    word = marker + delay + slots;

  // First fall of fab_in_ready after the marker
  fall = -1;
  for (int cycle = marker + 2; cycle <= last && fall < 0; cycle++)
    if (port_first_other(port_ready, 1'b1, cycle - 1, cycle - 1) < 0 && port_first_other(port_ready, 1'b1, cycle, cycle) >= 0)
      fall = cycle;
  if (fall < 0)
    bench_error($sformatf("%s: fab_in_ready did not fall by cycle m+%0d", what, last - marker));
  hold_stopped_link();
  wait_streams(1);
endtask

// A watchdog error and a framing error in the same cycle. The interface gives no latency from a word on pcs_rx to
// its framing error, so a framing error alone measures it first. Any link error sets STATUS.LINK_ERR two cycles
// after its cycle and lowers fab_in_ready one cycle later, so the framing error's cycle is taken as three before
// the fall that it causes, as the watchdog's firing cycle m+T is three before its fall in m+T+3.
int framing_lag = -1;
int framing_delay = -1;
localparam int FRAMING_TIMEOUT = 120;

task automatic run_framing_same_cycle();
  string what = "watchdog_framing_same_cycle";
  int slots = table_slots[record_far_table[7]];
  int marker;
  int word;
  int fall;
  int count_before;
  begin_check(what);
  loopback = 1'b0;

  // Framing error alone, with the watchdog off
  header_error_trial(0, 40, {what, ", framing error alone"}, marker, word, fall);
  expect_link_error(CAUSE_HEADER, expected_err_count, {what, ", framing error alone"});
  if (word >= 0 && fall >= 0) begin
    framing_lag = fall - word;
    framing_delay = FRAMING_TIMEOUT + 3 - framing_lag - slots;
    bench_note($sformatf("%s: framing error alone: bad word on pcs_rx in cycle m+%0d, fab_in_ready low from m+%0d, so the error's cycle is its word's plus %0d",
                         what, word - marker, fall - marker, framing_lag - 3));
  end
  if (framing_delay < 20) begin
    bench_error($sformatf("%s: a far frame %0d cycles after the marker cannot be placed", what, framing_delay));
    end_check();
    return;
  end

  // The bad word placed so that its error falls in the firing cycle m+T
  count_before = expected_err_count;
  header_error_trial(FRAMING_TIMEOUT, framing_delay, what, marker, word, fall);
  if (fall != marker + FRAMING_TIMEOUT + 3)
    bench_error($sformatf("%s: fab_in_ready fell in cycle m+%0d, the firing cycle m+%0d puts it in m+%0d", what,
                          fall - marker, FRAMING_TIMEOUT, FRAMING_TIMEOUT + 3));
  u_apb.expect_read(REG_ERR_CAUSE, (32'h1 << CAUSE_CREDIT_TIMEOUT) | (32'h1 << CAUSE_HEADER), 32'hFFFF_FFFF,
                    {what, ": ERR_CAUSE with both causes"});
  u_apb.expect_read(REG_ERR_COUNT, count_before + 1, 32'hFFFF_FFFF, {what, ": ERR_COUNT one above its count before"});
  u_apb.expect_read(REG_STATUS, 32'h68, 32'h68, {what, ": STATUS.LINK_ERR, CREDIT_OUT and STALL"});
  bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT %0d, bad word on pcs_rx in m+%0d so that the framing error falls in the firing cycle m+%0d; fab_in_ready low from m+%0d; ERR_COUNT %0d to %0d",
                       what, marker, FRAMING_TIMEOUT, word - marker, word - marker + framing_lag - 3, fall - marker,
                       count_before, expected_err_count));
  end_check();
endtask

// The framing error one cycle before and one cycle after the firing cycle. Before it, the framing error stops
// the link first, so the watchdog, whose count is held while the link has stopped, does not fire. After it, the
// watchdog has stopped the link as a framing error would, although the bad word reached pcs_rx before the firing
// cycle. The parser reports nothing after that stop, so ERR_CAUSE holds CREDIT_TIMEOUT alone and ERR_COUNT counts
// the firing once.
task automatic run_framing_next_cycles();
  string what = "watchdog_framing_next_cycles";
  int marker;
  int word;
  int fall;
  int count_before;
  logic [31:0] cause;
  logic [31:0] count;
  begin_check(what);
  if (framing_delay < 20) begin
    bench_error($sformatf("%s: no lag was measured by watchdog_framing_same_cycle", what));
    end_check();
    return;
  end

  // One cycle before the firing cycle
  count_before = expected_err_count;
  header_error_trial(FRAMING_TIMEOUT, framing_delay - 1, {what, ", one cycle before"}, marker, word, fall);
  if (fall != marker + FRAMING_TIMEOUT + 2)
    bench_error($sformatf("%s, one cycle before: fab_in_ready fell in cycle m+%0d, expected m+%0d", what,
                          fall - marker, FRAMING_TIMEOUT + 2));
  expect_link_error(CAUSE_HEADER, count_before + 1, {what, ", one cycle before"});
  bench_note($sformatf("%s: framing error in cycle m+%0d, firing cycle m+%0d; fab_in_ready low from m+%0d; HEADER alone and ERR_COUNT %0d to %0d",
                       what, word - marker + framing_lag - 3, FRAMING_TIMEOUT, fall - marker, count_before,
                       expected_err_count));

  // One cycle after the firing cycle
  count_before = expected_err_count;
  header_error_trial(FRAMING_TIMEOUT, framing_delay + 1, {what, ", one cycle after"}, marker, word, fall);
  if (fall != marker + FRAMING_TIMEOUT + 3)
    bench_error($sformatf("%s, one cycle after: fab_in_ready fell in cycle m+%0d, expected m+%0d", what,
                          fall - marker, FRAMING_TIMEOUT + 3));
  u_apb.read_ok(REG_ERR_CAUSE, cause, {what, ", one cycle after: ERR_CAUSE"});
  u_apb.read_ok(REG_ERR_COUNT, count, {what, ", one cycle after: ERR_COUNT"});
  u_apb.expect_read(REG_STATUS, 32'h68, 32'h68, {what, ", one cycle after: STATUS.LINK_ERR, CREDIT_OUT and STALL"});
  if (cause[CAUSE_CREDIT_TIMEOUT] !== 1'b1 || (cause & ~32'h0000_0201) != 32'h0)
    bench_error($sformatf("%s, one cycle after: ERR_CAUSE %h, CREDIT_TIMEOUT expected with at most HEADER beside it",
                          what, cause));
  if (int'(count) < count_before + 1 || int'(count) > count_before + 2)
    bench_error($sformatf("%s, one cycle after: ERR_COUNT %0d, %0d or %0d expected", what, count, count_before + 1,
                          count_before + 2));
  else
    expected_err_count = int'(count);

  // Nothing is reported after the watchdog's stop, as after the first framing error
  if (cause !== 32'h1 << CAUSE_CREDIT_TIMEOUT || int'(count) != count_before + 1)
    bench_error($sformatf("%s, one cycle after: ERR_CAUSE %h and ERR_COUNT %0d, expected CREDIT_TIMEOUT alone and %0d",
                          what, cause, count, count_before + 1));
  bench_note($sformatf("%s: framing error in cycle m+%0d, firing cycle m+%0d; fab_in_ready low from m+%0d; ERR_CAUSE %h and ERR_COUNT %0d to %0d",
                       what, word - marker + framing_lag - 3, FRAMING_TIMEOUT, fall - marker, cause, count_before,
                       count));
  end_check();
endtask

// The framing error two cycles after the firing cycle, from a bad word that reached pcs_rx one cycle before it:
// as one cycle after, the watchdog's stop stands alone. It runs after the other watchdog checks, so that their
// lines keep their times.
task automatic run_framing_two_cycles_after();
  string what = "watchdog_framing_two_cycles_after";
  int marker;
  int word;
  int fall;
  int count_before;
  logic [31:0] cause;
  logic [31:0] count;
  begin_check(what);
  loopback = 1'b0;
  if (framing_delay < 20) begin
    bench_error($sformatf("%s: no lag was measured by watchdog_framing_same_cycle", what));
    end_check();
    return;
  end

  // Bring the far end back to the bench's short link
  wait_far_idle(what);
  u_far.set_link_delay(0);

  count_before = expected_err_count;
  header_error_trial(FRAMING_TIMEOUT, framing_delay + 2, what, marker, word, fall);
  if (fall != marker + FRAMING_TIMEOUT + 3)
    bench_error($sformatf("%s: fab_in_ready fell in cycle m+%0d, expected m+%0d", what, fall - marker,
                          FRAMING_TIMEOUT + 3));
  u_apb.read_ok(REG_ERR_CAUSE, cause, {what, ": ERR_CAUSE"});
  u_apb.read_ok(REG_ERR_COUNT, count, {what, ": ERR_COUNT"});
  u_apb.expect_read(REG_STATUS, 32'h68, 32'h68, {what, ": STATUS.LINK_ERR, CREDIT_OUT and STALL"});
  if (cause !== 32'h1 << CAUSE_CREDIT_TIMEOUT || int'(count) != count_before + 1)
    bench_error($sformatf("%s: ERR_CAUSE %h and ERR_COUNT %0d, expected CREDIT_TIMEOUT alone and %0d", what, cause,
                          count, count_before + 1));
  expected_err_count = int'(count);
  bench_note($sformatf("%s: marker in cycle m = %0d, bad word on pcs_rx in m+%0d, framing error in cycle m+%0d, firing cycle m+%0d; fab_in_ready low from m+%0d; ERR_CAUSE %h and ERR_COUNT %0d to %0d",
                       what, marker, word - marker, word - marker + framing_lag - 3, FRAMING_TIMEOUT, fall - marker,
                       cause, count_before, count));
  end_check();
endtask

// Credits at the limit's boundary, judged at the ports in single cycles: a credit in cycle m+T-1 is in time, and
// one in the firing cycle m+T is not. The second half reads STATUS with the core clock slowed to 50 ns, so that a
// read spans a few core cycles, and places two reads on either side of cycle m+T+2. ctl_stall after the late
// credit is judged by watchdog_stall_held in the framing_errors run, which release 1.5's RTL fails, so that this
// run passed on that RTL and still showed the planted watchdog faults.
localparam int PORT_TIMEOUT = 150;
localparam int PORT_WINDOW = 100;

task automatic run_port_cycles();
  string what = "watchdog_credit_boundary";
  real nominal_ns = period_ns;
  int marker;
  int stall_fall;
  int span;
  int first;
  int last;
  int meet;
  logic [31:0] status_before;
  logic [31:0] status_after;
  begin_check(what);
  loopback = 1'b0;
  write_credit_timeout(32'(PORT_TIMEOUT), what);
  u_far.step_delay = 4;
  watchdog_restart(9, {what, ": restart"});
  u_far.credit_delay = PORT_TIMEOUT - 1;
  plan_far(9, 2);
  watchdog_cycle(9, what);
  marker = port_marker;
  u_far.credit_delay = PORT_TIMEOUT;
  wait_watch_cycle(marker + PORT_TIMEOUT + 10);

  // In time: fab_in_ready stays high, and ctl_stall falls two cycles after the credit
  if (port_credits.size() != 1 || port_credits[0] != marker + PORT_TIMEOUT - 1)
    bench_error($sformatf("%s: %0d credit pulses, the first in cycle m+%0d, one in m+%0d planned", what,
                          port_credits.size(), (port_credits.size() > 0) ? port_credits[0] - marker : -1,
                          PORT_TIMEOUT - 1));
  if (port_first_other(port_ready, 1'b1, marker + 2, marker + PORT_TIMEOUT + 10) >= 0)
    bench_error($sformatf("%s: fab_in_ready changed at %s after a credit in m+%0d with CREDIT_TIMEOUT %0d", what,
                          port_changes(port_ready, marker + 1, marker + PORT_TIMEOUT + 10), PORT_TIMEOUT - 1,
                          PORT_TIMEOUT));
  stall_fall = port_first_other(port_stall, 1'b1, marker + 1, marker + PORT_TIMEOUT + 10);
  if (stall_fall != marker + PORT_TIMEOUT + 1)
    bench_error($sformatf("%s: ctl_stall changed at %s, expected to fall in m+%0d", what,
                          port_changes(port_stall, marker + 1, marker + PORT_TIMEOUT + 10), PORT_TIMEOUT + 1));
  bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT %0d, credit in m+%0d; fab_in_ready high through m+%0d, ctl_stall low from m+%0d",
                       what, marker, PORT_TIMEOUT, PORT_TIMEOUT - 1, PORT_TIMEOUT + 10, stall_fall - marker));
  end_check();

  // Late: the watchdog fires in the credit's own cycle and the link stops
  what = "watchdog_stop_at_ports";
  begin_check(what);
  link_running = 1'b0;
  watchdog_cycle(10, what);
  marker = port_marker;
  wait_watch_cycle(marker + PORT_TIMEOUT - 20);
  period_ns = 50.0;
  wait_core(2);

  // Measure a read's span in core cycles, then end one read in cycle m+T+2 and start the next in it
  first = int'(core_cycles);
  u_apb.expect_read(REG_STATUS, 32'h60, 32'h68, {what, ": STATUS while the frame waits"});
  span = int'(core_cycles) - first;
  meet = marker + PORT_TIMEOUT + 2;
  while (int'(core_cycles) < meet - span)
    @(posedge test_tick);
  first = int'(core_cycles);
  u_apb.read_ok(REG_STATUS, status_before, what);
  last = int'(core_cycles);
  u_apb.read_ok(REG_STATUS, status_after, what);
  period_ns = nominal_ns;
  if (first < marker + 1 || last != meet)
    bench_error($sformatf("%s: the read before the change covers cycles m+%0d to m+%0d, planned to end in m+%0d", what,
                          first - marker, last - 1 - marker, PORT_TIMEOUT + 1));
  else if ((status_before & 32'h68) != 32'h60)
    bench_error($sformatf("%s: STATUS %h in a read of cycles m+%0d to m+%0d, LINK_ERR clear and CREDIT_OUT set expected",
                          what, status_before, first - marker, last - 1 - marker));
  if ((status_after & 32'h68) != 32'h48)
    bench_error($sformatf("%s: STATUS %h in a read from cycle m+%0d, LINK_ERR set and CREDIT_OUT clear expected", what,
                          status_after, last - marker));
  wait_watch_cycle(marker + PORT_TIMEOUT + PORT_WINDOW);

  // The ports, cycle by cycle
  if (port_credits.size() != 1 || port_credits[0] != marker + PORT_TIMEOUT)
    bench_error($sformatf("%s: %0d credit pulses, the first in cycle m+%0d, one in m+%0d planned", what,
                          port_credits.size(), (port_credits.size() > 0) ? port_credits[0] - marker : -1,
                          PORT_TIMEOUT));
  if (port_first_other(port_ready, 1'b1, marker + 2, marker + PORT_TIMEOUT + 2) >= 0
      || port_first_other(port_ready, 1'b0, marker + PORT_TIMEOUT + 3, marker + PORT_TIMEOUT + PORT_WINDOW) >= 0)
    bench_error($sformatf("%s: fab_in_ready changed at %s, expected to fall in m+%0d and stay low", what,
                          port_changes(port_ready, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW), PORT_TIMEOUT + 3));
  if (port_first_other(port_tx_valid, 1'b0, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW) >= 0)
    bench_error($sformatf("%s: pcs_tx_valid changed at %s, expected low from m+1 to m+%0d", what,
                          port_changes(port_tx_valid, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW),
                          PORT_TIMEOUT + PORT_WINDOW));
  hold_stopped_link();
  wait_streams(2);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h68, {what, ": STATUS.CREDIT_OUT clear after the late credit"});
  bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT %0d, credit in m+%0d; fab_in_ready low from m+%0d and no frame on pcs_tx through m+%0d; STATUS %h in a read of m+%0d to m+%0d and %h from m+%0d",
                       what, marker, PORT_TIMEOUT, PORT_TIMEOUT, PORT_TIMEOUT + 3, PORT_TIMEOUT + PORT_WINDOW,
                       status_before, first - marker, last - 1 - marker, status_after, last - marker));
  end_check();
endtask

// ctl_stall while the link stops on a credit that comes in the firing cycle m+T: the credit clears the last
// condition of the cycle, but the link has stopped, so the stall must stay high
task automatic run_stall_held();
  string what = "watchdog_stall_held";
  int marker;
  begin_check(what);
  loopback = 1'b0;
  write_credit_timeout(32'(PORT_TIMEOUT), what);
  u_far.step_delay = 4;
  watchdog_restart(9, {what, ": restart"});
  link_running = 1'b0;
  u_far.credit_delay = PORT_TIMEOUT;
  plan_far(9, 1);
  watchdog_cycle(9, what);
  marker = port_marker;
  wait_watch_cycle(marker + PORT_TIMEOUT + PORT_WINDOW);
  if (port_credits.size() != 1 || port_credits[0] != marker + PORT_TIMEOUT)
    bench_error($sformatf("%s: %0d credit pulses, the first in cycle m+%0d, one in m+%0d planned", what,
                          port_credits.size(), (port_credits.size() > 0) ? port_credits[0] - marker : -1,
                          PORT_TIMEOUT));
  if (port_first_other(port_stall, 1'b1, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW) >= 0)
    bench_error($sformatf("%s: ctl_stall changed at %s, expected high from m+1 to m+%0d", what,
                          port_changes(port_stall, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW),
                          PORT_TIMEOUT + PORT_WINDOW));
  hold_stopped_link();
  wait_streams(1);
  expect_link_error(CAUSE_CREDIT_TIMEOUT, expected_err_count, what);
  bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT %0d, credit in m+%0d; ctl_stall changed at %s, fab_in_ready at %s",
                       what, marker, PORT_TIMEOUT, PORT_TIMEOUT,
                       port_changes(port_stall, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW),
                       port_changes(port_ready, marker + 1, marker + PORT_TIMEOUT + PORT_WINDOW)));
  end_check();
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

  run_framing_same_cycle();
  run_framing_next_cycles();
  run_port_cycles();
endtask

// A stop by a CREDIT error with the watchdog off. The far frame of cycle 7 carries a HEADER error in its first
// overflow word, and a credit pulse with no frame outstanding comes offset cycles after that word. A word on
// pcs_rx up to the pulse's cycle is taken before the pulse, so its framing error is recorded and counted beside
// CREDIT. The bench places the pulse from the far end's own cycle count, in which a word and a credit leave
// together, and then measures both cycles at the ports.
localparam int CREDIT_STOP_DELAY = 40;

task automatic credit_stop_trial(input int offset, input string what);
  int slots = table_slots[record_far_table[7]];
  int count_before;
  int marker;
  int word;
  int pulse;
  int fall;
  int last;
  int waited = 0;
  logic [31:0] cause;
  logic [31:0] count;
  write_credit_timeout(32'd0, what);
  u_far.step_delay = CREDIT_STOP_DELAY;
  watchdog_restart(6, {what, ": restart"});
  link_running = 1'b0;
  u_far.fault = FAULT_HEADER;
  u_far.fault_frame = 1;
  plan_far(6, 2);
  count_before = expected_err_count;
  watchdog_cycle(6, what);
  marker = port_marker;
  while (u_far.near_markers == 0 && waited < 100) begin
    @(posedge test_tick);
    waited++;
  end
  if (u_far.near_markers == 0) begin
    bench_error($sformatf("%s: the far end saw no marker of this end", what));
    return;
  end
  u_far.spurious_credit_at = u_far.near_marker_cycle[0] + CREDIT_STOP_DELAY + slots + offset;
  last = marker + CREDIT_STOP_DELAY + slots + offset + 40;
  wait_watch_cycle(last);

  // Measure the bad word and the pulse at the ports
  word = -1;
  pulse = -1;
  if (port_rx_starts.size() == 0 || port_rx_starts[0] != marker + CREDIT_STOP_DELAY)
    bench_error($sformatf("%s: the far frame of cycle 7 started in cycle m+%0d, planned for m+%0d", what,
                          (port_rx_starts.size() > 0) ? port_rx_starts[0] - marker : -1, CREDIT_STOP_DELAY));
  else
    word = marker + CREDIT_STOP_DELAY + slots;
  if (port_credits.size() != 2 || port_credits[0] != marker + CREDIT_CYCLES)
    bench_error($sformatf("%s: %0d credit pulses, the first in cycle m+%0d; the frame's credit in m+%0d and one more planned",
                          what, port_credits.size(), (port_credits.size() > 0) ? port_credits[0] - marker : -1,
                          CREDIT_CYCLES));
  else
    pulse = port_credits[1];
  if (word >= 0 && pulse >= 0 && pulse != word + offset)
    bench_error($sformatf("%s: bad word on pcs_rx in cycle m+%0d and credit pulse in m+%0d, the pulse planned %0d cycles after the word",
                          what, word - marker, pulse - marker, offset));

  // The link stops: fab_in_ready falls after the pulse and stays low
  fall = -1;
  for (int cycle = marker + 2; cycle <= last && fall < 0; cycle++)
    if (port_first_other(port_ready, 1'b1, cycle - 1, cycle - 1) < 0 && port_first_other(port_ready, 1'b1, cycle, cycle) >= 0)
      fall = cycle;
  if (fall < 0 || (pulse >= 0 && fall <= pulse) || port_first_other(port_ready, 1'b0, fall, last) >= 0)
    bench_error($sformatf("%s: fab_in_ready changed at %s, expected to fall after the credit pulse in m+%0d and stay low",
                          what, port_changes(port_ready, marker + 1, last), pulse - marker));
  hold_stopped_link();
  wait_streams(1);

  // Both causes and one count; the count read is taken on, so that the next trial is judged on its own
  u_apb.read_ok(REG_ERR_CAUSE, cause, {what, ": ERR_CAUSE"});
  u_apb.read_ok(REG_ERR_COUNT, count, {what, ": ERR_COUNT"});
  u_apb.expect_read(REG_STATUS, 32'h48, 32'h48, {what, ": STATUS.LINK_ERR and STALL"});
  if (cause !== ((32'h1 << CAUSE_HEADER) | (32'h1 << CAUSE_CREDIT)) || int'(count) != count_before + 1)
    bench_error($sformatf("%s: ERR_CAUSE %h and ERR_COUNT %0d, expected HEADER and CREDIT and %0d", what, cause, count,
                          count_before + 1));
  expected_err_count = int'(count);
  bench_note($sformatf("%s: marker in cycle m = %0d, CREDIT_TIMEOUT 0, bad word on pcs_rx in m+%0d, credit pulse with no frame outstanding in m+%0d; fab_in_ready low from m+%0d; ERR_CAUSE %h and ERR_COUNT %0d to %0d",
                       what, marker, word - marker, pulse - marker, fall - marker, cause, count_before, count));
endtask

task automatic run_credit_stop_framing();
  string what = "credit_stop_framing";
  begin_check(what);
  loopback = 1'b0;
  credit_stop_trial(1, {what, ", word one cycle before the pulse"});
  credit_stop_trial(0, {what, ", word in the pulse's cycle"});
  end_check();
endtask
