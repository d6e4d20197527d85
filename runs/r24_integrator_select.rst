Run 24: the Gardner loop's integrator selected ahead, one carry-save sum
========================================================================

Run 23's global routes still put the Gardner loop filter first: from the
stage tag loop_tag through the eight-way select of the stream's
integrator, the integrator sum and its limit, the correction sum and its
limit, 8.9 ns of data path and -1.42 ns.  gardner_timing now registers the
stream's integrator at stage 3, and forms the correction as one
carry-save sum beside the integrator's own sum, with each limit's sum
formed beside it (f1729d2).  The values are unchanged: all 12 bench runs
pass, the workload run fails when the carry of the low nibbles is left
out, and the function sign-off passes on the commit (lock, design, bench,
coverage and mutants, the same four survivors).  The flow is run 22's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
     - run 24
   * - synthesis, cells / flops
     - 87,862 / 14,225
     - 88,093 / 14,241
     - 88,548 / 14,257
   * - placement, WNS / TNS (ns)
     - -0.13 / -2.58
     - -0.06 / -0.33
     - -0.06 / -0.32
   * - tree and repair, WNS / TNS (ns)
     - -0.41 / -6.94
     - -0.68 / -12.76
     - -0.04 / -0.05
   * - global routes before repair
     - -2.08 / -249
     - -1.48 / -318
     - -1.63 / -309
   * - global routes after setup and hold repair
     - -1.03 / -33.00, hold +0.09
     - -1.30 / -47.98, hold +0.07
     - -0.61 / -24.33, hold -0.04
   * - global routes after antenna repair and filler cells
     - -1.06 / -32.95, hold +0.07
     - -1.42 / -48.65, hold -0.07
     - -0.80 / -48.93, hold -0.20
   * - antenna violations on the guides at the first pass, diodes inserted
     - 403, 754
     - 377, 943
     - 392, 884
   * - global-route wire
     - 9.23 m
     - 9.13 m
     - 9.10 m

The loop left the tree stage's report, where only three interpolator
endpoints failed, by up to 0.04 ns.  On the global routes the worst
endpoints are now the beamformer's queue (a script in a scratch folder
read 8_grt.odb with the stage's global-route parasitics):

.. code-block:: text

   endpoints  worst ns  family
        81     -0.80    u_beam.symbol_z_a        (from u_beam.age_valid)
        84     -0.58    u_beam.g_queue entries' clock gates, GATE pins
                                                 (from u_interp.valid)
        45     -0.26    u_beam.symbol_z_b
        20     -0.24    u_timing.g_context.time_b_value
         2     -0.29    u_beam.g_carrier.member_mask
        35     -0.22 to -0.03, thirteen other families

On both of the worst paths a hold buffer from the tree stage
(dlygate4sd3_1, 0.77 and 0.84 ns) stands in the path, and the queue's
enable path drives a 0.24 pF net from a buf_2 and 0.13 pF from a nor2b_1.
The antenna repair, with its diodes and jumpers, cost 0.19 ns of setup and
0.16 ns of hold here, against 0.03 ns and 0.02 ns in run 22, for about as
many nets over the rule at its first pass.

Detailed route and sign-off
---------------------------

``make route ANTENNA_ROUNDS=0 THREADS=10``, then ``make finish
FINISH_FROM=9_route`` and ``make gds``.  The router reached no violations
after its eighth iteration, in 56 min (53 min of routing):

.. code-block:: text

   iteration      0       1       2     3    4   5   6   7
   violations  44,977  11,494  10,341  405  55   5   5   0
   Total wire length = 6952148 um.
   Total number of vias = 823796.
   [INFO ANT-0002] Found 54 net violations.

``signoff run --only size,structure,placement,slack,clocks,electrical,
antenna,exceptions,sdc,constrained,corners,parasitics -j 6`` took 300 s:

.. code-block:: text

   PASS  size, structure, placement, parasitics, corners
   PASS  exceptions, constrained, clocks, sdc
   FAIL  antenna      54 nets break an antenna rule (up to 295.76 on Metal4)
   FAIL  electrical   52 slew misses (worst 3.238 ns against 2.507) and
                      18 load misses at the slow corner, 7 at the typical
   FAIL  slack        setup/func/slow: -1.8857 ns, 326 of 32,678 endpoints,
                      116.7 ns in all, u_adapt_b.u_mult.sum_qi[13] to
                      u_adapt_b.product_q[19]; hold: -0.143 ns (slow, 12
                      endpoints), -0.077 ns (typical, 16), -0.081 ns
                      (fast, 29), at SRAM address inputs

The worst path is the multiplier's second cycle in u_adapt_b: a nor2b_1
drives 213 fF (2.14 ns), a nand2b_1 246 fF (1.60 ns), a nand2_2 239 fF
(0.90 ns) and an xnor2_1 185 fF into the product register (1.83 ns), all
inside the multiplier's carry-save adder, whose cells placement spread
apart.  An STA in a scratch folder on the sign-off's slow SPEF with the
flow's constraints (-2.04 ns, over 400 endpoints) orders the families:

