Run 33: make signoff from a clean clone, stopped at its second ECO round
=======================================================================

Run 33 is ``make signoff THREADS=8`` in a clean clone of commit d67e648,
with an empty build folder, started early in a session.  It is run 32's
inputs at one commit (the RTL with the lane gates of commit 80c6297, the
sized distribution of commit 2f26596, the ECO of commit 7fb3cbd and the
side-by-side sign-off of commit 15a34c0).  It did not reach the sign-off
command: make stopped at the second round's extraction, because the first
ECO round left 322 nets without wires or with partial ones.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - not timed
     - 89,015 cells (82,603 logic, 14,259 flops, 10 macros),
       1,401,672 um2
   * - floorplan to detailed placement
     - 346
     -
   * - tree
     - 357
     - 4,914 leaf gate copies, 209 root gate copies at the taps, 3 ungated
       buffers, 212 drivers, 921 cluster buffers, 3,024 delay cells
       (the same counts as run 32)
   * - setup and hold repair after the tree
     - 148 and 56
     - setup -0.38 ns (TNS -1.14 ns)
   * - global route
     - 851
     - setup -1.36 ns after the route, -0.83 ns at the end, as in run 32
   * - detailed route
     - 2,803
     - 0 violations after two antenna rounds
   * - ECO round 1
     - 902, then 1,298 for its antenna rounds
     - see below
   * - extraction for round 2
     - 230
     - ``signoff run --only parasitics`` fails: 322 of 122,981 loaded nets
       have no or partial parasitics at each corner

ECO round 1
-----------

From the ECO's log (build/pnr/logs/eco.log):

.. code-block:: text

   wns max -1.12                (entry, against the sign-off's parasitics)
   eco: 8 nets joined by the chains' removal take estimated wires
   eco: clock balance target 3.059 ns over 5416 units, 2.693 to 3.264 ns
   eco: 8 delay cells taken out of late units
   eco: units after the balance 2.854 to 3.208 ns
   eco: clock balance on the extracted wires, 1573 delay cells
   eco: 11 nets of failing setup paths over 0.5 ns of slew on more than 50 fF of wire
   eco: 30 buffers on nets that repair_design left over 1.254 ns and on failing setup paths
   [INFO RSZ-0038] Inserted 729 buffers in 794 nets.
       final |  ... |    0.124 |  0.0 |  0.0 |  2 | u_core.u_interp.g_part\[0\].c2_0\[15\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 245 hold buffers.   (worst hold +0.100 ns)
   eco: 4205 nets routed again, 120455 cells held in place

Setup repair ended at +0.124 ns in the ECO's own session, two endpoints
short of the repair margin of 0.3 ns.  The flow's own extraction of the
finished round then reads -2.55 ns (build/pnr/reports/10_eco.timing.rpt)
on the enable of a root gate copy of the scheduler
(u_core.u_cg_sched.u_cell_copyroot6, from u_core.u_regs.ctrl_reg[1]),
whose path goes through two sg13g2_buf_2 fanout buffers of 0.90 and
1.04 ns.  That figure is not judged here, since the same database has
open nets.

Sign-off's extraction of the round:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 230 s
   fail slow_1p08V_125C: 322 of 122981 loaded nets have no or partial parasitics (unrouted or open?):
   clk_htree_2_3_net, clk_10_eco_balance_1_3_net57136, clk_10_eco_balance_1_4_net57137,
   clk_10_eco_balance_1_5_net57138, clk_10_eco_balance_1_6_net57139 and 317 more

Read from the databases: the balance's new nets, such as
clk_10_eco_balance_1_3_net57136 and clk_10_eco_balance_1_4_net57137
(two pins each, default rule), have no wire in the round's routed
database (10_eco_routed) already, before its antenna rounds; the H-tree
net clk_htree_2_3_net (clock_trunk rule, five pins) has a wire that
misses at least one of its pins.  The trial on run 30's routes with the
ECO of commit 485b0c9 (ecot1, runs/r31_sized_tree_and_eco.rst) routed
every edit; the trial of commit 7fb3cbd (ecot3) was judged on its setup
repair only, and its routing was not checked.  The cause in the ECO of
commit 7fb3cbd is not found yet: the steps added there (the buffers on
failing setup paths, and their estimated nets) sit between the balance
and the incremental router, and are the first place to look.

Run 34 found the cause elsewhere: the incremental router reroutes only
nets whose pins it finds moved from where it recorded them at its start,
and the chains' removal and the balance change their nets before it starts
(runs/r34_signoff.rst).

What is open
------------

The design is not signed off.  No figure of the sign-off command, the
power shares, the final-netlist simulations or the views comes from this
run.  Fixing the ECO's routing of its own new nets, and a whole
``make signoff`` after it, is the next work.
