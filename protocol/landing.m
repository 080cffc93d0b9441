-- Crocodile-DMX receive landing pipeline
--
-- One rule is one core clock cycle. Two banks of two rows, write buffers of
-- depth 2, frame numbers modulo 3 as word values. One row of bank 0, chosen at
-- the start, keeps its copy-select and pending bits and one of its words its
-- values; entries of other rows keep only their row, which is all that a
-- collision needs. The parser, the router registers and the credit pipeline
-- add fixed latency only, so a word's entries reach the buffers in the cycle
-- the word arrives and the credit leaves with the marker. Framing errors,
-- initialization and the stream-out skid buffer are left out, and the far end
-- starts its next frame at least LEAD cycles after a marker (its own cycle of
-- 128 beats takes longer).

const
  DEPTH: 2;
  ROWS: 2;
  TAGS: 3;
  LEAD: 3;

type
  Bank: 0..1;
  Row: 0..ROWS-1;
  Half: 0..1;
  Copy: 0..1;
  Tag: 0..TAGS-1;
  ReadValue: 0..TAGS;

  Entry: record
    row: Row;
    valid: array [Half] of boolean;
    target: array [Half] of Copy;
    value: Tag;
  end;

  WriteBuffer: record
    entry: array [0..DEPTH-1] of Entry;
    count: 0..DEPTH;
  end;

  Inserts: array [Bank] of record
    entry: array [0..1] of Entry;
    count: 0..2;
  end;

  SenderPhase: enum { BETWEEN, SCHEDULED_SECTION, OVERFLOW_SECTION };
  WordKind: enum { NONE, SCHEDULED, OVERFLOW, MARKER };

var
  -- word under check; copy 0 is in the receive state macro, copy 1 in the
  -- landing macro
  word_row: Row;
  word_half: Half;
  copy: array [Copy] of Tag;
  expected: Tag;
  select: array [Half] of Copy;
  pending: array [Half] of boolean;

  buffer: array [Bank] of WriteBuffer;
  frame: Tag;
  landed: boolean;
  taken: boolean;
  streaming: boolean;
  stream_row: Row;

  -- far end
  phase: SenderPhase;
  lead: 0..LEAD;
  model: array [Bank] of 0..DEPTH;

function is_row(b: Bank; r: Row): boolean;
begin
  return b = 0 & r = word_row;
end;

function may_start(): boolean;
begin
  return phase = BETWEEN & lead = LEAD & (!landed | taken);
end;

function in_frame(): boolean;
begin
  return phase != BETWEEN;
end;

-- Room the far end's model of bank b leaves for this cycle
function fits(b: Bank; n: 0..2): boolean;
begin
  return model[b] - (model[b] > 0 ? 1 : 0) + n <= DEPTH;
end;

procedure clock(kind: WordKind; inserts: Inserts; ready: boolean; take: boolean);
var
  drained: array [Bank] of boolean;
  head: array [Bank] of Entry;
  value: array [Copy] of ReadValue;
  collision: boolean;
  n: 0..DEPTH+2;
  e: Entry;
begin
  -- take the head of every non-empty buffer
  undefine head;
  for b: Bank do
    drained[b] := buffer[b].count > 0;
    if drained[b] then
      head[b] := buffer[b].entry[0];
    end;
  end;

  -- read row stream_row of both macros in every bank
  if streaming & ready then
    collision := false;
    for c: Copy do
      value[c] := copy[c];
    end;
    for b: Bank do
      if drained[b] & head[b].row = stream_row then
        collision := true;
        if is_row(b, stream_row) then
          for h: Half do
            if head[b].valid[h] then
              value[head[b].target[h]] := TAGS;
            end;
          end;
        end;
      end;
    end;

    -- discard the beat on a same-row write and read the row again
    if !collision then
      if stream_row = word_row then
        assert value[select[word_half]] = expected
          "streamed word is not the committed frame's value";
      end;
      if stream_row = ROWS-1 then
        streaming := false;
        undefine stream_row;
      else
        stream_row := stream_row + 1;
      end;
    end;
  end;

  -- write the drained entries by mask into their target copies
  for b: Bank do
    if drained[b] & is_row(b, head[b].row) then
      for h: Half do
        if head[b].valid[h] then
          assert head[b].target[h] != select[h] "drain writes a committed copy";
          if h = word_half then
            copy[head[b].target[h]] := head[b].value;
          end;
        end;
      end;
    end;
    if drained[b] then
      for i := 0 to DEPTH-2 do
        buffer[b].entry[i] := buffer[b].entry[i+1];
      end;
      undefine buffer[b].entry[DEPTH-1];
      buffer[b].count := buffer[b].count - 1;
    end;
  end;

  -- commit once landed, written out, streamed and permitted
  if landed & taken & !streaming & (forall b: Bank do !drained[b] endforall) then
    for h: Half do
      if pending[h] then
        select[h] := 1 - select[h];
        if h = word_half then
          expected := (frame + TAGS - 1) % TAGS;
        end;
      end;
      pending[h] := false;
    end;
    landed := false;
    taken := false;
    streaming := true;
    stream_row := 0;
  end;

  -- beat 127 of this end's own cycle
  if take then
    taken := true;
  end;

  -- insert this cycle's entries behind the drained ones
  if kind != NONE & phase = BETWEEN then
    assert !landed "frame starts before the previous frame is committed";
  end;
  for b: Bank do
    n := buffer[b].count + inserts[b].count;
    assert n <= DEPTH "write buffer overrun";
    for i := 0 to 1 do
      if i < inserts[b].count then
        e := inserts[b].entry[i];
        if is_row(b, e.row) then
          for h: Half do
            if e.valid[h] then
              e.target[h] := 1 - select[h];
              pending[h] := true;
            end;
          end;
          e.value := frame;
        else
          undefine e.valid;
        end;
        buffer[b].entry[buffer[b].count] := e;
        buffer[b].count := buffer[b].count + 1;
      end;
    end;
  end;

  -- far end's model of the buffers
  for b: Bank do
    model[b] := model[b] - (model[b] > 0 ? 1 : 0) + inserts[b].count;
  end;

  -- the credit leaves with the marker, whatever the banks hold
  switch kind
  case NONE:
    if lead < LEAD then
      lead := lead + 1;
    end;
  case SCHEDULED:
    phase := SCHEDULED_SECTION;
  case OVERFLOW:
    phase := OVERFLOW_SECTION;
  case MARKER:
    landed := true;
    frame := (frame + 1) % TAGS;
    phase := BETWEEN;
    lead := 0;
  end;
