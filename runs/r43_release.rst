Run 43: release 1.2, a weak carrier and a start that parts
==========================================================

Run 43 is the layout of the RTL that repairs the first form of release
1.2's changes (commit 8faf7ca, run 42's RTL) in the two cases below, made
from an empty build, and the whole sign-off on its final database.  It is
to be the design of record of release 1.2, which then carries the repairs
of design review H1 to H4 in one layout.

Cause and fix
-------------

H3.  The weight leak ran on every symbol while the LMS ran, so the
combiner output settled short of the decision by about
``2^18 / sum |z(a)|^2`` of its amplitude, and the lock metric's reference
stopped at its floor of 160.  A clean carrier on antenna 2 alone at
22.3 LSB settled at |y| of about 100 with a metric near 30 and never
locked, and two antennas at 18 LSB did not lock either.  The leak now
runs only while the level that the symbol wrote is at least 5632, so a
weak carrier's output settles at about that level (a reference of 176),
and the metric measures the spread of the constellation, not the signal
power.

H4.  The grid followed the mean time of all members.  After a start on
two antennas whose timing loops part from the Gardner detector's unstable
point, the two strobes lie on either side of the grid and belong to
neighbouring transmitted symbols.  When the antenna that held the weight
left the window, the other's earlier symbol took its place, the numbering
moved by one, lock was lost with signal on both antennas, and the
protected replay committed what it formed.  The grid step now sums the
deviations of the members whose weight is at least half the carrier's
largest, with the size ``(|wI| >> 8) + (|wQ| >> 8)`` in ones' complement,
or of every member when none of them leads.  weight_adapt writes the
sizes in the cycle after each weight load and compares them, and the
beamformer registers the evaluated carrier's four lead bits.

Both change the RTL (rtl/weight_adapt.sv, rtl/beamformer.sv,
rtl/cdm_core.sv), the model (model/back.py) and the specification's back
end (Pairing, Slicer, Adaptation), and every expected file of the bench
was written again from the model.

The tests
---------

test=shadow plays three more scenes, each from a chip reset, with no
excused stretch, LOST_A and LOST_B asked to read 0 and lock kept once
shown: weak_one (CTRL 0x004F, carrier A at 22.3 LSB and carrier B at
36 LSB on antenna 2 alone), weak_pair (CTRL 0x009F, both carriers at
18 LSB on antennas 0 and 3) and parting (CTRL 0x003F, carrier B at 30 LSB
on antennas 0 and 1 with path delays of -0.076 and -0.033 symbol, from a
start at which both loops lie near the unstable point).  parting's start
was found by a model search of 160 starts on two antennas at equal gains
on the model of 8faf7ca, in which it was the one that failed.

On the RTL of 8faf7ca, with the new bench and the expected files of that
commit's model, the RTL matched the model in every symbol and the run
failed each new scene (build/bench/shadow.log of that bench):

.. code-block:: text

   BENCH FAIL weak_one: sts_lock 10 at the end of the scene
   BENCH FAIL data carrier 0: transmitted data never found in 6849 symbols
   BENCH FAIL weak_pair: sts_lock 00 at the end of the scene
   BENCH FAIL data carrier 0: transmitted data never found in 6849 symbols
   BENCH FAIL data carrier 1: transmitted data never found in 7722 symbols
   BENCH FAIL parting: carrier 1 lost lock in slot 516
   BENCH FAIL data carrier 1: 4 wrong decisions before the stream was found again near transmitted symbol 518

The first four scenes passed on that RTL.  tests/cases/check_model.py
judges the models of the three scenes against the transmitted symbols:

.. list-table::
   :header-rows: 1

   * - scene, carrier
     - release 1.1 (model of the tag)
     - 8faf7ca
     - present
   * - weak_one, A
     - no lock in the scene
     - no lock in the scene
     - 412 of 412, none wrong
   * - weak_pair, A and B
     - 156 of 156 each, none wrong (lock late)
     - no lock in the scene
     - 348 of 348 and 604 of 604, none wrong
   * - parting, B
     - 506 for 484 transmitted, 67 wrong, 22 extra, lock lost twice
     - 483 of 483, 48 wrong, lock lost once
     - 484 of 484, none wrong

Model runs not kept as scenes (the scripts are not in the tree):

* 160 starts on two antennas at equal gains (30 LSB, the parting delays,
  random phases, timing positions and symbol seeds) and 161 on four: all
  pass on the present model, every decision right and no lock lost in
  writing.
* One antenna at 8 to 40 LSB and pairs of antennas at 8 to 30 LSB,
  1,500 slots each: every carrier that release 1.1's model locks is
  locked, and no decision is wrong.  Carrier A at 10 to 14 LSB on one
  antenna and 12 to 16 LSB on two locks and later loses lock, with every
  decision right; the verification document lists it as a weakness.
