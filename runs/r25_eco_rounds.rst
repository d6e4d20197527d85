Runs 25 to 27: the ECO on run 24's routed database
=================================================

Run 24's routed database (RTL f1729d2) missed setup by 1.886 ns at the
slow corner, hold by up to 0.143 ns at SRAM address inputs, and broke 52
slew and 18 load limits and the antenna rule on 54 nets.  The ECO stage
repairs against the sign-off's own parasitics (``ECO_SPEF_DIR``), but its
router had not ended on a reloaded database (runs/r24_integrator_select.rst).
These runs find why, and take the ECO through sign-off.  The RTL, the
synthesized netlist (build/synth24) and everything up to 9_route.odb are
run 24's.

The router's markers on a reloaded database
-------------------------------------------

The tree builder gives every clock net a non-default rule (1,770 of them,
CTS_NDR_*), with 0.36 um of Metal1 spacing, twice the layer's rule, and
0.42 um on Metal2 to Metal5.  On a routed database read back from disk the
router holds the clock buffers' own pin shapes on Metal1 to it.  A
one-iteration ``detailed_route`` of run 24's unchanged 9_route.odb, with
the Metal1 spacing of those rules set back to the layer's own (a scratch
script, five threads), reported 2,729 markers (2,707 Metal2 spacing, 20
Metal3, 2 Metal4) where the same route without the change had reported
19,572, 16,843 of them Metal1 spacing.  flow/eco.tcl now sets that Metal1
spacing back before its detailed route; the wider spacing above Metal1
stays, and the router clears its markers in its iterations.

A stage reads its script as it runs
-----------------------------------

OpenROAD reads the script that it is given a command at a time, from the
file as it stands then.  A test (a three-line script changed while it
slept) ran a fragment of the new file from the old offset.  flow/eco.tcl
was edited while run 25 routed, and its last command, the timing report,
failed on a fragment ("invalid command name ent") after the checkpoint
and the extraction had been written.  Runs 27 and later ran from a copy
of flow/ in the build folder.

Run 25: the ECO with the router fix
-----------------------------------

flow/eco.tcl at repair margins of 10%, on a copy of 9_route.odb with the
sign-off's SPEFs of run 24 (``--only parasitics``), ten threads, 3,535 s:

.. code-block:: text

   repair_design      164 buffers on 173 nets, 6 cells resized
   repair_timing      setup -1.147 -> -0.278 ns (margin 0.3): 135 cells
                      resized, 114 pin swaps, no buffer (RSZ-0075 on
                      every buffer move)
   hold repair        -0.202 -> +0.100 ns, 368 buffers
   rerouted           1,544 nets, 118,974 cells held in place
   detailed route     8,930  3,943  3,790  93  1  1  0 markers
   antenna rounds     92 nets (177 diodes), 12 nets (26 diodes), 3 left
   flow's extraction  WNS -0.21 ns, TNS -2.29 ns

``signoff run --only parasitics,slack,electrical,antenna,clocks -j 4`` on
its finished database (622 s):

.. code-block:: text

   PASS  parasitics
   FAIL  slack        setup/func/slow: -0.416 ns, 41 of 32,678 endpoints,
                      6.148 ns in all, u_adapt_b.u_mult.carry_iq[15] to
                      u_adapt_b.product_q[18]; hold passes at every
                      corner (worst +0.077 ns)
   FAIL  electrical   26 slew misses (worst 2.93 ns against 2.507) and 17
                      load misses at the slow corner; 7 SRAM outputs over
                      64 fF at the typical corner (worst 71.3 fF)
   FAIL  antenna      3 nets (ratios 216, 250 and 255 against 200)
   FAIL  clocks       clock-pin slew 185 ps at the typical corner against
                      150 ps, 5 pins, on clknet_1_0_0_clk_root_regs

