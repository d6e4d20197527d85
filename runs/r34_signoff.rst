Run 34: make signoff from a clean clone, with the ECO's routing mended
=====================================================================

Run 34 is ``make signoff THREADS=8`` in a clean clone of the repository
with an empty build folder, started early in a session.  The clone was
taken at commit 00e414a and built to the detailed route with ``make route
THREADS=8``; it was then moved to the commits below as the ECO's routing
was mended, and each move reran only the stages whose inputs changed (the
stamps are content hashes).  No stage before the ECO has an input that
changed between 00e414a and the last commit, so the run is the same as a
``make signoff`` at that commit alone.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages run again
   * - 0fe8d28
     - each rerouted net put on the incremental router's list, and the
       route guard
     - ECO round 1 (stopped by the guard: 321 nets without wires)
   * - c97a817
     - one load pin of each net changed ahead of the router taken off
       before it starts and joined again after; the guide check
     - ECO round 1 (every net routed; one net left open by its first
       antenna round)
   * - b53bec8
     - each round closes the nets that its own extraction finds open
     - the closing step of round 1, and everything after it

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
       1,401,672 um2, as in run 33
   * - floorplan to detailed placement
     - 361
     -
   * - tree
     - 393
     - 3,024 delay cells, as in run 33
   * - setup and hold repair after the tree
     - 165 and 70
     - setup -0.38 ns
   * - global route
     - 940
     - -0.83 ns at the end, as in runs 32 and 33
   * - detailed route
     - 2,742
     - 0 violations after two antenna rounds
   * - ECO round 1
     - 931, then 1,337 for its antenna rounds and 508 to close one open
       net
     - entry -1.12 ns, repair ends at +0.124 ns; see below
   * - extraction for round 2
     - 218
     - ``signoff run --only parasitics`` passes
   * - ECO round 2
     - 595, then 938 for its antenna rounds and 45 for the open-net
       check (no open net)
     - entry -2.56 ns, repair ends at +0.200 ns; the routed round reads
       -0.03 ns
   * - finish and GDS
     - 10, then about 5 min
     - seal ring and fill

Run 34 repeats run 33 stage by stage up to the detailed route, at the
same thread count.

Why run 33's ECO left nets without wires
----------------------------------------

The incremental global router, when it ends, routes again only the nets
whose pins it finds at other places than it recorded when it was
started.  The ECO's chain removal and clock balance come before the router
is started, since taking a cell out under the router stopped earlier
rounds, so the router recorded their nets as they already stood.  The
balance's new nets therefore got no guides, and the detailed router, which
routes a net only within its guides, left them without wires; a tree net
that had lost a pin to a delay cell was routed on its old guides.  Nets
whose new cells the legalizer happened to move were routed, which is why
only 322 of about 3,000 were left.  The first mend (commit 0fe8d28) put
every rerouted net on the router's list of changed nets by taking a pin
off and joining it again; the router still found the pins where it had
recorded them, and the route guard stopped the round on 321 nets without
wires, 15 minutes in:

.. code-block:: text

   route check: FAIL, 321 nets of two or more pins have no wires after the ECO's
   detailed route, among them clk_10_eco_balance_1_3_net57136 ...

The mend that works (commit c97a817) takes one load pin of each net that
the steps ahead of the router changed (1,904 nets) off before the router
starts and joins it again after, so that the router finds a pin that it
did not record.  The guide check after the global route and the route
guard after the detailed route then pass.

The round's first antenna round failed its detailed route with DRT-0206
(a broken connection on the H-tree net clk_htree_2_3_net at the input of
the delay cell clk_hoist_1_350966), and the rerun of the route ended
without an error but left that net open; the sign-off's extraction of the
round reported it (1 of 122,981 nets with partial parasitics).  Each round
now ends by reading its own extraction with OpenSTA's annotation report
and routing again any net that a driver's parasitics do not fully reach
(commit b53bec8, flow/eco_opens.tcl).  On round 1 that step found
clk_htree_2_3_net, routed it again (0 violations) and found no open net
in the new extraction.

Power before the ECO
--------------------

``make -f flow/power.mk power-shares`` on the routed database finished
without the ECO (9_route_final, the database that the first round's
extraction reads), with OpenRCX's extraction, at the typical corner:

