Model check of the bank, replay and commit rules
------------------------------------------------

The history banks, the processing and commit pointers and the symbol FIFO
together decide which samples a filter job reads and which soft symbols
leave the sym_* port.  Two Murphi models check these rules at the smallest
size at which requests collide.  model/murphi/replay_messages.m models the
messages between the units, and model/murphi/bank_pipeline.m models the
bank arbiter and the pointer pipeline cycle by cycle.  Both are explicit
state models, checked exhaustively by rumur.

Running the models
~~~~~~~~~~~~~~~~~~

``make -f model/model.mk model`` generates each verifier with rumur
(``--deadlock-detection stuck --threads 4``), compiles it with
``gcc -O2 -mcx16`` and runs it in build/model.  A run fails on any
assertion, invariant, deadlock or cover property that is never reached,
and on a run longer than five minutes.  The target installs nothing.  When
rumur is missing it stops with a message, and ``make -f model/model.mk
model-tools`` installs the Debian package with ``apt-get install -y
rumur``.

The message model runs twice: at its own sizes (replay_messages) and with
a capture restart on a smaller bank (replay_restart, made by the makefile
from the same file with four constants changed).

.. list-table:: Results of ``make -f model/model.mk model`` (rumur 2025.02.02, four threads)
   :header-rows: 1

   * - run
     - states
     - time
     - verdict
   * - replay_messages
     - 29,633,619
     - 80 s
     - no error, every cover reached
   * - replay_restart
     - 20,312,441
     - 52 s
     - no error, every cover reached
   * - bank_pipeline
     - 1,882,919
     - 7 s
     - no error, every cover reached

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - message model
     - pipeline model
   * - bank depth
     - 1024 slots
     - 8 slots (7 with restart)
     - 8 slots, 4 words of 4 samples
   * - filter window
     - samples ``2j - 32`` to ``2j + 1``, 9 words
     - slots ``j - 1`` and ``j``
     - samples ``2j - 4`` to ``2j + 1``, 2 words
   * - detection window
     - 32 symbols
     - 2 symbols (1 with restart)
     - 2 symbols
   * - replay start before the first uncommitted symbol
     - 32 symbols
     - 1 symbol
     - 1 symbol
   * - antennas, carriers
     - 4, 2
     - 2, 1
     - 2, 1
   * - symbol FIFO
     - 256 entries
     - 3 entries
     - not modeled
   * - jobs and results in flight
     - LANES lanes and the collector
     - 2 jobs and 2 results, in order
     - 3 lanes
   * - slot time (a bank serves one job per slot)
     - 51.3 cycles
     - not timed
     - 10 cycles
   * - writer slot period
     - 70 cycles
     - not timed
     - 12 to 20 cycles
   * - sample spacing of one stream
     - 35 cycles
     - not timed
     - 6 to 10 cycles
   * - window reads, lane time of a job
     - 9 words, 34 cycles
     - one step
     - 2 words in 2 cycles, 6 cycles
   * - run length
     - unbounded
     - 9 slots (8, then 2 after the restart)
     - 12 slots (24 samples a stream)
   * - outages
     - any
     - any slot may be blocked (none after the restart)
     - up to 2, at any cycle

Each slot gives exactly one symbol in both models.

Message model
~~~~~~~~~~~~~

Every unit is a state machine, and every message is a queue entry or a
one-place mailbox.  A message that its receiver does not expect in its
present state fails an assertion.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - rule
   * - slot written, with its quality (visible or blocked)
     - bank writer, bank
     - writer writes a slot
   * - job (antenna, slot)
     - scheduler, lane
     - scheduler issues a job
   * - window read
     - lane, bank
     - lane reads its window
   * - result (antenna, slot)
     - collector, back end
     - back end takes a result
   * - outage and lock reports
     - lock detector, replay control
     - lock detector reports an outage, lock detector reports lock
   * - rewind (slot), restart
     - back end, front end (one ordered channel)
     - front end takes a message
   * - rewind acknowledge
     - front end, back end
     - front end acknowledges the rewind
   * - tentative write, commit, rollback
     - replay control, symbol FIFO
     - beamformer combines a locked symbol, lock detector reports an outage
   * - FIFO read
     - symbol FIFO, port
     - port sends a committed symbol
   * - capture restart request and end
     - control, back end and writer
     - capture restart requested, capture restart ends

