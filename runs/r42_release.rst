Run 42: release 1.2, one antenna's shadow
=========================================

Run 42 is the layout of the RTL that repairs release 1.1's function when
one antenna is shadowed, made from an empty build, and the whole sign-off
on its final database.  It is the design of record of release 1.2.

Cause and fix
-------------

Release 1.1 formed a carrier's symbol from the oldest queue head and the
heads within one sample after it.  An antenna whose timing loop lay about
one sample from the others, as a shadowed antenna's loop reaches on a weak
signal, moved that window: the oldest head came from the odd antenna, one
antenna of the others fell outside the window, and it formed a second
symbol with the odd antenna's next strobe.  From then on every second slot
formed two symbols, lock was lost, and the protected replay committed the
split symbols again.  The beamformer now keeps a symbol grid per carrier,
the expected time of the next symbol, which follows the members' mean
time.  Heads more than half a sample from the grid add nothing and are
dropped, and the grid is saved and restored with the checkpoints.

Release 1.1's start put the whole weight on the lowest enabled antenna,
and on a clean signal the LMS error gave the other antennas no reason to
grow, so a shadow of antenna 0 within a few symbols took the combiner
output to noise and lost lock.  The weights that grew out of lock were a
quarter turn off, and the replay's comparison, made before the commit
point where antenna 0 still dominated, found no turn.  weight_adapt now
lowers the rotation factor's cosine term by ``4096 >> max(mu_shift, 2)``
while the LMS runs, which the LMS refills along the combining direction,
so the weight spreads over every antenna within a few hundred symbols of
lock.  The lock metric is measured against a level that follows the
combiner's amplitude between 160 and 256, so the loss of one antenna's
share lowers the level instead of losing lock.

Both repairs change the RTL (rtl/beamformer.sv, rtl/weight_adapt.sv), the
model (model/back.py) and the specification's back end, and every
expected file of the bench was written again from the model.

The tests
---------

The scenes fade, fast_shadow and shadow_turns join test=shadow, which now
plays its four scenes from a chip reset each and fails when a carrier that
has shown lock loses it.  None has an excused stretch, and each asks for
LOST_A and LOST_B to read 0.  On release 1.1 (model of the tag, judged by
tests/cases/check_model.py, and the bench of release 1.1's RTL with the
new scenes, which matched the model in every symbol and failed each scene
with "stream moved" and "decisions turned"):

.. list-table::
   :header-rows: 1

   * - scene, carrier
     - committed / transmitted
     - wrong (turned)
     - extra
     - lock losses
   * - fade, B
     - 703 / 676
     - 26
     - 27
     - 1
   * - shadow_turns, A
     - 3,910 / 3,778
     - 3,543 (3,307)
     - 132
     - 3
   * - shadow_turns, B
     - 3,907 / 3,842
     - 76
     - 65
     - 5
   * - fast_shadow, A
     - 1,297 / 1,297
     - 202 (202)
     - 0
     - 2
   * - fast_shadow, B
     - 1,361 / 1,361
     - 200 (200)
     - 0
     - 2

fade's carrier A passes on release 1.1.  On the repaired design every
carrier of the four scenes commits as many decisions as were transmitted,
none wrong, with no lost symbol and no loss of lock, on the model and on
the RTL.  test=shadow's first scene, which lost lock near the end of its
fade of three antennas on release 1.1, now keeps it.  test=outage's last
excused stretch on carrier A starts at slot 690 in place of 710, since the
symbols withdrawn by its outage beyond the lag limit now start there, and
the scene gained a second loss at slot 1705 that covers acquisition with
symbols counted as lost.

Model runs not kept as scenes: a fast shadow of antenna 0 about 185
symbols after lock (gains 1.00, 0.71, 0.60 and 0.67) still lost lock in 4
of 54 runs, each replayed without a wrong decision, and the shadow_turns
scene with its first shadow 86 slots after lock lost lock once on
carrier A.  The verification document lists both as weaknesses.

The layout
----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in a clean clone
from an empty build.  The stages ran at commit 318a01a (the RTL, model and
tests of the repair), and the bench and documents moved to commit 4fa7f26
before the sign-off command started, which changes no stage's inputs.
The figures below are of the first make's final database, except the
final database's row, which flow/targets.tcl gives the same on the second
make's.
161 minutes to the GDS: 19 for global placement to the hold stage, 20 for
the global route, 39 for the detailed route, 36 and 28 for the two ECO
rounds with their extractions, antenna rounds and open-net stages, 15
for the shift-hold stage and 3 for the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - run 42
     - run 41
   * - synthesis
     - 91,226 cells (beamformer 13,356, each weight_adapt about 10,940)
     - 88,948 cells
   * - global route (flow timing)
     - worst setup -0.78 ns, -58.5 ns total
     - -0.50 ns, -6.75 ns total
   * - first ECO round's input (sign-off parasitics)
     - -0.53 ns, the beamformer's operand register into its multiplier
       (a flop output of 1.67 ns into an inverter of 1.99 ns)
     - -0.32 ns
   * - ECO rounds
     - 429 and 135 hold buffers; the shift-hold stage 3
     - 9 hold buffers in the shift-hold stage
   * - final database (make targets)
     - insertion delay 3.25 ns, skew 0.68 ns, utilization 52.1%, 96.6%
       of 14,469 flops behind two gate levels
     - 3.39 ns, 0.68 ns, 51.8%, 96.5% of 14,263
   * - cells in the layout
     - 126,623 (89,956 logic)
     - 126,363 (87,747 logic)
   * - settle time (make targets)
     - test_scan_en 33.61 ns at 19,988 pins (42.0 ns with a quarter
       added), test_mode 5.63 ns at 3,062 pins (7.0 ns), against 80 ns
     - 32.93 ns (41.2), 5.78 ns (7.2)

