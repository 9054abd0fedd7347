-- Two-clock FIFO records and the clk_core/clk_fab reset handshake, as built.
-- Every event on either side, every synchronizer crossing and every AXI
-- transfer is its own rule, and either reset can come at any point.

const
  DEPTH: 4;
  RECORDS: 2;
  LONGEST: 3;
  QUEUE: 2;
  OUTSTANDING: 2;

  -- Phases in Gray order, RUN 00, STOP 01, CLEARED 11, RESUME 10
  RUN: 0;
  STOP: 1;
  CLEARED: 3;
  RESUME: 2;

  -- Crossing directions
  TO_FAB: 0;
  TO_CORE: 1;

type
  pointer_t: 0..2*DEPTH-1;
  address_t: 0..DEPTH-1;
  id_t: 0..RECORDS-1;
  length_t: 2..LONGEST;
  index_t: 0..LONGEST-1;
  phase_t: 0..3;
  direction_t: 0..1;

  kind_t: enum { HEADER, DATA };
  word_t: record
    kind: kind_t;
    id: id_t;
    dropped: boolean;
    length: length_t;
    index: index_t;
    committed: boolean;
  end;

  -- A crossing from one side to the other: the phase as sent and as seen,
  -- whether the view predates the receiver's own last step, and the state
  -- of a pointer jump on its way
  crossing_t: record
    sent: phase_t;
    seen: phase_t;
    mixing: boolean;
    transient: boolean;
    stale: boolean;
    gate: boolean;
    jumping: boolean;
    announced: boolean;
    announced_seen: boolean;
  end;

var
  fifo: array [address_t] of word_t;
  link: array [direction_t] of crossing_t;

  -- clk_core side
  core_zeroed: boolean;
  restarting: boolean;
  wptr: pointer_t;
  cptr: pointer_t;
  left: 0..LONGEST-1;
  current: word_t;
  next_id: 0..RECORDS;
  issue_seen: pointer_t;
  retire_seen: pointer_t;
  issue_before: pointer_t;
  retire_before: pointer_t;

  -- clk_fab side
  fab_zeroed: boolean;
  rptr: pointer_t;
  retired: pointer_t;
  queue: array [0..QUEUE-1] of word_t;
  queued: 0..QUEUE;
  awvalid: boolean;
  burst: word_t;
  beats: 0..LONGEST-1;
  outstanding: 0..OUTSTANDING;
  lengths: array [0..OUTSTANDING-1] of length_t;
  commit_seen: pointer_t;
  commit_before: pointer_t;

  -- AXI slave
  expect: 0..LONGEST-1;
  responses: 0..OUTSTANDING;
  delivered: 0..RECORDS;

  -- a fab reset that the core has not yet answered by dropping its pass
  owed_drop: boolean;

  -- the read and write pointers count from the same start
  aligned: boolean;

  -- resets can still come; once they stop, both sides must get running
  resetting: boolean;

function used(write: pointer_t; read: pointer_t): pointer_t;
begin
  return (write + 2*DEPTH - read) % (2*DEPTH);
end;

function step(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2*DEPTH);
end;

function core_phase(): phase_t;
begin
  return link[TO_FAB].sent;
end;

function fab_phase(): phase_t;
begin
  return link[TO_CORE].sent;
end;

-- Each side uses the other's pointers only while both run
function core_trusts(): boolean;
begin
  return core_phase() = RUN & (link[TO_CORE].seen = RUN | link[TO_CORE].seen = RESUME);
end;

function fab_trusts(): boolean;
begin
  return fab_phase() = RUN & (link[TO_FAB].seen = RUN | link[TO_FAB].seen = RESUME);
end;

-- Words of the open burst that are still in the FIFO
function record_in_fifo(): 0..LONGEST-1;
begin
  if beats > queued then
    return beats - queued;
  end;
  return 0;
end;

-- The master is idle when no burst is open or unanswered
function master_idle(): boolean;
begin
  return !awvalid & beats = 0 & outstanding = 0;
end;

-- Words that the fab side can still read: those of its open burst, those
-- up to a commit pointer whose jump it cannot see before it next reads,
-- and, while no jump is on its way, every word from its read pointer to
-- the core's write pointer. Any other word is free.
function fab_reads_on(): boolean;
var seen: phase_t;
begin
  seen := link[TO_FAB].seen;
  return (seen = RUN | seen = RESUME)
         & (fab_phase() = RUN | fab_phase() = RESUME | fab_phase() = CLEARED & seen = RESUME);
end;