A symbol formed from a blocked slot is bad unless the replay is protected
(second review, case 3).  The lock detector may report the outage at any
point after the first bad symbol, but no later than the symbol that would
commit it.  Lock may return on any visible symbol formed during an outage.
Every field that no rule will read again (queue entries, the rewind
message, the slot quality of overwritten slots, decisions that no replay
can compare with) is undefined, which keeps the state count down.

The model is untimed, so two rate assumptions stand in for the slot time:
the writer writes a slot only after processing has moved on since the
previous slot (or has caught up) and after every job issued before that
slot has read its window, and the writer writes at most one slot between a
rewind decision and the end of the first replayed window reads.  The
pipeline model checks the second assumption at its own timing.

.. list-table:: Checks
   :header-rows: 1

   * - class
     - assertion
   * - ownership
     - window read of an overwritten slot, of a slot not yet written, of a
       history emptied by a capture restart
   * - data
     - result from before a capture restart taken as current; port sends a
       symbol from a withdrawn stretch; replay compared with a decision not
       made in lock, or with a symbol that has no committed decision
   * - order
     - port repeats a symbol; port skips a symbol not counted as lost; port
       goes back to an older capture; port stops short of the commit
       pointer; commit pointer and FIFO disagree
   * - protocol
     - rewind acknowledge that no rewind asked for; rewind while the
       previous one drains; restart message outside a capture restart;
       stretch rewound again with nothing committed since
   * - deadlock
     - a state with no enabled rule that is not the end of the run

Pipeline model
~~~~~~~~~~~~~~

One rule advances every unit by one cycle.  The sample FIFO delivers the
two streams' samples alternately, 3 to 5 cycles apart, chosen freely in
every cycle, and the lock detector may declare an outage or the return of
lock in any cycle.  The tables and rules are those of the plan:

* A window read wins over a write.  Each bank has one pending sample,
  which is written in the next cycle without a read.
* A bank serves at most one job per slot time (the ``served`` flags,
  cleared every 10 cycles) and one window at a time.  At most one job is
  dispatched per cycle, to the lowest free lane.
* write_slot is a register that counts slots whose samples are all in the
  banks.  A job for slot ``j`` is dispatched only while ``write_slot > j``.
* A rewind is a register from the back end, taken by the scheduler in the
  next cycle.  It is acknowledged when no lane holds a job dispatched
  before it, and the back end drops results until then.
* The commit pointer trails the symbol count by the detection window while
  locked and stops during an outage.  When lock returns, the replay starts
  one symbol before the commit pointer, moved forward to the oldest slot
  for which ``write_slot - start + 2 + 1 < 8`` (the lag rule with one slot
  of margin, see below).  Symbols skipped by that move are counted as
  lost.

Every window read checks that each sample it needs is in the bank and not
yet overwritten.  A pending write that waits past two windows, a sample
that arrives while its bank's pending write has not gone, two window
reads on one bank in a cycle, a result out of slot order, a replayed
result before the acknowledge, and 16 cycles without any progress are
errors.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The second carrier, the port's alternation between carriers, and
  antennas 2 and 3.  The rules are per carrier, and the carriers share
  only the lanes and the port.
* The NCO's zero or two symbols in a slot.  Both models map one slot to
  one symbol, so the symbol count and the slot count move together.
* Antenna pairing by time in the bank (second review, case 1).  Pairing
  chooses which filter results form a symbol inside the back end.  It
  moves no pointer and reads no bank word outside the windows that the
  processing pointer already requests, so it cannot change what the
  models check.
* Signal values, weights and the quarter turn itself.  A symbol carries
  only its slot, its capture and whether it is bad, protected or good.
  The comparison of case 2 is checked for which decisions it uses, not
  for the quarter it finds.
