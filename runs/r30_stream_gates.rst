Run 30: the RTL with per-stream gates through the scripted distribution
=======================================================================

Run 30 takes the RTL of commit c896915 (replay_ctrl's rule M9, and a root
clock gate per stream in the timing and beamformer units) through the
whole flow with the scripted clock distribution and the sign-off's
capacitance factors, on a clean clone of the repository at eight threads
(``make route``, then ``make gds FINISH_FROM=9_route``).  The clone moved
from commit 1379d8e to 03688ae as the flow was mended during the run, and
each change reran only the stages whose inputs it touched:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages run again
   * - 1379d8e
     - the sign-off's capacitance factors in every estimate
     - from the floorplan
   * - d8eb7c4
     - balance against the latest unit with 0.2 ns of tolerance
     - from the tree
   * - 4ee202d
     - driver and cluster nets named apart from their buffers
     - from the tree
   * - c89b78b
     - the fanout splits ahead of the balance
     - from the tree
   * - 4c18794
     - global route without the rebuffer chain removal, which stopped
       the stage with signal 11 in GlobalRouter::removeNet
     - from global route
   * - 03688ae
     - the ECO's antenna rounds run a failed route once more
     - none (the ECO was not run)

Synthesis gives 88,968 cells (14,259 flops, 365 clock gates).  The tree
stage reads 3.11 ns of insertion delay and 0.56 ns of skew (make targets,
placement parasitics), with 4,233 leaf gate copies, 239 root gate copies,
878 cluster buffers and 2,161 delay cells, and 96.5% of the flops behind
two levels of gates.  Global route ends at -1.26 ns of setup by the
flow's estimate with the sign-off's factors, with no overflow (1,111 s),
and the detailed route at 0 violations after two antenna rounds of 36
and 2 nets (3,337 s).

.. code-block:: text

   utilization            pass  50.9%
   cells                  report  88968 synthesized, 119288 in the layout (86949 logic)
   gated_two_levels       pass  96.5% of 14259 flops
   insertion_delay        pass  3.09 ns                      target 3.5 ns
   skew                   FAIL  0.76 ns                      target 0.7 ns

On the routed wires, extracted, the skew grows from the tree stage's
0.56 ns to 0.76 ns: the earliest register (u_core.u_adapt_a.u_mult.sum_qq[8],
2.33 ns with the early derate) and the latest (a read register of bank 6,
3.09 ns) moved apart by 0.2 ns when the estimate gave way to the routes.
A balance on the extracted wires, as a step of the ECO, is the fix that
follows from it; it is not written yet.

Sign-off before the ECO
-----------------------

The whole ``signoff run`` on run 30's finished route, before any ECO
round, in the clone (nine cores, about 42 min), passes 26 checks: design,
size, structure, placement, equiv, antenna, crossings, parasitics,
corners, coverage, bench (17 of 17), constrained, exceptions, sdc, grid,
rtl (the netlist against the RTL of commit c896915), macros, power, drc,
gatesim (24 of 24), ir, routing, mutants, lvs (25 of 25), goals and
faults.  The lock check had nothing to compare in the clone.

.. code-block:: text

   FAIL  slack       setup/func/slow_1p08V_125C: -1.0243 ns, u_core.u_adapt_a.step[3] to
                     u_core.u_adapt_a.g_weight[3].weight_i[3]; 179 of 35584 endpoints miss
   OPEN  electrical  18 slew pins and 8 capacitance pins at the slow corner
   OPEN  clocks      slew/func/typ_1p20V_25C: 154.07 ps (at most 150), 11 of 14267 pins over
                     port_skew/shift/slow_1p08V_125C/core_clk: 1.9751 ns (at most 1.2)
   OPEN  record

Hold is met (+0.070 ns).  Setup before the ECO reads -1.024 ns where run
24, with the old tree and the flow's unscaled wires, read -1.886 ns and
run 29 -2.470 ns.  The clock-pin slew misses on eleven leaf clusters at
the 28 fF bound, which the flow now holds to 24 fF, and the port skew in
shift mode is the sample domain's clock mux behind an ungated buffer,
which the flow now hangs on its tap (commit 5af5526, after run 30's tree
stage).  Neither change has run yet.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 28
     - run 30, before its ECO
   * - setup_slack_ns
     - +0.195
     - -1.024
   * - hold_slack_ns
     - +0.110
     - +0.070
   * - clock_latency_ns
     - 3.974
     - 2.685
   * - clock_slew_ps
     - 177.9
     - 154.1
   * - clock_power_mw
     - 32.8
     - 48.5
   * - power_mw
     - 80.1
     - 95.6
   * - cells in the layout
     - 121,011
     - 119,288

Power
-----

``make power-shares FINISH_FROM=9_route`` in the clone (bench build
1,063 s, workloads 859, 168 and 554 s) on run 30's finished route, with
extracted parasitics at the typical corner:

.. list-table::
   :header-rows: 1

   * - workload
     - run 28, mW
     - run 30, mW
     - run 30, share of full load
   * - full load (cells and SRAMs)
     - 68.79
     - 85.14
     - 100%
   * - idle
     - 8.51
     - 9.52
     - 11.2% (limit 15%)
   * - partial load
     - 34.39
     - 40.84
     - 48.0% (limit 45%)
   * - clock network, full load
     - 33.60
     - 49.88
     -
   * - clock network, partial load
     - 24.22
     - 30.58
     -

The per-stream gates work: u_timing's clock falls from 16.22 mW at full
load to 4.95 mW at partial load.  The share falls from 50.0% to 48.0%, and
partial load still misses 45%, because the scripted distribution adds
about 16 mW of clock at full load and 6 mW at partial load.  The cells of
the distribution that carry cdm_core's names (root gate copies, drivers,
cluster buffers and their delay cells) take 7.25 mW at full and at partial
load alike.  Putting the delay cells below the leaf gates and serving
larger clusters from fewer leaf gate copies is the next change; no run has
measured it.

First ECO round
---------------

``make finish ECO_ROUNDS=1`` in the clone (six threads): the sign-off's
parasitics of the finished route (198 s), then the ECO (995 s).  Against
those SPEFs, with both corners in one session, the ECO reads -1.20 ns of
setup (TNS -153 ns) on entry.  repair_design at half the limits adds 792
buffers on 821 nets, and 16 more go beside drivers of nets that it left
over half the slew limit.  Setup repair, which cannot buffer on the routed
database (RSZ-0075), resizes 93 cells and swaps 248 pins and ends at
-0.847 ns (TNS -60 ns, 166 endpoints), on u_adapt_a's weight update
(u_core.u_adapt_a.g_weight[3].weight_i[3]).  Hold repair adds 152 buffers
and meets +0.100 ns.  One round recovers about 0.35 ns here, as the rounds
of runs 25 to 28 did, so the setup that the routed database brings to the
ECO has to be nearer zero: the global route stage's repair ended at
-1.23 ns by the flow's estimate with the sign-off's factors, five passes
at 0.05 ns of margin.

The round's first antenna round stopped the router as on run 29, now on
five drivers' nets (u_core.regs_clk_drive_net and four more, 2 to 5 pins
not visited each), with the wide rule taken off them in the session.  The
flow now leaves the drivers' nets on the default rule from the tree stage
on; no run has tested that yet.
