-- Combine buffer pipeline S2 to S5, one rule per clk_core cycle

const
  BINS: 3;
  ENTRIES: 2;
  PRIMS: 5;

  -- A line has six slots: header, four entry slots and the link. Each slot
  -- stands for a group of bytes, so halves are slots 0 to 2 and 3 to 5.
  SLOTS: 6;
  HALF: 3;
  LINK: 5;
  LINES: BINS + PRIMS;
  QUEUE: 8;

  -- slot contents
  CONT: PRIMS + 1;
  PAD: PRIMS + 2;
  LINKBASE: PRIMS + 3;
  VALUES: LINKBASE + LINES;

type
  bin_t: 0..BINS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  bound_t: 0..SLOTS;
  half_t: 0..1;
  stamp_t: 1..PRIMS;
  count_t: 0..PRIMS;
  value_t: 1..VALUES-1;

  -- W1 and W2 are one- and two-slot entries. BREAK is a delta of 0 or of
  -- 2^30 and more, which closes the line whatever the fill.
  class_t: enum { W1, W2, BREAK };
  op_t: enum { OPEN, APPEND, CLOSE };
  s2phase_t: enum { LOOKUP, INSTALL };

  word_t: record
    bin: bin_t;
    class: class_t;
    stamp: stamp_t;
  end;

  -- wo is the written-out offset, kept only in the combine buffer
  tail_t: record
    valid: boolean;
    line: line_t;
    fill: bound_t;
    wo: bound_t;
    last: stamp_t;
  end;

  s2_t: record
    full: boolean;
    word: word_t;
    phase: s2phase_t;
    victim: entry_t;
    data: tail_t;
  end;

  s3_t: record
    full: boolean;
    word: word_t;
    entry: entry_t;
  end;

  s4_t: record
    full: boolean;
    word: word_t;
    entry: entry_t;
    tail: tail_t;
  end;

  s5_t: record
    full: boolean;
    word: word_t;
    entry: entry_t;
    op: op_t;
    old: tail_t;
    new: tail_t;
    padded: boolean;
  end;

  writeout_t: record
    entry: entry_t;
    half: half_t;
    line: line_t;
    low: slot_t;
    high: bound_t;
  end;

  combine_t: record
    valid: boolean;
    bin: bin_t;
    tail: tail_t;
  end;

  writeback_t: record
    valid: boolean;
    bin: bin_t;
    tail: tail_t;
  end;

  phase_t: enum { RUN, ENDING, FLUSH, DRAIN, DONE };
  flags_t: array [entry_t] of boolean;
  visited_t: array [line_t] of boolean;

var
  s2: s2_t;
  s3: s3_t;
  s4: s4_t;
  s5: s5_t;

  combine: array [entry_t] of combine_t;
  lru: entry_t;
  tables: array [bin_t] of tail_t;
  writeback: writeback_t;
  allocator: line_t;

  line_store: array [entry_t] of array [slot_t] of value_t;
  queue: array [0..QUEUE-1] of writeout_t;
  queued: 0..QUEUE;
  memory: array [line_t] of array [slot_t] of value_t;

  phase: phase_t;
  flushed: 0..ENTRIES;
  accepted: count_t;

  -- reference model, updated at the handshake
  ref_count: array [bin_t] of count_t;
  ref_list: array [bin_t] of array [0..PRIMS-1] of stamp_t;
  ref_tail: array [bin_t] of tail_t;
  ref_allocator: line_t;

-- widths and halves

function width(c: class_t): bound_t;
begin
  if c = W1 then return 1; end;
  return 2;
end;

function half_of(s: slot_t): half_t;
begin
  if s < HALF then return 0; end;
  return 1;
end;

function half_queued(e: entry_t; h: half_t): boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < queued then
      if queue[i].entry = e & queue[i].half = h then return true; end;
    end;
  end;
  return false;
end;

-- slots low to high-1 touch a queued half
function range_blocked(e: entry_t; low: slot_t; high: bound_t): boolean;
begin
  for s: slot_t do
    if s >= low & s < high then
      if half_queued(e, half_of(s)) then return true; end;
    end;
  end;
  return false;