* Acquisition after a carrier enable (the carrier starts locked), carrier
  disable, stream_enable, BIST holds, symbol FIFO overflow and the sample
  FIFO crossing.
* The wrap of 16-bit slot numbers.  Runs are short and numbers start at 0.
* The checkpoint scheme of the back end and the spread read order of the
  front end (see Relation to the unit specifications).
* Timing in the message model, which rests on the two rate assumptions
  above.

Findings
~~~~~~~~

Each counterexample below was found by the models, either while they were
written or by running them with one rule of the plan put back.  The steps
use the model's sizes.

M1, commit age against detector latency.  With symbols committed once
``committed + DW <= sym``:

#. slot 0 is blocked and slot 1 visible;
#. symbol 0 is formed (bad) and written tentatively;
#. symbol 1 is formed, which makes symbol 0 two symbols old, and it is
   committed before the detector has reported;
#. the port sends symbol 0.

Decision: a symbol is committed when the detection window's count of later
symbols (32) has been formed, and the lock detector must report an
outage before the 32nd symbol after the first symbol that it withdraws is
formed.

M2, lag tested at the first uncommitted symbol.  With the lag rule
applied to the first uncommitted symbol while the replay starts one symbol
earlier (case 2):

#. six slots are written, slot 2 is blocked, symbols 0 to 2 are formed and
   symbol 0 is committed;
#. the outage is reported at symbol 2, with the commit pointer at 1;
#. lock returns with write_slot 6, the lag test passes for slot 1
   (6 - 1 + 2 < 8), and the replay starts at slot 0;
#. the writer writes slots 6 to 8 while the first replayed jobs run;
#. the job for slot 1 reads slot 0, which slot 8 has overwritten.