Setup fell from -1.886 to -0.416 ns and every hold miss is gone.  The
worst path still runs through gates of drive 1 and 2 that drive 119 to
230 fF of routed wire (an xor2_1 into the product register with 2.25 ns),
since the buffer move of setup repair fails on a routed database: it
builds its trees from the global routes, and on the ECO's incremental
routes it gave up on every net (RSZ-0075; without the incremental routes
it crashed in getPinGridPositions).  The clock-pin slew miss is new: setup
repair upsized 17 flops, the ECO then routed their nets again, clock nets
included, and the rerouted net of a buf_8 that clocks five registers
1,200 um apart grew past the limit.

Run 26: repair limits taken at half
-----------------------------------

The long nets are buffered by repair_design instead: flow/eco.tcl now
takes the Liberty's slew and load limits at half (``-slew_margin 50
-cap_margin 50``), since the worst gates drove 185 to 246 fF (up to 2.7 ns
of slew) within the limits of 300 fF and 2.51 ns.  On run 24's database
(four threads): 973 buffers on 1,017 nets and 206 cells resized; setup
repair then started from -0.844 ns instead of -1.147 and reached -0.287;
hold took 383 buffers; 3,790 nets were routed again and the router reached
no marker after eight iterations.  The first antenna round placed 284
diodes and then stopped the stage with GRT-0232 (routing congestion too
high): repair_antennas routes its diodes' nets with the global router's
congestion check on.  No checkpoint had been written, and the run was
lost after 3,737 s.

Run 27: a second round on run 25
--------------------------------

The second round reads run 25's 10_eco.odb (``ECO_FROM=10_eco
ECO_NAME=10_eco2``, ``make eco2``) and repairs against the sign-off's
SPEFs of run 25, with the repair limits at half.  Registers keep their
masters now (every register master is dont_use during the repair), so
that no clock net is routed again; a first try with dont_touch on the
registers stopped, since repair may then buffer no net ahead of a
register's input (RSZ-3006).  A second try stopped at its first antenna
round with GRT-0232 again, this time with ``repair_antennas
-allow_congestion``.  So the ECO now saves its routed database
(``10_eco2_routed``) and flow/eco_antenna.tcl takes it on: it places one
sg13g2_antennanp beside each gate pin that check_antennas reports as
violated (flow/antenna_diodes.tcl), lets only the diodes move, and routes
their nets again through the incremental global and detailed routes, as
the ECO routes its own changes.  On a copy of run 25's 10_eco.odb it
cleared run 25's three nets with three diodes (0 markers after five
iterations, 1,190 s, six threads).

Run 27, eight threads (1,211 s to the routed checkpoint):

.. code-block:: text

   ECO input          WNS -0.57 ns, TNS -26.32 ns (the ECO's own STA on
                      the sign-off's SPEFs of run 25)
   repair_design      922 buffers on 1,047 nets, 92 cells resized
   repair_timing      setup -0.626 -> -0.215 ns: 68 cells resized, 97 pin
                      swaps
   hold repair        +0.019 -> +0.100 ns, 42 buffers
   rerouted           2,501 nets, 119,687 cells held in place
   detailed route     15,822  2,802 ... 47  1  1  0 markers
   antenna rounds     59 nets (69 diodes), 2 nets (2 diodes), 1 net
                      (1 diode), then none (1,768 s, ten threads)
   flow's extraction  WNS -0.04 ns, TNS -0.13 ns

The whole ``signoff run`` on run 27's finished database and GDS (six
cores, 45 min 12 s) passes 27 checks (lock, design, size, structure,
crossings, placement, equiv, antenna, rtl, parasitics, corners, grid,
bench, coverage, drc, power, routing, ir, macros, exceptions,
constrained, sdc, lvs, gatesim, mutants, goals, faults), finds frozen,
rebuilt and levels not applicable, and fails four:

