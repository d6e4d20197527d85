Run 40: the repairs of release 1.0 on a new layout
===================================================

Release 1.0's function failed at a carrier's disable and enable and at a
change of the antenna set, and its SPI output bounds allowed 49.1 ns
against the interface's 40 ns.  The RTL repairs (commit 97530c8) change
the root gates' enables, so the design is laid out again from synthesis.
The flow's clock distribution, tree stage and ECO rounds are release
1.0's (commit a66b9e0), since the low-power distribution of runs 36 to 39
missed the skew target.

Run 40 is ``make gds THREADS=12`` in a clean clone of commit e8261e9,
followed by ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same
clone at commit 26e4b9d, which adds the bench's new checks and documents
and changes no stage's inputs, so make took every stage up to the GDS as
it stood.  The build folder started empty.

The failures and their causes
-----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - on release 1.0
     - cause
   * - last carrier disabled
     - STATUS read 0x0043 with both carriers off, sts_lock stayed 11,
       sym_valid stayed high with the Q data when the write fell between
       a Q beat and its idle beat, and the next enable sent no symbol in
       600 slots
     - the root gates that followed demod_active shut on the write's
       edge, so replay_ctrl never ran its disable and symbol_out stopped
       between beats
   * - disable with a symbol in flight
     - the carrier never locked again
     - its adaptation gate shut before the combiner output arrived, so the
       beamformer's busy never fell and the next start waited for it
   * - enable
     - one symbol of the previous run was sent
     - the fetch saw the cleared commit address against the old read
       pointer for one cycle
   * - antenna set changed
     - both carriers sent nothing while STATUS showed them locked
     - gardner_timing's slot count missed the new antenna count, and a
       stream enabled again kept its old expected slot

The bench's failing lines on release 1.0's RTL (the new tails of
test=bist, test=offset, test=replay and test=resets):

.. code-block:: text

   bist:   BENCH FAIL spi STATUS with both carriers disabled: address 0x03 read 0x0043, expected 0x0040 under mask 0x007f
   bist:   BENCH FAIL sym_valid high in 210 beats from one slot after both carriers were disabled
   bist:   BENCH FAIL both carriers enabled again: carrier 0 sent 0 symbols in 600 slots, sts_lock 11
   offset: BENCH FAIL carrier B enabled again: 1 symbols of carrier 1 within 32 slots of its enable, before its new start can commit one
   offset: BENCH FAIL carrier B enabled after a disable with a symbol in flight: carrier 1 sent 0 symbols in 600 slots, sts_lock 01
   replay: BENCH FAIL spi carrier B's lock, outage and replay active after its disable during its replay: address 0x03 read 0x0071, expected 0x0000 under mask 0x002a
   resets: BENCH FAIL every antenna enabled again: carrier 0 sent 0 symbols in 600 slots, sts_lock 00

With the repairs all twelve runs pass.  The repair of the antenna set
restarts the enabled carriers, so in test=resets the carriers lose lock
and acquire again, and the check accepts that or a carrier that goes on
sending.  Synthesis gives 88,948 cells and 14,263 flops, against 89,015
and 14,259 for release 1.0 (the four new flops hold the antenna set seen).

The layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - run 40
     - run 35 (release 1.0)
   * - tree stage's delay cells
     - 3,042
     - 3,024
   * - global route, setup after repair (flow's estimate)
     - -0.50 ns
     - -0.88 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO round 1: units before and after the balance
     - 2.835 to 3.371 ns, 2.994 to 3.285 ns, 3,211 delay cells
     -
   * - ECO round 2: units before and after the balance
     - 3.014 to 3.520 ns, 3.054 to 3.372 ns, 599 delay cells
     -
   * - final database (make targets)
     - insertion delay 3.39 ns, skew 0.69 ns, utilization 51.8%, 96.5%
       of 14,263 flops behind two gate levels
     - 3.13 ns, 0.64 ns, 51.4%, 96.5%
   * - cells in the layout
     - 126,354 (87,747 logic)
     - 123,515 (87,687 logic)

The stage times were about 17 minutes to the tree stage, 14 minutes for the
global route, 32 minutes for the detailed route, and 73 minutes for the
two ECO rounds with their antenna rounds and open-net stages.  Each ECO
round's incremental global route writes a congestion report into the
checkout's root under a name of unprintable characters, so a clone is
not clean after the ECO.  The files are not committed and the flow does
not read them.

The ECO put 3,810 delay cells into the clock against 1,668 in run 35, and
the skew of 0.69 ns leaves 0.01 ns of the specification's 0.7 ns.

The settle time of the test pins on the final database, with extracted
wires (make targets):

.. code-block:: text

   settle_test_scan_en    pass  41.2 ns, 32.93 at 19736 pins target 80.0 ns
   settle_test_mode       pass  7.2 ns, 5.78 at 3006 pins    target 80.0 ns

The layout picture of the final database is runs/figures/r40_final.png.

The sign-off
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 26e4b9d gives
SIGNOFF FAIL: 28 checks pass (lvs in 3,664 s, the longest), and the slack
check fails on one endpoint.

.. code-block:: text

   FAIL  slack        59 of 60 items passed, 1055 s
         fail hold/shift/fast_1p32V_m40C: -0.002861 ns (at least 0), smp_data[6] to u_core.u_capture.capture_i[6]$_DFF_P_/D; 1 of 36346 endpoints miss, by 0.002861 ns in all
   SIGNOFF FAIL cdm_chip (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - run 35
   * - setup, slow corner (func and mbist)
     - +0.393 ns
     - +0.046 ns
   * - hold, func and mbist (fast corner)
     - +0.088 ns
     - +0.087 ns
   * - hold, shift mode (fast corner)
     - -0.003 ns
     - +0.063 ns
   * - the sign-off's power figure (workload)
     - 103.19 mW, 56.00 mW of it clock
     - 95.89 mW
   * - IR drop
     - 0.69%
     - 0.65%
   * - mutants caught (all, control)
     - 90%, 95%
     - 93.3%, 95%

The ECO rounds repair hold against the flow's constraints, in which the
sample-domain registers take smp_clk.  In shift mode they take core_clk
through the test clock mux, behind the core's tree, while the sample
inputs keep their 0 ns minimum, and that mode's hold is repaired only in
the hold stage ahead of the global route.  Run 35's routes left it at
+0.063 ns, and run 40's at -0.003 ns.  The new stage flow/eco_shift_hold.tcl
repairs shift mode's hold after the last ECO round against the sign-off's
parasitics of its finished copy, with hold buffers alone, then routes the
changed nets and runs the antenna rounds and the open-net stage.  On run 40's
last round, in a session of its own with the sign-off's parasitics of the
final database, the stage read -0.03 ns at 10 endpoints with the three
corners loaded, put in 9 hold buffers (worst +0.06 ns in its own
estimate), routed 18 nets again with 0 router violations, and its antenna
rounds and open-net stage found nothing.  ``signoff run --only
parasitics,slack`` on the finished database then passes 60 of 60 items:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  slack        60 of 60 items passed, 310 s

Shift-mode hold at the fast corner reads +0.077 ns, func and mbist hold
+0.088 ns, and setup +0.393 ns as before.  That database had no GDS and no
whole sign-off run, so the stage is not yet signed off.  The run was not
recorded as a release record, since it failed.  The new mutant
survivor is in the verification document's list.

The project's scripts on run 40's final netlist
-----------------------------------------------

From the sign-off scripts' log of the same make:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - reset-x
     - pass: 17 outputs known from 101 ns after the reset's release
   * - scan-shift
     - pass: 8 chains of 1,770 to 1,772 flops, one lockup latch each
   * - scan-capture
     - pass: 14,159 flops agree with the reference, 11 flops off the
       chains hold shifted data, 0 in error

Not run or not ended
--------------------

The power shares, the clock power by stage, the gate-level BIST run
without faults, the views and the view check had not ended when run 40's
scripts were stopped, so run 40 has no idle or partial-load share and no
view check.  gate-bist test=bist_faults passed (485 s).
