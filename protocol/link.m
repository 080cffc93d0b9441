-- Crocodile-DMX link protocol
--
-- One signal word per partition, schedules of zero or one slot, cycle and
-- sequence numbers modulo 4. A frame lands, and its credit leaves, in one step:
-- the drain, the credit pipeline and the fabric beats are left to the landing
-- model and the testbench. A run has at most one core reset, at either end and
-- never during a restart, and no APB reset.

const
  CYCLES: 4;
  WIRE_DEPTH: 6;

type
  Side: 0..1;
  CycleNumber: 0..CYCLES-1;
  Bit: 0..1;
  Slots: 0..1;

  WordKind: enum { SCHEDULED, OVERFLOW, MARKER, GAP };

  -- link word, or a cycle with pcs_tx_valid low (GAP)
  Word: record
    kind: WordKind;
    first: boolean;
    value: Bit;
    seq: CycleNumber;
    count: 0..1;
    cycle: CycleNumber;
  end;

  WireState: record
    word: array [0..WIRE_DEPTH-1] of Word;
    count: 0..WIRE_DEPTH;
  end;

  TxState: enum { TX_READY, TX_START, TX_SCHEDULED, TX_OVERFLOW, TX_MARKER, TX_DONE };
  RxState: enum { RX_IDLE, RX_FRAME, RX_TAIL };

  EndState: record
    -- configuration
    tx_enable: boolean;
    rx_enable: boolean;
    tx_slots: Slots;
    rx_slots: Slots;

    -- sampler and frame builder
    tx_running: boolean;
    tx: TxState;
    tx_open: boolean;
    shadow: Bit;
    changed: boolean;
    tx_seq: CycleNumber;
    cycle_seq: CycleNumber;
    taken_seq: CycleNumber;
    sent_any: boolean;
    outstanding: boolean;

    -- parser and landing
    rx_running: boolean;
    rx: RxState;
    rx_words: 0..1;
    rx_overflow: 0..1;
    rx_seq: CycleNumber;
    pending: boolean;
    landing: Bit;
    state: Bit;
    landed: boolean;
    landed_seq: CycleNumber;
    landed_cycle: CycleNumber;
    credit_wire: 0..2;
    link_error: boolean;

    -- streamer
    streaming: boolean;
    stream_seq: CycleNumber;
    stream_cycle: CycleNumber;
    far_done: boolean;

    -- emulator partition, for the checks only
    cycle: CycleNumber;
    history: array [CycleNumber] of Bit;
  end;

  SoftwareStep: enum {
    RUN,
    RESTART_HOLD, RESTART_INIT, RESTART_RX, RESTART_TX,
    CHANGE_TX_OFF, CHANGE_RX_OFF, CHANGE_LOAD, CHANGE_RX_ON, CHANGE_TX_ON
  };

var
  port: array [Side] of EndState;
  wire: array [Side] of WireState;
  schedule: array [Side] of Slots;
  step: SoftwareStep;
  step_done: array [Side] of boolean;
  hold: boolean;
  disturbed: boolean;
  resets_left: 0..1;

function far(e: Side): Side;
begin
  return 1 - e;
end;

function link_quiet(): boolean;
begin
  return forall e: Side do wire[e].count = 0 & port[e].credit_wire = 0 endforall;
end;

function markers(e: Side): 0..WIRE_DEPTH;
var n: 0..WIRE_DEPTH;
begin
  n := 0;
  for i := 0 to WIRE_DEPTH-1 do
    if i < wire[e].count then
      if wire[e].word[i].kind = MARKER then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push(e: Side; w: Word);
begin
  assert wire[e].count < WIRE_DEPTH "link wire overflow";
  wire[e].word[wire[e].count] := w;
  wire[e].count := wire[e].count + 1;
end;

procedure pop(e: Side);
begin
  for i := 0 to WIRE_DEPTH-2 do
    wire[e].word[i] := wire[e].word[i+1];
  end;
  undefine wire[e].word[WIRE_DEPTH-1];
  wire[e].count := wire[e].count - 1;
end;

procedure push_gap(e: Side);
var w: Word;
begin
  undefine w;
  w.kind := GAP;
  w.first := false;
  push(e, w);
end;

-- Drop the frame in reception and stop the link. Only a reset may lead here.
procedure stop_link(e: Side);
begin
  assert disturbed "framing or credit error without a reset";
  alias p: port[e] do
    p.link_error := true;
    p.pending := false;
    undefine p.landing;
    p.rx := RX_IDLE;
    undefine p.rx_words;
    undefine p.rx_overflow;
  end;
