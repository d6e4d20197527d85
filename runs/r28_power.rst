Run 28: power by group and unit, and the drop maps
==================================================

Run 28's final netlist and database (the ECO's third round on run 24's
routes) were simulated in the testbench's three workloads, and their power
was reported with OpenSTA at the typical corner, on parasitics extracted
from the database.  ``make -f flow/power.mk power-shares`` keeps its share
lines and verdict, and now also prints each workload's power by OpenSTA's
own groups and by unit, with every table checked against the tool's total.

.. code-block:: text

   make -f flow/power.mk power-activity NETLIST=build/pnr28/final.v \
        ODB=build/pnr28/final.odb POWER_DIR=build/h_power/r28 POWER_THREADS=2
   make -f flow/power.mk power-shares NETLIST=build/pnr28/final.v \
        ODB=build/pnr28/final.odb POWER_DIR=build/h_power/r28 POWER_THREADS=3 \
        -o build/h_power/r28/rtl/cdm_tb -o build/h_power/r28/gate/cdm_tb

The first command built the gate-level bench in 1,641 s at two jobs and
ran the workloads in 771 s (full load), 146 s (idle) and 490 s (partial
load), and the second took 188 s.  Run 27's activity was not reused.  The
gate-level bench depends on the checksum of the netlist that it simulates,
and run 28's netlist differs from run 27's by the third round's buffers,
resized cells and diodes, so make rebuilt the bench and ran all three
workloads again.  The new buffers need activity of their own in any case,
since the script requires 95% of pins and every clock pin annotated.  RTL
and testbench files in the checkout were edited after both benches had
been built, so the second command keeps make from rebuilding them (``-o``),
and the figures are those of run 28's RTL as committed.  POWER_THREADS now
also sets Verilator's job count, which was fixed at four.

Workloads
---------

Every pin was annotated from the simulation in all three workloads, and
each window ended in the RTL's state.  Shares count standard cells and
SRAMs, and leave the pad ring out.

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - cells and SRAMs, mW
     - pad ring, mW
     - share of full load
     - specification's limit
     - leakage, uW
   * - full load (test=workload)
     - 205,223 to 358,823 ns
     - 68.788
     - 12.256
     - 100%
     -
     - 32.6
   * - idle (test=idle)
     - slots 20 to 100
     - 8.509
     - 16.626
     - 12.4%
     - 15%, met
     - 32.2
   * - partial load (test=partial)
     - slots 200 to 400
     - 34.391
     - 12.200
     - 50.0%
     - 45%, missed
     - 32.6

Run 27's netlist gave 68.774, 8.508 and 34.387 mW, so the third round
moved none of the shares.  Leakage is 0.05% of full load and the same in
every workload.

Groups
------

The groups are the rows of OpenSTA's report_power.  The clock tree is its
Clock group, which holds every cell whose outputs all drive clock nets (the trunk,
distribution and tree buffers, root and leaf gates, clock muxes and the
delay cells on clock nets), with the switching of those nets up to the
register and SRAM clock pins.  The registers' own clock-pin power stays in
Sequential, the SRAMs' in Macro, and the clock pad in the pad ring.