procedure free_dead();
var keep: pointer_t;
var a: pointer_t;
begin
  keep := record_in_fifo();
  if aligned & used(wptr, rptr) > keep then
    keep := used(wptr, rptr);
  end;
  if link[TO_FAB].jumping & !link[TO_FAB].gate & fab_reads_on()
     & used(commit_before, rptr) <= DEPTH & used(commit_before, rptr) > keep then
    keep := used(commit_before, rptr);
  end;
  a := rptr;
  for n: 0..DEPTH-1 do
    if n >= keep then
      undefine fifo[a % DEPTH];
    end;
    a := step(a);
  end;
end;

-- A side that steps ignores its view of the other side until that view
-- has been sampled after the step
procedure set_phase(d: direction_t; p: phase_t);
begin
  if link[d].sent != p then
    -- Only a reset from RESUME flips both bits, and the other side may
    -- sample either bit first.
    link[d].mixing := link[d].sent = RESUME & p = STOP;
    link[d].sent := p;
    link[1 - d].stale := true;
  end;
  free_dead();
end;

-- A pointer that jumps reaches the other side no sooner than the phase
-- step before it, and it is garbage there until it settles.
procedure start_jump(d: direction_t);
begin
  link[d].gate := link[d].seen = link[d].sent;
  link[d].jumping := true;
  link[d].announced := false;
  link[d].announced_seen := false;
end;

-- The phase as sent reaches the other side
procedure deliver(d: direction_t);
begin
  link[d].seen := link[d].sent;
  link[d].mixing := false;
  link[d].transient := false;
  link[d].stale := false;
  link[d].gate := true;
  if link[d].announced then
    link[d].announced_seen := true;
  end;
  free_dead();
end;

-- A mixed sample lasts one cycle, in which its side takes one step at most
procedure consume(d: direction_t);
begin
  if link[d].transient then
    deliver(d);
  end;
end;

-- A round trip has passed since the other side cleared its pointers, so
-- the copies of them have settled
procedure settle(d: direction_t);
begin
  assert !link[d].jumping | link[d].announced_seen "pointers taken before they settled";
  if d = TO_FAB then
    assert cptr = 0 "commit pointer moved during the handshake";
    commit_seen := cptr;
    undefine commit_before;
  else
    assert rptr = 0 & retired = 0 "read pointers moved during the handshake";
    issue_seen := rptr;
    retire_seen := retired;
    undefine issue_before;
    undefine retire_before;
  end;
  link[d].jumping := false;
  free_dead();
end;

-- A side's reset restarts its synchronizers. A jump that it has already
-- seen announced has long settled at the source, and one that it has not
-- can reach it only after the phase step ahead of it.
procedure view_reset(d: direction_t);
begin
  if link[d].jumping & link[d].announced_seen then
    if d = TO_FAB then
      commit_seen := cptr;
      undefine commit_before;
    else
      issue_seen := rptr;
      retire_seen := retired;
      undefine issue_before;
      undefine retire_before;
    end;
    link[d].jumping := false;
  end;
  link[d].gate := false;
end;

startstate "resets together"
begin
  undefine fifo;
  for d: direction_t do
    link[d].sent := STOP;
    link[d].seen := RUN;
    link[d].mixing := false;
    link[d].transient := false;
    link[d].stale := true;
    link[d].gate := false;
    link[d].jumping := false;
    link[d].announced := false;
    link[d].announced_seen := false;
  end;
  core_zeroed := false;
  restarting := false;
  wptr := 0;
  cptr := 0;
  left := 0;
  undefine current;
  next_id := 0;
  issue_seen := 0;
  retire_seen := 0;
  undefine issue_before;
  undefine retire_before;
  fab_zeroed := false;
  rptr := 0;
  retired := 0;
  undefine queue;
  queued := 0;
  awvalid := false;
  undefine burst;
  beats := 0;
  outstanding := 0;
  undefine lengths;
  commit_seen := 0;
  undefine commit_before;
  expect := 0;
  responses := 0;
  delivered := 0;
  owed_drop := false;
  aligned := true;
  resetting := true;
end;

rule "resets stop"
  resetting
==>
begin
  resetting := false;
end;

--------------------------------------------------------------------------
-- clk_core side

ruleset length: length_t do
  rule "core writes a header"
    core_trusts() & left = 0 & next_id < RECORDS & used(wptr, issue_seen) < DEPTH
  ==>
  begin
    assert isundefined(fifo[wptr % DEPTH].kind) "core overwrites a word that is not read";
    current.kind := HEADER;
    current.id := next_id;
    current.dropped := false;
    current.length := length;
    current.index := 0;
    current.committed := false;
    fifo[wptr % DEPTH] := current;
    wptr := step(wptr);
    next_id := next_id + 1;
    left := length - 1;
  end;
