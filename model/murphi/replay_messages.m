const
  NSLOT: 9;
  DEPTH: 8;
  WIN: 2;
  DW: 2;
  OVL: 1;
  FDEPTH: 3;
  QDEPTH: 2;
  AHEAD: 2;
  NANT: 2;
  NSLOT_RESTARTED: 2;
  RESTARTS: 0;

type
  slot_t: 0..NSLOT;
  index_t: 0..NSLOT-1;
  ant_t: 0..NANT-1;
  epoch_t: 0..1;
  count_t: 0..NSLOT;
  quality_t: enum {VISIBLE, BLOCKED};
  tag_t: enum {GOOD, HELD, BAD};
  mode_t: enum {LOCKED, OUTAGE};
  down_t: enum {REWIND, RESTART};
  qcount_t: 0..QDEPTH;
  fcount_t: 0..FDEPTH;

  job_t: record
    antenna: ant_t;
    slot: slot_t;
    epoch: epoch_t;
    old: boolean;
    first: boolean;
    held: boolean;
  end;

  result_t: record
    antenna: ant_t;
    slot: slot_t;
    epoch: epoch_t;
    held: boolean;
  end;

  symbol_t: record
    slot: slot_t;
    epoch: epoch_t;
    tag: tag_t;
  end;

  job_queue_t: record
    count: qcount_t;
    entry: array [0..QDEPTH-1] of job_t;
  end;

  result_queue_t: record
    count: qcount_t;
    entry: array [0..QDEPTH-1] of result_t;
  end;

  down_message_t: record
    valid: boolean;
    kind: down_t;
    slot: slot_t;
  end;

var
  -- capture and bank writer
  epoch: epoch_t;
  write_slot: slot_t;
  quality: array [index_t] of quality_t;
  progress: boolean;
  restart_left: 0..1;
  restart_busy: boolean;
  restart_to_back: boolean;
  restart_front_ack: boolean;
  rewind_window: boolean;
  rewind_writes: 0..1;

  -- scheduler, lanes and collector
  proc: slot_t;
  next_antenna: ant_t;
  replay_first: boolean;
  draining: boolean;
  jobs: job_queue_t;
  results: result_queue_t;

  -- back end to front end, in order
  down: down_message_t;

  -- replay control, beamformer and lock detector
  mode: mode_t;
  restarting: boolean;
  rewind_pending: boolean;
  expect: array [ant_t] of slot_t;
  sym: slot_t;
  committed: slot_t;
  trusted: slot_t;
  last_rewind: slot_t;
  first_bad: slot_t;
  lock_return: slot_t;
  compare_end: slot_t;
  decision: array [index_t] of tag_t;
  lost: array [epoch_t] of count_t;

  -- symbol fifo and port
  fifo: array [0..FDEPTH-1] of symbol_t;
  fifo_count: fcount_t;
  fifo_commit: fcount_t;
  port_epoch: epoch_t;
  port_next: slot_t;


-- queues

procedure push_job(var q: job_queue_t; j: job_t);
begin
  assert q.count < QDEPTH "job queue overflow";
  q.entry[q.count] := j;
  q.count := q.count + 1;
end;

procedure pop_job(var q: job_queue_t);
begin
  for i := 0 to QDEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_result(var q: result_queue_t; r: result_t);
begin
  assert q.count < QDEPTH "result queue overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_result(var q: result_queue_t);
begin
  for i := 0 to QDEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure clear_jobs(var q: job_queue_t);
begin
  q.count := 0;
  undefine q.entry;
end;

procedure clear_results(var q: result_queue_t);
begin
  q.count := 0;
  undefine q.entry;
end;

function window_start(j: slot_t): slot_t;
begin
  if j + 1 >= WIN then
    return j + 1 - WIN;
  end;
  return 0;
end;


-- symbol fifo

procedure fifo_write(s: symbol_t);
begin
  assert fifo_count < FDEPTH "symbol fifo overflow";
  fifo[fifo_count] := s;
  fifo_count := fifo_count + 1;
end;

procedure fifo_rollback();
begin
  for i := 0 to FDEPTH - 1 do
    if i >= fifo_commit then
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_commit;
end;

