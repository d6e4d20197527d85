const
  STREAMS: 2;
  QUARTERS: 4;
  BANK: 16;
  REACH: 4;
  WINDOW: 2;
  BANK_SLOTS: 8;
  REACH_SLOTS: 2;
  LAG_MARGIN: 1;
  NSLOT: 12;
  NSAMPLE: 24;
  GAP_MIN: 3;
  GAP_MAX: 5;
  ROUND: 10;
  JOB: 6;
  LANES: 3;
  WAIT_LIMIT: 4;
  DW: 2;
  OVL: 1;
  OUTAGES: 2;
  QUIET_LIMIT: 16;

type
  stream_t: 0..STREAMS-1;
  lane_t: 0..LANES-1;
  sample_t: 0..NSAMPLE;
  slot_t: 0..NSLOT;
  event_t: enum {QUIET, OUTAGE, LOCK};
  mode_t: enum {LOCKED, OUTAGE_SEEN};

  lane_state_t: record
    busy: boolean;
    stream: stream_t;
    slot: slot_t;
    reads_left: 0..WINDOW;
    age: 0..JOB;
    old: boolean;
  end;

var
  -- sample fifo and bank writer
  gap: 0..GAP_MAX;
  next_stream: stream_t;
  arrived: array [stream_t] of sample_t;
  written: array [stream_t] of sample_t;
  pending: array [stream_t] of boolean;
  waited: array [stream_t] of 0..WAIT_LIMIT;
  write_slot: slot_t;

  -- scheduler and lanes
  round: 0..ROUND-1;
  served: array [stream_t] of boolean;
  proc: slot_t;
  issued: array [stream_t] of boolean;
  lane: array [lane_t] of lane_state_t;
  rewind_valid: boolean;
  rewind_slot: slot_t;
  draining: boolean;

  -- back end
  expect: array [stream_t] of slot_t;
  sym: slot_t;
  committed: slot_t;
  mode: mode_t;
  rewind_pending: boolean;
  outages_left: 0..OUTAGES;
  lost: slot_t;
  quiet: 0..QUIET_LIMIT;


function slot_count(): slot_t;
var low: sample_t;
begin
  low := written[0];
  for s: stream_t do
    if written[s] < low then
      low := written[s];
    end;
  end;
  return low / 2;
end;

function first_sample(j: slot_t): sample_t;
begin
  if 2 * j >= REACH then
    return 2 * j - REACH;
  end;
  return 0;
end;

function first_word(j: slot_t): sample_t;
begin
  return first_sample(j) / QUARTERS;
end;

function finished(): boolean;
begin
  return forall s: stream_t do arrived[s] = NSAMPLE & written[s] = NSAMPLE end
    & proc = NSLOT & sym = NSLOT & !rewind_valid & !rewind_pending & !draining
    & forall l: lane_t do !lane[l].busy end;
end;

procedure idle_lane(l: lane_t);
begin
  lane[l].busy := false;
  undefine lane[l].stream;
  undefine lane[l].slot;
  undefine lane[l].reads_left;
  undefine lane[l].age;
  undefine lane[l].old;
end;


startstate
begin
  gap := GAP_MAX;
  next_stream := 0;
  for s: stream_t do
    arrived[s] := 0;
    written[s] := 0;
    pending[s] := false;
    waited[s] := 0;
    served[s] := false;
    issued[s] := false;
    expect[s] := 0;
  end;
  write_slot := 0;
  round := 0;
  proc := 0;
  for l: lane_t do
    idle_lane(l);
  end;
  rewind_valid := false;
  undefine rewind_slot;
  draining := false;
  sym := 0;
  committed := 0;
  mode := LOCKED;
  rewind_pending := false;
  outages_left := OUTAGES;
  lost := 0;
  quiet := 0;
end;


