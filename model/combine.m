-- Combine buffer pipeline S2 to S5, one rule per clk_core cycle

const
  BINS: 3;
  ENTRIES: 2;
  PRIMS: 5;

  -- The line is drawn at half scale: 16 bytes in words of 4 and halves of 8,
  -- a 2-byte opening stamp and link, and entries of 1 or 2 bytes. An entry is
  -- still at most half a word, which is what the write-out rule rests on.
  BYTES: 16;
  WORD: 4;
  HALF: 8;
  HALFWORD: 2;
  STAMP: 2;
  LINK: 14;
  WINDOW: 4;
  WORDS: BYTES / WORD;
  LINES: BINS + PRIMS + 1;

  -- Each cell makes at most one request and evicts at most one victim, and
  -- the queue drains only at pass end.
  QUEUE: 2 * PRIMS + ENTRIES;

  -- byte contents, where 0 is a byte written before the start of the pass
  EARLIER: 0;
  CONT: PRIMS + 1;
  PAD: PRIMS + 2;
  LINKBASE: PRIMS + 3;
  VALUES: LINKBASE + LINES;

type
  bin_t: 0..BINS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  offset_t: 0..BYTES;
  word_index_t: 0..WORDS-1;
  half_t: 0..1;
  stamp_t: 0..PRIMS;
  count_t: 0..PRIMS;
  value_t: 0..VALUES-1;

  -- W1 and W2 are one- and two-byte entries. BREAK is a delta of 0 or of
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
    fill: offset_t;
    wo: offset_t;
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
    missed: boolean;
  end;

  s4_t: record
    full: boolean;
    word: word_t;
    entry: entry_t;
    missed: boolean;
    tail: tail_t;
  end;

  s5_t: record
    full: boolean;
    word: word_t;
    entry: entry_t;
    missed: boolean;
    op: op_t;
    old: tail_t;
    new: tail_t;
  end;

  -- A slot keeps the bytes of its request that lie in the window, which
  -- starts at the half-word of the first byte. Byte b sits in lane b mod 4.
  writeout_t: record
    line: line_t;
    link: line_t;
    first: byte_t;
    last: byte_t;
    window: array [0..WINDOW-1] of value_t;
  end;

  eviction_t: record
    valid: boolean;
    entry: entry_t;
    tail: tail_t;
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
  access_t: array [entry_t] of array [word_index_t] of boolean;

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

  line_store: array [entry_t] of array [byte_t] of value_t;
  delay: array [0..1] of eviction_t;
  queue: array [0..QUEUE-1] of writeout_t;
  queued: 0..QUEUE;
  memory: array [line_t] of array [byte_t] of value_t;

  phase: phase_t;
  prefill: offset_t;
  flushed: 0..ENTRIES;
  accepted: count_t;

  -- reference model, updated at the handshake
  ref_count: array [bin_t] of count_t;
  ref_list: array [bin_t] of array [0..PRIMS-1] of stamp_t;
  ref_tail: array [bin_t] of tail_t;
  ref_allocator: line_t;

-- widths and words

function width(c: class_t): offset_t;
begin
  if c = W1 then return 1; end;
  return 2;
end;

function word_start(b: offset_t): offset_t;
begin
  return WORD * (b / WORD);
end;

-- The written-out offset lies in a word before the fill's word.
function behind(t: tail_t): boolean;
begin
  return t.wo < word_start(t.fill);
end;

-- An append from fill to next reaches the end of the fill's word.
function completes(fill: offset_t; next: offset_t): boolean;
begin
  return next >= word_start(fill) + WORD;
end;

-- The unwritten bytes lie on both sides of the boundary.
function across(t: tail_t; boundary: offset_t): boolean;
begin
  return t.wo < boundary & t.fill > boundary;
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

