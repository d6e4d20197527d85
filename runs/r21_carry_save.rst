Run 21: carry-save multipliers, gate delay above the gates, smaller tree buffers
===============================================================================

Run 20's global routes failed setup by 3.67 ns, and its worst path was
the adaptation multiplier (u_adapt_a mult_b_q to u_mult.product_qq), with
11.8 ns of data path in one cycle.  The complex multiplier now forms each
product as radix-4 Booth rows reduced by full adders to a sum and a carry
word, registers the pair, and adds the pairs in the second cycle
(commit c1f4941).  The result and its cycle are unchanged, so no user of
the multiplier changed, and ``make unit-mult`` and all 12 bench runs pass.

The first placement of the new RTL showed the second cycle at 7.95 ns,
where a 30-bit add should take about 3 ns.  The adder had become a
40-stage ripple: abc's area recovery relaxes every cone of a unit to the
unit's longest path, which was now the products' first cycle.  The adder
moved into a module of its own, carry_save_add, which keeps its
hierarchy through abc (d52e90a).  An abc trial on the adder alone gave
4.43 ns with the flow's script, against 7.66 ns inside the multiplier.
A shorter delay target (-D 6000 and 5000) changed nothing, since the
script's map command takes no target.

Synthesis also keeps every RTL register as its own flop until mapping
(d7921e2), for the sign-off's rtl check, whose 101 unpaired registers on
run 19 were merged copies, recoded state bits and a ROM output register.

.. list-table::
   :header-rows: 1

   * - synthesis
     - run 20
     - run 21
   * - cells
     - 82,866
     - 87,780
   * - flops
     - 13,806
     - 14,177
   * - standard-cell area, mm2
     - 1.352
     - 1.388

The flow changed in four places (77b6de7):

- Balancing puts a gate's delay above the gate when the gate's whole
  subtree is early, so that its enable check moves with its registers.
- The tree builder may pick buf_4 and buf_8 only.  Run 20's tree had
  6,422 buf_16; run 21's has 6,075 buf_8 and 188 buf_4.
- Repair buffers that stand in chains are removed after setup repair at
  the tree and global-route stages (239 and 18 in run 21).
- ``make hold`` repairs hold with the shift mode's constraints alone.  It
  found 49 endpoints at -1.99 ns and inserted 77 hold buffers.

Global routing repairs antennas with a margin of 50, and the scan stitch
follows a buffer that placement put between a scan-out mux and its pad.

.. code-block:: text

   clock balance target 4.482 ns over 1788 units
   clock gate hoist round 1: 479 delay cells
   ...
   clock balance: 1480 delay cells
   core_clk latency 3.82 to 4.77 ns, skew 0.95 ns (tree stage)

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - run 20
     - run 21
   * - placement, WNS / TNS (ns)
     - -1.21 / -8.8
     - -0.32 / -4.0
   * - tree and repair
     - -1.51 / -34
     - -0.48 / -6.4
   * - global routes, before repair
     - -4.11 / -714
     - -1.38 / -272
   * - global routes, after repair and antennas
     - -3.67 / -252
     - -1.10 / -40
   * - extra iterations to no overflow
     - 13
     - 5
   * - global-route wire
     - 9.63 m
     - 8.87 m
   * - hold buffers at the tree stage
     - 2,400
     - 1,811
   * - balancing delay cells
     - 3,005
     - 1,480

All ten of run 21's worst paths on the global routes run from
carrier_gain_reg to u_adapt_b.dphi (-1.10 ns), the carrier loop's
proportional and integral shifts, two adders and two saturations in one
cycle.  Global routing left no antenna violation.

Detailed route
--------------

flow/detail_route.tcl ran at 14 threads with ``ANTENNA_ROUNDS=0``, so that
the routed database could reach sign-off within the session.  The router
reached no violations after its eighth iteration, in 1 h 53 min (6,760 s),
against ten iterations and 3 h 8 min at ten threads in run 20.  Iteration
5 ran on one thread for 35 minutes around its last 18 markers:

.. code-block:: text

   iteration      0       1      2     3    4    5    6   7
   violations  43,702  11,186  9,578  397   58   16   16   0
   Total wire length = 6686545 um.
   Total number of vias = 808617.
   [INFO ANT-0002] Found 53 net violations.

Global routing's repair with a margin of 50 left no antenna violation on
the guides, and the routed wires still break the rule on 53 nets, as many
as in run 20 with a margin of 30.  The margin does not reach them, so only
the route stage's rounds on the routed wires, or the ECO's, can repair
them.

``FINISH_FROM=9_route`` then wrote the final database, DEF and netlist
without the ECO, and flow/gds.mk the GDS.

