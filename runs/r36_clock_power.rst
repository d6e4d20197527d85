Run 36: clock power recovery
============================

Release 1.0 (run 35) meets every target, but its clock group takes 50.25
of the 85.52 mW of full load.  Run 36 rebuilds the clock distribution for
power on release 1.0's placement, with the function and the stages up to
detailed placement unchanged.  It is ``make signoff THREADS=8`` in a clean
clone of commit 6075ec5, whose build folder started from run 35's stages up
to detailed placement (the synthesized netlist is byte for byte the same,
and the stamps are content hashes).

Breakdown of release 1.0
------------------------

make clock-power (flow/clock_power.tcl) on run 35's final netlist, with
the activity and parasitics of its make power-shares, typical corner.  The
stages add up to the power report's clock group within 0.1%.

.. code-block:: text

   workload  stage                            cells  internal      pins      wire     total   share
   workload  pad and trunk                        3     0.053     0.012               0.065    0.1%
   workload  H-tree                              50     0.852     0.279               1.131    2.3%
   workload  root gate copies and drivers       424     2.629     0.923               3.552    7.1%
   workload  cluster buffers                    921     4.593     3.338               7.932   15.8%
   workload  leaf gate copies                  5232    11.315     1.060              12.378   24.6%
   workload  tree stage delay cells            3014     6.784     2.685               9.469   18.8%
   workload  ECO delay cells                   1668     3.626     1.193               4.820    9.6%
   workload  other clock cells                   60     0.086     0.041               0.127    0.3%
   workload  clock wire                                                    10.779    10.779   21.4%
   workload  clock group                      11372                                  50.253  100.0%

Of the clock wire, 3.34 mW is on the drivers' nets, 4.74 mW on the
cluster buffers' nets and 1.57 mW on the delay cells' nets.  At partial
load the group is 26.77 mW and in idle 6.45 mW (doc/clocking.rst gives
every stage).

Cause
-----