end;

function invalid_tail(): tail_t;
var t: tail_t;
begin
  undefine t;
  t.valid := false;
  return t;
end;

-- S4 line decision
function op_for(t: tail_t; c: class_t): op_t;
begin
  if !t.valid then return OPEN; end;
  if c = BREAK | t.fill + width(c) > LINK then return CLOSE; end;
  return APPEND;
end;

function next_tail(t: tail_t; w: word_t; fresh: line_t): tail_t;
var n: tail_t;
begin
  n.valid := true;
  n.last := w.stamp;
  switch op_for(t, w.class)
  case OPEN:
    n.line := w.bin;
    n.fill := 1;
    n.wo := 0;
  case CLOSE:
    n.line := fresh;
    n.fill := 1;
    n.wo := 0;
  case APPEND:
    n.line := t.line;
    n.fill := t.fill + width(w.class);
    n.wo := t.wo;
    if n.fill >= HALF & n.wo < HALF then
      n.wo := HALF;
    end;
  end;
  return n;
end;

-- write-out queue

procedure push(e: entry_t; l: line_t; low: slot_t; high: bound_t);
begin
  assert queued < QUEUE "write-out queue overflow";
  queue[queued].entry := e;
  queue[queued].half := half_of(low);
  queue[queued].line := l;
  queue[queued].low := low;
  queue[queued].high := high;
  queued := queued + 1;
end;

-- Queue slots low to high-1, one record per half.
procedure write_out(e: entry_t; l: line_t; low: bound_t; high: bound_t);
begin
  if low < HALF & low < high then
    if high <= HALF then
      push(e, l, low, high);
    else
      push(e, l, low, HALF);
    end;
  end;
  if high > HALF & low < high then
    if low >= HALF then
      push(e, l, low, high);
    else
      push(e, l, HALF, high);
    end;
  end;
end;

procedure pop_write_out();
var w: writeout_t;
begin
  w := queue[0];
  for s: slot_t do
    if s >= w.low & s < w.high then
      assert !isundefined(line_store[w.entry][s]) "write-out of a slot that the line store never held";
      assert isundefined(memory[w.line][s]) "slot written to memory twice";
      memory[w.line][s] := line_store[w.entry][s];
    end;
    if half_of(s) = w.half & s < w.low then
      assert !isundefined(memory[w.line][s]) "half written out of order";
    end;
  end;
  for i := 0 to QUEUE-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

-- tail read and forwarding

function s4_result(): tail_t;
begin
  return next_tail(s4.tail, s4.word, allocator);
end;

function s3_read(e: entry_t): tail_t;
begin
  if s4.full then
    if s4.entry = e then return s4_result(); end;
  end;
  if s5.full then
    if s5.entry = e then return s5.new; end;
  end;
  return combine[e].tail;
end;

function busy(e: entry_t): boolean;
begin
  if s3.full then if s3.entry = e then return true; end; end;
  if s4.full then if s4.entry = e then return true; end; end;
  if s5.full then if s5.entry = e then return true; end; end;
  return false;
end;

function in_flight(b: bin_t): boolean;
begin
  if s2.full then if s2.word.bin = b then return true; end; end;
  if s3.full then if s3.word.bin = b then return true; end; end;
  if s4.full then if s4.word.bin = b then return true; end; end;
  if s5.full then if s5.word.bin = b then return true; end; end;
  return false;
end;

function pipe_empty(): boolean;
begin
  return !s2.full & !s3.full & !s4.full & !s5.full;
end;

-- reference model

procedure reference(w: word_t);
var b: bin_t;
begin
  b := w.bin;
  ref_list[b][ref_count[b]] := w.stamp;
  ref_count[b] := ref_count[b] + 1;
  if op_for(ref_tail[b], w.class) = CLOSE then
    ref_tail[b] := next_tail(ref_tail[b], w, ref_allocator);
    ref_allocator := ref_allocator + 1;
  else
    ref_tail[b] := next_tail(ref_tail[b], w, ref_allocator);
  end;
end;

-- S5 line store write and tail update