end;

-- The last word of a record commits it
rule "core writes data"
  core_trusts() & left > 0 & used(wptr, issue_seen) < DEPTH
==>
begin
  assert isundefined(fifo[wptr % DEPTH].kind) "core overwrites a word that is not read";
  current.kind := DATA;
  current.index := current.index + 1;
  fifo[wptr % DEPTH] := current;
  wptr := step(wptr);
  left := left - 1;
  if left = 0 then
    for n: 0..LONGEST-1 do
      if n < current.length then
        if !isundefined(fifo[(wptr + 2*DEPTH - 1 - n) % DEPTH].kind) then
          fifo[(wptr + 2*DEPTH - 1 - n) % DEPTH].committed := true;
        end;
      end;
    end;
    cptr := wptr;
    undefine current;
  end;
end;

-- The pass end waits for writes_idle
rule "core sees its writes answered"
  core_trusts() & next_id = RECORDS & left = 0 & retire_seen = cptr
==>
begin
  assert delivered = RECORDS & responses = 0 & outstanding = 0 "writes seen answered before they are";
end;

procedure drop_pass();
begin
  left := 0;
  undefine current;
  next_id := 0;
  delivered := 0;
  owed_drop := false;
  core_zeroed := false;
  for a: address_t do
    if !isundefined(fifo[a].kind) then
      fifo[a].dropped := true;
    end;
  end;
  if !isundefined(burst.kind) then
    burst.dropped := true;
  end;
  for n: 0..QUEUE-1 do
    if !isundefined(queue[n].kind) then
      queue[n].dropped := true;
    end;
  end;
end;

rule "rst_core_n"
  resetting
==>
begin
  if core_phase() = RUN then
    drop_pass();
  end;
  left := 0;
  undefine current;
  core_zeroed := false;
  restarting := false;
  set_phase(TO_FAB, STOP);
  link[TO_CORE].seen := RUN;
  link[TO_CORE].mixing := false;
  link[TO_CORE].transient := false;
  link[TO_CORE].stale := true;
  view_reset(TO_CORE);
  issue_seen := 0;
  retire_seen := 0;
  free_dead();
end;

rule "core stops"
  !link[TO_CORE].stale & core_phase() = RUN & (link[TO_CORE].seen = STOP | link[TO_CORE].seen = CLEARED)
==>
begin
  drop_pass();
  set_phase(TO_FAB, STOP);
  consume(TO_CORE);
end;

-- One cycle after the phase, so that the fab side has seen it first
rule "core clears its pointers"
  core_phase() = STOP & !core_zeroed
==>
begin
  if cptr != 0 then
    start_jump(TO_FAB);
    commit_before := cptr;
  end;
  aligned := rptr = 0 | aligned & cptr = 0;
  wptr := 0;
  cptr := 0;
  free_dead();
  core_zeroed := true;
end;

-- The core leads each step of the handshake and the fab side follows it
rule "core cleared"
  !link[TO_CORE].stale & core_phase() = STOP & core_zeroed & link[TO_CORE].seen = STOP
==>
begin
  set_phase(TO_FAB, CLEARED);
  consume(TO_CORE);
  if link[TO_FAB].jumping then
    link[TO_FAB].announced := true;
  end;
end;

rule "core resumes"
  !link[TO_CORE].stale & core_phase() = CLEARED & !restarting & link[TO_CORE].seen = CLEARED
==>
begin
  set_phase(TO_FAB, RESUME);
  consume(TO_CORE);
end;

-- A fab reset after the fab side has cleared starts the handshake again,
-- through CLEARED, since the phase may change only one bit at a time
rule "core backs off"
  !link[TO_CORE].stale & core_phase() = RESUME & link[TO_CORE].seen = STOP
==>
begin
  restarting := true;
  set_phase(TO_FAB, CLEARED);
  consume(TO_CORE);
end;

rule "core starts again"
  core_phase() = CLEARED & restarting
==>
begin
  restarting := false;
  set_phase(TO_FAB, STOP);
end;

rule "core runs"
  !link[TO_CORE].stale & core_phase() = RESUME & link[TO_CORE].seen = RESUME
==>
begin
  settle(TO_CORE);
  assert wptr = 0 & cptr = 0 & rptr = 0 & retired = 0 "core resumes with the pointers apart";
  assert queued = 0 & master_idle() & responses = 0 "core resumes with a burst open";
  set_phase(TO_FAB, RUN);
  consume(TO_CORE);