Before its balance, run 35's tree ranged over 2.39 to 3.15 ns of late
arrival at the registers.  The tree stage lifted every unit more than
0.2 ns under the latest one, which put 3,024 delay cells into the tree,
and the ECO lifted every unit more than 0.2 ns under the 99th percentile
with a cell at the unit itself (1,586 in run 35's first round).  Each
stage of the distribution adds about 0.03 ns of spread (tap, root gate,
driver, cluster buffer and leaf gate alike), and the derates and the
clock port take about 0.39 ns of the 0.7 ns of skew, so the window is
narrow, but a window under the 99th percentile rather than under the
latest unit, and buffers sized down before any cell is added, need far
fewer cells.  The leaf clusters held 2.6 registers on average, bound by
their 24 fF: halving each gate's registers along their wider spread gave
18% more copies than joining the nearest registers first.

Fix
---

commits 2a1189a and 6075ec5, doc/clocking.rst:

- leaf clusters join the nearest registers first, within the same eight
  registers and 24 fF;
- drivers and cluster buffers start from buf_2;
- the balance sizes the distribution's buffers up or down before it adds
  delay cells, into a window from the 99th percentile down by a skew
  budget of 0.55 ns in early arrivals, and takes out a delay cell that
  overshoots the top or gives a load more than 0.19 ns of slew;
- the ECO balances into the same kind of window, with delay cells above
  whole subtrees;
- the ECO's repair estimates the nets that it makes (finding F2).

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure
     - run 35's tree
     - run 36's tree
   * - leaf gate copies with their originals
     - 5,150
     - 4,314
   * - cluster buffers
     - 921
     - 835
   * - delay cells
     - 3,024
     - 497
   * - buffers resized by the balance
     - none
     - 361
   * - insertion delay, skew (make targets)
     - 3.13 ns, 0.57 ns
     - 3.12 ns, 0.57 ns
   * - clock group, estimated at full load
     - 44.66 mW
     - 31.97 mW
   * - clock group, estimated at partial load and in idle
     -
     - 17.02 mW and 4.96 mW
   * - worst setup after the tree stage's repair (flow)
     - -0.38 ns
     - -0.27 ns
   * - hold buffers at the tree stage and in shift mode
     - 1,451 and 46
     - 1,528 and 41

The estimate is make clock-power CLOCK_POWER_STAGE=7_tree with run 35's
activity mapped by name.  On run 35's own tree it gave 44.66 mW, against
44.78 mW of run 35's final figure without the ECO's delay cells and their
wires.

A first try of the tree (commit 2a1189a) took the early arrivals of the
ECO's two-corner session from the fast corner, and gave five beamformer
registers a shared buf_2 with 211 ps of clock slew at the typical corner.
The review of the plan found both (doc/design_review.rst, P1 and P2), the
run was stopped at its detailed route, and commit 6075ec5 started again
from the tree stage.

Routes and the first ECO round
------------------------------

The global route repaired setup to -1.71 ns (TNS -172 ns), where run 35's
reached -0.88 ns (TNS -52 ns) from the same start of -1.73 and -1.69 ns:
its repair did not move the worst path, from the adaptation unit's step
register to its weights, whose nand3_1 drove a detoured net in 1.39 ns.
At the tree stage's repair the two runs read -0.24 and -0.38 ns on the
same placement, so the clock is not the cause.  The detailed route ended
with 0 violations and -1.62 ns (TNS -104 ns) by the flow's extraction.

On the sign-off's parasitics of the routes, the units ranged over 2.701
to 3.344 ns of late arrival (run 35: 2.693 to 3.264 ns), against 2.89 to
3.12 ns at the tree stage.  The first round's balance took out 5 delay
cells above late units, upsized 3 buffers and added 455 delay cells (run
35: 1,586).  It left units from 2.582 to 3.327 ns, so the round does not
bring the skew within the window:

.. code-block:: text

   clock balance window 2.584 ns early to 3.134 ns late over 4450 units, late 2.701 to 3.344 ns before
   eco: 5 delay cells taken out above late units
   eco: 3 clock buffers of late units upsized to buf_16
   eco: clock balance window 2.622 ns early to 3.172 ns late
   eco: units after the balance 2.582 to 3.327 ns

Two faults of the ECO's late steps show here.  The delay cells above late
units were taken out wherever the unit stayed within the budget of the
top in late arrivals, so that the early units of the same subtree fell
under the window's bottom (2.701 became 2.582 ns).  The bottom is now
converted to late arrivals first.  And units over the top, up to
3.327 ns, are not brought down by the three upsized buffers.  Their cause
was found later in this run (below, "The balance's estimates").  The round's setup repair, which now estimates its new nets
(finding F2), ended at -0.06 ns on the estimate, and the routed round read
-1.83 ns (TNS -74 ns) by the flow's extraction.  Its worst path shows
why: with the clock nets estimated, repair_design had buffered one of
them, and the launch clock of the adaptation unit's step register was
0.8 ns late.

.. code-block:: text

   0.24    2.40 ^ u_core.u_cg_adapt_b.u_cell_copyroot1/GCLK (sg13g2_slgcp_1)
   0.79    3.74 ^ fanout55752/X (sg13g2_buf_2)
   0.57    4.31 ^ clk_hoist_2_9951114/X (sg13g2_buf_2)
   0.00    4.44 ^ u_core.u_adapt_b.step[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
          -1.83   slack (VIOLATED)

Every clock net is now held from repair until the hold repair is done
(commit 68f7218).  The first round's rerun at that commit gave a byte for
byte equal database: OpenSTA's clock network held only 647 nets in the
ECO's session, and fanout55752 was put in again.  The nets of the core
clock's tree from the balance's own walk are now held as well (6,242 nets
on the routed database), which is not yet run.  The antenna
rounds of this first round found the H-tree net clk_htree_1_0_net open
after their first route and routed it again in their second, with no
DRT-0206 and no antenna net left (finding F5).

The balance's estimates
-----------------------

A copy of the first round's session, stopped after the balance, listed
each unit over the top with the arrival at every cell above it before and
after the balance (sign-off parasitics of the detailed route, slow
corner).  The latest units had no new cell above them; the H-tree above
them had.  The balance had hung delay cells at root gate copies on H-tree
nets, each such net then took the placement's estimate, and in that
estimate the H-tree read later at each level:

.. code-block:: text

   pin                                          before   after
   clk_htree_1_0/A                               1.156    1.196
   clk_htree_2_0_split1/A                        1.450    1.548
   clk_htree_3_2/A                               1.737    1.924
   u_core.g_bank[0].u_cg_bank.u_cell_copyroot1   1.914    2.134
   u_core.g_bank[0].u_bank.u_read_gate.u_cell    2.805    3.028   (unit 3.104 -> 3.327)

Commit 617ed03 keeps the trunk's and the H-tree's nets as routed.  Its
first round (make signoff, build as above, stopped after the second
round's repair) then left units from 2.781 to 3.236 ns in its estimate.
Once routed, the sign-off's parasitics read 0.85 ns of clock latency
spread (2.55 to 3.40 ns, report_clock_latency at the slow corner), setup
-0.29 ns (TNS -3.5 ns, flow), and the second round balanced against a top
0.12 ns higher with 1,208 more delay cells.  The latest register, an
adaptation weight, shows the second fault:

.. code-block:: text

   pin                                             9_route   round 1
   u_core.u_adapt_b.clk_copyroot5_cluster1/A         2.479     2.526
   u_cg_weight.u_cell_copy11/CLK (leaf gate)         2.924     3.212   (buf_2 hung on the cluster net)
   g_weight[3].weight_q[1]/CLK                       3.211     3.398

A probe on the same routes estimated every clock net below the H-tree
with its own pins and compared the driver's and the wire's delay at each
load with the routed one: the nets are estimated well on average (units
0.013 ns early, standard deviation 0.048 ns, with all of them estimated),
but 189 of 6,052 nets miss by more than 0.03 ns, 103 of them early, and
clk_copyroot5_cluster1_net by 0.171 ns.  The buf_2 on it was judged to fit
under the top, and its registers came 0.23 ns over it.  Commit 5e87f63
runs that comparison in each round before the balance, and the loads of
a missed net take no delay cell above them.  Run 37 (runs/r37_release.rst)
is its make signoff.

The clock group of the 617ed03 round's routed database, estimated with
release 1.0's activity (make clock-power's method on 10_eco_routed), was
34.85 mW at full load, with 954 ECO delay cells at 3.09 mW with their
wire; its second round's 1,208 cells would have added about 3.9 mW, so
that run was stopped after its sign-off had started and is not recorded
as a release.
