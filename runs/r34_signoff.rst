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
     - see below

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
