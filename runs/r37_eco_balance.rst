Runs 37 to 39: the ECO's clock balance on the new distribution
==============================================================

Runs 37, 38 and 39 are ``make signoff THREADS=8 SIGNOFF_FLAGS="--release
--record"``, each in a clean clone of one commit, with the locked files
beside it.  Each build folder started from run 36's stages up to the
detailed route and run 36's sign-off parasitics of it: their inputs are
the same at every commit (the stamps are content hashes), so make ran the
two ECO rounds and everything after them.  The three runs differ only in
flow/eco.tcl, the ECO's clock balance.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change to the ECO's balance
   * - 37
     - 5e87f63
     - the trunk's and H-tree's nets are left as routed (617ed03), and
       the loads of a clock net that its estimate misses by more than
       0.03 ns take no delay cell above them; budget 0.55 ns, three
       rounds of delay cells
   * - 38
     - d2029be
     - as run 37, with a budget of 0.60 ns
   * - 39
     - e696acd
     - as run 37, with one round of delay cells, judged against a top
       0.05 ns under the window's, and late drivers upsized only where
       their other loads stand clear of the bottom

The estimate check
------------------

Before each round's balance, every clock net below the H-tree is
estimated with its present pins and compared with its routed delay,
driver and wire, at each load.  On run 36's routes (first round of each
run):

.. code-block:: text

   eco: 252 clock cells hang on the trunk's and the H-tree's nets and take no delay cell above
   eco: 189 of 6052 clock nets below the H-tree estimated more than 0.03 ns off, 103 of them early;
        the worst -0.185 ns on u_core.u_adapt_b.clk_copyroot4_cluster7_net
   eco: 1034 clock cells take no delay cell above, on the H-tree or on a misestimated net

The routed parasitics are read again after the check (55 s), and the
check fails the round if any stage delay then differs from the first
reading by more than 1 ps; it differed by 0 in a trial session.

First rounds
------------

.. list-table::
   :header-rows: 1

   * - run
     - window (early bottom to late top)
     - delay cells (per balance round)
     - units after the balance (estimate)
     - setup after repair (estimate)
     - routed: clock latency spread, setup (flow)
   * - 37
     - 2.634 to 3.184 ns
     - 1,286 (594, 550, 144), 1 taken out, 5 drivers upsized
     - 2.942 to 3.253 ns
     - -0.13 ns
     - 0.90 ns (2.52 to 3.43); -1.39 ns, TNS -2.35 ns
   * - 38
     - 2.584 to 3.184 ns
     - 437 (283, 140, 15), 1 taken out, 5 drivers upsized
     - 2.942 to 3.253 ns
     - 0.00 ns
     - 0.90 ns (2.51 to 3.41); -0.37 ns, TNS -0.83 ns
   * - 39
     - 2.634 to 3.184 ns, delay cells against 3.134 ns
     - 1,394 in one round, 1 taken out, 5 drivers upsized
     - 2.864 to 3.253 ns
     - -0.17 ns
     - 0.82 ns (2.45 to 3.27); -0.44 ns, TNS -5.71 ns

The spread is report_clock_latency at the slow corner with the
sign-off's 5% derates on the sign-off's parasitics of the round's
finished database, in a probe session of one corner.

Why the first rounds spread
---------------------------

A probe session that copied run 37's first round up to the end of its
balance printed the arrivals along two registers' clock paths after each
estimate.  The latest register of run 37's routed first round,
u_core.u_timing.g_cp_carrier[0].g_cp_index[1].g_cp_antenna[1].value[84],
took three buf_2 in series, one from each balance round, at the root
gate copy's driver, at the cluster buffer and at the leaf gate.  Each
changed stage routed 0.03 to 0.07 ns slower than its estimate:

.. code-block:: text

   pin                                  estimate   routed
   clk_10_eco_balance_1_58/A (new)        2.128     2.179
   gated_clk_copyroot1_drive/A            2.306     2.428
   clk_10_eco_balance_3_15/A (new)        2.469     2.628
   gated_clk_copyroot1_cluster3/A         2.598     2.798
   clk_10_eco_balance_2_386/A (new)       2.793     3.030
   u_cg_save.u_cell_copy2/CLK             2.945     3.207
   value[84]/CLK                          3.155     3.425   (top 3.184)

The earliest register, u_core.u_adapt_b.g_weight[0].weight_q[5], hangs
on clk_copyroot4_cluster7, a buf_4 over a long route that the late step
upsized to buf_16 because another of its loads was late; its early
arrival fell to 2.51 ns against a bottom of 2.634 ns.  Run 39 makes one
round of delay cells and judges them against a lower top, so that a path
takes at most one new cell a round; its guard on upsizing (0.1 ns over
the bottom) did not stop the five upsizings, whose early loads read
higher on the estimate than they came out.

Second rounds and sign-off
--------------------------

Run 37's second round raised the window to 3.305 ns (the routed 99th
percentile had moved from 3.134 to 3.260 ns) and added 1,384 more delay
cells (414, 745 and 227 in its three balance rounds); the run was stopped
in that round's routing, since at about 3.2 uW a cell its clock group
would have come out near 40 mW (not measured).