.. code-block:: text

   FAIL  slack        setup/func/slow: -0.222 ns, 9 of 32,678 endpoints,
                      1.535 ns in all, u_sched.mf_stream[0] to the GATE
                      pin of u_timing.g_stream[3].u_cg_history.u_cell_copy7;
                      hold passes (worst +0.067 ns)
   FAIL  electrical   2 pins: an a22oi_1 drives 330 um to
                      u_adapt_b.mult_a_i[7], 2.881 ns against 2.507
   FAIL  clocks       clock-pin slew 178 ps at the typical corner against
                      150, 5 pins of the clock net that run 25 routed again
   ERROR record       runs/signoff.csv has no row for this configuration
   figures: power_mw=80.052 setup_slack_ns=-0.22152 hold_slack_ns=0.066501
            cell_area_um2=2.0368e+06 wire_length_um=7.0412e+06

``make scan-shift`` (8 chains, 1,898 cycles, no error) and ``make
reset-x`` (17 outputs known) pass on its final netlist; flow/targets.tcl
reads utilization 51.0%, 120,874 cells (83,724 logic), 96.5% of 14,257
flops behind two levels of gates, insertion delay 4.54 ns and skew
1.11 ns.  ``make power-shares`` on its final netlist with extracted
parasitics (2,948 s):

.. code-block:: text

   workload  cells and SRAMs  68.774 mW
   idle      cells and SRAMs   8.508 mW   12.4% of full load, limit 15%  PASS
   partial   cells and SRAMs  34.387 mW   50.0% of full load, limit 45%  FAIL

Run 28: a third round
---------------------

``ECO_FROM=10_eco2 ECO_NAME=10_eco3`` on run 27's database, against the
sign-off's SPEFs of run 27, six threads to the routed checkpoint
(1,092 s) and eight for the antenna part (822 s):

.. code-block:: text

   ECO input          WNS -0.42 ns, TNS -4.51 ns
   repair_design      107 buffers on 324 nets, 3 cells resized
   repair_timing      setup -0.421 -> +0.130 ns: 24 cells resized, 68 pin
                      swaps
   hold repair        +0.040 -> +0.100 ns, 23 buffers
   rerouted           448 nets, 120,850 cells held in place
   detailed route     2,872  450  397  5  0 markers
   antenna rounds     7 nets (7 diodes), then none
   flow's extraction  WNS 0.00 ns, TNS 0.00 ns

Its first antenna part stopped at once: the diodes were named by round
alone, and run 27's diodes already held those names (dbInst_create gave
NULL).  Diode names then carried the round's checkpoint, as
10_eco3_antenna_1_1, and the netlist that finish writes could not be read
(Yosys: a syntax error at a name that begins with a digit), so the first
whole sign-off of run 28 stopped in every check that reads it.  The seven
diodes were renamed eco_diode_10_eco3_1_1 to _7 in 10_eco3.odb (a scratch
script; no shape changed), and finish and the GDS ran again.  Diode
names now begin with ``eco_diode_`` and the round's checkpoint, and the
procedure stops with its own message if a name is taken.

``signoff run --only parasitics,slack,electrical,antenna,clocks`` on its
finished database:

.. code-block:: text

   PASS  parasitics, antenna
   PASS  slack        60 of 60 items: setup and hold in every mode and
                      corner
   FAIL  electrical   the same 2 pins as run 27 (2.881 ns against 2.507)

The slew miss is one net: an a22oi_1 drives a register 330 um away over
about 972 um of routed wire (223 fF
at the slow corner) to a single register input.  In a scratch session on
run 28's database with the sign-off's SPEFs, repair_design at half the
limits listed both pins among its 186 slew misses, buffered 260 other
nets, and left this one as it was; the cause is open.

The whole ``signoff run`` on run 28's finished database and GDS (ten
cores, about 41 min; its first try stopped on the diode names above)
passes 28 checks, finds frozen, rebuilt and levels not applicable, and
fails three:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, placement, antenna,
         equiv, coverage, grid, bench, parasitics, slack, corners, rtl,
         macros, power, exceptions, constrained, sdc, routing, gatesim,
         ir, drc, mutants, lvs (25 of 25 items), goals, faults
   FAIL  electrical   2 pins, the a22oi_1 net above, 2.881 ns against 2.507
   FAIL  clocks       clock-pin slew 177.9 ps at the typical corner against
                      150, the same 5 pins as run 27
   ERROR record       runs/signoff.csv has no row for this configuration
   figures: setup_slack_ns=0.19516 hold_slack_ns=0.1102 power_mw=80.067
            cell_area_um2=2.0387e+06 wire_length_um=7.047e+06
   ir: VDD 0.540%, VSS 0.445% (at most 1.6%)