.. code-block:: text

   endpoints  worst ns  family
        36     -2.04    u_adapt_b multiplier, both cycles (product_q,
                        u_mult.sum_iq, carry_iq, product_i, carry_qi)
       116     -0.90    u_beam.g_queue entries' clock gates, GATE pins
       176     -0.83    u_beam.g_queue entry values
        27     -0.50    u_beam.symbol_z_a
         2     -0.46    u_beam.g_queue.count_reg
        43     -0.30 to -0.10, eleven other families (the list stops
                        at 400 endpoints)

The Gardner loop, first on runs 22 and 23, no longer appears.  The
beamformer queue's load, from u_interp.valid through the entry selects to
every entry's clock gate and value, grew from 30 gate pins at -0.40 ns in
run 22 to 292 endpoints at -0.90 ns; it is the next RTL item.

A second subset (``--only equiv,rtl,crossings,grid,macros,routing -j 2``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 85 s
   PASS  crossings    13 of 13 items passed, 138 s
   PASS  grid         11 of 11 items passed, 182 s
   PASS  routing      6 of 6 items passed, 1026 s
   PASS  macros       11 of 11 items passed, 1026 s

equiv passes on a routed database for the first time: the falling-edge
capture registers' clock inverter stays on the capture gate.  rtl passed
too (7 of 7 items, 1,197 s).  Three more subsets ran on their own:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 2957 s
   PASS  power        5 of 5 items passed, 787 s
         79.7 mW on the run test=workload, mode func, typical corner
         (clock 32.8 mW, pads 12.3 mW, SRAMs 2.8 mW)
   PASS  ir           2 of 2 items passed, 1120 s
         VDD 0.538% (6.46 mV), VSS 0.443% (5.31 mV), at most 1.6%
   PASS  gatesim      24 of 24 items passed, 712 s

``--only faults`` passes too (1 of 1 item, 29 s: the floorplan check
refuses a bank turned by 90 degrees in a copy of run 24's placed
database, given as the fault's needs through a copy of the configuration).
``--only frozen,levels,goals,record`` finds frozen and levels not
applicable, and goals and record without figures, since they read one
whole run.

``--only drc`` (4 cores, 2,043 s) passes: the GDS holds every shape and
cell of the database, and the kit's deck (591 rules and the density rules)
reports no marker in its front, back, wells and density parts, so Pad.fR
no longer shows at the bond pads.  The kit's extra rules were not run:
the configuration sets ``decks.extra_rules = false``, as a release run
leaves them out above 10,000 cells, since one of their parts had not ended
after four hours on run 19.  The SRAMs, pads, corner and pad fillers are
the kit's black boxes and are not checked inside.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2043 s
         note: the kit's extra rules were not run: decks.extra_rules is
         false in a design of over 10,000 cells

``make scan-shift`` shifts all eight chains (1,769 and 1,771 flops) and
``make reset-x`` finds all 17 control outputs known after reset, both on
the final netlist.  flow/targets.tcl on the final database: utilization
50.7%, 119,103 cells (83,724 logic), 96.5% of 14,257 flops behind two
levels of gates, core_clk insertion delay 4.55 ns and skew 1.13 ns,
extracted.  ``make power-shares`` on the final netlist with extracted
parasitics (cells and SRAMs, the pad ring left out):

.. code-block:: text

   workload  cells and SRAMs  68.435 mW
   idle      cells and SRAMs   8.483 mW   12.4% of full load, limit 15%  PASS
   partial   cells and SRAMs  34.280 mW   50.1% of full load, limit 45%  FAIL

Run 22's final netlist read 12.1% and 52.4% (36.61 of 69.89 mW).

ECO on the routed database
--------------------------

The ECO stage ran on a copy of 9_route.odb with the sign-off's SPEFs
(``ECO_SPEF_DIR`` naming the parasitics folder of the subset above,
``ANTENNA_ROUNDS=0``, ten threads).  Its STA reproduced the sign-off
STA's -2.04 ns / -186.2 ns in the scratch folder; repair_design inserted
164 buffers on 173 nets with slew or load over the limits with their
margins, setup repair reached -0.278 ns against its 0.3 ns margin, and
hold repair reached its 0.1 ns margin with 368 buffers.  1,544 nets were
routed again, with 118,974 cells held in place.

Its detailed route left 25,774 markers after its first iteration and
20,787 after its second, 16,844 of them Metal1 spacing both times, with
the filler cells now placed only after the route.  It was stopped.  A
plain ``detailed_route -droute_end_iter 1`` on run 24's unchanged
9_route.odb in a new session (a scratch script) gives the same picture:
the wire length stays at 6,952,148 um, and its first iteration reports
19,572 markers, 16,843 of them Metal1 spacing, against none at the end of
the route stage.  Every Metal1 marker that its report lists (8,587 of the
10,000 it holds) pairs a clock net with a clock buffer or a clock net with
another net.  The kit's deck (run_drc.py, tables metal1, via1 and metaln)
on two cut-outs of run 24's GDS around the first two clock buffers that
it names (clkbuf_1_1__f_u_core.u_agc.pipe_clk near 510, 1298 um and
clkbuf_2_0__f_u_core.agc_clk_copy1 near 511, 1639 um) finds no Metal1
spacing marker; its 24 markers are width markers along the cut edges.
So the markers that the router reports on a reloaded database stand where
the kit's deck finds nothing, the router works on them in every ECO
iteration, and the ECO cannot end within a session.  The cause in the
router is open, and the ECO has not been through sign-off.