function s5_blocked(): boolean;
begin
  if !s5.full then return false; end;
  switch s5.op
  case OPEN:
    return range_blocked(s5.entry, 0, 1);
  case APPEND:
    return range_blocked(s5.entry, s5.old.fill, s5.old.fill + width(s5.word.class));
  case CLOSE:
    if !s5.padded then
      return range_blocked(s5.entry, s5.old.fill, SLOTS);
    end;
    return range_blocked(s5.entry, 0, 1);
  end;
  return false;
end;

-- Returns true when the word leaves S5 in this cycle.
function s5_step(): boolean;
var e: entry_t;
begin
  e := s5.entry;
  switch s5.op
  case OPEN:
    line_store[e][0] := s5.word.stamp;
  case APPEND:
    line_store[e][s5.old.fill] := s5.word.stamp;
    if s5.word.class = W2 then
      line_store[e][s5.old.fill + 1] := CONT;
    end;
    if s5.new.wo = HALF & s5.old.wo < HALF then
      write_out(e, s5.old.line, s5.old.wo, HALF);
    end;
  case CLOSE:
    if !s5.padded then
      for s: slot_t do
        if s >= s5.old.fill & s < LINK then
          line_store[e][s] := PAD;
        end;
      end;
      line_store[e][LINK] := LINKBASE + s5.new.line;
      write_out(e, s5.old.line, s5.old.wo, SLOTS);
      s5.padded := true;
    end;

    -- The header of the new line waits while the old lower half is queued.
    if half_queued(e, 0) then
      return false;
    end;
    line_store[e][0] := s5.word.stamp;
  end;
  combine[e].tail := s5.new;
  return true;
end;

-- clk_core cycle

procedure cycle(offer: boolean; w: word_t; take: boolean; finish: boolean);
var
  hold: boolean;
  moved: boolean;
  read: tail_t;
  result: tail_t;
  port_busy: boolean;
  hit: boolean;
  e: entry_t;
  victim: entry_t;
  found: boolean;
  engaged: flags_t;
  before: array [entry_t] of combine_t;
  written: flags_t;
begin
  -- values seen at the start of the cycle
  hold := s5_blocked();
  for i: entry_t do
    engaged[i] := busy(i);
    before[i] := combine[i];
    written[i] := false;
  end;
  undefine read;
  if s3.full then read := s3_read(s3.entry); end;
  undefine result;
  if s4.full then result := s4_result(); end;
  port_busy := false;

  -- write-out engine
  if take & queued > 0 then
    pop_write_out();
  end;

  -- S5
  if s5.full & !hold then
    written[s5.entry] := true;
    if s5_step() then
      undefine s5;
      s5.full := false;
    else
      hold := true;
    end;
  end;

  if !hold then
    -- S4 to S5
    if s4.full then
      s5.full := true;
      s5.word := s4.word;
      s5.entry := s4.entry;
      s5.op := op_for(s4.tail, s4.word.class);
      s5.old := s4.tail;
      s5.new := result;
      s5.padded := false;
      if s5.op = CLOSE then
        allocator := allocator + 1;
      end;
    end;

    -- S3 to S4
    undefine s4;
    s4.full := false;
    if s3.full then
      s4.full := true;
      s4.word := s3.word;
      s4.entry := s3.entry;
      s4.tail := read;
    end;

    -- S2 match, miss read and install
    undefine s3;
    s3.full := false;
    moved := false;
    if s2.full then
      if s2.phase = LOOKUP then
        hit := false;
        for i: entry_t do
          if combine[i].valid then
            if combine[i].bin = s2.word.bin then
              hit := true;
              e := i;
            end;
          end;
        end;
        if hit then
          lru := 1 - e;
          moved := true;
        else
          -- The victim is the LRU entry unless it has a word in S3 to S5.
          found := false;
          for i: entry_t do
            if !found & !engaged[i] then
              if !combine[i].valid | i = lru then
                found := true;
                victim := i;
              end;
            end;
          end;
          if !found then
            for i: entry_t do
              if !found & !engaged[i] then
                found := true;
                victim := i;
              end;
            end;
          end;
          if found then
            port_busy := true;
            s2.victim := victim;
            if writeback.valid & writeback.bin = s2.word.bin then
              s2.data := writeback.tail;
            else
              s2.data := tables[s2.word.bin];
            end;
            s2.phase := INSTALL;
          end;
        end;
      else
        e := s2.victim;
        assert !engaged[e] "victim has a word in S3 to S5";
        port_busy := true;
        if writeback.valid then
          tables[writeback.bin] := writeback.tail;
        end;
        undefine writeback;
        writeback.valid := false;
        if before[e].valid then
          writeback.valid := true;
          writeback.bin := before[e].bin;
          writeback.tail := before[e].tail;
          undefine writeback.tail.wo;
          if before[e].tail.valid then
            write_out(e, before[e].tail.line, before[e].tail.wo, before[e].tail.fill);
          end;
        end;
        assert !written[e] "S5 and the install write one entry in one cycle";
        combine[e].valid := true;
        combine[e].bin := s2.word.bin;
        combine[e].tail := s2.data;
        if s2.data.valid then
          combine[e].tail.wo := s2.data.fill;
        end;
        lru := 1 - e;
        moved := true;
      end;
    end;
    if moved then
      s3.full := true;
      s3.word := s2.word;
      s3.entry := e;
      undefine s2;
      s2.full := false;
    end;

    -- input
    if offer & !s2.full then
      s2.full := true;
      s2.word := w;
      s2.phase := LOOKUP;
      accepted := accepted + 1;
      reference(w);
    end;
    if finish then
      phase := ENDING;
    end;
  end;

  -- write-back register uses a free table port
  if writeback.valid & !port_busy then
    tables[writeback.bin] := writeback.tail;
    undefine writeback;
    writeback.valid := false;
  end;