Sign-off on the routed database
-------------------------------

``signoff run --only size,structure,placement,slack,clocks,electrical,
antenna,exceptions,sdc,constrained,corners,parasitics -j 8`` on the final
database (signoff's own extraction) took 604 s:

.. code-block:: text

   PASS  size, structure, placement, parasitics, corners
   PASS  exceptions, constrained, clocks, sdc
   FAIL  antenna      53 nets break an antenna rule
   FAIL  electrical   51 slew and 15 load misses at the slow corner
   FAIL  slack        setup/func/slow_1p08V_125C: -0.5745 ns,
                      43 of 32563 endpoints miss, by 11.89 ns in all

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 19
     - run 21
   * - setup, slow corner
     - -13.37 ns, 3,122 endpoints
     - -0.574 ns, 43 endpoints
   * - hold, worst corner
     - -0.30 ns (fast), -1.39 ns (shift)
     - -0.165 ns (slow), -0.146 ns (shift)
   * - slew / load misses, slow corner
     - 420 / 92
     - 51 / 15
   * - antenna nets
     - 43 (two rounds)
     - 53 (no round)
   * - clocks
     - fail (208 ps at an inv_1)
     - pass

The setup misses are the carrier loop's gain path (carrier_gain_reg to
u_adapt_b.dphi, 13 endpoints, -0.574 ns), the beamformer multiplier's
first cycle (-0.44 ns) and the load of the beamformer's queue from
u_interp.valid (-0.29 ns).  The hold misses are at SRAM inputs, where the
tree stage's margin of 0.1 ns on placement wires was not enough, and on
smp_data[7] in shift mode.  The flow's own extraction of the same wires,
with both corners loaded, read -0.62 ns of setup and -0.20 ns of hold.

flow/targets.tcl on the final database: utilization 50.1%, 116,487 cells
(82,982 logic), 96.5% of 14,177 flops behind two levels of gates, and a
core_clk insertion delay of 4.67 ns with 1.17 ns of skew, extracted.  The
latest sinks are the banks' clock pins.  ``make scan-shift`` shifts all
eight chains (1,759 to 1,761 flops each) and ``make reset-x`` finds all 17
control outputs known after reset, both on the final netlist.

A second subset (``--only lvs,crossings,grid,macros,equiv,routing,rtl``)
followed:

.. code-block:: text

   PASS  grid         11 of 11 items passed, 236 s
   PASS  macros       11 of 11 items passed, 277 s
   PASS  crossings    13 of 13 items passed, 301 s
   PASS  routing      6 of 6 items passed, 1430 s
   FAIL  equiv        5 of 6 items passed, 1514 s
         fail clocks: 8 of 14177 registers' clocks and edges differ from
         the synthesised netlist: u_core.u_capture.capture_q[0] ...
   FAIL  rtl          4 of 6 items passed, 1652 s

Every macro clock now matches, and every RTL register has a partner.  The
8 registers that differ are the falling-edge capture registers.  Their
clock inverter (_114923_, an inv_1 in the synthesized netlist, an inv_4
after the tree) hangs on clknet_3_0__leaf_u_core.capture_smp_clk_copy1, a
copy of the capture gate that the gate cloning made, since the inverter
stood in another square of the cloning grid.  clone_clock_gates now keeps a
gate's inverter loads on the original gate, as it keeps its macro loads
(9111674).  Run 21's placement taken through the changed tree stage puts
the inverter back on u_cg_capture_smp's own output, and ``signoff run
--only equiv`` on that database passes (6 of 6 items, 53 s).  ``--only rtl`` on the same
database passes as well (7 of 7 items; 280 of 45,069 points rest on
20,000 random cycles).  No routed database has this change yet.

LVS passes on run 21's GDS (``--only lvs``, 25 of 25 items, 3,918 s).  In rtl, 318 lane product registers are undecided by
proof and count as errors while the clock difference stands.

The ECO stage was started on a copy of the routed database.  On the flow's
own extraction it repaired 30 slew and 19 load misses with 105 buffers,
setup from -0.62 to -0.31 ns (its margin is 0.3 ns) and hold with 87
buffers, and rerouted 587 nets.  Its detailed route then left 22,160
markers after the first iteration, 16,183 of them Metal1 spacing, and it
was stopped, since at four threads it could not end within the session.
The Metal1 markers point at the fillers, which the ECO takes out and
places again around the new cells, and are the next thing to read.

Not run on run 21 within the session: the whole-chip DRC deck, gatesim,
power and ir.  ``make power-shares`` on the final netlist had not ended
when the session's time for runs ran out.