Decision: the lag test uses the slot where the replay starts, including
the comparison stretch (with checkpoints, the checkpoint's slot).

M3, lag margin.  The pipeline model with the plan's rule
(``write_slot - start + window < depth`` and no margin):

#. stream 0 has 16 samples in its bank and stream 1 has 15, so write_slot
   is 7;
#. lock returns, the test passes for start slot 2 (7 - 2 + 2 < 8);
#. the rewind is taken, but both banks were served in this slot time, so
   the first replayed job is dispatched at the start of the next one;
#. stream 0's sample 16 is written before that job reads word 0;
#. the job reads sample 0, which sample 16 has overwritten.

Decision: the lag bound leaves room for every sample that the writer can
write between the test and the last read of the first replayed window.
That is one slot more than write_slot (a stream can run ahead of
write_slot by up to one slot) plus the slots written during the rewind
latency.  The model passes with one slot of margin at its timing.

M4, comparison with decisions not committed in lock.  Without a limit on
which decisions the replay compares with:

#. slot 0 is blocked, the outage is reported, lock returns on symbol 1;
#. the replay from slot 0 is protected, so symbols 0 and 1 are committed
   as they are formed although symbol 0 is bad;
#. slot 2 is blocked, the outage is reported, lock returns;
#. the replay starts at symbol 1 and compares it, a decision made with
   held weights on a blocked stretch.

The same happens after symbols were counted as lost: the replay then
compares with symbols that never had a decision.  Decision: the quarter
comparison uses only decisions that were committed while locked and not
protected, after the last point where writing started again (a loss or a
capture restart).  The replay start is moved forward to that point.

M5, a blocked stretch replayed again (case 3).  Without protection of the
replay up to the point where lock returned:

#. slot 0 is blocked, the outage is reported, lock returns at symbol 1;
#. the replay reforms symbol 0, which is bad again;
#. the outage is reported again and lock returns again, with the commit
   pointer where it was at the first rewind.

Decision: until the replay passes the point where lock returned, the
outage test is off and symbols are committed as they are formed, so that
every rewind starts after everything that earlier replays committed.

M6, replay from the marked outage start (design review R2).  Without a
replay overlap and with the replay started at the first bad symbol:

#. symbol 0 is written tentatively and symbol 1 is bad;
#. the outage is reported and the FIFO returns to the commit pointer, at
   symbol 0;
#. the replay starts at symbol 1, where the outage was marked;
#. symbol 1 is written where symbol 0 belongs, so symbol 0 is never sent
   and the commit pointer disagrees with the FIFO.

Decision: the replay starts at the first uncommitted symbol (or before
it), never at the marked outage start.

M7, history emptied before the ends have stopped.  With write_slot and
the write address reset when the restart is requested:

#. a job for slot 1 of the old capture is in a lane;
#. the restart resets the writer, and new slot 0 is written;
#. the job reads its window from the new capture.

Decision: the writer takes no sample while the restart runs, and the new
capture starts only after the front end has dropped every job and result
of the old one.

M8, results that cross a restart.  With the front end clearing its jobs
but not its collector at the restart, a result of slot 0 of the old
capture reaches the back end after the restart and is taken as slot 0 of
the new one.  Decision: no result crosses a restart.

M9, a restart that crosses a rewind.  With the back end taking the restart
while its rewind is not yet acknowledged:

#. lock returns and the back end sends a rewind to slot 0;
#. a capture restart is requested and the back end resets, which clears
   its rewind;
#. the front end acknowledges the rewind, which the back end no longer
   expects.

Decision: the restart clears the rewind handshake on both sides in the
same cycle, and the front end takes no rewind while restart_busy is high.

M10, stale results after a rewind.  With the rewind acknowledged at once
and results dropped only by slot number:

#. results of antenna 1 for slots 4, 5 and 6 are in flight when a rewind
   to slot 4 is taken;
#. the back end expects slot 4 on both antennas and takes the stale
   results of antenna 1, which run two slots ahead of antenna 0;
#. the back end's result buffer is full, the result at the head of the
   single mf stream waits, and antenna 0's result for slot 4 is behind it:
   deadlock.

Decision: a result of a job dispatched before a rewind must never be taken
as current.  Either the acknowledge comes after the last such result has
left (the rule in both models), or every rewind moves the pointer back by
more slots than one stream can have jobs in flight.

P1, pending write wait.  With the plan's bound of one window:

#. a job on bank 0 is dispatched in the last cycle of a slot time;
#. an outage and a return of lock rewind the carrier, and a job on bank 0
   is dispatched as soon as the first window ends, in the next slot time;
#. a sample of stream 0 arrives during the first window and waits through
   both windows.

Decision: with one job per bank per slot time, a pending write waits at
most two windows (20 cycles), which is less than the 34-cycle spacing of a
stream's samples, so one pending sample per bank suffices.

P2, write_slot counted on samples taken.  With write_slot counting
samples taken from the FIFO rather than samples in the banks:

#. a replay job reads bank 1 while stream 1's sample 3 is pending;
#. write_slot becomes 2 and the job for slot 1 is dispatched;
#. it reads word 0 of bank 1 before sample 3 is written.

Decision: write_slot counts samples that are in the banks.

Two further rules come from working out the sizes.  A window of 34
samples starting at an even index always covers nine words, never ten.  The
plan's "one job per slot" means one job per slot time of the scheduler
(272 / LANES + 6 cycles), not per slot of the writer, since a replay could
otherwise never gain on the writer.

Rules for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - from
   * - A symbol is committed when 32 later symbols have been formed.  The
       lock detector reports an outage before the 32nd symbol after the
       first symbol that it withdraws is formed.
     - M1
   * - The lag test is made on the slot where the replay starts, and its
       bound leaves room for the samples written between the test and the
       last read of the first replayed window (one slot ahead of
       write_slot plus the slots written during the rewind latency).
     - M2, M3
   * - The quarter comparison uses only decisions committed while locked
       and not protected, after the last loss or capture restart.
     - M4
   * - Until the replay passes the point where lock returned, the outage
       test is off and symbols are committed as they are formed.
     - M5
   * - The replay starts at or before the first uncommitted symbol.
     - M6
   * - During a capture restart the writer takes no sample, every job and
       result of the old capture is dropped, no result crosses the
       restart, and the rewind handshake is cleared on both sides.
     - M7, M8, M9
   * - No result of a job dispatched before a rewind is taken as current.
     - M10
   * - With one job per bank per slot time a pending write waits at most
       two windows.
     - P1
   * - write_slot counts samples that are in the banks.
     - P2

Relation to the unit specifications
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models were written from the plan, since the back-end and front-end
sections of the specification did not exist yet.  Both now differ from
the plan where noted below, and those parts are not model-checked.

* The back end restores checkpoints taken every 64 slots and rewinds to
  the newest valid checkpoint at or before the commit point.  Its lag test
  is made on the checkpoint's slot, ``write_slot - (g - 1) <= 1000``, which
  meets M2 and leaves 8 slots of margin for M3.  It drains the carrier's
  pipeline before a rewind and protects the replay up to the lock-return
  slot (M5, M10).  When the lag is too large it does not replay at all and
  counts every withdrawn symbol as lost, unlike the plan's move to the
  oldest intact slot, which the models check.
* The back end compares a replayed decision only with decisions at or
  after its reference point, which is set where writing starts and where
  a protected replay ends, so protected symbols are skipped as M4
  requires.  It freezes the carrier loop's integrator during an outage, so
  that a protected replay holds the weights at the frequency found in
  lock.  Neither rule is in the models.
* The front end spreads a job's nine reads over 28 cycles, never reads a
  bank in more than two cycles in a row, and keeps one window per bank at
  a time without the one-job-per-slot rule.  Its pending wait is two
  cycles, which P1 does not cover.  It counts write_slot on samples in the
  banks (P2) and keeps every job within ``write_slot - j <= 1006`` (M3).
* The front end drops results of jobs dispatched before a restart and
  holds rewind_ack low during a restart (M8, M9).  The back end clears
  rewind_valid in the first cycle of the restart and makes no rewind for a
  start or restore sequence that the restart crossed (M9).

Bench cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - finding
     - bench case
   * - M1
     - an outage whose lock metric rises as slowly as the outage threshold
       allows, at several offsets from the commit point; no symbol formed
       in the outage reaches the port
   * - M2, M3
     - rewinds with the lag at the bound and one slot beyond it, with
       asynchronous sample timing; results compared bit for bit with the
       model, lost counts checked
   * - M4
     - a fully blocked stretch replayed with protection, followed by a
       second outage within 32 symbols of its end; the quarter turn
       compared with the model
   * - M5
     - a fully blocked stretch of 100 symbols; replay_active rises once and
       every symbol leaves the port once
   * - M6
     - outages whose marked start falls before, at and after the commit
       pointer (design review R2); the port checked for gaps and duplicates
   * - M7, M8, M9
     - capture restarts with jobs in the lanes, with a result waiting on
       mf_valid, and in the cycle of a rewind request; no symbol from the
       old capture after its committed ones, no second rewind
   * - M10
     - a rewind while results of the old pointer are in flight on every
       antenna; no stall of mf_ready and no result taken twice
   * - P1
     - the history_bank assertion on the pending wait, in every bench run
   * - P2
     - a job dispatched in the cycle after write_slot increments while a
       bank's write is held by a read; results compared with the model

Open items
~~~~~~~~~~

* The checkpoint scheme, the lag bound of 1000 and the spread read order
  are not model-checked.  A model of the checkpoint grid (valid flags,
  restore point at or before the commit point, loss without replay) is
  the next step.
* The lock detector's worst-case latency against the 32-symbol window (M1)
  is a property of its filter and thresholds and is shown by no model.
* Both models are small.  The pipeline model did not fail when the
  one-job-per-slot rule or the drain before the acknowledge was removed:
  with 3 lanes and 2 streams a bank never gets two windows in a row
  without it, and the model's back end has no finite result buffer.
* The message model's timing rests on its two rate assumptions.