``make scan-shift`` and ``make reset-x`` pass on its final netlist;
flow/targets.tcl reads utilization 51.1%, 121,011 cells (83,724 logic),
96.5% of flops behind two levels of gates, insertion delay 4.54 ns and
skew 1.11 ns.  ``make power-shares`` on run 28's final netlist gives
12.4% idle and 50.0% partial load (34.39 of 68.79 mW), as recorded in
"Run 28: power by group and unit, and the drop maps".

What stays open
---------------

- The slew net above, which repair_design leaves alone.
- The clock net whose wires run 25 routed again: the ECO now holds the
  registers' masters, so later rounds leave clock nets alone, and that
  one net keeps its 178 ps.  A repair would upsize or split its buf_8,
  which the ECO does not touch.
- Insertion delay and skew: the tree is balanced to the 97th percentile
  of its units (4.42 ns at run 24's tree stage), and its latest units
  stand near 4.5 ns before any delay is added, so 3.5 ns needs a
  shallower trunk and root tree, not a change in balancing.
- Cell count, partial-load power, and runs/signoff.csv.

The slew net's cause, and a fourth round
----------------------------------------

Run 28's one slew miss is an a22oi_1 (``_095337_``, net ``_022407_``)
that the router took about 972 um round to a register input 333 um away:
223 fF extracted at the slow corner, 2.881 ns against 2.507.  In a scratch
session on 10_eco3.odb with the sign-off's SPEFs, repair_design's debug
output shows that it finds the miss on the extracted wire but plans its
buffering on the Steiner tree of the two pins at the platform's wire
estimate, where the net already meets half the limit, so nothing is
inserted.  The a22oi has no larger size.  Of the 196 nets that it
flagged, repair buffered 42.

.. code-block:: text

   drvr slew violation pin=_095337_/Y slew=2.880 max_slew=1.254
   wire (2089.97, 2005.21) cap 0.061 ... load u_core.u_adapt_b.mult_a_i[7]$_DFF_P_/D
   wl=333.2 l=333.2
   load_slew=1.206 r_drvr=12.701 max_load_slew=2.507

flow/eco.tcl now gives each net that repair_design left unchanged and
that is still over half the slew limit a buffer beside its driver.  The
extracted wire capacitance is carried over to the buffer's net as a load,
and the buffer is upsized until the net is within the half limit.  A
fourth round on a copy of run 28 (``make eco2`` from a snapshot, four
threads, 72 min, of which 43 min were antenna rounds) placed 41 such
buffers, and ``signoff run --only parasitics,slack,electrical`` on it
passes electrical, 28 of 28, with the net at 0.644 ns.  The same round
lost setup: -0.066 ns on two clock-gate enables at the slow corner,
through a fanout buffer that repair_design added in that round and that
setup repair could not see, since new nets carry no wire parasitics in
the session.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - fourth round on run 28
   * - slew at mult_a_i[7] D, sign-off
     - 2.881 ns
     - 0.644 ns
   * - electrical
     - 26 of 28 items
     - 28 of 28 items
   * - setup, func, slow corner
     - +0.195 ns
     - -0.066 ns
   * - hold
     - +0.110 ns
     - +0.110 ns

The rounds are now part of make (ECO_ROUNDS, three by default).  Each
round after the first finishes the round before, has the sign-off
command extract it (``signoff run --only parasitics`` on a configuration
that make writes from signoff/cdm_chip.toml), and repairs against those
SPEFs.  The sign-off's SPEFs equal the flow's extraction with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one:
over run 28's 103,631 nets above 1 fF the ratio is 1.119 to 1.121, and
the flow's extraction read +0.160 ns of setup where the sign-off's read
-0.055 ns in one session.  The flow's estimates and its own extraction
now take the same factors (flow/common.tcl).