end;

procedure entry_of(var e: Entry; r: Row; half0: boolean; half1: boolean);
begin
  undefine e;
  e.row := r;
  e.valid[0] := half0;
  e.valid[1] := half1;
end;

ruleset ready: boolean; take: boolean do

  rule "no word"
    !in_frame() & (!take | !taken & !streaming)
  ==>
  var inserts: Inserts;
  begin
    undefine inserts;
    for b: Bank do
      inserts[b].count := 0;
    end;
    clock(NONE, inserts, ready, take);
  end;

  rule "marker"
    (in_frame() | may_start()) & (!take | !taken & !streaming)
  ==>
  var inserts: Inserts;
  begin
    undefine inserts;
    for b: Bank do
      inserts[b].count := 0;
    end;
    clock(MARKER, inserts, ready, take);
  end;

  -- Per bank: no entry, or row (s-1)/3 with half mask (s-1)%3+1
  ruleset s0: 0..6; s1: 0..6 do
    rule "scheduled word"
      (phase = SCHEDULED_SECTION | may_start()) & (!take | !taken & !streaming)
    ==>
    var inserts: Inserts;
    var s: array [Bank] of 0..6;
    begin
      undefine inserts;
      s[0] := s0;
      s[1] := s1;
      for b: Bank do
        if s[b] = 0 then
          inserts[b].count := 0;
        else
          entry_of(inserts[b].entry[0], (s[b] - 1) / 3,
                   (s[b] - 1) % 3 != 1, (s[b] - 1) % 3 != 0);
          inserts[b].count := 1;
        end;
      end;
      clock(SCHEDULED, inserts, ready, take);
    end;
  endruleset;

  -- Per bank: the word of lane 2b and the word of lane 2b+1, each none
  -- (0) or at row value-1
  ruleset a0: 0..2; b0: 0..2; a1: 0..2; b1: 0..2 do
    rule "overflow word"
      (in_frame() | may_start()) & (!take | !taken & !streaming)
      & a0 + b0 + a1 + b1 > 0
      & fits(0, (a0 > 0 ? 1 : 0) + (b0 > 0 ? 1 : 0))
      & fits(1, (a1 > 0 ? 1 : 0) + (b1 > 0 ? 1 : 0))
    ==>
    var inserts: Inserts;
    var lane: array [Bank] of array [Half] of 0..2;
    begin
      undefine inserts;
      lane[0][0] := a0;
      lane[0][1] := b0;
      lane[1][0] := a1;
      lane[1][1] := b1;
      for b: Bank do
        inserts[b].count := 0;
        for h: Half do
          if lane[b][h] > 0 then
            entry_of(inserts[b].entry[inserts[b].count], lane[b][h] - 1, h = 0, h = 1);
            inserts[b].count := inserts[b].count + 1;
          end;
        end;
      end;
      clock(OVERFLOW, inserts, ready, take);
    end;
  endruleset;

endruleset;

ruleset r: Row; h: Half do
startstate "initialized"
begin
  word_row := r;
  word_half := h;
  clear copy;
  expected := 0;
  clear select;
  clear pending;
  undefine buffer;
  for b: Bank do
    buffer[b].count := 0;
    model[b] := 0;
  end;
  frame := 0;
  landed := false;
  taken := false;
  streaming := false;
  undefine stream_row;
  phase := BETWEEN;
  lead := LEAD;
end;
endruleset;

invariant "far-end model matches the buffers"
  forall b: Bank do model[b] = buffer[b].count endforall;