-- A hit that completes a word writes it out, and a hit to a line that is
-- behind writes the part in the earlier word. A miss writes nothing.
function next_tail(t: tail_t; w: word_t; fresh: line_t; missed: boolean): tail_t;
var n: tail_t;
begin
  n.valid := true;
  n.last := w.stamp;
  switch op_for(t, w.class)
  case OPEN:
    n.line := w.bin;
    n.fill := STAMP;
    n.wo := 0;
  case CLOSE:
    n.line := fresh;
    n.fill := STAMP;
    n.wo := 0;
  case APPEND:
    n.line := t.line;
    n.fill := t.fill + width(w.class);
    n.wo := t.wo;
    if !missed then
      if behind(t) then
        n.wo := word_start(t.fill);
      elsif completes(t.fill, n.fill) then
        n.wo := word_start(n.fill);
      end;
    end;
  end;
  return n;
end;

-- write-out queue

-- Queue the bytes of tail t from its written-out offset to last. Line bytes
-- are read from the line store as it stands at the start of the cycle,
-- except that a line holding only its opening stamp takes it from the tail.
-- The bytes of a close past the window are made when the record is built.
procedure enqueue(e: entry_t; t: tail_t; last: byte_t; close: boolean; link: line_t;
                  stamp: stamp_t; var reads: access_t);
var
  slot: writeout_t;
  start: byte_t;
  v: value_t;
begin
  assert queued < QUEUE "write-out queue overflow";
  undefine slot;
  slot.line := t.line;
  slot.first := t.wo;
  slot.last := last;
  if close then
    slot.link := link;
  end;
  start := HALFWORD * (t.wo / HALFWORD);

  for b: byte_t do
    if b >= t.wo & b <= last then
      if b < t.fill then
        assert b < start + WINDOW "line byte of a request outside its window";
        if t.fill = STAMP then
          if b = 0 then v := t.last; else v := CONT; end;
        else
          assert !isundefined(line_store[e][b]) "write-out of a byte that the line store never held";
          v := line_store[e][b];
          reads[e][b / WORD] := true;
        end;
      elsif close then
        if b < LINK then
          v := PAD;
        elsif b = LINK then
          v := LINKBASE + link;
        else
          v := CONT;
        end;
      elsif b = t.fill then
        v := stamp;
      else
        v := CONT;
      end;
      if b < start + WINDOW then
        slot.window[b % WINDOW] := v;
      end;
    end;
  end;

  queue[queued] := slot;
  queued := queued + 1;
end;

-- Write bytes low to high of the head slot as one record
procedure write_record(low: byte_t; high: byte_t);
var
  w: writeout_t;
  start: byte_t;
  v: value_t;
begin
  w := queue[0];
  start := HALFWORD * (w.first / HALFWORD);
  for b: byte_t do
    if b >= low & b <= high then
      if b < start + WINDOW then
        assert !isundefined(w.window[b % WINDOW]) "write-out of a byte that its slot does not hold";
        v := w.window[b % WINDOW];
      else
        assert w.last = BYTES - 1 "byte past the window strobed outside a close";
        if b < LINK then
          v := PAD;
        elsif b = LINK then
          v := LINKBASE + w.link;
        else
          v := CONT;
        end;
      end;
      assert isundefined(memory[w.line][b]) "byte written to memory twice";
      for c: byte_t do
        if c < b then
          assert !isundefined(memory[w.line][c]) "line written out of order";
        end;
      end;
      memory[w.line][b] := v;
    end;
  end;
end;

-- An eviction across the halves is one two-beat record of words 1 and 2.
-- Any other slot makes a one-beat record for each half that it reaches.
procedure pop_write_out();
var w: writeout_t;
begin
  w := queue[0];
  if w.last < HALF | w.first >= HALF then
    write_record(w.first, w.last);
  elsif w.last != BYTES - 1 then
    assert w.first / WORD = 1 & w.last / WORD = 2 "two-beat record outside words 1 and 2";
    write_record(w.first, w.last);
  else
    write_record(w.first, HALF - 1);
    write_record(HALF, w.last);
  end;
  for i := 0 to QUEUE-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

-- E, at an eviction or at the flush
procedure evict(e: entry_t; t: tail_t; var reads: access_t);
begin
  if t.valid then
    if t.wo < t.fill then
      cover "eviction of a line that holds only its stamp" t.fill = STAMP;
      cover "eviction across byte 4" across(t, WORD);
      cover "eviction across byte 8" across(t, HALF);
      cover "eviction across byte 12" across(t, HALF + WORD);
      enqueue(e, t, t.fill - 1, false, t.line, t.last, reads);
    end;
  end;