ruleset arrive: boolean; event: event_t do
  rule "cycle"
    !finished()
    & (arrive -> gap >= GAP_MIN & arrived[next_stream] < NSAMPLE)
    & (!arrive -> gap < GAP_MAX | arrived[next_stream] = NSAMPLE)
    & (event = OUTAGE -> mode = LOCKED & outages_left > 0)
    & (event = LOCK -> mode = OUTAGE_SEEN & !rewind_pending)
  ==>
  var reading: array [stream_t] of boolean;
  var word: 0..NSAMPLE;
  var progress: boolean;
  var granted: boolean;
  var rewind: slot_t;
  var oldest: slot_t;
  begin
    progress := false;

    -- window reads win the bank port
    for s: stream_t do
      reading[s] := false;
    end;
    for l: lane_t do
      if lane[l].busy & lane[l].reads_left > 0 then
        alias b: lane[l].stream do
          assert !reading[b] "two window reads on one bank in a cycle";
          reading[b] := true;
          word := first_word(lane[l].slot) + WINDOW - lane[l].reads_left;
          for k := first_sample(lane[l].slot) to 2 * lane[l].slot + 1 do
            if k / QUARTERS = word then
              assert k < written[b] "window read of a sample not yet in the bank";
              assert k + BANK >= written[b] "window read of an overwritten sample";
            end;
          end;
        end;
        lane[l].reads_left := lane[l].reads_left - 1;
      end;
    end;

    -- pending writes take free cycles
    for s: stream_t do
      if pending[s] & !reading[s] then
        written[s] := written[s] + 1;
        pending[s] := false;
        waited[s] := 0;
        progress := true;
      elsif pending[s] then
        assert waited[s] < WAIT_LIMIT "pending write waits longer than two windows";
        waited[s] := waited[s] + 1;
      end;
    end;

    -- lanes hand results to the back end
    for l: lane_t do
      if lane[l].busy then
        lane[l].age := lane[l].age + 1;
        if lane[l].age = JOB then
          alias s: lane[l].stream do
            if !lane[l].old & !rewind_pending then
              assert lane[l].slot = expect[s] "result out of slot order";
              expect[s] := expect[s] + 1;
            end;
            if !lane[l].old & rewind_pending & !rewind_valid then
              error "result of a replayed job before the rewind acknowledge";
            end;
          end;
          idle_lane(l);
          progress := true;
        end;
      end;
    end;

    -- sample fifo to the writer
    if arrive then
      assert !pending[next_stream] "sample for a bank whose pending write has not gone";
      pending[next_stream] := true;
      arrived[next_stream] := arrived[next_stream] + 1;
      next_stream := (next_stream + 1) % STREAMS;
      gap := 1;
      progress := true;
    elsif gap < GAP_MAX then
      gap := gap + 1;
    end;

    -- rewind reaches the scheduler
    if rewind_valid then
      proc := rewind_slot;
      for s: stream_t do
        issued[s] := false;
      end;
      for l: lane_t do
        if lane[l].busy then
          lane[l].old := true;
        end;
      end;
      rewind_valid := false;
      undefine rewind_slot;
      draining := true;
    end;

    -- one grant per cycle, a bank at most once per slot time
    granted := false;
    for s: stream_t do
      if !granted & proc < write_slot & !issued[s] & !served[s]
         & forall l: lane_t do !lane[l].busy | lane[l].stream != s | lane[l].reads_left = 0 end
         & exists l: lane_t do !lane[l].busy end then
        for l: lane_t do
          if !granted & !lane[l].busy then
            lane[l].busy := true;
            lane[l].stream := s;
            lane[l].slot := proc;
            lane[l].reads_left := WINDOW;
            lane[l].age := 0;
            lane[l].old := false;
            granted := true;
          end;
        end;
        served[s] := true;
        issued[s] := true;
        progress := true;
      end;
    end;
    if forall s: stream_t do issued[s] end then
      proc := proc + 1;
      for s: stream_t do
        issued[s] := false;
      end;
    end;

    -- acknowledge once older jobs have left the lanes
    if draining & forall l: lane_t do !lane[l].busy | !lane[l].old end then
      draining := false;
      rewind_pending := false;
    end;

    write_slot := slot_count();

    -- symbols and commit
    if !rewind_pending & forall s: stream_t do expect[s] > sym end then
      sym := sym + 1;
      progress := true;
      if mode = LOCKED then
        while committed + DW < sym do
          committed := committed + 1;
        end;
      end;
    end;

    -- lock detector events
    switch event
    case OUTAGE:
      mode := OUTAGE_SEEN;
      outages_left := outages_left - 1;
    case LOCK:
      if committed >= OVL then
        rewind := committed - OVL;
      else
        rewind := 0;
      end;
      if write_slot + REACH_SLOTS + LAG_MARGIN >= BANK_SLOTS then
        oldest := write_slot + REACH_SLOTS + LAG_MARGIN + 1 - BANK_SLOTS;
      else
        oldest := 0;
      end;
      if rewind < oldest then
        rewind := oldest;
      end;
      if rewind > committed then
        lost := lost + rewind - committed;
        committed := rewind;
      end;
      for s: stream_t do
        expect[s] := rewind;
      end;
      sym := rewind;
      mode := LOCKED;
      rewind_valid := true;
      rewind_slot := rewind;
      rewind_pending := true;
    else
    end;

    -- slot time
    if round = ROUND - 1 then
      round := 0;
      for s: stream_t do
        served[s] := false;
      end;
    else
      round := round + 1;
    end;

    if progress then
      quiet := 0;
    else
      assert quiet < QUIET_LIMIT "no progress: deadlock";
      quiet := quiet + 1;
    end;
  end;
end;

rule "run finished"
  finished()
==>
begin
end;

cover "rewind held to the bank"
  lost > 0;

cover "pending write waits past one window"
  exists s: stream_t do waited[s] > WINDOW end;

cover "replay runs on every lane"
  forall l: lane_t do lane[l].busy end & draining = false & sym + 2 < write_slot;