end;

-- Core reset or INIT: clear the core domain, keep the slot registers
procedure initialize(e: Side);
begin
  alias p: port[e] do
    if p.tx_open then
      push_gap(e);
    end;
    p.tx_enable := false;
    p.rx_enable := false;
    p.tx_running := false;
    p.tx := TX_READY;
    p.tx_open := false;
    p.shadow := 0;
    undefine p.changed;
    p.tx_seq := 0;
    undefine p.cycle_seq;
    undefine p.taken_seq;
    p.sent_any := false;
    p.outstanding := false;
    p.rx_running := false;
    p.rx := RX_IDLE;
    undefine p.rx_words;
    undefine p.rx_overflow;
    p.rx_seq := 0;
    p.pending := false;
    undefine p.landing;
    p.state := 0;
    p.landed := false;
    undefine p.landed_seq;
    undefine p.landed_cycle;
    p.link_error := false;
    p.streaming := false;
    undefine p.stream_seq;
    undefine p.stream_cycle;
    p.far_done := false;
  end;
end;

-- Beat 127 of the frame's own cycle has been taken at this end
function stream_permit(e: Side): boolean;
begin
  alias p: port[e] do
    return !isundefined(p.taken_seq)
         & (p.taken_seq + CYCLES - p.landed_seq) % CYCLES <= 1;
  end;
end;

function commit_due(e: Side): boolean;
begin
  alias p: port[e] do
    return p.landed & !p.streaming & !p.link_error & stream_permit(e);
  end;
end;

function can_step(e: Side): boolean;
begin
  alias p: port[e] do
    return p.tx_running & p.rx_running & !p.link_error & !hold
         & p.tx = TX_DONE & !p.outstanding & p.far_done;
  end;
end;

-- Decode one word of a frame in reception
procedure receive(e: Side; w: Word);
begin
  alias p: port[e] do
    if w.kind = GAP then
      stop_link(e);
    elsif p.rx_words < p.rx_slots then
      assert w.kind = SCHEDULED "word decoded with the wrong schedule";
      p.landing := w.value;
      p.pending := true;
      p.rx_words := p.rx_words + 1;
    else
      assert w.kind != SCHEDULED "scheduled word taken as overflow";
      if w.kind = OVERFLOW then
        p.landing := w.value;
        p.pending := true;
        p.rx_overflow := p.rx_overflow + 1;
      elsif w.seq != p.rx_seq | w.count != p.rx_overflow then
        stop_link(e);
      else
        p.landed := true;
        p.landed_seq := w.seq;
        p.landed_cycle := w.cycle;
        p.rx_seq := (p.rx_seq + 1) % CYCLES;
        p.credit_wire := p.credit_wire + 1;
        p.rx := RX_TAIL;
        undefine p.rx_words;
        undefine p.rx_overflow;
      end;
    end;
  end;
end;