end;

-- pass end checks

procedure check_bin(b: bin_t; var visited: visited_t);
var
  l: line_t;
  k: count_t;
  s: bound_t;
  v: value_t;
  open: boolean;
begin
  if ref_count[b] = 0 then
    assert !tables[b].valid "bin table entry valid for an unused bin";
    return;
  end;
  assert tables[b].valid "bin table entry lost";
  assert tables[b].line = ref_tail[b].line "bin table line differs";
  assert tables[b].fill = ref_tail[b].fill "bin table fill differs";
  assert tables[b].last = ref_tail[b].last "bin table last stamp differs";

  l := b;
  k := 0;
  open := true;
  while open do
    assert !visited[l] "list loops";
    visited[l] := true;
    assert k < ref_count[b] "list longer than the reference";
    assert !isundefined(memory[l][0]) "line header missing";
    assert memory[l][0] = ref_list[b][k] "line header differs";
    k := k + 1;
    s := 1;
    if l = tables[b].line then
      -- last line: entries up to the fill, nothing written beyond it
      while s < tables[b].fill do
        assert !isundefined(memory[l][s]) "entry missing";
        v := memory[l][s];
        assert v <= PRIMS "entry expected";
        assert k < ref_count[b] "list longer than the reference";
        assert v = ref_list[b][k] "entry differs";
        k := k + 1;
        s := s + 1;
        while s < tables[b].fill & memory[l][s] = CONT do
          s := s + 1;
        end;
      end;
      for t: slot_t do
        if t >= tables[b].fill then
          assert isundefined(memory[l][t]) "slot beyond the fill written";
        end;
      end;
      open := false;
    else
      -- closed line: entries, padding, link
      while s < LINK do
        assert !isundefined(memory[l][s]) "closed line has a hole";
        v := memory[l][s];
        if v = PAD then
          s := s + 1;
        else
          assert v <= PRIMS "entry expected";
          assert k < ref_count[b] "list longer than the reference";
          assert v = ref_list[b][k] "entry differs";
          k := k + 1;
          s := s + 1;
          while s < LINK & memory[l][s] = CONT do
            s := s + 1;
          end;
        end;
      end;
      assert !isundefined(memory[l][LINK]) "link missing";
      assert memory[l][LINK] >= LINKBASE "link expected";
      l := memory[l][LINK] - LINKBASE;
    end;
  end;
  assert k = ref_count[b] "list shorter than the reference";
end;

