Run 44: release 1.2, weak carriers held in lock and a shadow soon after lock
============================================================================

Run 44 is the layout of the RTL that repairs run 43's design (commit
c0a40f4) in the cases below (design review H5 to H8), made from an empty
build, with the SPI input bound ending on its synchronizers and a clock
trim stage after the shift-hold stage.  It is to be the design of record
of release 1.2.

Cause and fix
-------------

H5.  The Gardner error is the product of two interpolants, so the timing
loop's gains fell with the square of the signal level.  At 10 to 20 LSB
per antenna an integrator wound up during acquisition took over a
thousand symbols to return, the strobes stayed off the symbol peak, and a
clean carrier lost lock with its signal present.  Each stream now keeps
``amp``, an average of its strobes' size (the larger part plus half the
smaller), saved with the checkpoints, and both loop shifts are lowered by
one for each of the levels 512, 362, 256 and 181 that ``amp`` lies below.

H6.  The leak stopped for every antenna while the combiner's level was
below 5632.  A fast shadow of the antenna that held the weight took the
level there, so that antenna kept its weight and its lead in the grid,
and its return took the carrier out of lock.  Each carrier now keeps a
four-symbol strength per antenna, and an antenna below a quarter of the
strongest leaks four times as fast at any level.

H7.  A protected replay committed every symbol that it formed.  After a
loss with the signal present it formed the same off-peak strobes again
and sent wrong decisions and a symbol twice, with LOST at 0.  replay_ctrl
now keeps each antenna's strength with the checkpoints, and a loss is
replayed only when some antenna fell below an eighth of its strength at
the restore point; otherwise the withdrawn symbols are counted as lost.

H8.  Soon after lock the weight lies mostly on the antenna that a start
gives it, and a fast shadow of that antenna took the combiner's output
below the lock reference's floor of 160.  While some enabled antenna is
weak the level's floor is now 3072, a reference of 96, so the reference
follows the output down while the LMS grows the other weights.  A floor
of 2048 was tried first on the model and held a carrier in lock on noise
alone (93 wrong decisions in one of 48 sweep runs), since the metric of
a blocked carrier then lies at the outage threshold.

The changes are in rtl/gardner_timing.sv, rtl/weight_adapt.sv,
rtl/replay_ctrl.sv and rtl/cdm_core.sv, in model/back.py and in the
specification's back end, and every expected file of the bench was
written again from the model.

The tests
---------

test=held plays nine scenes of clean carriers from a chip reset each,
held 2,000 slots after the later lock of run 43's design, with every
decision compared with the transmitted symbols, no excused stretch, lock
kept and LOST_A and LOST_B read as 0 (doc/verification.rst, Clean
carriers held after lock).  On the RTL of commit c0a40f4, with the
expected files of that commit's model, the RTL matched the model in every
symbol and the run failed every scene: lock lost with the signal present,
29 to 992 wrong decisions with LOST at 0, a symbol sent twice in three
scenes, or over a thousand symbols of a clean carrier counted lost.  On
the present RTL every bench run passes (``make -f tb/bench.mk bench`` at
commit e678735, 251 s on a loaded machine).  The idle scene moved into
test=spi, since the bench has room for twelve runs.