end;

-- tail read and forwarding

function s4_result(): tail_t;
begin
  return next_tail(s4.tail, s4.word, allocator, s4.missed);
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
    ref_tail[b] := next_tail(ref_tail[b], w, ref_allocator, false);
    ref_allocator := ref_allocator + 1;
  else
    ref_tail[b] := next_tail(ref_tail[b], w, ref_allocator, false);
  end;
end;

-- S5 write-out request

function s5_request(): boolean;
begin
  if !s5.full then return false; end;
  if s5.op = CLOSE then return true; end;
  if s5.op = APPEND & !s5.missed then
    return behind(s5.old) | completes(s5.old.fill, s5.new.fill);
  end;
  return false;
end;

procedure s5_writeout(var reads: access_t);
var old: tail_t;
begin
  old := s5.old;
  if s5.missed & old.valid then
    assert old.wo = old.fill "missed cell with unwritten bytes";
  end;
  switch s5.op
  case CLOSE:
    cover "close from the lower half" old.wo < HALF;
    cover "close of a behind line across byte 4" behind(old) & across(old, WORD);
    cover "close of a behind line across byte 8" behind(old) & across(old, HALF);
    cover "close of a behind line across byte 12" behind(old) & across(old, HALF + WORD);
    enqueue(s5.entry, old, BYTES - 1, true, s5.new.line, old.last, reads);
  case APPEND:
    if s5.missed then
      cover "completion left by a miss" completes(old.fill, s5.new.fill);
      cover "completion left by a miss across a boundary" s5.new.fill > word_start(old.fill) + WORD;
    elsif behind(old) then
      assert !completes(old.fill, s5.new.fill) "append to a behind line completes a word";
      cover "write of the earlier word by a hit" true;
      enqueue(s5.entry, old, word_start(old.fill) - 1, false, old.line, old.last, reads);
    elsif completes(old.fill, s5.new.fill) then
      cover "completion by a hit" true;
      cover "completion by a hit with the opening stamp" old.fill = STAMP & old.wo = 0;
      cover "completion by a hit at the half boundary" word_start(old.fill) + WORD = HALF;
      cover "completion by a hit in the upper half" old.fill >= HALF;
      enqueue(s5.entry, old, word_start(old.fill) + WORD - 1, false, old.line, s5.word.stamp, reads);
    end;
  end;
end;

-- Even words sit in one macro and odd words in the other.
function one_read_per_macro(reads: access_t): boolean;
var count: 0..ENTRIES * WORDS;
begin
  for m := 0 to 1 do
    count := 0;
    for i: entry_t do
      for k: word_index_t do
        if k % 2 = m & reads[i][k] then
          count := count + 1;
        end;
      end;
    end;
    if count > 1 then return false; end;
  end;
  return true;
end;

-- S5 line store write. A close writes nothing, and the opening stamp of a
-- line goes in with its first append. A hit that completes a word skips that
-- word, since its request takes those bytes from the append itself.
procedure s5_write(reads: access_t);
var
  e: entry_t;
  old: tail_t;
  skipped: offset_t;
begin
  e := s5.entry;
  old := s5.old;

  -- The bytes of the victim's line, or of a closed line, are never read again.
  if s5.missed | s5.op = CLOSE then
    undefine line_store[e];
  end;

  if s5.op = APPEND then
    skipped := WORDS;
    if !s5.missed & !behind(old) & completes(old.fill, s5.new.fill) then
      skipped := old.fill / WORD;
    end;
    for b: byte_t do
      if b >= old.fill & b < s5.new.fill & b / WORD != skipped then
        assert !reads[e][b / WORD] "line store word read and written on one edge";
        if b = old.fill then
          line_store[e][b] := s5.word.stamp;
        else
          line_store[e][b] := CONT;
        end;
      end;
    end;
    if old.fill = STAMP & skipped != 0 then
      assert !reads[e][0] "line store word read and written on one edge";
      line_store[e][0] := old.last;
      line_store[e][1] := CONT;
    end;
  end;