procedure commit_one();
begin
  assert fifo_commit < fifo_count "commit beyond the fifo write pointer";
  assert fifo[fifo_commit].slot = committed "commit pointer and fifo disagree";
  decision[committed] := fifo[fifo_commit].tag;
  fifo_commit := fifo_commit + 1;
  committed := committed + 1;
  if decision[committed - 1] != GOOD then
    trusted := committed;
  end;
end;


-- decisions that no replay can compare with are dropped
procedure forget_decisions();
begin
  for j: index_t do
    if j + OVL < committed | j < trusted then
      undefine decision[j];
    end;
  end;
end;


-- back end reset

procedure back_reset();
begin
  fifo_rollback();
  mode := LOCKED;
  rewind_pending := false;
  for a: ant_t do
    expect[a] := 0;
  end;
  sym := 0;
  committed := 0;
  trusted := 0;
  undefine last_rewind;
  undefine first_bad;
  undefine lock_return;
  undefine compare_end;
  undefine decision;
end;


startstate
begin
  epoch := 0;
  write_slot := 0;
  undefine quality;
  progress := false;
  restart_left := RESTARTS;
  restart_busy := false;
  restart_to_back := false;
  restart_front_ack := false;
  rewind_window := false;
  rewind_writes := 0;

  proc := 0;
  replay_first := false;
  draining := false;
  next_antenna := 0;
  clear_jobs(jobs);
  clear_results(results);

  down.valid := false;
  undefine down.kind;
  undefine down.slot;

  restarting := false;
  lost[0] := 0;
  lost[1] := 0;
  fifo_count := 0;
  fifo_commit := 0;
  undefine fifo;
  back_reset();

  port_epoch := 0;
  port_next := 0;
end;


-- bank writer

function last_slot(): slot_t;
begin
  if epoch = 0 then
    return NSLOT;
  end;
  return NSLOT_RESTARTED;
end;

-- a slot is written only after processing has moved on since the previous one
-- and every job issued before that write has read its window, and at most one
-- slot is written from a rewind decision to the end of the first replayed
-- window reads. this stands for the slot time being shorter than the writer's
-- slot period.
ruleset q: quality_t do
  rule "writer writes a slot"
    write_slot < last_slot()
    & (q = VISIBLE | epoch = 0)
    & !restart_busy
    & (progress | proc = write_slot)
    & (!rewind_window | rewind_writes = 0)
    & forall i: 0..QDEPTH-1 do
        i >= jobs.count | !jobs.entry[i].old
      end
  ==>
  begin
    quality[write_slot] := q;
    write_slot := write_slot + 1;
    if write_slot > DEPTH then
      undefine quality[write_slot - DEPTH - 1];
    end;
    progress := false;
    if rewind_window then
      rewind_writes := 1;
    end;
    for i := 0 to QDEPTH - 1 do
      if i < jobs.count then
        jobs.entry[i].old := true;
      end;
    end;
  end;
end;


-- capture restart

rule "capture restart requested"
  restart_left > 0 & !restart_busy
==>
begin
  restart_left := restart_left - 1;
  restart_busy := true;
  restart_to_back := true;
end;

-- the history is emptied only after both ends have dropped their work, so that
-- no job in flight reads a bank being rewritten.
rule "capture restart ends"
  restart_busy & !restart_to_back & restart_front_ack
==>
begin
  restarting := false;
  restart_busy := false;
  restart_front_ack := false;
  epoch := epoch + 1;
  write_slot := 0;
  undefine quality;
  progress := false;
end;


-- scheduler

rule "scheduler issues a job"
  proc < write_slot & jobs.count < QDEPTH & !restart_busy
==>
var j: job_t;
begin
  j.antenna := next_antenna;
  j.slot := proc;
  j.epoch := epoch;
  j.old := false;
  j.first := replay_first;
  j.held := draining;
  push_job(jobs, j);
  if next_antenna = NANT - 1 then
    next_antenna := 0;
    proc := proc + 1;
    progress := true;
    replay_first := false;
  else
    next_antenna := next_antenna + 1;
  end;
end;


-- lanes and collector

rule "lane reads its window"
  jobs.count > 0 & results.count < QDEPTH