The function sign-off on the RTL of commit 596d60f (``signoff run
signoff/cdm_chip.toml --only lock,design,bench,coverage,mutants -j 3``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 1824 s
           note: the runs took 136 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1859 s
   PASS  mutants      2 of 2 items passed, 3106 s

Its one new survivor, bit 3 of carrier B's strongest strength inverted in
the weak comparison, is killed by test=held's four_14 scene, whose
carrier B has one antenna at about a quarter of the others.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - unit
     - run 43 (cells, flops)
     - run 44 (cells, flops)
   * - gardner_timing
     - 14,421, 3,730
     - 15,544, 3,988
   * - weight_adapt (each)
     - 11,695 and 11,710, 690
     - 13,330 and 13,377, 772
   * - replay_ctrl
     - 5,701, 648
     - 6,566, 814
   * - total
     - 92,757, 14,551
     - 98,441, 15,139

Both columns are make synth's units table (build/synth/units.txt), of
commits c0a40f4 and e678735.

The layout
----------

The first make of run 44 (eight threads, from an empty build) had reached
the shift-hold stage when its machine and build were lost.  The layout
was then made again from an empty build: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit 501198c, which was
stopped as it reached the sign-off command, and the same make in a clean
clone of commit 44defcd on the same build from there on.  The two commits
differ in the make target's order of the sign-off command and the
scripts and in documents, so that every stage up to the GDS was taken as
the first make built it (the stamps are content hashes).  Synthesis,
placement, the global route, the detailed route and the first ECO round
gave the same figures as the lost make.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to placement
     - about 17 min
     - 98,441 cells, 49% utilization, worst setup -0.15 ns (estimated
       wires)
   * - clock tree, repair, shift hold
     - 542 s, 333 s, 75 s
     - 53% utilization, worst setup -0.12 ns after the repair
   * - global route
     - 1,237 s
     - 0 overflow, worst setup -0.80 ns (run 43: -0.73 ns)
   * - detailed route
     - 3,791 s
     - 0 violations after the antenna rounds
   * - first ECO round
     - 440 s extraction, 1,728 s, 1,762 s antenna rounds, 790 s open-net
       stage (one H-tree net routed again)
     - clock units balanced to 2.917 to 3.247 ns (1,987 delay cells);
       setup repaired to -0.102 ns against the round's 0.3 ns margin on
       u_adapt_b's weight_q; 246 hold buffers
   * - second ECO round
     - 487 s, 1,065 s, 849 s, 827 s
     - units 2.912 to 3.206 ns; setup -0.205 ns against the margin;
       104 hold buffers
   * - shift-hold stage
     - 477 s extraction, 745 s, 167 s, 57 s
     - 0 SRAM inputs and 0 register clock pins to mend; 3 hold buffers
   * - clock trim
     - 786 s, 187 s, 71 s
     - 2 delay cells taken out and 3 buffers upsized; rising edge 2.552
       to 3.189 ns (0.637 ns), falling edge 2.976 to 3.659 ns (0.683 ns)
       on the stage's estimate of the new nets
   * - finish and GDS
     - 13 s, 224 s
     - 415,576 cells in the GDS

The stage's check on its own extraction (build/pnr/reports/
clock_trim_check.txt) reads, in func and mbist, setup -0.305 ns at the
slow corner, hold +0.090 ns at the fast corner, 3.19 ns of insertion,
0.64 ns of skew on rising edges and 0.68 ns on falling edges, and a worst
clock-pin slew of 135.8 ps.  The flow's extraction reads setup worse
than the sign-off's (run 43: -0.23 ns there against +0.022 ns at
sign-off).

The clock trim
--------------

On run 43's final database make targets read 0.75 ns of skew on the
rising edge and 0.77 ns on the falling edge.  The remake of run 43's
layout read the same at its shift-hold stage (rising 2.561 to 3.315 ns,
falling 3.051 to 3.818 ns at the slow corner).  The three latest
registers, u_adapt_b's product_i[14], product_q[15] and product_q[16],
hang on one leaf gate behind a buf_2 that the first ECO round's balance
put there (0.245 ns), and the next latest lies 0.057 ns earlier.  The
earliest are six BIST log registers of u_fifo_bist.

A first form of the trim stage, which judged every change by the sinks
on its driving net and lifted early subtrees with delay cells, upsized 76
clock cells without moving the latest sink, and then tried 1,563 lifts at
20 to 30 s each; it was stopped.  The stage now walks from the latest
sink alone.  On a copy of the remake's shift-hold stage, with new nets
estimated:

.. code-block:: text

   clock trim: input, rising edge 2.561 to 3.315 ns (skew 0.754), falling edge 3.051 to 3.818 ns (skew 0.767)
   clock trim: after the delay cell clk_10_eco_balance_1_1059265 above u_core.u_adapt_b.product_q\[16\]$_DFF_P_ was taken out, rising edge 2.561 to 3.258 ns (skew 0.697), falling edge 3.051 to 3.740 ns (skew 0.689)
   clock trim: after the delay cell clk_10_eco_balance_1_15059405 above ...value\[82\]$_DFF_P_ was taken out, rising edge 2.561 to 3.234 ns (skew 0.673), falling edge 3.051 to 3.740 ns (skew 0.689)
   clock trim: after the delay cell clk_10_eco2_balance_2_2062725 above u_core.u_adapt_b.product_i\[17\]$_DFF_P_ was taken out, rising edge 2.561 to 3.227 ns (skew 0.667), falling edge 3.051 to 3.728 ns (skew 0.678)

