Run 41: release 1.1, the repairs of release 1.0 signed off
==========================================================

Run 41 is run 40's layout made again from an empty build with the
shift-hold ECO stage after the last ECO round (flow/eco_shift_hold.tcl),
and the whole sign-off on its final database.  It is the design of record
of release 1.1.

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit 87dbaa7 with the build folder empty, and made every stage to the
GDS.  Its sign-off command was stopped by the kernel for want of memory,
while two gate-level benches were compiled beside it outside make, so
the command gave no verdict in that make.  Its report up to then showed
the slack check passing all 60 timing items and failing only the stale
signoff/pending row for shift-mode hold ("nothing fails under the pending
row ...: remove the row").  The row was removed (commit ebeeb66, which
changes no stage's inputs), and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` ran again in the same clone at ebeeb66.  make
took every stage to the GDS as the first make had left it (the stamps are
content hashes), and ran the sign-off command alone, then the project's
scripts, the view check and the targets.  Every figure below is from that
second make unless it names the first.

The layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - run 41
     - run 40
   * - synthesis to the second ECO round
     - the same netlist and databases as run 40, byte for byte (cmp on
       the synthesized netlist and on 7_tree, 8_grt, 9_route,
       10_eco_closed and 10_eco2_closed; the same inputs and thread
       count)
     -
   * - shift-hold ECO stage
     - -0.028 ns at 10 endpoints with the sign-off's parasitics of the
       last round, 9 hold buffers, +0.055 ns in its own estimate; the
       changed nets routed with 0 violations, 0 antenna violations and 0
       open nets after it
     - not in the flow
   * - final database (make targets)
     - insertion delay 3.39 ns, skew 0.68 ns, utilization 51.8%, 96.5%
       of 14,263 flops behind two gate levels
     - 3.39 ns, 0.69 ns, 51.8%, 96.5%
   * - cells in the layout
     - 126,363 (87,747 logic), 88,948 synthesized
     - 126,354 (87,747 logic), 88,948 synthesized
   * - settle time (make targets, slow corner, extracted wires)
     - test_scan_en 32.93 ns at 19,736 pins (41.2 ns with a quarter
       added), test_mode 5.78 ns at 3,006 pins (7.2 ns), against 80 ns
     - the same

The final database and netlist are byte for byte those of the trial of
the stage on run 40's last round (runs/r40_repairs.rst), which was made
at 8 threads against 12 here.

The stage times from the empty build (184 minutes to the GDS): 22
minutes for global placement to the hold stage, 16 minutes for the global
route, 35 minutes for the detailed route, 91 minutes for the two ECO
rounds with their extractions, antenna rounds and open-net stages, 17
minutes for the shift-hold stage with its extraction, antenna round,
open-net stage and finish, and 3 minutes for the GDS.

The layout picture of the final database is runs/figures/r41_final.png.

The sign-off
------------

The second make's sign-off command (``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` at ebeeb66) gives SIGNOFF PASS, and writes 17
figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 876 s
   PASS  clocks       30 of 30 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  lvs          25 of 25 items passed, 3135 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - run 40
     - run 35 (release 1.0)
   * - setup, slow corner (func and mbist)
     - +0.393 ns
     - +0.393 ns
     - +0.046 ns
   * - hold, func and mbist (fast corner)
     - +0.088 ns
     - +0.088 ns
     - +0.087 ns
   * - hold, shift mode (fast corner)
     - +0.077 ns
     - -0.003 ns
     - +0.063 ns
   * - worst clock-pin slew (typical corner)
     - 131 ps
     - 131 ps
     - 129 ps
   * - the sign-off's power figure (workload)
     - 103.19 mW, 56.00 mW of it clock
     - 103.19 mW
     - 95.89 mW
   * - IR drop
     - 0.69%
     - 0.69%
     - 0.65%
   * - lines, branches
     - 98.9%, 96.7%
     - 98.9%, 96.7%
     - 98.9%, 96.6%
   * - mutants caught (all, control)
     - 90%, 95%
     - 90%, 95%
     - 93.3%, 95%
   * - bench time, all runs
     - 51 s (the command's guidance is 40 s)
     - 60 s
     - 47 s

The release run, ``signoff run signoff/cdm_chip.toml --release`` in the
same clone at commit 1df8387 (run 41's record added to runs/signoff.csv),
took 53 minutes and gives:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cdm_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

The four surviving mutants are those of run 40, in the verification
document's list.

The first make's sign-off command had passed 14 checks when the kernel
stopped it, and its slack check passed every timing item and failed only
the pending row (60 of 61 items).

The project's scripts on the final database
-------------------------------------------

From the scripts' log of the second make, on the same final database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset-x
     - pass
   * - scan-shift
     - pass: 8 chains of 1,770 to 1,772 flops, one lockup latch each
   * - scan-capture
     - pass: 14,159 flops agree with the reference, 11 flops off the
       chains hold shifted data, 0 in error
   * - power-shares
     - pass: idle 9.9% (9.22 of 92.97 mW, cells and SRAMs), partial load
       43.1% (40.11 mW, 29.97 mW of it the clock tree); the workload's
       total with the pad ring is 105.22 mW
   * - clock-power
     - clock group 57.63 mW at full load, 29.97 mW at partial load and
       7.12 mW in idle (the clocking document's Clock power section)
   * - gate-bist test=bist_faults
     - pass
   * - gate-bist test=bist
     - pass (3,066 s)
   * - views
     - written (taken as the first make had left them)
   * - view check
     - **fail**: 233 items pass and 7 fail.  Every model item (105) and
       every port budget item (105) passes, and so do hold in every mode
       and corner and setup at the slow corner in func and mbist.  The 7
       that fail compare the worst setup of the views with the
       sign-off's: at the typical and fast corners in func and mbist, and
       at every corner in shift mode (for example views 3.255 ns against
       the sign-off's 2.303 ns in func at the typical corner)
   * - targets
     - pass: as in the layout table above

The view check's misses come from the new SPI input bound
(``set_max_delay 2.4 -from`` the SPI inputs, without ``-to``).  The
sign-off times it also on the path from each SPI input to the pin of its
own bond pad, which has no Liberty and so becomes a path-delay endpoint:
0.097 ns of port wire against 2.4 ns, slack 2.303 ns at the typical
corner (``timing/func/typ_1p20V_25C/setup.rpt`` of the sign-off).  Where
the core's own worst setup slack is larger, that path is the sign-off's
worst.  The views' netlist holds no bond pads (they are in the physical
netlist only), so the views' flat timing has no such endpoint and its
worst is a core path.  Release 1.0's bound was 8 ns, so the same path
was never the worst.  The check is left as it is, and the miss is open:
the bound can name the synchronizers' first stages with ``-to``, which
changes the constraints and so every stage, or the check can compare
over the endpoints that the views hold.

The power shares' activity files and the views were taken as the first
make had left them: its scripts ran on, on the same final database, after
its sign-off command was stopped, and make found them up to date.  The
first make's scripts also passed gate-bist test=bist (the fault-free
memory BIST through the TAP).
