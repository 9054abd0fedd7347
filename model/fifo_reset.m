-- Two-clock FIFO records and the clk_core/clk_fab reset handshake

const
  DEPTH: 4;
  RECORDS: 3;
  EPOCHS: 4;
  OUTSTANDING: 2;
  LONGEST: 3;

type
  pointer_t: 0..2*DEPTH-1;
  address_t: 0..DEPTH-1;
  id_t: 0..RECORDS-1;
  epoch_t: 0..EPOCHS-1;
  length_t: 2..LONGEST;
  beat_t: 0..LONGEST-1;

  kind_t: enum { HEADER, DATA };
  word_t: record
    kind: kind_t;
    id: id_t;
    epoch: epoch_t;
    length: length_t;
    index: beat_t;
  end;

  core_t: enum { C_RUN, C_STOP, C_DONE };
  sequence_t: 0..3;

var
  fifo: array [address_t] of word_t;

  -- clk_core side
  core: core_t;
  wptr: pointer_t;
  left: 0..LONGEST-1;
  current: word_t;
  next_id: 0..RECORDS;
  epoch: epoch_t;

  -- Handshake numbers and toggles. They and every synchronizer between the
  -- two clocks are left out of reset, so a reset of one side alone neither
  -- loses nor repeats a message. The request is a 2-bit Gray count, because
  -- a restarted handshake would alias with a 1-bit toggle.
  request: sequence_t;
  done: sequence_t;
  fab_reset_taken: boolean;
  ack: sequence_t;
  fab_done: sequence_t;
  fab_reset: boolean;

  -- clk_core synchronizer outputs
  rptr_seen: pointer_t;
  ack_seen: sequence_t;
  fab_done_seen: sequence_t;
  fab_reset_seen: boolean;

  -- clk_fab side
  halted: boolean;
  rptr: pointer_t;
  rcommit: pointer_t;
  awvalid: boolean;
  burst: word_t;
  beats: 0..LONGEST-1;
  outstanding: 0..OUTSTANDING;

  -- clk_fab synchronizer outputs
  wptr_seen: pointer_t;
  request_seen: sequence_t;
  done_seen: sequence_t;
  fab_reset_taken_seen: boolean;

  -- AXI slave
  expect: 0..LONGEST-1;
  slave_burst: word_t;
  responses: 0..OUTSTANDING;
  delivered: 0..RECORDS;

  -- a fab reset in mid-pass that the core has not yet answered by dropping
  -- the pass
  unanswered: boolean;

function used(write: pointer_t; read: pointer_t): 0..2*DEPTH-1;
begin
  return (write + 2*DEPTH - read) % (2*DEPTH);
end;

function step(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2*DEPTH);
end;

function take(p: pointer_t): word_t;
begin
  assert !isundefined(fifo[p % DEPTH].kind) "read of an empty FIFO word";
  return fifo[p % DEPTH];
end;

-- Words are freed, and the pointer that the core sees moves, only at the end
-- of a record, so a fab reset can always go back to a record boundary.
procedure commit();
begin
  while rcommit != rptr do
    undefine fifo[rcommit % DEPTH];
    rcommit := step(rcommit);
  end;
end;

-- the fab side serves a request until the core has seen the pointers aligned
function dropping(): boolean;
begin
  return request_seen != fab_done;
end;

startstate "power-up"
begin
  undefine fifo;
  core := C_RUN;
  wptr := 0;
  left := 0;
  undefine current;
  next_id := 0;
  epoch := 0;
  request := 0;
  done := 0;
  fab_reset_taken := false;
  ack := 0;
  fab_done := 0;
  fab_reset := false;
  rptr_seen := 0;
  ack_seen := 0;
  fab_done_seen := 0;
  fab_reset_seen := false;
  halted := false;
  rptr := 0;
  rcommit := 0;
  awvalid := false;
  undefine burst;
  beats := 0;
  outstanding := 0;
  wptr_seen := 0;
  request_seen := 0;
  done_seen := 0;
  fab_reset_taken_seen := false;
  expect := 0;
  undefine slave_burst;
  responses := 0;
  delivered := 0;
  unanswered := false;