end;

--------------------------------------------------------------------------
-- Synchronizers

ruleset d: direction_t do
  rule "phase crosses"
    link[d].seen != link[d].sent | link[d].stale
  ==>
  begin
    deliver(d);
  end;

  ruleset p: phase_t do
    rule "phase shows a mix"
      link[d].mixing & (p = RUN | p = CLEARED)
    ==>
    begin
      link[d].seen := p;
      link[d].mixing := false;
      link[d].transient := true;
      link[d].stale := false;
    end;
  end;

  rule "jumped pointer shows garbage"
    link[d].jumping & link[d].gate
  ==>
  begin
    if d = TO_FAB then
      undefine commit_seen;
    else
      undefine issue_seen;
      undefine retire_seen;
    end;
  end;

  rule "jumped pointer settles"
    link[d].jumping & link[d].gate
  ==>
  begin
    if d = TO_FAB then
      commit_seen := cptr;
      undefine commit_before;
    else
      issue_seen := rptr;
      retire_seen := retired;
      undefine issue_before;
      undefine retire_before;
    end;
    link[d].jumping := false;
    free_dead();
  end;
end;

-- Gray pointers that move one step a cycle. Steps made before a jump can
-- still arrive until the phase step ahead of the jump is seen.
function target(now: pointer_t; before: pointer_t; d: direction_t): pointer_t;
begin
  if link[d].jumping then
    return before;
  end;
  return now;
end;

rule "commit pointer crosses"
  !(link[TO_FAB].jumping & link[TO_FAB].gate)
  & commit_seen != target(cptr, commit_before, TO_FAB)
==>
begin
  commit_seen := step(commit_seen);
end;

rule "issue pointer crosses"
  !(link[TO_CORE].jumping & link[TO_CORE].gate)
  & issue_seen != target(rptr, issue_before, TO_CORE)
==>
begin
  issue_seen := step(issue_seen);
end;

rule "retire pointer crosses"
  !(link[TO_CORE].jumping & link[TO_CORE].gate)
  & retire_seen != target(retired, retire_before, TO_CORE)
==>
begin
  retire_seen := step(retire_seen);
end;

--------------------------------------------------------------------------
-- clk_fab side and the AXI slave

-- Ahead of the master while both run, and only the rest of the open
-- burst otherwise. A word read into the queue frees its place.
rule "fab reads a word"
  queued < QUEUE & fab_phase() != CLEARED & fab_phase() != RESUME
  & (record_in_fifo() > 0 | (fab_trusts() & used(commit_seen, rptr) > 0))
==>
begin
  assert !isundefined(fifo[rptr % DEPTH].kind) "read of an empty FIFO word";
  assert fifo[rptr % DEPTH].committed "read of a word that is not committed";
  queue[queued] := fifo[rptr % DEPTH];
  undefine fifo[rptr % DEPTH];
  queued := queued + 1;
  rptr := step(rptr);
end;

procedure pop();
begin
  for n: 0..QUEUE-1 do
    if n = QUEUE - 1 then
      undefine queue[n];
    elsif isundefined(queue[n + 1].kind) then
      undefine queue[n];
    else
      queue[n] := queue[n + 1];
    end;
  end;
  queued := queued - 1;
end;

rule "fab issues AW"
  fab_trusts() & beats = 0 & !awvalid & outstanding < OUTSTANDING & queued > 0
==>
var header: word_t;
begin
  header := queue[0];
  assert header.kind = HEADER "data word where a header was expected";
  if queued + used(commit_seen, rptr) >= header.length then
    assert !header.dropped | core_phase() != RUN "record of a dropped pass issued after the core resumed";
    if !header.dropped then
      assert header.id = delivered "record out of order";
      delivered := header.id + 1;
    end;
    pop();
    burst := header;
    awvalid := true;
    beats := header.length - 1;
    lengths[outstanding] := header.length;
    outstanding := outstanding + 1;
  end;
end;

rule "slave takes AW"
  awvalid
==>
begin
  awvalid := false;
  expect := beats;
end;

rule "slave takes a W beat"
  !awvalid & beats > 0 & queued > 0
==>
var w: word_t;
begin
  assert expect > 0 "W beat without an AW";
  w := queue[0];
  assert w.kind = DATA "header sent as a W beat";
  assert w.id = burst.id & w.index = burst.length - beats "W beat out of order";
  pop();
  beats := beats - 1;
  expect := expect - 1;
  if beats = 0 then
    responses := responses + 1;
    undefine burst;
  end;
end;