ruleset e: Side do

  -- Fabric beats of one cycle
  ruleset v: Bit do
    rule "take cycle"
      port[e].tx_running & port[e].tx = TX_READY & !port[e].link_error
    ==>
    begin
      alias p: port[e] do
        p.history[p.cycle] := v;
        p.changed := v != p.shadow;
        p.shadow := v;
        p.cycle_seq := p.tx_seq;
        p.taken_seq := p.tx_seq;
        p.tx := TX_START;
      end;
    end;
  endruleset;

  rule "start frame"
    port[e].tx = TX_START & !port[e].outstanding & !port[e].link_error
  ==>
  begin
    alias p: port[e] do
      if p.tx_slots = 1 then
        p.tx := TX_SCHEDULED;
      elsif p.changed then
        p.tx := TX_OVERFLOW;
      else
        p.tx := TX_MARKER;
      end;
    end;
  end;

  rule "send word"
    port[e].tx = TX_SCHEDULED | port[e].tx = TX_OVERFLOW | port[e].tx = TX_MARKER
  ==>
  var w: Word;
  begin
    alias p: port[e] do
      undefine w;
      w.first := !p.tx_open;
      if p.tx = TX_SCHEDULED | p.tx = TX_OVERFLOW then
        if p.tx = TX_SCHEDULED then
          w.kind := SCHEDULED;
        else
          w.kind := OVERFLOW;
        end;
        w.value := p.shadow;
        push(e, w);
        p.tx_open := true;
        p.tx := TX_MARKER;
      else
        w.kind := MARKER;
        w.seq := p.tx_seq;
        w.count := (p.tx_slots = 0 & p.changed) ? 1 : 0;
        w.cycle := p.cycle;
        push(e, w);
        push_gap(e);
        p.tx_open := false;
        p.tx_seq := (p.tx_seq + 1) % CYCLES;
        p.outstanding := true;
        p.sent_any := true;
        undefine p.changed;
        p.tx := TX_DONE;
      end;
    end;
  end;

  rule "tx idle"
    !port[e].tx_enable & port[e].tx_running
    & (port[e].tx = TX_READY | port[e].tx = TX_DONE)
  ==>
  begin
    port[e].tx_running := false;
  end;

  -- Words from the far end. A due commit goes first, because the far end needs
  -- a whole cycle of beats before its next frame and the commit takes a cycle.
  rule "take word"
    wire[far(e)].count > 0 & !commit_due(e)
  ==>
  var w: Word;
  begin
    w := wire[far(e)].word[0];
    pop(far(e));
    alias p: port[e] do
      if !p.rx_running | p.link_error then
        assert w.kind = GAP | disturbed "word dropped by a stopped receiver";
      elsif p.rx = RX_IDLE then
        if w.kind != GAP & !w.first then
          assert disturbed "word dropped in the middle of a run";
        elsif w.kind != GAP then
          if p.landed then
            stop_link(e);
          else
            p.rx := RX_FRAME;
            p.rx_words := 0;
            p.rx_overflow := 0;
            receive(e, w);
          end;
        end;
      elsif p.rx = RX_FRAME then
        receive(e, w);
      elsif w.kind = GAP then
        p.rx := RX_IDLE;
      else
        stop_link(e);
      end;
    end;
  end;

  rule "take credit"
    port[far(e)].credit_wire > 0
  ==>
  begin
    port[far(e)].credit_wire := port[far(e)].credit_wire - 1;
    alias p: port[e] do
      if !p.sent_any then
        -- ignored until a marker has been sent
      elsif p.outstanding then
        p.outstanding := false;
      else
        assert disturbed "credit with no frame outstanding";
        p.link_error := true;
      end;
    end;
  end;

  -- A landed frame may still wait for its commit here, because that waits for
  -- this end's own cycle, which a stopped TX never takes.
  rule "rx idle"
    !port[e].rx_enable & port[e].rx_running & port[e].rx = RX_IDLE
  ==>
  begin
    port[e].rx_running := false;
  end;

  rule "commit"
    commit_due(e)
  ==>
  begin
    alias p: port[e] do
      assert p.cycle = p.landed_cycle & p.tx != TX_READY
        "far values of a cycle reach a partition that has not finished that cycle";
      if p.pending then
        p.state := p.landing;
      end;
      p.pending := false;
      undefine p.landing;
      p.streaming := true;
      p.stream_seq := p.landed_seq;
      p.stream_cycle := p.landed_cycle;
      p.landed := false;
      undefine p.landed_seq;
      undefine p.landed_cycle;
    end;
  end;

  rule "stream out"
    port[e].streaming
  ==>
  begin
    alias p: port[e] do
    alias h: port[far(e)].history[p.stream_cycle] do
      assert !isundefined(h) & p.state = h
        "streamed word is not the far partition's value of that cycle";
      undefine h;
      assert p.tx != TX_READY & p.stream_seq = p.cycle_seq
        "stream-out finished for a frame of another cycle";
      p.far_done := true;
      p.streaming := false;
      undefine p.stream_seq;
      undefine p.stream_cycle;
    end;
    end;
  end;

  rule "step partition"
    can_step(e)
  ==>
  begin
    alias p: port[e] do
      p.cycle := (p.cycle + 1) % CYCLES;
      p.tx := TX_READY;
      p.far_done := false;
      undefine p.cycle_seq;
    end;
  end;

  rule "core reset"
    resets_left > 0
    & (step = RUN | step = CHANGE_TX_OFF | step = CHANGE_RX_OFF
       | step = CHANGE_LOAD | step = CHANGE_RX_ON | step = CHANGE_TX_ON)
  ==>
  begin
    resets_left := resets_left - 1;
    initialize(e);
    port[e].tx_slots := 0;
    port[e].rx_slots := 0;
    disturbed := true;
    step := RESTART_HOLD;
    clear step_done;
  end;

  -- Restart and schedule change steps, one end at a time
  rule "write INIT"
    step = RESTART_INIT & !step_done[e]
  ==>
  begin
    initialize(e);
    port[e].tx_slots := schedule[e];
    port[e].rx_slots := schedule[far(e)];
    step_done[e] := true;
  end;

  rule "set RX_EN"
    (step = RESTART_RX | step = CHANGE_RX_ON) & !step_done[e]
  ==>
  begin
    port[e].rx_enable := true;
    port[e].rx_running := true;
    step_done[e] := true;
  end;

  rule "set TX_EN"
    (step = RESTART_TX | step = CHANGE_TX_ON) & !step_done[e]
  ==>
  begin
    port[e].tx_enable := true;
    port[e].tx_running := true;
    step_done[e] := true;
  end;

  rule "clear TX_EN"
    step = CHANGE_TX_OFF & !step_done[e]
  ==>
  begin
    port[e].tx_enable := false;
    step_done[e] := true;
  end;

  rule "clear RX_EN"
    step = CHANGE_RX_OFF & !step_done[e]
  ==>
  begin
    port[e].rx_enable := false;
    step_done[e] := true;
  end;