end;

-- clk_core writer

ruleset length: length_t do
  rule "core writes a header"
    core = C_RUN & left = 0 & next_id < RECORDS & used(wptr, rptr_seen) < DEPTH
  ==>
  begin
    assert isundefined(fifo[wptr % DEPTH].kind) "core overwrites an unread word";
    current.kind := HEADER;
    current.id := next_id;
    current.epoch := epoch;
    current.length := length;
    current.index := 0;
    fifo[wptr % DEPTH] := current;
    wptr := step(wptr);
    next_id := next_id + 1;
    left := length - 1;
  end;
end;

rule "core writes data"
  core = C_RUN & left > 0 & used(wptr, rptr_seen) < DEPTH
==>
begin
  assert isundefined(fifo[wptr % DEPTH].kind) "core overwrites an unread word";
  current.kind := DATA;
  current.index := current.index + 1;
  fifo[wptr % DEPTH] := current;
  wptr := step(wptr);
  left := left - 1;
  if left = 0 then undefine current; end;
end;

-- clk_core reset and handshake

procedure stop_core();
begin
  left := 0;
  undefine current;
  epoch := (epoch + 1) % EPOCHS;
end;

rule "rst_core_n"
  true
==>
begin
  stop_core();
  if core = C_RUN then
    core := C_STOP;
    request := (request + 1) % 4;
  end;
end;

rule "core takes a fab reset"
  fab_reset_seen != fab_reset_taken
==>
begin
  fab_reset_taken := fab_reset_seen;
  unanswered := false;
  if core = C_RUN then
    stop_core();
  end;

  -- A handshake that the fab side may have finished before its reset is run
  -- again, so the core cannot resume while the fab side is still in reset.
  if core != C_STOP then
    core := C_STOP;
    request := (request + 1) % 4;
  end;
end;

rule "core sees the pointers aligned"
  core = C_STOP & ack_seen = request & rptr_seen = wptr
==>
begin
  core := C_DONE;
  done := request;
end;

rule "core resumes"
  core = C_DONE & fab_done_seen = done
==>
begin
  assert rptr = wptr & rcommit = wptr "core resumes with the FIFO not empty";
  assert !awvalid & beats = 0 & outstanding = 0 "core resumes with a burst of the dropped pass open";
  core := C_RUN;
end;

-- synchronizers into clk_core

rule "rptr crosses"
  rptr_seen != rcommit
==>
begin
  rptr_seen := step(rptr_seen);
end;

rule "ack crosses"
  ack_seen != ack
==>
begin
  ack_seen := ack;
end;

rule "fab done crosses"
  fab_done_seen != fab_done
==>
begin
  fab_done_seen := fab_done;
end;

rule "fab reset crosses"
  fab_reset_seen != fab_reset
==>
begin
  fab_reset_seen := fab_reset;
end;

-- synchronizers into clk_fab

rule "wptr crosses"
  wptr_seen != wptr
==>
begin
  wptr_seen := step(wptr_seen);
end;

rule "request crosses"
  request_seen != request
==>
begin
  request_seen := request;
end;

rule "done crosses"
  done_seen != done
==>
begin
  done_seen := done;
end;

rule "fab reset taken crosses"
  fab_reset_taken_seen != fab_reset_taken
==>
begin
  fab_reset_taken_seen := fab_reset_taken;
end;

-- clk_fab reader and AXI master

rule "fab issues AW"
  !halted & !dropping() & !awvalid & beats = 0 & outstanding < OUTSTANDING
  & used(wptr_seen, rptr) > 0