end;

-- clk_core cycle

procedure cycle(offer: boolean; w: word_t; finish: boolean);
var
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
  reads: access_t;
begin
  -- values seen at the start of the cycle
  for i: entry_t do
    engaged[i] := busy(i);
    before[i] := combine[i];
    written[i] := false;
    for k: word_index_t do
      reads[i][k] := false;
    end;
  end;
  undefine read;
  if s3.full then read := s3_read(s3.entry); end;
  undefine result;
  if s4.full then result := s4_result(); end;
  port_busy := false;

  -- write-out requests, one a cycle
  if delay[1].valid then
    assert !s5_request() "eviction meets an S5 request";
    evict(delay[1].entry, delay[1].tail, reads);
  end;
  if s5.full then
    s5_writeout(reads);
  end;
  assert one_read_per_macro(reads) "two reads of one line store macro in a cycle";

  -- S5
  if s5.full then
    written[s5.entry] := true;
    s5_write(reads);
    combine[s5.entry].tail := s5.new;
    undefine s5;
    s5.full := false;
  end;

  -- eviction delay
  delay[1] := delay[0];
  undefine delay[0];
  delay[0].valid := false;

  -- S4 to S5
  if s4.full then
    s5.full := true;
    s5.word := s4.word;
    s5.entry := s4.entry;
    s5.missed := s4.missed;
    s5.op := op_for(s4.tail, s4.word.class);
    s5.old := s4.tail;
    s5.new := result;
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
    s4.missed := s3.missed;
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

        -- The eviction enters the queue two cycles later, in the S5 bubble
        -- that this miss leaves.
        if before[e].tail.valid then
          if before[e].tail.wo < before[e].tail.fill then
            cover "eviction of a behind line at a miss" behind(before[e].tail);
            cover "eviction across byte 8 at a miss" across(before[e].tail, HALF);
            delay[0].valid := true;
            delay[0].entry := e;
            delay[0].tail := before[e].tail;
          end;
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
    s3.missed := s2.phase = INSTALL;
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
  s: offset_t;
  v: value_t;
  more: boolean;
  fill: offset_t;
begin
  if ref_count[b] = 0 & (b != 0 | prefill = 0) then
    assert !tables[b].valid "bin table entry valid for an unused bin";
    return;
  end;
  assert tables[b].valid "bin table entry lost";
  assert tables[b].line = ref_tail[b].line "bin table line differs";
  assert tables[b].fill = ref_tail[b].fill "bin table fill differs";
  assert tables[b].last = ref_tail[b].last "bin table last stamp differs";

  l := b;
  k := 0;
  more := true;
  while more do
    assert !visited[l] "list loops";
    visited[l] := true;
    if l = 0 & prefill > 0 then
      s := prefill;
    else
      assert k < ref_count[b] "list longer than the reference";
      assert !isundefined(memory[l][0]) & !isundefined(memory[l][1]) "line header missing";
      assert memory[l][0] = ref_list[b][k] & memory[l][1] = CONT "line header differs";
      k := k + 1;
      s := STAMP;
    end;
    if l = tables[b].line then
      fill := tables[b].fill;
      more := false;
    else
      fill := LINK;
    end;

    -- entries, then padding in a closed line
    while s < fill do
      assert !isundefined(memory[l][s]) "line has a hole";
      v := memory[l][s];
      if v = PAD then
        assert more "padding in a last line";
        s := s + 1;
      else
        assert v != EARLIER & v <= PRIMS "entry expected";
        assert k < ref_count[b] "list longer than the reference";
        assert v = ref_list[b][k] "entry differs";
        k := k + 1;
        s := s + 1;
        if s < fill then
          if !isundefined(memory[l][s]) then
            if memory[l][s] = CONT then
              s := s + 1;
            end;
          end;
        end;
      end;
    end;

    if more then
      assert !isundefined(memory[l][LINK]) & !isundefined(memory[l][LINK + 1]) "link missing";
      assert memory[l][LINK] >= LINKBASE & memory[l][LINK + 1] = CONT "link expected";
      l := memory[l][LINK] - LINKBASE;
    else
      for t: byte_t do
        if t >= fill then
          assert isundefined(memory[l][t]) "byte beyond the fill written";
        end;
      end;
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
      for s: byte_t do
        assert isundefined(memory[l][s]) "write to a line outside every list";
      end;
    end;
  end;