.. list-table::
   :header-rows: 1

   * - workload
     - cells and SRAMs (mW)
     - clock tree (mW)
     - share of full load
     - limit
   * - full load
     - 80.21
     - 45.12
     - 100%
     -
   * - idle
     - 8.20
     - 6.11
     - 10.2%
     - 15%
   * - partial load
     - 34.05
     - 24.01
     - 42.5%
     - 45%

Run 30 read 48.0% at partial load.  The lane gates of commit 80c6297 close
the clock of each matched-filter lane that holds no job: at full load
each lane takes 4.1 to 4.4 mW, and at partial load lanes 0 and 1 take 2.36
and 2.20 mW while lanes 2 to 4 fall below the report's twelve largest
units (all units outside those twelve take 3.59 mW together).  This is the
routed database before the ECO; the final netlist's figures are below.

The ECO rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - entry setup (sign-off's parasitics)
     - clock balance
     - setup after repair (the round's own timing, new wires estimated)
     - hold after repair
     - setup of the routed round (flow's extraction, sign-off's factors)
   * - 1
     - -1.12 ns
     - 1,573 delay cells; units 2.693 to 3.264 ns, then 2.854 to 3.208
     - +0.124 ns
     - +0.100 ns
     - -2.56 ns (TNS -26.5 ns)
   * - 2
     - -2.56 ns (TNS -26.5 ns)
     - 143 delay cells; units 2.818 to 3.344 ns, then 2.857 to 3.344
     - +0.200 ns
     - +0.100 ns
     - -0.03 ns (TNS -0.05 ns)
   * - 3 (not the design of record)
     - -0.03 ns
     - 6 delay cells; units 2.850 to 3.350 ns, then 2.862 to 3.350
     - +0.223 ns
     - +0.100 ns
     - -0.05 ns (TNS -0.09 ns)

Round 2's entry figure is the flow's reading of round 1 too: the flow's
extraction with the sign-off's capacitance factors and the sign-off's
own extraction agree on round 1's worst path (-2.56 ns both, TNS -26.53 and -26.51 ns).  Round 1 loses 2.7 ns
between its repair and its routes on the enables of the scheduler's root
gate copies at the taps (u_core.u_cg_sched.u_cell_copyroot1 to 7, from
u_core.u_regs.ctrl_reg[1]): its repair_design split those nets with
sg13g2_buf_2 fanout buffers planned on a Steiner estimate, and on the
routed wires three of them take 0.91, 1.04 and 1.24 ns.  Round 2 sizes
them up and buffers the slow nets beside their drivers, and the routed
result reads -0.03 ns on two endpoints of u_core.u_adapt_b.g_weight[*]
from u_core.u_adapt_b.step[1], a path of about 7.9 ns of logic.  Round
3 was run beside the sign-off as a trial (``make ECO_ROUNDS=3
build/pnr/10_eco3_closed.odb``); it did not improve the result (-0.05 ns
on the same endpoints), so two rounds stay the default and round 2 is
the design of record.  On that path the launching register's clock goes
through one of the balance's delay cells (clk_balance_1_12253804,
0.35 ns): the balance delays an early unit with no regard to the setup
paths that the unit launches, which is the next thing to change.

Targets on the final database
-----------------------------

``make targets TARGET_STAGE=final`` (flow/targets.tcl, extracted wires
with the sign-off's capacitance factors, 5% derates):

.. code-block:: text

   utilization            pass  51.4%                        target 52% (within 3 points)
   cells                  report  89015 synthesized, 123547 in the layout (87687 logic) plan about 88,500 synthesized
   gated_two_levels       pass  96.5% of 14259 flops         target at least 90%
   insertion_delay        pass  3.35 ns                      target 3.5 ns
   skew                   FAIL  0.85 ns                      target 0.7 ns

The skew runs from u_core.u_adapt_b.u_mult.carry_ii[20] (2.50 ns with the
early derate) to u_core.u_adapt_b.g_weight[1].weight_q[3] (3.35 ns with
the late derate).  The balance lifts early units to 0.2 ns under the 99th
percentile (3.06 ns), and leaves the few units above it, up to 3.34 ns,
as they are; with 5% derates on each side that spread reads 0.85 ns.

Power shares on the final netlist
---------------------------------

``make power-shares`` on the final database (round 2), OpenRCX's
extraction, typical corner:

.. list-table::
   :header-rows: 1

   * - workload
     - cells and SRAMs (mW)
     - clock tree (mW)
     - pad ring (mW)
     - share of full load
     - limit
   * - full load
     - 85.66
     - 50.39
     - 12.25
     - 100%
     -
   * - idle
     - 8.60
     - 6.50
     - 16.62
     - 10.0%
     - 15%
   * - partial load
     - 37.02
     - 26.94
     - 12.19
     - 43.2%
     - 45%

Leakage is 0.031 mW in each workload.  The ECO rounds add about 5.4 mW of
clock at full load against the routed database before them (45.12 mW),
most of it the balance's delay cells.

Final-netlist simulations
-------------------------

From the sign-off scripts' log (``make signoff``):

.. list-table::
   :header-rows: 1

   * - script
     - result
     - time
   * - reset-x
     - pass: 17 outputs known from 101 ns after the reset's release
     - 25 s
   * - scan-shift
     - pass: 8 chains of 1,770 and 1,771 flops, one lockup latch each
     - 236 s
   * - scan-capture
     - **fail**: 14,158 flops seen at scan-out and 8 inside agree with the
       reference, but the reference leaves 4 flops unknown that the
       bench does not mask (u_core.g_bank_bist[0..3].u_bist.selected)
     - 384 s
   * - gate-bist (test=bist)
     - pass
     - 1,780 s
   * - gate-bist-faults (test=bist_faults)
     - pass
     - 347 s

The scan-capture miss is the bench's: each BIST controller's selected
register takes its enable from a TAP register, which is on no chain and
so unknown in the reference; the bench masks only flops that such a
register reaches through buffers and inverters, and the enable reaches
selected through logic.  Run 28, on earlier RTL, passed with 17 flops
masked.  The bench is not changed in this run, and the miss stays listed.

Sign-off
--------

`make signoff` ran the sign-off command beside the scripts above. Round 3
ran at the same time as a trial. Together they ran the machine out of
memory, and the kernel killed the sign-off command's process after its
coverage check. Its view check then found no sign-off report. The whole
`signoff run signoff/cdm_chip.toml -j 14` was then run again, alone, at
commit b53bec8 on the same final database:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row cdm_chip:electrical: remove the row
   FAIL  clocks       30 of 31 items passed
           fail pending/*: nothing fails under the pending row cdm_chip:clocks: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL cdm_chip (not signed off): 27 passed; failed: clocks, electrical; open: record;
   not applicable: lock, frozen, rebuilt, levels

Each of the two failing checks fails only on its pending row. Worst setup is +0.185 ns, in func and mbist at the
slow corner. The flow read -0.03 ns on the same
routes. Both read the same constraints, with 0.3 ns of setup uncertainty.
The difference is the kit's Liberty, which the flow reads and whose pin
capacitance ranges the sign-off's copy of the library does not have
(-0.029 ns with the kit's library and +0.185 ns with the sign-off's, each
timed alone on run 34's final database). Worst hold is +0.063 ns, in the
shift mode at the fast corner.
IR drop reads 0.65% on VDD and 0.53% on VSS. There are 0 markers from the
kit's deck; its extra rules were not run. The rows for electrical and
clocks are taken out of `signoff/pending`, as is the record row, and the
whole run is made again with `--record` (``signoff run signoff/cdm_chip.toml
--record -j 14 --out build/signoff_record``, clone at commit e111107, same
final database):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       30 of 30 items passed
   PASS  lvs          25 of 25 items passed, 3011 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

runs/signoff.csv is that run's record.  The lock check is not applicable
in the clone, which has no locked limits beside it.

View check
----------

``make view-check`` on run 34's views, after the sign-off run:

- the flat views' worst setup and hold agree with the sign-off's in all
  nine modes and corners, to within 5 ps (18 items);
- all 105 port budgets hold.

63 of the 105 model items pass. In the other 42 the Liberty models are
more optimistic than the flat timing by more than 50 ps: by up to 0.397 ns
on setup and 0.531 ns on hold. write_timing_model leaves the derates
out. This matches run 28, and the item stays pending.