==>
var header: word_t;
begin
  header := fifo[rptr % DEPTH];
  assert !isundefined(header.kind) "read of an empty FIFO word";
  assert header.kind = HEADER "data word where a header was expected";
  if used(wptr_seen, rptr) >= header.length then
    header := take(rptr);
    -- A record of a dropped pass can still go out until the request crosses.
    assert header.epoch = epoch | core != C_RUN "record of a dropped pass issued after the core resumed";
    rptr := step(rptr);
    burst := header;
    awvalid := true;
    beats := header.length - 1;
  end;
end;

rule "slave takes AW"
  awvalid & expect = 0
==>
begin
  awvalid := false;
  outstanding := outstanding + 1;
  slave_burst := burst;
  expect := burst.length - 1;
end;

rule "slave takes a W beat"
  !awvalid & beats > 0
==>
var w: word_t;
begin
  assert expect > 0 "W beat without an AW";
  w := take(rptr);
  assert w.kind = DATA "header sent as a W beat";
  assert w.id = slave_burst.id & w.index = slave_burst.length - expect "W beat out of order";
  rptr := step(rptr);
  beats := beats - 1;
  expect := expect - 1;
  if expect = 0 then
    commit();
    assert slave_burst.id >= delivered "record delivered out of order";
    delivered := slave_burst.id + 1;
    responses := responses + 1;
    undefine burst;
    undefine slave_burst;
  end;
end;

rule "B returns"
  responses > 0
==>
begin
  assert outstanding > 0 "B without an outstanding burst";
  responses := responses - 1;
  outstanding := outstanding - 1;
end;

-- clk_fab reset and handshake

-- rst_fab_n also resets the fabric port, so the slave forgets a burst whose
-- beats were cut off and its pending responses.
rule "rst_fab_n"
  true
==>
begin
  halted := true;
  if core = C_RUN then
    unanswered := true;
  end;
  rptr := rcommit;
  if fab_reset_taken_seen = fab_reset then
    fab_reset := !fab_reset;
  end;
  awvalid := false;
  undefine burst;
  beats := 0;
  outstanding := 0;
  expect := 0;
  undefine slave_burst;
  responses := 0;
end;

rule "fab leaves reset"
  halted & fab_reset_taken_seen = fab_reset
==>
begin
  assert !unanswered "fab side leaves reset before the core has dropped its pass";
  halted := false;
end;

-- A burst whose AW was raised is finished before anything is dropped.
rule "fab drops a word"
  !halted & dropping() & !awvalid & beats = 0 & rptr != wptr_seen
==>
var w: word_t;
begin
  w := take(rptr);
  rptr := step(rptr);
  commit();
end;

-- The done number is set back one step at every acknowledge, so that an
-- older done never matches a restarted handshake.
rule "fab acknowledges"
  !halted & ack != request_seen & !awvalid & beats = 0 & outstanding = 0
==>
begin
  ack := request_seen;
  fab_done := (request_seen + 3) % 4;
end;

rule "fab finishes the handshake"
  !halted & dropping() & ack = request_seen & done_seen = request_seen
==>
begin
  fab_done := done_seen;
end;

-- Each handshake number has at most one change in flight. The reset minimums
-- and the round trip between two changes of one number are longer than a
-- synchronizer, and without this bound any finite count would alias.
function behind(now: sequence_t; seen: sequence_t): boolean;
begin
  return now = seen | now = (seen + 1) % 4;
end;

assume "one change in flight"
  behind(request, request_seen) & behind(done, done_seen)
  & behind(ack, ack_seen) & behind(fab_done, fab_done_seen);

-- every record stays whole in the FIFO until it is read

invariant "FIFO holds at most DEPTH words"
  used(wptr, rcommit) <= DEPTH & used(wptr, rptr) <= used(wptr, rcommit);

-- deadlock: both sides can always get back to an idle, aligned FIFO

liveness "both sides idle and aligned"
  core = C_RUN & !halted & !dropping() & rcommit = wptr & !awvalid & beats = 0 & outstanding = 0;