==>
var r: result_t;
begin
  alias j: jobs.entry[0] do
    assert j.epoch = epoch "window read of a history emptied by a capture restart";
    assert j.slot < write_slot "window read of a slot not yet written";
    assert window_start(j.slot) + DEPTH >= write_slot "window read of an overwritten slot";
    r.antenna := j.antenna;
    r.slot := j.slot;
    r.epoch := j.epoch;
    r.held := j.held;
  end;
  pop_job(jobs);
  push_result(results, r);
end;


rule "first replayed windows read"
  rewind_window & !down.valid & !replay_first
  & forall i: 0..QDEPTH-1 do
      i >= jobs.count | !jobs.entry[i].first
    end
==>
begin
  rewind_window := false;
end;


-- front end takes the back end's messages

rule "front end takes a message"
  down.valid
==>
begin
  switch down.kind
  case REWIND:
    assert !draining "rewind while the previous one drains";
    proc := down.slot;
    next_antenna := 0;
    replay_first := true;
    draining := true;
  case RESTART:
    assert restart_busy "restart message outside a capture restart";
    proc := 0;
    replay_first := false;
    draining := false;
    rewind_window := false;
    next_antenna := 0;
    clear_jobs(jobs);
    clear_results(results);
    restart_front_ack := true;
  end;
  down.valid := false;
  undefine down.kind;
  undefine down.slot;
end;


-- back end

rule "back end takes the restart"
  restart_to_back & !rewind_pending & !down.valid
==>
begin
  restart_to_back := false;
  back_reset();
  restarting := true;
  down.valid := true;
  down.kind := RESTART;
  down.slot := 0;
end;

-- results of jobs issued after a rewind wait in the collector until every
-- older result has gone, and the acknowledge falls between the two.
rule "front end acknowledges the rewind"
  draining
  & forall i: 0..QDEPTH-1 do i >= jobs.count | jobs.entry[i].held end
  & forall i: 0..QDEPTH-1 do i >= results.count | results.entry[i].held end
==>
begin
  assert rewind_pending "rewind acknowledge that no rewind asked for";
  rewind_pending := false;
  draining := false;
  for i := 0 to QDEPTH - 1 do
    if i < jobs.count then
      jobs.entry[i].held := false;
    end;
    if i < results.count then
      results.entry[i].held := false;
    end;
  end;
end;

rule "back end takes a result"
  results.count > 0 & !results.entry[0].held
  & (restarting | rewind_pending | results.entry[0].slot != expect[results.entry[0].antenna]
     | expect[results.entry[0].antenna] < sym + AHEAD)
==>
begin
  alias r: results.entry[0] do
    if !restarting & !rewind_pending & r.slot = expect[r.antenna] then
      assert r.epoch = epoch "result from before a capture restart taken as current";
      expect[r.antenna] := expect[r.antenna] + 1;
    end;
  end;
  pop_result(results);
end;

function symbol_ready(): boolean;
begin
  return !restarting & sym < write_slot & forall a: ant_t do expect[a] > sym end;
end;

function in_compare(): boolean;
begin
  return !isundefined(compare_end) & sym < compare_end;
end;

function held(): boolean;
begin
  return !isundefined(lock_return) & sym < lock_return;
end;

procedure advance_symbol();
begin
  sym := sym + 1;
  if !isundefined(compare_end) & sym >= compare_end then
    undefine compare_end;
  end;
  if !isundefined(lock_return) & sym >= lock_return then
    undefine lock_return;
  end;
end;

-- the detector reports an outage within DW symbols of its first bad symbol,
-- so a locked symbol that would age a bad one past the window waits for it.
rule "beamformer combines a locked symbol"
  symbol_ready() & mode = LOCKED & fifo_count < FDEPTH
  & (in_compare() | held() | isundefined(first_bad) | sym < first_bad + DW)
==>
var s: symbol_t;
begin
  if in_compare() then
    assert !isundefined(decision[sym]) "replay compared with a symbol that has no committed decision";
    assert decision[sym] = GOOD "replay compared with a decision not made in lock";
  else
    s.slot := sym;
    s.epoch := epoch;
    if held() then
      s.tag := HELD;
    elsif quality[sym] = BLOCKED then
      s.tag := BAD;
      if isundefined(first_bad) then
        first_bad := sym;
      end;
    else
      s.tag := GOOD;
    end;
    fifo_write(s);
    if held() then
      commit_one();
    end;
  end;
  advance_symbol();
  while fifo_commit < fifo_count & committed + DW < sym do
    commit_one();
  end;
  forget_decisions();