Run 38's second round raised the window to 3.326 ns and added 598 delay
cells.  Its sign-off call stopped at once: the sign-off command refuses
``--release`` together with ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the release
run stays a run of its own after the recorded one.  flow/targets.tcl, run
on its final database in a session of its own, read an insertion delay
of 3.67 ns and a skew of 1.11 ns, both missed; the run was stopped
there, and its power was not measured.

Run 39's first round left the late side at 3.27 ns, but the earliest
register was again weight_q[5] under the upsized cluster buffer (2.45 ns
early).  Its second round was started again with ``SIGNOFF_FLAGS=--record``
after the same refusal would have stopped its sign-off.  That round's
window reached 3.271 ns at its top (the routed late units after the late
steps), and its one round of delay cells added 1,384 more (units 2.846 to
3.271 ns in the estimate, setup -0.04 ns after repair), so that run 39
holds about 2,780 ECO delay cells, against 437 to 1,394 after the first
rounds.  The clock group of its first round's routed database, estimated
as above, was 36.19 mW at full load, 4.22 mW of it in the ECO's 1,394
cells; at about 3.2 uW a cell, the second round's 1,384 would bring it
near 40 mW (not measured).
flow/targets.tcl, run on its final database in a session of its own, read
an insertion delay of 3.31 ns (met) and a skew of 0.81 ns (missed), with
50.8% utilization and 96.5% of 14,259 flops behind two levels of clock
gates.  Its sign-off run with ``--record``, in its clone, gave SIGNOFF
PASS (29 passed; lock, frozen, rebuilt, levels and record not
applicable), with setup +0.206 ns and hold +0.009 ns, and the sign-off's
own power figure at 86.664 mW (run 35: 95.89 mW on the same check).  It
is no release: its skew misses the specification's 0.7 ns, and its
recorded figures stay in that clone.  On the same final netlist, scan
shift, scan capture, reset-x and both BIST runs (with and without SRAM
faults) passed, and so did the view check.  Its power shares and clock
power by stage did not run: two of the three makes that the sign-off's
scripts run side by side checked the same stamp at once, and one removed
the other's temporary file (fixed in commit e50c20e, each make now
writing a file of its own).  So no final clock or full-load power was
measured on run 39.

Power
-----

No final clock power was measured in runs 37 to 39.  Each ECO delay
cell costs about 3.2 uW at full load with its wire (run 36's first round
at commit 617ed03: 954 cells, 3.09 mW, estimated on its routed database
with release 1.0's activity), so the tree stage's 31.97 mW estimate
leaves room for about 900 of them under the 35 mW target.  The first
rounds took 1,286 (run 37), 437 (run 38) and 1,394 (run 39), and the
second rounds as many again or more.

What limits the clock group
---------------------------

The routes spread the units: 2.70 to 3.34 ns of late arrival on run 36's
detailed route against 2.89 to 3.12 ns at the tree stage, because 189 of
the distribution's nets route 0.03 to 0.19 ns away from their placement
estimate.  To bring that spread within 0.55 ns of skew budget, the ECO
lifts early subtrees with delay cells, and each cell that it adds routes
slower than its estimate.  Every balance so far either left the skew
over 0.7 ns or took more delay cells than the clock budget allows.

Two probe sessions on run 36 measured how well the tree stage can see
this.  Each dumped every unit's late arrival at the slow corner: the
tree stage's database after its hold repair, estimated from placement
(clock wires as Metal4) and then from its own global route
(estimate_parasitics -global_routing, the global route stage's layer
adjustments), against the detailed route with the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - estimate
     - estimate minus routed, mean and standard deviation
     - 1st and 99th percentiles
     - correlation with the routed units
   * - placement
     - +0.019 and 0.051 ns
     - -0.104 and +0.137 ns
     - 0.675
   * - global route
     - +0.971 and 0.099 ns
     - +0.775 and +1.142 ns
     - 0.482

The global route's estimate is no better a basis for the balance.  The
routed units stand at 2.821, 2.981 and 3.135 ns at their 1st, 50th and
99th percentiles, and 3.344 ns at most; with the top at the 99th
percentile and 0.55 ns of budget, 1,450 of the 4,450 units are under the
bottom (about 2.95 ns in late arrivals), which is the count of lifts that
the ECO makes.

A sizing step ahead of the delay cells was tried in a session of the
first round's balance alone on run 36's routes: a driver, cluster buffer
or ungated buffer over an early subtree went one size down where its
latest unit stayed 0.08 ns under the top, and back where its loads then
saw more than 0.19 ns of slew or the top was passed.  96 buffers went
down (378 went back), and the round of delay cells then took 1,448 cells
against 1,394 without the step, so it was not kept.

A first probe of that step routed the core clock's 6,102 nets alone on
run 36's tree-stage database (set_nets_to_route, the global route
stage's adjustments, detailed_route in 327 s), extracted them as make
targets does, and dumped the units.  They read 0.686 ns earlier than the
full route on average, with a correlation of 0.085, which points to a
fault in the probe (nets left unrouted or unextracted, not yet looked
at) rather than to a result; it is to be done again before the step is
built.

The next step is to balance the distribution on routed clock nets before
the signal routes: route the clock nets first, extract them, balance
with sizing and delay cells there, and only then route the signals, so
that the ECO has little left to lift.  Beside it, bring the late tail down,
since every unit over the top counts in full against the 0.7 ns.
