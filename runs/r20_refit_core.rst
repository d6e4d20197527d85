Run 20: core refitted for 52%, pair channels kept clear, repair on the global routes
===================================================================================

Run 19's routed design failed setup by 13.37 ns at sign-off.  Its worst
paths were not long in logic.  The two-pin net from a nand2_1 at
(1285.9, 1512.0) to an o21ai_1 at (954.2, 1504.4) is 339 um long on
placement, and was routed for 2,991 um.  Over the whole design the routed
wire was only 20% above the half-perimeter (7.96 m against 6.66 m), but 425
nets were routed more than twice their half-perimeter plus 100 um, and the
excess lay in the 500 um squares around the west pair's channel and the
centre column.  A map of cell area in 100 um squares showed both pairs'
channels filled to 55 to 66%, like the rest of the core, with logic that
has no pin on the banks.  Its nets could leave the channel only at the
mouths, since the banks block Metal1 to Metal4.

Three changes went into the floorplan and the tree (commit 4bf317b):

- The core side is 2540.16 um (84 steps of 30.24 um), from run 19's routed
  cell area of 2.132 mm2 at 52%.  The die is 3,266 um on a side
  (10,666,756 um2), the core 6,452,413 um2.
- A soft blockage covers the middle 80 um of each pair's channel, and
  leaves a 40 um band beside each bank's pins.
- After the tree, clock buffers with more than eight loads share them with
  copies of themselves.  The tree builder had given eight small gated
  branches a single root buffer for 16 registers.

Global routing now also repairs setup on the routes, ahead of the antenna
round, and detailed routing checks the antenna rule on its wires and adds
diodes and routes again, up to twice.

Placement and tree
------------------

The map of global placement shows the blocked channel middles at 6 to 23%
and the rest of the core at the placer's target density, as before.  The
tree stage made 1,511 leaf and 115 root gate copies, a trunk of 2,582 um
with six buffers, 3,005 balancing delay cells and eight buffer copies.  The
next round of the split found no buffer over the limit.

.. code-block:: text

   clock core_clk, tree stage (placement wires)
   3.47    4.58 latency
           1.11 skew

Global route
------------

The router needed 13 extra iterations to reach no overflow, against 19 in
run 18, and its wire fell from 10.15 to 9.63 m:

.. code-block:: text

   Metal2          900980        267607           29.70%             0 /  0 /  0
   Metal3         1338166        376452           28.13%             0 /  0 /  0
   Metal4         1558057        226930           14.56%             0 /  0 /  0
   Metal5         1874177        162847            8.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9630993 um

The worst path on the routes is now a multiplier in u_adapt_a
(mult_a_q to u_mult.product_qq), with 11.8 ns of data path, of which an
xor2_1 takes 1.90 ns.  Repair on the routes resized 631 cells, inserted 399
buffers and swapped 395 pins, and the antenna round that followed cost
20 ps, against 3.9 ns in run 18.

.. list-table::
   :header-rows: 1

   * - stage
     - run 16/18/19 (core 2419.2 um)
     - run 20 (core 2540.16 um)
   * - placement, WNS / TNS
     - -0.81 / -7.8 ns
     - -1.21 / -8.8 ns
   * - tree and repair, WNS / TNS
     - -1.69 / -150 ns
     - -1.51 / -34 ns
   * - global routes, before repair
     - -4.71 / -1,227 ns
     - -4.11 / -714 ns
   * - global routes, after repair_design and repair_timing
     - -4.50 / -913 ns (repair_design only)
     - -3.66 / -226 ns
   * - after the antenna round
     - -8.43 / -1,383 ns
     - -3.67 / -252 ns
   * - extra iterations to no overflow
     - 19
     - 13
   * - global-route wire
     - 10.15 m
     - 9.63 m

Detailed route
--------------

flow/detail_route.tcl ran at ten threads beside the second sign-off run of
run 19 and a CI trial, so its times are longer than run 19's.  The router
reached no violations after its tenth iteration, in 3 h 8 min:

.. code-block:: text

   iteration      0       1       2     3    4    5    6    7    8    9
   violations  52,515  14,752  13,161  765   68   39   17   15   15    0
   Total wire length = 7468211 um.
   Total number of vias = 837117.

The wire is 7.47 m, against 7.90 m in run 19, and the vias 837,117 against
856,765.  check_antennas then found 53 nets over the ratio on the routed
wires, against 43 in run 19, and the stage's first antenna round began.

The first antenna round put 82 diodes on those nets, and the router's
repair of the new violations took 50 minutes.  Four nets still broke the
rule afterwards, and the second round had begun with five more diodes when
the session's runs were stopped, so run 20 has no saved routed database and
no GDS.  Global routing now repairs antennas with a margin of 50 instead of
30, so that fewer nets reach the route stage's rounds (run 21).

What run 20 showed for the next run
-----------------------------------

On the saved global-route database, read with placement wires, 287 of the
765 repair buffers stood in chains, one behind another with a single load.
On the register path from carrier_gain_reg to u_adapt_b.freq there were 50
of them (6 ns), and 14 on the Gardner loop's correction path.  Taking the
chains out and repairing by sizing alone moved the worst slack on placement
wires from -1.62 to -1.23 ns and the TNS from -58.2 to -48.4 ns.  The worst
remaining paths end at clock gates, whose clock arrives 1.4 ns before that
of the registers that drive their enables, because the balancing delay
cells stood below the gates.