end;

rule "lock detector reports an outage"
  mode = LOCKED & !isundefined(first_bad) & !restarting
==>
begin
  mode := OUTAGE;
  undefine first_bad;
  fifo_rollback();
end;

rule "beamformer combines in the outage"
  symbol_ready() & mode = OUTAGE
==>
begin
  advance_symbol();
end;

-- lock returns on a visible symbol. the replay starts OVL symbols before the
-- first uncommitted one, but never before the oldest slot that the bank holds
-- with its window, nor before a decision that was not committed in lock.
rule "lock detector reports lock"
  symbol_ready() & mode = OUTAGE & quality[sym] = VISIBLE & !rewind_pending & !down.valid
==>
var first: slot_t;
var rewind: slot_t;
var oldest: slot_t;
begin
  first := committed;
  assert isundefined(last_rewind) | first > last_rewind "stretch rewound again with nothing committed since";
  last_rewind := first;
  if first >= OVL then
    rewind := first - OVL;
  else
    rewind := 0;
  end;
  if write_slot + WIN + 1 > DEPTH then
    oldest := write_slot + WIN + 1 - DEPTH;
  else
    oldest := 0;
  end;
  if rewind < trusted then
    rewind := trusted;
  end;
  if rewind < oldest then
    rewind := oldest;
  end;
  if rewind > first then
    lost[epoch] := lost[epoch] + rewind - first;
    committed := rewind;
    trusted := rewind;
    first := rewind;
  end;
  forget_decisions();
  lock_return := sym + 1;
  if rewind < first then
    compare_end := first;
  end;
  for a: ant_t do
    expect[a] := rewind;
  end;
  sym := rewind;
  mode := LOCKED;
  rewind_pending := true;
  rewind_window := true;
  rewind_writes := 0;
  down.valid := true;
  down.kind := REWIND;
  down.slot := rewind;
end;


-- port

rule "port sends a committed symbol"
  fifo_commit > 0
==>
begin
  alias s: fifo[0] do
    assert s.tag != BAD "port sends a symbol from a withdrawn stretch";
    if s.epoch != port_epoch then
      assert s.epoch > port_epoch "port goes back to an older capture";
      port_epoch := s.epoch;
      port_next := 0;
    end;
    assert s.slot >= port_next "port repeats a symbol";
    assert s.slot - port_next <= lost[port_epoch] "port skips a symbol not counted as lost";
    lost[port_epoch] := lost[port_epoch] - (s.slot - port_next);
    port_next := s.slot + 1;
  end;
  for i := 0 to FDEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  fifo_commit := fifo_commit - 1;
  undefine fifo[fifo_count];
end;


-- end of the run

function finished(): boolean;
begin
  return write_slot = last_slot() & !restart_busy & !restarting & !restart_to_back
    & proc = write_slot & sym = write_slot & !down.valid & !draining & !rewind_pending
    & fifo_commit = 0
    & jobs.count = 0 & results.count = 0;
end;

rule "run finished"
  finished()
==>
begin
  assert committed = 0 | port_epoch = epoch "committed symbols of the last capture never sent";
  assert committed = 0 | port_next + lost[epoch] = committed "port stops short of the commit pointer";
end;

invariant "commit pointer never passes the symbol pointer"
  mode = OUTAGE | restarting | in_compare() | committed <= sym;

cover "replay compares with committed decisions"
  in_compare();

cover "held replay commits a blocked symbol"
  exists i: 0..FDEPTH-1 do i < fifo_count & fifo[i].tag = HELD end;

cover "rewind held to the bank counts symbols as lost"
  lost[epoch] > 0;

cover "outage during a replay"
  mode = OUTAGE & !isundefined(last_rewind);

cover "capture restart waits for a rewind"
  RESTARTS = 0 | restart_to_back & rewind_pending;

cover "port sends after a capture restart"
  RESTARTS = 0 | port_epoch = 1;