end;

-- Bin 0 may start with its first line filled to fill and written out, as a
-- bin evicted earlier in a longer pass would. Five primitives from an empty
-- line do not reach the upper words with a miss. From one byte short of a
-- word boundary, a miss of either width completes the word or crosses it.
procedure reset(fill: offset_t);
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
  for i := 0 to 1 do
    undefine delay[i];
    delay[i].valid := false;
  end;
  undefine queue;
  queued := 0;
  undefine memory;
  prefill := fill;
  if fill > 0 then
    tables[0].valid := true;
    tables[0].line := 0;
    tables[0].fill := fill;
    tables[0].last := EARLIER;
    ref_tail[0] := tables[0];
    ref_tail[0].wo := fill;
    for b: byte_t do
      if b < fill then
        memory[0][b] := EARLIER;
      end;
    end;
  end;
  phase := RUN;
  flushed := 0;
  accepted := 0;
end;

startstate "reset"
  reset(0);
end;

ruleset boundary: 1..WORDS-1 do
  startstate "bin 0 under way"
    reset(WORD * boundary - 1);
  end;
end;

-- pass traffic

ruleset b: bin_t; c: class_t do
  rule "primitive"
    phase = RUN & accepted < PRIMS
  ==>
  var w: word_t;
  begin
    w.bin := b;
    w.class := c;
    w.stamp := accepted + 1;
    cycle(true, w, false);
  end;
end;

rule "idle"
  phase = RUN | phase = ENDING
==>
var w: word_t;
begin
  undefine w;
  cycle(false, w, false);
end;

rule "pass end"
  phase = RUN
==>
var w: word_t;
begin
  undefine w;
  cycle(false, w, true);
end;

-- pass end sequence

rule "flush start"
  phase = ENDING & pipe_empty() & !writeback.valid
==>
begin
  assert !delay[0].valid & !delay[1].valid "eviction still waiting at the flush";
  phase := FLUSH;
end;

rule "flush entry"
  phase = FLUSH & flushed < ENTRIES
==>
var
  e: entry_t;
  reads: access_t;
begin
  e := flushed;
  if combine[e].valid then
    cover "eviction of a behind line at the flush" combine[e].tail.valid & behind(combine[e].tail);
    cover "eviction across byte 8 at the flush" combine[e].tail.valid & across(combine[e].tail, HALF);
    evict(e, combine[e].tail, reads);
    tables[combine[e].bin] := combine[e].tail;
    undefine tables[combine[e].bin].wo;
  end;
  undefine combine[e];
  combine[e].valid := false;
  undefine line_store[e];
  flushed := flushed + 1;
  if flushed = ENTRIES then phase := DRAIN; end;
end;

-- The write-out engine drains the queue only here. A slot holds its own
-- bytes and no stage waits for the queue, so the time at which a slot leaves
-- changes neither the pipeline nor the order of the writes.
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
  reset(0);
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

-- write-out: the unwritten bytes lie in one word, or within half a word
-- across one word boundary

function unwritten_fit(t: tail_t): boolean;
begin
  if !t.valid then return true; end;
  if t.wo >= t.fill then return t.wo = t.fill; end;
  if t.wo / WORD = (t.fill - 1) / WORD then return true; end;
  return (t.fill - 1) / WORD = t.wo / WORD + 1 & t.fill - t.wo <= HALFWORD;
end;

invariant "unwritten bytes in one word or within half a word across one boundary"
  (forall e: entry_t do
    combine[e].valid -> unwritten_fit(combine[e].tail)
  end) &
  (s5.full -> unwritten_fit(s5.new));

-- deadlock: every state can finish its pass

liveness "pass completes"
  phase = DONE;
