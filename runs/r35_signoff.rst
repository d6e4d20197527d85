Run 35: the clock balance takes the late units down
===================================================

Run 34 met every target but the clock skew, 0.85 ns against 0.7.  Run 35
changes only the ECO's clock balance (commit 08d3044) and is ``make
signoff THREADS=8`` in a clean clone of that commit.  The build folder
started from run 34's stages up to the detailed route.  Their inputs are
the same at both commits, and the stamps are content hashes, so make ran
the two ECO rounds and every stage after them again and took the earlier
stages as they stood.  The first sign-off call in that make was stopped by
the kernel for want of memory, as run 34's was.  The make target was then
changed to run the sign-off command alone (commit 05e6554), the clone was
moved to that commit, which changes no stage's inputs, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran again from the sign-off on.

Cause of run 34's skew
----------------------

Run 34's latest units were five leaf gate copies of u_adapt_b.g_weight,
3.25 to 3.35 ns with the late derate, against a 99th percentile of
3.06 ns.  All five hang on one cluster buffer (clk_copyroot5_cluster1, a
buf_16) whose leaf gates the placement had spread over 500 um.  Above it
the tree stage had put a buf_2 (clk_hoist_1_11551078, 0.23 ns), because
the subtree was early on the placement's estimate.  On the routes the
buffer's far loads took 0.2 ns of wire, and the delay cell kept them late.
The ECO's balance took a delay cell out only where it stood at a unit's
own input, so this one stayed.  Two more units, 3.17 and 3.18 ns, hung on a
buf_8 that drove seven leaf gates over 280 um in 0.32 ns.  The earliest
register, 2.50 ns with the early derate, stood in a unit 0.2 ns under the
percentile, as the balance leaves it.

.. code-block:: text

   2.50   network latency u_core.u_adapt_b.u_mult.carry_ii[20]$_DFF_P_/CLK
   3.35   network latency u_core.u_adapt_b.g_weight[1].weight_q[3]$_DFFE_PN0P_/CLK
   0.85   skew

Fix
---

Each round's balance now starts with the late units (flow/eco.tcl,
doc/clocking.rst).  A delay cell above a unit more than 0.05 ns over the
percentile is taken out where that unit then stays within 0.2 ns under
it.  The highest such cell is taken, with at most 32 cells below it.  A
unit still late then gets its input's buffer upsized to buf_16 where that
buffer is a buf_2, buf_4 or buf_8.  The early units are lifted as before.
On run 34's round-2 entry, in a trial session of the balance alone, this
took 2 cells out and upsized 1 buffer, and the units went from 2.818 to
3.344 ns to 2.857 to 3.113 ns.

The ECO rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - entry setup (sign-off's parasitics)
     - clock balance
     - setup after repair (new wires estimated)
     - setup of the routed round (flow's extraction)
   * - 1
     - -1.12 ns
     - 9 cells out, 1 buffer upsized, 1,586 delay cells added; units
       2.693 to 3.264 ns, then 2.854 to 3.134
     - +0.124 ns
     - -2.71 ns (TNS -33.2 ns)
   * - 2
     - -2.71 ns
     - 8 cells out, 89 added; units 2.819 to 3.220 ns, then 2.860 to
       3.098
     - +0.039 ns
     - -0.17 ns (TNS -0.50 ns)

The stage times were 897 s and 1,771 s for round 1 and its antenna
rounds, 603 s to close one open net (clk_htree_2_3_net again, after a
failed antenna-round route), 220 s for round 2's extraction, then 649 s,
512 s and 39 s for round 2 (no open net).  Round 1 again loses setup
between its repair and its routes, and round 2 recovers it, as in run 34.
The flow's own timing of the final routes reads -0.17 ns where the
sign-off reads +0.046 ns.  Both read the same constraints, with the
specification's 0.3 ns of setup uncertainty, and the same extraction (the
ECO's setup repair works to a further 0.3 ns of margin of its own).  The
flow reads the kit's standard-cell Liberty (revision 0.1.4), whose input
pins carry capacitance ranges, and the sign-off reads the OpenROAD
platform's copy (revision 0.1.3), whose ranges hold one value.  The timer
takes the upper end of each range on late paths and the lower end on early
ones.  On the worst path that costs 0.184 ns in the data path, 0.026 ns in
the launch clock and 0.023 ns in the capture clock, less 0.018 ns of
pessimism removal.  Timed alone with each library, the kit's reads
-0.171 ns, the platform's +0.046 ns, and the kit's with each range set to
its nominal value +0.046 ns.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 05e6554, the
sign-off command alone:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 702 s
   PASS  slack        60 of 60 items passed, 728 s
   PASS  clocks       30 of 30 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1919 s
   PASS  lvs          25 of 25 items passed, 2579 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Worst setup is +0.046 ns in func and mbist at the slow corner (run 34:
+0.185 ns), and worst hold +0.063 ns in shift at the fast corner.  IR drop
is 0.65% on VDD, and the kit's deck gives 0 markers (its extra rules not
run).  runs/signoff.csv is this run's record.  The lock check is not
applicable in the clone, which has no locked limits beside it, and
``signoff lock`` in the repository passes.  The first sign-off call of the
run, at commit 08d3044 beside the scripts, had passed 60 of 60 slack items
and every check up to macros when the kernel stopped it.

Own scripts on the final database
---------------------------------

From the same make, after the sign-off:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - run 34
   * - make targets
     - insertion delay 3.13 ns, skew 0.64 ns, 96.5% of 14,259 flops
       behind two levels of gates, utilization 51.4%, 89,015 cells
       synthesized and 123,515 in the layout
     - 3.35 ns, **0.85 ns**, 96.5%, 51.4%
   * - power-shares
     - idle 10.0% (8.54 of 85.52 mW), partial load 43.1% (36.85 mW)
     - 10.0%, 43.2%
   * - reset-x
     - pass, 17 s
     - pass
   * - scan-shift
     - pass: 8 chains of 1,770 and 1,771 flops, 203 s
     - pass
   * - scan-capture
     - pass: 14,158 flops seen at scan-out and 8 inside agree, 82 flops on
       no chain at rest after reset, 11 masked behind the 11 that hold
       shifted data, 359 s
     - **fail** (bench)
   * - gate-bist, gate-bist-faults
     - pass, 1,976 s and 374 s
     - pass
   * - view-check
     - pass: setup and hold of the flat views equal the sign-off's in 9
       modes and corners, 105 of 105 budget items and 105 of 105 model
       items, the models never optimistic (worst -0.000 ns)
     - **42 model items fail**

The skew now runs from 3.13 ns, the latest register with the late derate,
to the earliest with the early derate.  The clock tree takes 50.25 mW of
the 85.52 mW at full load, 26.77 of 36.85 mW at partial load and 6.45 of
8.54 mW in idle.  Leakage is 0.031 mW.

Release run
-----------

With the three rows of ``signoff/pending`` taken out and runs/signoff.csv
committed (commit 901b56d), ``signoff run signoff/cdm_chip.toml --release
--out build/signoff_release`` ran on the same final database in the
clone, alone, in 2,542 s:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1698 s
   PASS  lvs          25 of 25 items passed, 2542 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 21 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cdm_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

This is release 1.0.

Not run or not checked
----------------------

The kit's extra DRC rules are left out, as in run 34.  The layout picture
(runs/figures/final.png) is drawn from run 35's final database by ``make
picture PICTURE_STAGE=final``.