The stage went on to 0.660 and 0.658 ns (6 delay cells taken out, 2
buffers upsized) and stopped inside its goal of 0.66 ns.  It then routed
the 10 changed nets (0 violations after the third pass), and the antenna
rounds and the open-net stage found nothing to do; the stage took 693 s
and the three after it 136 s at six threads.  make targets on the result
(copied as a final database, so that it is extracted):

.. code-block:: text

   insertion_delay        pass  3.22 ns                      target 3.5 ns
   skew                   pass  0.66 ns                      target 0.7 ns

and the falling edge reads 3.05 to 3.72 ns (0.67 ns).  The stage's check
on its own extraction read, in func mode, setup -0.226 ns at the slow
corner, as the stage read on its input before any change (-0.23 ns;
run 43's sign-off read +0.022 ns on the same layout's sign-off
extraction), hold +0.092 ns at the fast corner and a worst clock-pin slew
of 141 ps, and in shift mode setup +2.818 ns and hold +0.079 ns.

A try that also lifted the earliest group with a delay cell after the
router had started lost the clock at every sink in the timer, so the
stage makes late sinks earlier only.

The sign-off of the trimmed layout
----------------------------------

The sign-off command in ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
at commit 44defcd, on the final database finished from the clock trim,
with the final-netlist simulations beside it and the power shares and
views from ten minutes later (build/pnr/logs/signoff_run.log):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 970 s
   PASS  parasitics   3 of 3 items passed, 1128 s
   PASS  electrical   28 of 28 items passed, 1132 s
   FAIL  slack        58 of 60 items passed, 1158 s
           fail setup/func/slow_1p08V_125C: -0.07415 ns (at least 0), u_core.u_adapt_b.result_antenna[1]$_DFF_PN0_/Q to u_core.u_adapt_b.g_weight[3].weight_q[6]$_DFFE_PN0P_/D; 9 of 38530 endpoints miss, by 0.2948 ns in all
           fail setup/mbist/slow_1p08V_125C: (the same path)
   PASS  clocks       30 of 30 items passed, 1546 s
   PASS  power        5 of 5 items passed, 2185 s
   PASS  routing      6 of 6 items passed, 2381 s
   PASS  ir           2 of 2 items passed, 2882 s
   PASS  drc          3 of 3 items passed, 3209 s
   PASS  mutants      2 of 2 items passed, 3402 s
   PASS  gatesim      24 of 24 items passed, 4339 s
   PASS  lvs          25 of 25 items passed, 4871 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cdm_chip (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record

The other checks (lock, design, size, placement, structure, antenna,
equiv, crossings, grid, corners, coverage, macros, exceptions,
constrained, sdc, rtl, goals, faults) passed.  Hold is +0.077 ns at
worst (shift mode, fast corner), +0.106 ns in func and mbist; the worst
clock-pin slew 132.7 ps at the typical corner; the static drop 0.72%
on VDD; the power of the workload 101.84 mW; coverage 98.92% of lines and
96.99% of branches; mutants 90% over all modules and 90% in control
logic (5 survivors, listed in the verification document).

make targets on the same final database (``make targets
TARGET_STAGE=final``, run beside the make's scripts):

.. code-block:: text

   utilization            pass  54.2%                        target 52% (within 3 points)
   cells                  report  98441 synthesized, 135929 in the layout (96961 logic) plan about 88,500 synthesized
   gated_two_levels       pass  96.6% of 15139 flops         target at least 90%
   insertion_delay        pass  3.19 ns                      target 3.5 ns
   skew                   pass  0.64 ns                      target 0.7 ns
   TARGETS PASS

The setup miss
--------------

The same path read -0.074 ns in a sign-off run of the second ECO round's
finished routes (``--only size,placement,routing,power,slack,
constrained,exceptions`` on build/pnr/so_eco_shift.toml), so neither
the shift-hold stage nor the trim made it.  The second round repaired
it to -0.205 ns against its 0.3 ns margin on the first round's
extraction, and its own reroute took the rest.  The launch register
u_adapt_b.result_antenna[1] sits 0.31 ns later on the tree than the
weight registers (a delay cell of the first round's balance above it),
and the path's worst stage is an a221oi_1, which has no larger size,
driving 47 fF of routed wire with 0.97 ns of slew and 0.67 ns of delay.
The rounds put a buffer on such a net only above 50 fF of wire, and the
resizer's own buffering fails on routed databases (RSZ-0075).

The setup stage (flow/eco_setup.tcl, commit 2764e7a) follows the trim.
It reads the sign-off's parasitics of the trimmed routes, buffers each
net of a path within 0.1 ns of a miss that has over 0.4 ns of slew on
more than 20 fF of wire, sizes with the registers' masters held,
repairs hold, and routes the changed nets, then runs the antenna rounds
and the open-net stage.  On a copy of the trimmed routes, with the
sign-off's SPEFs of the final database:

.. code-block:: text

   worst slack max -0.30
   eco setup: 61 endpoints within 0.1 ns of a setup miss
   eco setup: eco_setup_65527 (sg13g2_buf_2) drives _026793_, 0.038 pF, 0.980 ns before, 0.162 ns now
   worst slack max -0.18
   worst slack max 0.04
   worst slack min 0.09
   eco setup: 4 cells new or changed, 44 nets routed again

(the flow's timing reads about 0.25 ns worse than the sign-off's, which
removes the clock's reconvergence pessimism).  The router ended with 0
violations, the antenna rounds and the open-net stage found nothing,
and ``signoff run --only parasitics,slack`` on the finished copy read:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 644 s
   PASS  slack        60 of 60 items passed, 646 s
   figures: period_ns=8.695 setup_slack_ns=0.12783 hold_slack_ns=0.07699

``make setup THREADS=8`` in a clean clone of commit 2764e7a on run 44's
build then made the stage's checkpoints there (501 s for the sign-off's
extraction, 778 s, 180 s and 72 s) with the same log lines.  The finish,
the GDS and make signoff with the stage have not run.

The view check
--------------

``make view-check`` on the views of the same final database and the
sign-off's report (run in the clone of commit 44defcd beside the make's
last scripts; the make runs it again as its last step but one):

.. code-block:: text

   PASS budget/fast/spi_miso: setup slack 7.597 ns in the model, 7.597 flat; hold 2.844 and 2.844
   PASS model/fast/spi_miso: model slack less flat slack -0.000 ns setup, +0.000 ns hold (tolerance 0.050)
   VIEW CHECK PASS

240 of 240 items pass.  Runs 41 and 42 failed 7 items, since the SPI
input bound had no end point and the sign-off also timed each SPI input
to its own bond pad; the bound now ends on the three first synchronizer
stages (commit 0a4a28e).

The project's scripts on the final database
-------------------------------------------

From the same make's logs (build/pnr/logs/signoff_simulations.log and
signoff_scripts.log), on the final netlist and database of commit
44defcd:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset-x
     - pass: 17 outputs known
   * - scan-shift
     - pass: 8 chains of 1,880 to 1,881 flops, one lockup latch each
   * - scan-capture
     - pass: 15,035 flops agree with the reference, 11 masked, 0 in error
   * - gate-bist test=bist_faults
     - pass
   * - gate-bist test=bist
     - pass (4,759 s of simulation, beside the sign-off command)
   * - views
     - written
   * - power-shares
     - pass: idle 9.5% and partial load 42.7% of full load (cells and
       SRAMs: 8.725, 39.020 and 91.432 mW; the clock tree 6.639 mW idle
       and 28.478 mW at partial load; the pad ring left out of both)
   * - clock-power, and the make's own view check and targets
     - still running when this record was written; the view check and
       make targets above ran on the same final database beside them

A trial of .ci/run on a clean clone of commit e41cc48 with an empty HOME
passed 6 of 6 steps in 28 min beside the end of this make.

What failed or is still open
----------------------------

* Setup at sign-off misses by 0.074 ns in func and mbist at the slow
  corner on the trimmed layout (above); the setup stage that mends it
  has run only on a copy and as far as its own checkpoints in the
  build, so make signoff with it, the record of that run, the release
  run and the tag are still to come (signoff/pending).
* The sign-off's bench takes 187 s against the command's guidance of
  40 s, about half of it test=held's nine scenes, which makes gatesim
  slow (4,339 s).
* The five mutant survivors of the verification document stand.