endruleset;

-- Restart sequence
rule "hold emulators"
  step = RESTART_HOLD
==>
begin
  hold := true;
  step := RESTART_INIT;
end;

-- Step 4 waits for the link to empty: every software step is far slower than
-- a word or a credit in flight.
rule "both initialized"
  step = RESTART_INIT & step_done[0] & step_done[1] & link_quiet()
==>
begin
  step := RESTART_RX;
  clear step_done;
end;

-- Both emulators resume in the same cycle, renumbered 0 here
rule "both receiving"
  step = RESTART_RX & step_done[0] & step_done[1]
==>
begin
  for e: Side do
    port[e].cycle := 0;
    undefine port[e].history;
  end;
  step := RESTART_TX;
  clear step_done;
end;

rule "restart done"
  step = RESTART_TX & step_done[0] & step_done[1]
==>
begin
  hold := false;
  disturbed := false;
  step := RUN;
  clear step_done;
end;

-- Schedule change
rule "begin schedule change"
  step = RUN & !disturbed
==>
begin
  step := CHANGE_TX_OFF;
  clear step_done;
end;

rule "both TX idle"
  step = CHANGE_TX_OFF & step_done[0] & step_done[1]
  & forall e: Side do !port[e].tx_running & !port[e].outstanding endforall
==>
begin
  step := CHANGE_RX_OFF;
  clear step_done;
end;

rule "both RX idle"
  step = CHANGE_RX_OFF & step_done[0] & step_done[1]
  & forall e: Side do !port[e].rx_running endforall
==>
begin
  step := CHANGE_LOAD;
  clear step_done;
end;

ruleset a: Slots; b: Slots do
  rule "load tables"
    step = CHANGE_LOAD
  ==>
  begin
    schedule[0] := a;
    schedule[1] := b;
    for e: Side do
      port[e].tx_slots := schedule[e];
      port[e].rx_slots := schedule[far(e)];
    end;
    step := CHANGE_RX_ON;
  end;
endruleset;

rule "both RX enabled"
  step = CHANGE_RX_ON & step_done[0] & step_done[1]
==>
begin
  step := CHANGE_TX_ON;
  clear step_done;
end;

rule "change done"
  step = CHANGE_TX_ON & step_done[0] & step_done[1]
==>
begin
  step := RUN;
  clear step_done;
end;

-- Both ends initialized and running, as after a restart. Runs without a
-- reset check that normal operation never needs one to go on.
ruleset a: Slots; b: Slots; r: 0..1 do
  startstate "running"
  begin
    resets_left := r;
    clear port;
    undefine wire;
    for e: Side do
      wire[e].count := 0;
      initialize(e);
      port[e].credit_wire := 0;
      port[e].tx_enable := true;
      port[e].rx_enable := true;
      port[e].tx_running := true;
      port[e].rx_running := true;
      port[e].cycle := 0;
      undefine port[e].history;
    end;
    schedule[0] := a;
    schedule[1] := b;
    for e: Side do
      port[e].tx_slots := schedule[e];
      port[e].rx_slots := schedule[far(e)];
    end;
    step := RUN;
    clear step_done;
    hold := false;
    disturbed := false;
  end;
endruleset;

invariant "at most one unacknowledged frame per direction"
  forall e: Side do markers(e) + port[far(e)].credit_wire <= 1 endforall;

invariant "a stopped link only after a reset"
  forall e: Side do port[e].link_error -> disturbed endforall;

liveness "partition A steps again" can_step(0);
liveness "partition B steps again" can_step(1);