.. list-table:: Power by group, mW (share of the workload's cells and SRAMs)
   :header-rows: 1

   * - group
     - full load
     - idle
     - partial, internal
     - partial, switching
     - partial, leakage
     - partial, total
   * - clock tree
     - 33.600 (48.8%)
     - 6.396 (75.2%)
     - 16.023
     - 8.190
     - 0.006
     - 24.220 (70.4%)
   * - registers
     - 20.613 (30.0%)
     - 1.442 (17.0%)
     - 6.288
     - 0.424
     - 0.010
     - 6.722 (19.5%)
   * - combinational logic
     - 11.809 (17.2%)
     - 0.581 (6.8%)
     - 0.927
     - 1.933
     - 0.013
     - 2.873 (8.4%)
   * - SRAMs
     - 2.768 (4.0%)
     - 0.090 (1.1%)
     - 0.573
     - 0.000
     - 0.003
     - 0.576 (1.7%)
   * - pad ring
     - 12.256
     - 16.626
     - 1.469
     - 10.731
     - 0.000
     - 12.200

The same lines at full load, from the script's output:

.. code-block:: text

   group                                   internal switching  leakage    total   share
   group  workload  clock tree               22.377   11.218    0.006   33.600   48.8%
   group  workload  registers                18.888    1.715    0.010   20.613   30.0%
   group  workload  combinational logic       3.811    7.985    0.013   11.809   17.2%
   group  workload  SRAMs                     2.764    0.000    0.003    2.768    4.0%
   group  workload  cells and SRAMs          47.840   20.918    0.033   68.791  100.0%
   group  workload  pad ring                  1.476   10.780    0.000   12.256
   group  workload  residual                 -0.002   -0.001   -0.000   -0.003

The groups add up to OpenSTA's Total row within 2.6 uW at full load,
0.03 uW idle and 0.19 uW at partial load (the Total row is the lower), and
the SRAM and pad groups equal the sums of the ten RM_IHPSG13 macros and
of the pad ring's instances, which the shares use.  The script fails when
a group row is missing or any of these sums is off by more than 0.1% of
the total.  Both checks were seen to fail on run 27's database with doctored
reports, one with the Clock row deleted ("no Clock row in
...idle.power.txt") and one with an instance row changed ("the units of
idle leave 2.555 mW of the total 25.082 mW").

Units
-----

OpenSTA has no group for a unit, since the netlist is flat.  Cells that
carry a unit's name (the registers, SRAMs and leaf gates, as
``u_core.u_timing.*``) are counted under the top-level instance inside
u_core.  Synthesis flattens the units after mapping, so 67,557 logic cells
(``_012345_``), the repair and hold buffers and the clock tree carry no
unit's name.  Each such cell is counted with the unit of the instances
that it drives, traced through other unnamed cells, and a cell that drives
several units is counted as shared.  The root gates (``u_cg_*``) are traced
in the same way, so each unit holds its own root gate and the tree below
it.  The clock column is the part of each unit that the Clock group counts
(each of the cell's outputs on a clock net, from OpenSTA's own clock
network).  Over all units the power adds up to the same total as the
groups, and the clock column to the Clock group with a residual below the
printed 0.5 uW.

.. list-table:: Power by unit, mW, largest at partial load
   :header-rows: 1

   * - unit
     - full load (clock)
     - partial, internal
     - partial, switching
     - partial, leakage
     - partial, total (clock)
     - partial / full
     - idle
   * - u_timing
     - 9.561 (6.287)
     - 4.319
     - 2.085
     - 0.007
     - 6.411 (5.592)
     - 67%
     - 0.148
   * - u_beam
     - 5.698 (3.288)
     - 2.659
     - 1.132
     - 0.004
     - 3.795 (3.056)
     - 67%
     - 0.083
   * - g_lane[1]
     - 4.461 (1.610)
     - 1.854
     - 0.668
     - 0.001
     - 2.522 (1.105)
     - 57%
     - 0.067
   * - g_lane[0]
     - 4.243 (1.499)
     - 1.736
     - 0.639
     - 0.001
     - 2.377 (1.001)
     - 56%
     - 0.043
   * - u_agc
     - 2.038 (1.180)
     - 1.501
     - 0.574
     - 0.001
     - 2.076 (1.180)
     - 102%
     - 2.041
   * - g_bank[0] to g_bank[7]
     - 6.427 (2.560)
     - 1.604
     - 0.389
     - 0.008
     - 1.996 (1.176)
     - 31%
     - 0.889
   * - g_lane[2] to g_lane[4]
     - 13.091 (4.713)
     - 1.355
     - 0.505
     - 0.003
     - 1.862 (1.735)
     - 14%
     - 0.130
   * - shared
     - 2.585 (1.734)
     - 0.532
     - 1.304
     - 0.001
     - 1.837 (1.734)
     - 71%
     - 1.756
   * - u_adapt_a
     - 2.218 (1.168)
     - 1.209
     - 0.561
     - 0.002
     - 1.772 (1.117)
     - 80%
     - 0.073
   * - u_sched
     - 2.794 (1.827)
     - 1.216
     - 0.471
     - 0.001
     - 1.688 (1.425)
     - 60%
     - 0.148
   * - u_interp
     - 4.869 (1.760)
     - 1.141
     - 0.508
     - 0.002
     - 1.651 (1.033)
     - 34%
     - 0.107
   * - u_replay
     - 1.779 (1.252)
     - 1.252
     - 0.395
     - 0.001
     - 1.648 (1.199)
     - 93%
     - 0.043
   * - u_writer
     - 1.357 (0.919)
     - 0.889
     - 0.402
     - 0.000
     - 1.292 (0.899)
     - 95%
     - 1.265
   * - u_xbar
     - 2.511 (0.904)
     - 0.824
     - 0.405
     - 0.001
     - 1.229 (0.598)
     - 49%
     - 0.054
   * - u_capture
     - 0.885 (0.381)
     - 0.688
     - 0.196
     - 0.000
     - 0.885 (0.381)
     - 100%
     - 0.884
   * - u_symbol_out
     - 0.648 (0.482)
     - 0.463
     - 0.137
     - 0.000
     - 0.601 (0.474)
     - 93%
     - 0.060
   * - u_adapt_b
     - 2.713 (1.550)
     - 0.068
     - 0.013
     - 0.002
     - 0.083 (0.075)
     - 3%
     - 0.077
   * - 27 smaller units, cells without fan-out, top level
     - 0.914 (0.485)
     - 0.500
     - 0.163
     - 0.000
     - 0.664 (0.438)
     - 73%
     - 0.638

Each workload's full list is written to reports/WORKLOAD.units.txt in the
power folder.

What dominates partial load
---------------------------

The clock tree takes 24.2 of the 34.4 mW at partial load, 70%, against 49%
at full load.  The registers behind the leaf gates do follow the workload
(6.7 against 20.6 mW), and so does the combinational logic (2.9 against
11.8 mW), but the trees between the root and leaf gates do not.  The four
units that serve both carriers with one datapath and one root gate keep
most of their clock power: u_timing 5.59 mW, u_beam 3.06, u_sched 1.43 and
u_replay 1.20, together 11.27 mW at partial load against 12.65 mW at full
load, while their registers and logic fall to a third.  The three lanes
that the scheduler leaves idle draw 1.74 mW, nearly all of it clock and
0.13 mW of it registers and logic, against 0.13 mW in all in idle, which
points to root gates that stay open while the leaf gates are closed.
Carrier B's own unit shows what gating per carrier gives, since u_adapt_b
falls to 3% of its full-load power.

Units that run in every workload (AGC, capture, bank writer, register
file, TAP) and the shared trunk and distribution add 6.5 mW at partial
load, 19% of it, and are the bulk of idle power.  The partial load share
therefore needs the shared units' root gates split by carrier, or enabled
per stream group, and the lanes' root gates enabled by the lane's own job.
As an estimate only: if the four shared units' clock power followed the
carrier count (half of 12.65 mW), partial load would fall by about 4.9 mW
to about 29.5 mW, 42.8% of full load.  A leaner tree below the root gates
(0.55 to 0.63 mW per idle lane) and a shorter trunk and distribution
(1.73 mW in every workload) lower all three workloads.

IR drop
-------

The figures come from the ``ir`` check of the whole ``signoff run`` on run
28 (its outputs in build/so_r28full/ir).  The check solves the static drop
of each rail with OpenROAD's PSM (analyze_power_grid) over the routed grid
of final.odb.  Its sources are the six VDD and six VSS pin shapes on
TopMetal2 at the core supply pads, as ideal supplies.  Its load is each
instance's power from the sign-off's ``power`` check on test=workload
(205,223 to 358,823 ns, typical corner), 67.8 mW on VDD, the pads' own
current left out.  The check judges full load against 1.6%, which is the
specification's 2% at 1.25 times full load.  A static solution is linear
in the load currents, so the drop at 1.25 times full load is the full-load
drop times 1.25.

.. list-table::
   :header-rows: 1

   * - rail
     - full load (sign-off)
     - 1.25 times full load
     - specification's limit
     - worst node
   * - VDD
     - 0.540% (6.48 mV)
     - 0.675% (8.10 mV), mean 5.60 mV
     - 2%
     - (1286.9, 940.7), u_core.g_lane[0].u_lane
   * - VSS
     - 0.445% (5.34 mV)
     - 0.556% (6.68 mV), mean 4.12 mV
     - 2%
     - (1316.1, 922.6), a clock buffer of g_lane[0]'s root gate

The check writes each cell supply pin's voltage (VDD.voltage.csv,
VSS.voltage.csv, 404,888 and 404,878 nodes) and each grid resistor's
current.  ``make -f flow/power.mk power-ir-maps IR_DIR=build/so_r28full/ir``
draws the maps below with flow/ir_map.py, the generator of these two
committed figures, each of which names it and its voltage file in its PNG
text.  Each 8 um square shows the worst node in it at 1.25 times full
load, from dark blue (no drop) through cyan and yellow to
red (8.10 mV on VDD, 6.68 mV on VSS), and the bar at the right is that
scale.  Grey squares hold no node (nearly all of them on the ten SRAMs), and the pad ring's
cells are left out.  The script fails on a missing file, a header that is
not the solver's, or a line that is not a node, and it was seen to fail
on a copy with one bad line.  The drop peaks south of the core's centre, around
the lanes (both worst nodes are in g_lane[0]).

.. figure:: figures/ir_vdd.png

   VDD drop at 1.25 times full load, run 28, 0 to 8.10 mV.

.. figure:: figures/ir_vss.png

   VSS rise at 1.25 times full load, run 28, 0 to 6.68 mV.

What was not measured
---------------------

- Glitch power, since the activity comes from zero-delay simulation.
- Power at the slow and fast corners, since every figure here is typical.
- The SRAMs' power rests on the kit's Liberty tables for the macros, so
  the SRAM rows are estimates.
- A unit's part of the 1.84 mW counted as shared at partial load (trunk,
  distribution, reset and scan-enable trees).  Tracing by fan-out also
  counts logic that feeds another unit's input register with that unit.
- The drop was not solved again at 1.25 times the load, and the figures
  scale the sign-off's full-load solution.  The load is the sign-off's own
  full-load activity (80.07 mW in all, against 81.04 mW here, which uses
  its own extraction and simulation), not this run's.  Dynamic drop, and
  the IOVDD and IOVSS rails, were not analysed.
- Partial load stays at 50.0% against the specification's 45%.