* A fast shadow of antenna 0 of both carriers (gains 1.00, 0.71, 0.60 and
  0.67 of 41 LSB) at slots 300, 700 and 1,200, three noise levels and
  three seeds: 3 of 108 carrier runs lose lock, all at slot 300, every
  decision right; the model of 8faf7ca lost lock in 4.
* The level at which the leak stops was taken as 5632 after the same
  sweep with the leak stopping at 6144 lost lock in 6 of the 72 carrier
  runs at slots 300 and 700: a shadowed antenna's weight was not leaked
  away while the output was low, and its return disturbed the
  combination.  With 5376 and with 5632 the same 72 runs lost lock in 3.

Every bench run passes on the present RTL, with the RTL matching the
model in every symbol.

The layout
----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone from
an empty build.  Three starts were stopped before the global route, each
after reading the worst paths, and the RTL was changed:

.. list-table::
   :header-rows: 1

   * - start, commit
     - what the paths showed
     - change
   * - 1, 2ec3b5c
     - the tree stage's repair began at -6.14 ns (970 endpoints) on
       u_beam.lead, the full-width comparison of the weight registers
       across the core into the beamformer's evaluate register
     - 8-bit sizes registered in weight_adapt (e103de3)
   * - 2, e103de3
     - -0.72 ns at placement from the slot counters through
       evaluate_carrier into the size mux
     - both carriers compared in parallel, the carrier's choice last
       (5cafb07)
   * - 3, 5cafb07
     - -1.05 ns after the tree on the weight update in weight_adapt,
       starting at the step counter (1.8 ns of step decode and fanout)
     - the result stage's antenna and kind registered a cycle ahead
       (231275b)
   * - 4, 231275b
     - -1.57 ns at placement on the weight update, on long wires: the
       sizes wired to the beamformer drew carrier B's weight registers
       about 330 um toward it (mean y 1,892 um against 1,564 on run 42),
       away from the unit's multiplier
     - the comparison moved into weight_adapt, four bits leave the unit
       (c8592ff)
   * - 5, c8592ff
     - -0.31 ns at placement (run 42 -0.17 ns) and -0.49 ns after the
       tree (run 42 -0.23 ns), then -2.27 ns at the global route before
       repair and -2.00 ns after it (run 42 -0.78 ns), all on the weight
       update: the rotate phase through the alignment mux (0.71 ns on a
       long wire) and a 19-bit ripple of about 4.8 ns into the saturation
     - the adder takes the aligned product's upper 19 bits with bit 13
       as carry, in two halves with a carry select (dba385a); the sum is
       the same, since the low 14 bits of the old 33-bit sum only carry,
       exactly when bit 13 is set (checked on 200,000 random operands)

   * - 6, dba385a
     - -0.10 ns at placement (run 42 -0.17 ns) and -0.38 ns after the tree
       (run 42 -0.29 ns), then -1.24 ns at the end of the global route
       (run 42 -0.78 ns), again on the weight update: the launching flop
       result_rotate_phase took 0.53 ns more clock than the weight
       register, and the rotate phase's fanout to the alignment mux took
       1.7 ns ahead of the adder (an o21ai of 1.19 ns on its long wire)
     - both alignments summed and the phase selecting the sum after the
       adders (1114bd9); the same sums, checked on 300,000 random
       operands of each kind

The seventh start, at 1114bd9, is run 43:

.. list-table::
   :header-rows: 1

   * - stage
     - run 43
     - run 42
   * - synthesis
     - 92,757 cells (beamformer 13,412, weight_adapt 11,710 and 11,695)
     - 91,226 cells
   * - placement (flow timing, ideal clocks)
     - worst -0.31 ns, -3.03 ns total, on u_timing.op_index to
       u_interp's c2_0 (run 42's worst path there too)
     - -0.17 ns, -0.61 ns total
   * - after the tree's repair
     - -0.46 ns on u_interp's c2_0[15]
     - -0.23 ns on the same endpoint
   * - global route
     - -0.73 ns, -59.5 ns total, on u_timing.op_index[0] to u_interp's
       c2_0[15]; no overflow (Metal2 31.2%, Metal3 28.7% of the
       resources used)
     - -0.78 ns, -58.5 ns total

The weight update is no longer the worst path at any of these stages.
runs/figures/r43_grt.png is the global route's database, drawn by
flow/picture.py.

Where the run stands
--------------------

The detailed route had started when this record was written, and the
ECO rounds, the GDS and the sign-off had not run.  The build keeps each finished stage with its content stamp, so
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone at
the same commits' stage inputs resumes from the last finished stage.
Release 1.2 has no sign-off figures yet, and the README's table gives run
42's for the RTL of commit 9ae7019.