procedure check_pass();
var visited: visited_t;
begin
  for l: line_t do visited[l] := false; end;
  for b: bin_t do
    check_bin(b, visited);
  end;
  for l: line_t do
    if !visited[l] then
      for s: slot_t do
        assert isundefined(memory[l][s]) "write to a line outside every list";
      end;
    end;
  end;
end;

procedure reset();
begin
  undefine s2; s2.full := false;
  undefine s3; s3.full := false;
  undefine s4; s4.full := false;
  undefine s5; s5.full := false;
  for e: entry_t do
    undefine combine[e];
    combine[e].valid := false;
    undefine line_store[e];
  end;
  lru := 0;
  for b: bin_t do
    tables[b] := invalid_tail();
    ref_tail[b] := invalid_tail();
    ref_count[b] := 0;
    undefine ref_list[b];
  end;
  undefine writeback;
  writeback.valid := false;
  allocator := BINS;
  ref_allocator := BINS;
  undefine queue;
  queued := 0;
  undefine memory;
  phase := RUN;
  flushed := 0;
  accepted := 0;
end;

startstate "reset"
  reset();
end;

-- pass traffic

ruleset b: bin_t; c: class_t; take: boolean do
  rule "primitive"
    phase = RUN & accepted < PRIMS
  ==>
  var w: word_t;
  begin
    w.bin := b;
    w.class := c;
    w.stamp := accepted + 1;
    cycle(true, w, take, false);
  end;
end;

ruleset take: boolean do
  rule "idle"
    phase = RUN | phase = ENDING
  ==>
  var w: word_t;
  begin
    undefine w;
    cycle(false, w, take, false);
  end;

  rule "pass end"
    phase = RUN
  ==>
  var w: word_t;
  begin
    undefine w;
    cycle(false, w, take, true);
  end;
end;

-- pass end sequence

rule "flush start"
  phase = ENDING & pipe_empty() & !writeback.valid
==>
begin
  phase := FLUSH;
end;

ruleset take: boolean do
  rule "flush entry"
    phase = FLUSH & flushed < ENTRIES
  ==>
  var e: entry_t;
  begin
    if take & queued > 0 then pop_write_out(); end;
    e := flushed;
    if combine[e].valid then
      if combine[e].tail.valid then
        write_out(e, combine[e].tail.line, combine[e].tail.wo, combine[e].tail.fill);
      end;
      tables[combine[e].bin] := combine[e].tail;
      undefine tables[combine[e].bin].wo;
    end;
    undefine combine[e];
    combine[e].valid := false;
    flushed := flushed + 1;
    if flushed = ENTRIES then phase := DRAIN; end;
  end;
end;

rule "drain"
  phase = DRAIN & queued > 0
==>
begin
  pop_write_out();
end;

rule "pass done"
  phase = DRAIN & queued = 0
==>
begin
  check_pass();
  phase := DONE;
end;

rule "next pass"
  phase = DONE
==>
begin
  reset();
end;

-- ownership: one current copy of each tail

invariant "bin in at most one entry"
  forall b: bin_t do
    forall i: entry_t do forall j: entry_t do
      (i != j & combine[i].valid & combine[j].valid) -> (combine[i].bin != b | combine[j].bin != b)
    end end
  end;

function tail_matches(t: tail_t; r: tail_t): boolean;
begin
  if t.valid != r.valid then return false; end;
  if !t.valid then return true; end;
  return t.line = r.line & t.fill = r.fill & t.last = r.last;
end;

-- The current copy is the entry, else the write-back register, else the table.
function current(b: bin_t): boolean;
begin
  for e: entry_t do
    if combine[e].valid then
      if combine[e].bin = b then return tail_matches(combine[e].tail, ref_tail[b]); end;
    end;
  end;
  if writeback.valid then
    if writeback.bin = b then return tail_matches(writeback.tail, ref_tail[b]); end;
  end;
  return tail_matches(tables[b], ref_tail[b]);
end;

invariant "current tail equals the reference"
  (phase = RUN | phase = ENDING) ->
  forall b: bin_t do
    in_flight(b) | current(b)
  end;

-- deadlock: every state can finish its pass

liveness "pass completes"
  phase = DONE;