The layout picture of the final database is runs/figures/r42_final.png.

The first make's sign-off
-------------------------

The first make's sign-off command, at 4fa7f26, passed the slack check (60
of 60 items) and every check up to the routing check, and failed the
electrical check at one pin in every mode:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 540 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_bank[1].u_bank.u_sram/A_BIST_DIN[47] 0.7624 ns (at most 0.5952)

The pin's net was driven by a buf_2 of the global route's repair,
780 um away, with an antenna diode beside the SRAM.  The ECO rounds judge
slew against half the cells' default limit of 2.51 ns, not against the
SRAM inputs' own 0.5952 ns.  The make was stopped there, with its DRC,
LVS, gate simulation and mutants not finished.  The shift-hold stage now
also upsizes the driver of each SRAM data or control input over 90% of
its pin's limit on the sign-off's parasitics of the last round (commits
cd4e026 and 9ae7019, flow/eco_shift_hold.tcl).  On run 42's last round
it found that one pin and upsized its driver to buf_4 (0.399 ns before
the changed nets were routed again).  The first try failed in detailed
placement (DPL-0033), since the upsized cell was held in place with the
old cells and overlapped a neighbour, and the stage now legalizes it with
the new cells.

The sign-off
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in a clean clone
of 9ae7019, whose build held the first make's synthesis and databases up
to the second ECO round (the stamps are content hashes, and no input of
those stages changed).  make made the shift-hold stage, its antenna
round, open-net stage and finish, and the GDS again, then the sign-off
command, the project's scripts, the view check and the targets.  The
sign-off command gives SIGNOFF PASS and writes 17 figures to
runs/signoff.csv:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 656 s
   PASS  slack        60 of 60 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  gatesim      24 of 24 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 1944 s
   PASS  lvs          25 of 25 items passed, 2747 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - run 41 (release 1.1)
   * - setup, slow corner (func and mbist)
     - +0.275 ns, u_core.u_beam.operand_z[13] to the combiner's
       multiplier
     - +0.393 ns
   * - hold, fast corner
     - +0.081 ns in shift, func and mbist
     - +0.077 ns (shift), +0.088 ns (func and mbist)
   * - worst clock-pin slew (typical corner)
     - 129 ps
     - 131 ps
   * - the sign-off's power figure (test=workload)
     - 96.72 mW
     - 103.19 mW
   * - IR drop (VDD, VSS)
     - 0.69%, 0.51%
     - 0.69%
   * - lines, branches
     - 99.0%, 97.1%
     - 98.9%, 96.7%
   * - mutants caught (all, control)
     - 90%, 90% (5 survivors, lose_here in the beamformer among them)
     - 90%, 95%
   * - bench time, all runs
     - 52 s (the command's guidance is 40 s)
     - 51 s
   * - synthesized cells (the sign-off's count)
     - 91,274
     - 88,996

The project's scripts on the final database
-------------------------------------------

From the scripts' log of the same make, on the same final database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset-x
     - pass: 17 outputs known
   * - scan-shift
     - pass: 8 chains of 1,796 to 1,798 flops, one lockup latch each
   * - scan-capture
     - pass: 14,365 flops agree with the reference, 11 masked, 0 in error
   * - power-shares
     - **fail**: "test=workload needs sts_lock 11 and no errors over its window".  The window opened at 202,663 ns, where sts_lock read 00 on the RTL and the netlist alike (POWER window_start_ns 202663 slot 327 sts_lock 00), so no share was computed
   * - clock-power
     - not run, since it needs the activity of power-shares
   * - gate-bist test=bist_faults
     - pass
   * - gate-bist test=bist
     - pass (controllers 10000 in 132 us and 11111 in 357 us of simulated time)
   * - views
     - written
   * - view check
     - **fail**: 7 items fail, the same comparisons of the worst setup as on run 41 (for example views 3.1023 ns against the sign-off's 2.3033 ns in func at the typical corner, where the sign-off's worst is the SPI input to its bond pad); 221 model, port budget, setup and hold items pass
   * - targets
     - pass: as in the layout table above (flow/targets.tcl on the final database)

test=workload's window opened at the start of the SPI frame whose read
showed both carriers replaying, and on this RTL both replays start during
that frame, before sts_lock shows both carriers locked.  The bench now
opens the window when the read has ended (commit d554ec5): 205,223 ns,
where the power bench's reference run on the RTL gives sts_lock 11 at
both ends, with slot_cycles still 60.43.  That changes the bench's figure
bench_workload_start_ns, so the sign-off command and the scripts must run
again on run 42's layout, and release 1.2 is not yet signed off or
tagged.  A release run (``signoff run --release``) was started on run
42's final database at commit bd51277 beside the scripts; it had passed every check up to the ir check (3,566 s) when the session ended, and gave no verdict.

What failed or went unchecked
-----------------------------

* The first make's sign-off failed the electrical check (above), and its
  DRC, LVS, gate simulation and mutants did not finish before it was
  stopped; the second make's sign-off ran every check.
* The view check fails as on release 1.1: the sign-off times the SPI
  input bound also to each input's own bond pad, which the views' netlist
  does not hold.  This job changes no constraint.
* The beamformer's lose action is reached by no run, and its mutant
  survives (verification document, Coverage and mutants).
* The early fast shadow that still loses lock, and the amplitude that the
  leak costs on weak strobes, are listed in the verification document's
  known weaknesses.