rule "B returns"
  responses > 0
==>
begin
  assert outstanding > 0 "B without an outstanding burst";
  responses := responses - 1;
  retired := (retired + lengths[0]) % (2*DEPTH);
  for n: 0..OUTSTANDING-1 do
    if n = OUTSTANDING - 1 then
      undefine lengths[n];
    elsif isundefined(lengths[n + 1]) then
      undefine lengths[n];
    else
      lengths[n] := lengths[n + 1];
    end;
  end;
  outstanding := outstanding - 1;
end;

-- rst_fab_n resets the fabric port too, so the slave forgets a burst whose
-- beats were cut off and the responses that it owes.
rule "rst_fab_n"
  resetting
==>
begin
  if core_phase() = RUN then
    owed_drop := true;
  end;
  undefine queue;
  queued := 0;
  awvalid := false;
  undefine burst;
  beats := 0;
  outstanding := 0;
  undefine lengths;
  expect := 0;
  responses := 0;
  fab_zeroed := false;
  set_phase(TO_CORE, STOP);
  link[TO_FAB].seen := RUN;
  link[TO_FAB].mixing := false;
  link[TO_FAB].transient := false;
  link[TO_FAB].stale := true;
  view_reset(TO_FAB);
  commit_seen := 0;
  free_dead();
end;

rule "fab stops"
  !link[TO_FAB].stale & fab_phase() = RUN & (link[TO_FAB].seen = STOP | link[TO_FAB].seen = CLEARED)
==>
begin
  fab_zeroed := false;
  set_phase(TO_CORE, STOP);
  consume(TO_FAB);
end;

-- Once every burst is answered, and one cycle after the phase
rule "fab clears its pointers"
  fab_phase() = STOP & !fab_zeroed & master_idle()
==>
begin
  if rptr != 0 | retired != 0 then
    start_jump(TO_CORE);
    issue_before := rptr;
    retire_before := retired;
  end;
  aligned := cptr = 0 | aligned & rptr = 0;
  rptr := 0;
  retired := 0;
  undefine queue;
  queued := 0;
  free_dead();
  fab_zeroed := true;
end;

rule "fab cleared"
  !link[TO_FAB].stale & fab_phase() = STOP & fab_zeroed & link[TO_FAB].seen = CLEARED
==>
begin
  set_phase(TO_CORE, CLEARED);
  consume(TO_FAB);
  if link[TO_CORE].jumping then
    link[TO_CORE].announced := true;
  end;
end;

rule "fab resumes"
  !link[TO_FAB].stale & fab_phase() = CLEARED & link[TO_FAB].seen = RESUME
==>
begin
  settle(TO_FAB);
  set_phase(TO_CORE, RESUME);
  consume(TO_FAB);
end;

-- The core has started again
rule "fab falls back"
  !link[TO_FAB].stale & fab_phase() = CLEARED & link[TO_FAB].seen = STOP
==>
begin
  fab_zeroed := false;
  set_phase(TO_CORE, STOP);
  consume(TO_FAB);
end;

rule "fab backs off"
  !link[TO_FAB].stale & fab_phase() = RESUME & (link[TO_FAB].seen = STOP | link[TO_FAB].seen = CLEARED)
==>
begin
  set_phase(TO_CORE, CLEARED);
  consume(TO_FAB);
end;

rule "fab runs"
  !link[TO_FAB].stale & fab_phase() = RESUME & link[TO_FAB].seen = RUN
==>
begin
  assert !owed_drop "fab runs again before the core has dropped its pass";
  set_phase(TO_CORE, RUN);
  consume(TO_FAB);
end;

--------------------------------------------------------------------------
-- Checks

invariant "no side uses a pointer in flux"
  (core_trusts() -> !isundefined(issue_seen) & !isundefined(retire_seen))
  & (fab_trusts() -> !isundefined(commit_seen));

invariant "pointers rest at zero outside RUN and STOP"
  (core_phase() = CLEARED | core_phase() = RESUME -> wptr = 0 & cptr = 0)
  & (fab_phase() = CLEARED | fab_phase() = RESUME -> rptr = 0 & retired = 0 & queued = 0);

invariant "FIFO holds at most DEPTH words"
  fab_phase() != RUN | core_phase() != RUN | used(wptr, rptr) <= DEPTH;

liveness "both sides running and aligned with no further reset"
  !resetting & core_phase() = RUN & fab_phase() = RUN & link[TO_FAB].seen = RUN & link[TO_CORE].seen = RUN
  & cptr = wptr & rptr = cptr & retired = rptr & master_idle();
