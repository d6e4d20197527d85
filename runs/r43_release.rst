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

The make
--------

The build of the first make, which had reached the detailed route, was
lost with its machine, and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` ran again in a clean clone of b5fc1a4 from an
empty build.  Its synthesis (92,757 cells) and global route (-0.73 ns,
-59.5 ns total, no overflow) gave the figures above again.  About 3 h 50 min
to the GDS, synthesis included: 7 min for global placement, 3 for detailed placement, 14 for
the tree stage and its repair, 24 for the global route, 53 for the
detailed route (0 router violations), 62 and 37 for the two ECO rounds
with their extractions, antenna rounds and open-net stages, 17 for the
shift-hold stage and 3 for the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - run 43
     - run 42
   * - first ECO round (sign-off parasitics)
     - repair from -1.243 ns against the round's 0.3 ns setup margin
       (-0.94 ns of slack) on u_timing's time_b_value to +0.149 ns
       against it; 382 hold buffers
     - -0.53 ns at the round's input; 429 hold buffers
   * - second ECO round
     - from -0.608 ns against the margin (about -0.31 ns of slack) to
       -0.071 ns against it (about +0.23 ns) on u_adapt_b's weight_i[7];
       131 hold buffers
     - 135 hold buffers
   * - shift-hold stage
     - 1 hold buffer (above 0.04 ns, to 0.08 ns in shift mode at the
       fast corner)
     - 3
   * - final database (make targets)
     - insertion delay 3.31 ns, skew **0.75 ns** (target 0.7 ns),
       utilization 52.6%, 96.5% of 14,551 flops behind two gate levels
     - 3.25 ns, 0.68 ns, 52.1%, 96.6% of 14,469
   * - cells in the layout
     - 129,566 (91,383 logic)
     - 126,623 (89,956 logic)
   * - settle time (make targets)
     - test_scan_en 33.96 ns at 20,069 pins (42.5 ns with a quarter
       added), test_mode 5.25 ns at 3,140 pins (6.6 ns), against 80 ns
     - 33.61 ns (42.0), 5.63 ns (7.0)

The layout picture of the final database is runs/figures/r43_final.png.

The first sign-off
------------------

The make's sign-off command, at b5fc1a4, passed every check up to the
mutants (the slack check 60 of 60, the electrical check 28 of 28, IR,
power and routing) and failed the clocks check at one register clock
pin in every mode:

.. code-block:: text

   FAIL  clocks       27 of 30 items passed, 1250 s
           fail slew/func/typ_1p20V_25C: 209.43 ps (at most 150), u_core.u_tap.u_chip_reset_sync.release_stage2$_DFF_PN0_/CLK; 1 of 14559 pins over

The flop, the second stage of the JTAG reset synchronizer, stood at the
core's top row (y = 2,419 um), 560 um from its leaf buffer
clkbuf_2_2__f_jtag_tck_p2c_regs (a buf_8 at y = 1,856 um), with 0.235 pF
of wire on the leaf net; the other six flops of that net stood within
100 um of the buffer.  Its first stage, on another leaf net, stood beside
it at 146 ps.  The ECO rounds and the shift-hold stage judged no clock
pin's slew.  The make was stopped there, with the gate simulation, DRC
and LVS not finished.

The shift-hold stage now finds every register clock pin over 97% of the
150 ps limit at the typical corner, on the sign-off's parasitics of the
last round, and puts a buf_4 of its own beside it (commit 11ab258,
flow/eco_shift_hold.tcl).  On run 43 that is the synchronizer's two
flops (210 and 146 ps, 27 and 26 ps after the insertion on estimated
wires).  A trial at 90% of the limit also took eight core-clock datapath
registers (118 to 144 ps), whose clock would have been about 60 ps later
with only shift mode's hold repaired in that stage, so the goal stays
near the limit.  The jtag_tck period is 50 ns, and the synchronizer's
hold from its first stage to its second read +0.284 ns at the fast
corner on the trial database.

The sign-off
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in a clean clone
of 11ab258, whose build was a copy of the first make's (the stamps are
content hashes, and the shift-hold stage's script was the only input
that changed).  make made the shift-hold stage, its antenna round,
open-net stage and finish, and the GDS again, then the sign-off command,
the project's scripts, the view check and the targets.
The sign-off command gives SIGNOFF PASS and writes 17 figures to
runs/signoff.csv:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 519 s
   PASS  electrical   28 of 28 items passed, 882 s
   PASS  slack        60 of 60 items passed, 897 s
   PASS  clocks       30 of 30 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 2032 s
   PASS  gatesim      24 of 24 items passed, 2095 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  lvs          25 of 25 items passed, 3630 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 43 (release 1.2)
     - run 41 (release 1.1)
   * - setup, slow corner (func and mbist)
     - +0.022 ns, u_adapt_b.result_antenna[1] to
       g_weight[3].weight_i[7], the weight update through the 19-bit
       carry-select adder (the next two paths +0.071 and +0.085 ns, the
       same launch into two other weights)
     - +0.393 ns
   * - hold, fast corner
     - +0.109 ns (shift), +0.111 ns (func and mbist)
     - +0.077 ns (shift), +0.088 ns (func and mbist)
   * - worst clock-pin slew (typical corner)
     - 138 ps, u_timing.g_stream[5].history_reg[17]
     - 131 ps
   * - the sign-off's power figure (test=workload)
     - 100.47 mW (52.39 mW of it clock)
     - 103.19 mW
   * - IR drop (VDD, VSS)
     - 0.67%, 0.54%
     - 0.69%
   * - lines, branches
     - 98.84%, 96.87%
     - 98.9%, 96.7%
   * - mutants caught (all, control)
     - 90%, 90% (5 survivors, lose_here in the beamformer among them)
     - 90%, 95%
   * - bench time, all runs
     - 76 s (the command's guidance is 40 s)
     - 51 s
   * - synthesized cells (the sign-off's count)
     - 92,805
     - 88,996
   * - LVS
     - 410,183 instances, 129,173 nets and 50 ports compared
     - pass

The release run, ``signoff run signoff/cdm_chip.toml --release`` in a
clean clone of 8649181 (the record's commit) on the same build, with its
own output folder and beside the project's scripts, gives SIGNOFF PASS
with 30 checks passed, the record among them (19 of 19 items, compared
with runs/signoff.csv), in 3,964 s to the LVS:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 3964 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 33 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cdm_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

The worst setup path is the one that the fourth to seventh starts
restructured.  Its margin is small: 0.022 ns against the specification's
0.3 ns of setup uncertainty, which the sign-off subtracts first.

The skew
--------

flow/targets.tcl on the final database (``make targets
TARGET_STAGE=final``, extracted wires with the sign-off's capacitance
scale, slow corner) misses the core clock skew target:

.. code-block:: text

   insertion_delay        pass  3.31 ns                      target 3.5 ns
   skew                   FAIL  0.75 ns                      target 0.7 ns

The earliest core-clock register is u_fifo_bist.log_entry[21] at
2.56 ns and the latest u_adapt_b.product_q[16] at 3.31 ns (rise; 3.05
and 3.82 ns, 0.77 ns, on falling edges).  Of the core-clock registers, 11
stand above 3.26 ns, all products of u_adapt_b, and the median is about
3.19 ns.  The ECO rounds balance the tree on their own extraction against
the 99th percentile of the units: round 1 took the units from 2.820 to
3.634 ns down to 2.989 to 3.277 ns with 2,047 delay cells, and nothing
after that round judges the skew.  Run 42 read 0.68 ns on the same
flow.  The latest register's clock passes u_adapt_b.clk_copyroot6_drive
(a buf_8 into 0.313 pF, 0.237 ns of slew), the cluster buffer
clk_copyroot6_cluster0 (a buf_16, 0.416 ns) and a delay cell of the first
round's balance (clk_10_eco_balance_1_1059265, a buf_2 of 0.245 ns) above
its leaf gate u_mult.u_cg_sum.u_cell_copy12; the second round's balance
left its units at 2.984 to 3.733 ns on its own extraction and took out 17
delay cells above late units, not that one.  The miss needs a clock ECO on the routed database (the late
products' cluster first), then the sign-off and the scripts again, and
release 1.2 is not tagged until then.

The project's scripts on the final database
-------------------------------------------

From the scripts' log of the same make, on the same final database, as
far as it had run when this record was written:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset-x
     - pass: 17 outputs known
   * - scan-shift
     - pass: 8 chains of 1,806 to 1,808 flops, one lockup latch each
   * - scan-capture
     - pass: 14,447 flops agree with the reference, 11 masked, 0 in error
   * - views
     - written
   * - power-shares
     - pass: idle 10.0% and partial load 42.3% of full load (cells and
       SRAMs: 9.051, 38.068 and 90.071 mW; the clock tree 6.956 mW idle
       and 27.654 mW at partial load; the pad ring left out of both)
   * - gate-bist test=bist_faults
     - pass (798 s)
   * - gate-bist test=bist
     - pass (4,151 s)
   * - clock-power
     - written: the clock group (12,047 cells) takes 53.98 mW at full
       load, 27.65 mW at partial load and 6.96 mW idle, its wire 22.4%,
       21.6% and 24.3% of that
   * - view check, make targets as make signoff's last step
     - still running, or not yet started, when this record was written;
       the targets' figures above come from ``make targets
       TARGET_STAGE=final`` run on the same final database beside the
       scripts

What failed or went unchecked
-----------------------------

* The first sign-off failed the clocks check at one pin (above); the
  second ran every check and passed.
* make signoff fails at its last step: the skew target (above).
* The worst setup slack is +0.022 ns, on the weight update.
* The view check fails as on release 1.1: the sign-off times the SPI
  input bound also to each input's own bond pad, which the views' netlist
  does not hold.  This job changes no constraint.
* The beamformer's lose action is reached by no run, and its mutant
  survives (verification document, Coverage and mutants).
* The bench takes 76 s in the sign-off, against the command's guidance
  of 40 s.
* A trial of .ci/run on a clean clone of 11ab258 with an empty HOME was
  stopped in its third step, make check-flow, since the final-netlist
  simulations, the power run and the release run beside it left the
  machine short of memory; its first two steps had passed (the
  multiplier's testbench in 5 s, and the function sign-off with the
  flow through placement in 1,148 s, mutants included).  The three
  remaining steps then ran in the same clone with the same empty HOME
  and passed: make check-flow in 121 s, make early in 100 s and make
  check-floorplan in 13 s (14,458 of 14,458 scan flops on a chain).  The
  trial is therefore not one uninterrupted run of .ci/run.
