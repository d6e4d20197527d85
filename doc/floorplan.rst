Floorplan and power grid
------------------------

cdm_chip is a square die with the kit's I/O ring around one core.  The ten
SRAMs sit against the core's edges in two strips and two pairs, each with
its signal pins facing a logic channel, and the logic fills the centre and
the bands between them.  The core clock enters at the southwest corner and
reaches the centre through a corridor kept free beside the south strip.
Supply comes in through twelve core pads to a ring and a mesh on TopMetal1
and TopMetal2, which carry nothing else.  Signals route on Metal2 to Metal5,
and Metal1 carries the cells' pins and rails.

Die and core
~~~~~~~~~~~~

The core is sized for 52% utilization, counting standard cells and macros
over the core area.  The ten macros take 1.257 mm2 (eight
RM_IHPSG13_1P_512x64_c2_bm_bist of 784.48 x 191.34 um and two
RM_IHPSG13_1P_256x16_c2_bm_bist of 236.8 x 118.78 um).  The first routed
design (run 19) holds 2.132 mm2 of cells, with scan, the clock tree, repair
buffers, antenna diodes and tie cells, so the core needs

.. math::

   S = \sqrt{(1.257 + 2.132)\ \mathrm{mm^2} / 0.52} = 2553\ \mathrm{um}

on a side.  The side is a whole number of 30.24 um steps, the least common
multiple of the row height (3.78 um) and the site width (0.48 um), so that
rows and sites fill the core exactly.  The nearest is 84 steps, 2540.16 um
(variable ``core_side`` in flow/floorplan.tcl, or ``CORE_SIDE`` on the make
command line), which gives 52.5%.  Runs 01 to 19 used 2419.2 um, sized from
the placed cell area of run 05, and routed at 57.9%.  The first estimate's
0.8 mm2 of cells and 2.0 mm core assumed about 31,000 cells.  The design
synthesizes to about 88,500, the corrected plan.  The core and the die are
fixed from here on, and the sign-off holds the die to at most
10,666,800 um2.  A leaner clock tree can lower the measured utilization
below 52%, and the figure is then reported as it is.

From the die edge inwards the ring holds the seal ring (70 um), the bond
pads (70 um), the pads (180 um) and a margin of 42.88 um for the core ring.
The core's lower left corner therefore lies at 362.88 um, a multiple of
3.36 um, so that it falls on both the 0.48 um and the 0.42 um track grids.
The die side is the core side plus twice that offset, rounded up to a whole
micrometre.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core side
     - 2540.16 um
     - 84 x 30.24 um, nearest to 2553 um
   * - core area
     - 6.452 mm2
     - utilization 52.5% at 2.132 mm2 of cells
   * - core origin
     - 362.88 um
     - 70 + 70 + 180 + 42.88
   * - die side
     - 3266 um
     - 2 x 362.88 + 2540.16, rounded up
   * - pad row between corners
     - 2626 um
     - 3266 - 2 x (140 + 180)
   * - least die for the west edge
     - 2480 um
     - 23 pads x 80 um + 2 x (140 + 180)

Pad ring
~~~~~~~~

The ring uses the kit's sg13g2_IOPad cells on IO sites 140 um inside the die
edge, sg13g2_Corner in the four corners and bondpad_70x70 outside each pad.
The north, west and east edges are spread evenly by the placer.  On the south
edge core_clk and core_rst_n are the first two pads from the southwest
corner, as on the previous part's board, and the five supply pads share the
rest of the edge.  Every gap between two pads is filled with I/O fillers, so
no pad abuts another.  This is required because some of the kit's supply
pads break its rules where they abut another pad.  The fillers and pads are
then joined by abutment, which carries vdd, vss, iovdd and iovss around the
ring.

Pads run south to north on the west and east edges and west to east on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pads in order
   * - west (23)
     - agc_if[0:3], VDD, agc_rf[0:3], IOVDD, IOVSS, VSS, smp_data[0:3],
       smp_clk, smp_sync, smp_data[4:7], VDD
   * - east (19)
     - sts_irq, sts_lock[0:1], VSS, sym_carrier, sym_valid, IOVDD,
       sym_data[0:3], VDD, sym_clk, sym_data[4:7], IOVSS, VSS
   * - north (17)
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, jtag_tck, jtag_tms,
       jtag_tdi, VSS, jtag_tdo, jtag_trst_n, IOVDD, IOVSS, test_mode,
       test_scan_en, test_bist_fail, VDD
   * - south (7)
     - core_clk, core_rst_n, VSS, IOVDD, VDD, IOVSS, VSS

Signal pads are named u_pad_<port>, with the bit appended for a bus
(u_pad_smp_data_3), and supply pads u_pad_<edge>_<kind><n> in the order of
the table (u_pad_west_vdd0, u_pad_west_vss0, u_pad_west_vdd1).  The
scripts place every pad by name.  sym_clk sits between the data bits, so
that the board sees the forwarded clock and its data with matched traces.

Macros
~~~~~~

Every SRAM has its signal pins on Metal2 along the bottom edge of its
abstract, with Metal1 to Metal4 obstructed above it, so a macro is only
ever placed in R0 (pins facing south) or MX (pins facing north), never
rotated.  Bank n holds stream n.

.. list-table::
   :header-rows: 1

   * - group
     - macros, west to east or bottom to top
     - orientation
     - position
   * - north strip
     - banks 1 and 5
     - R0
     - top edges on the core's top edge, centred, 39.7 um apart
   * - south strip
     - banks 3 and 7
     - MX
     - bottom edges on the core's bottom edge, bank 3 at least 80 um
       from the west edge
   * - west pair
     - bank 0 below bank 4
     - MX, R0
     - against the west edge, centred on mid-height, 200 um channel
   * - east pair
     - bank 2 below bank 6
     - MX, R0
     - 60 um from the east edge, centred on mid-height, 200 um channel
   * - FIFO pair
     - u_ram_a, u_ram_b
     - R0
     - 60 um from the east edge, 200 um above the east pair, level with
       the sym_* pads

With the core side of 2540.16 um the lower left corners are these (floorplan
of run 20):

.. list-table::
   :header-rows: 1

   * - macro
     - x (um)
     - y (um)
   * - bank 1, bank 5
     - 828.48, 1652.64
     - 2711.70
   * - bank 3, bank 7
     - 443.04, 1267.20
     - 362.88
   * - bank 0, bank 4
     - 362.88
     - 1341.62, 1732.96
   * - bank 2, bank 6
     - 2058.24
     - 1341.62, 1732.96
   * - u_ram_a, u_ram_b
     - 2329.44, 2605.92
     - 2124.30

Macro x positions are snapped to the 0.48 um site grid, towards the core's
centre.  The east pair and the FIFO pair stand 60 um back from the east
edge.  Against the edge, the output pads' nets and bank 2's read data had
no vertical track past the banks, whose obstructions cover Metal1 to
Metal4, and global routing overflowed over the banks and the pads (run 14).
The two pairs leave a centre column of 911 um between them, and the strips
and pairs leave a band of 787 um above and below the pairs.  The
lanes, crossbar, scheduler, interpolator, beamformer and adaptation are
expected in the centre and those bands, capture, bank writer and AGC at the
west edge, symbol_out beside the FIFO pair, and SPI, TAP and the register
file under the north strip.  Each BIST controller belongs in the channel of
its memory group.  The flow places all cells freely and does not fence any
unit.

Keep-outs
~~~~~~~~~

Every macro has a hard placement blockage over its outline grown by 20 um
on each side (clipped to the core), and the rows under it are cut with the
same halo.  Row pieces shorter than 20 um are removed.

Each pair's channel has a soft blockage over its middle 80 um, which keeps
global placement out and leaves a band of 40 um beside each bank's pins.  In
run 19 placement filled the whole channel, and two-pin nets of unrelated
logic there were routed up to ten times their length around the banks
(3.0 mm for a 339 um net), which made the worst setup paths.  Repair buffers
may still be legalized in the blocked middle.  The two banks of a
strip stand 39.7 um apart, so their keep-outs meet and no cells are stranded
between them.

The clock corridor is the 80 um between the core's west edge and bank 3.
No macro may lie in it, and the trunk from core_clk (the first south pad
from the corner) runs north through it before it turns to the centre.  The
west halo of bank 3's keep-out takes the corridor's east 20 um from the
cells but not from routing.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - element
     - layer
     - width (um)
     - pitch (um)
     - note
   * - core ring
     - TopMetal1 (west, east), TopMetal2 (south, north)
     - 10.0
     -
     - 5.0 um between VDD and VSS, 4.5 um from the core, joined to the
       core side of the six VDD and six VSS pads
   * - rails
     - Metal1
     - 0.44
     - 3.78
     - on every row boundary, VDD and VSS alternating
   * - vertical straps
     - TopMetal1
     - 2.2
     - 75.6
     - VSS at 13.6 um from the core edge, VDD 37.8 um further
   * - horizontal straps
     - TopMetal2
     - 6.0
     - 75.6
     - as the vertical straps
   * - SRAM straps
     - Metal5
     - 3.0
     - 20.0
     - across each macro, over its Metal4 pins VDD!, VDDARRAY! and VSS!

The rails reach TopMetal1 through via stacks at every crossing.  Over a
macro the Metal5 straps join its Metal4 pins through Via4 and the TopMetal1
straps through TopVia1.  VDD! lies in the lowest 38.8 um of a macro in R0
(the highest in MX) and VDDARRAY! above it, so the 20 um pitch crosses the
VDD! pins at least once in either orientation.  TopMetal2 is 5 um from any
other wide shape because of its wide-metal spacing table, which the ring's
5 um spacing meets.

The ring and the straps must be wide enough for the drop and narrow enough
to leave routing.  A TopMetal1 strap blocks Metal2 to Metal5 at every via
stack beneath it, so its width sets how many vertical tracks are lost:
2 x 2.2 um in 75.6 um is 5.8% of Metal2 and Metal4.  TopMetal2 straps
stack no vias below TopMetal1 and are made wider at no routing cost.

The limit is a static drop of 2% per rail at 1.25 times full-load power,
held as 1.6% at full-load power, because the drop scales with the current.
At 1.2 V that is 19.2 mV per rail.  Full load is estimated at 40 to 50 mW;
at 50 mW each rail carries I = 42 mA, a mean current density of
J = 42 mA / 3.983 mm2 = 10.5 nA/um2.

.. list-table::
   :header-rows: 1

   * - part of the path
     - model
     - drop (mV)
   * - TopMetal2 straps
     - sheet of 0.0145 x 75.6 / 6.0 = 0.18 ohm/sq fed from both sides,
       J R L^2 / 8 over L = 1996 um
     - 1.0
   * - TopMetal1 straps alone
     - 0.021 x 75.6 / 2.2 = 0.72 ohm/sq, as above (parallel to the line
       above, so not added)
     - 3.8
   * - Metal1 rails
     - 0.307 ohm/um between straps 75.6 um apart, 3.78 um of row each
     - 0.01
   * - via stacks
     - about 22 ohm each, 3 uA each
     - 0.07
   * - core ring
     - 10 um TopMetal1 at 2.1 mohm/um over the 2.1 mm between the east and
       south VDD pads, fed from both ends, with the 10.8 mA of that share of
       the ring's 8.2 mm drawn evenly along it
     - 6.0
   * - pad connections
     - 30 um of 10 um TopMetal2 at up to 10 mA
     - 0.5
   * - total
     -
     - 7.6

The estimate takes the worst ring segment and no help from the mesh beside
it, and still stays at 0.63% of 1.2 V against the 1.6% limit.  The margin
covers the uneven current of the SRAMs and the gaps in the rails beside the
macros.  The sign-off static drop analysis, fed at the supply pads, is
the measure, and these figures are estimates until it has run on a placed
and powered design.

The estimate was derived for the plan's 2.0 mm core.  The core is now
2540.16 um on a side, so the ring segments between supply pads are about a
fifth longer and the mesh covers more area.  The drop has not been run
again on the larger core.

Flow stages
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - in
     - out
   * - floorplan
     - flow/floorplan.tcl
     - build/synth/cdm_chip.v
     - 1_floorplan.odb
   * - scan_replace
     - flow/scan_replace.tcl
     - 1_floorplan.odb
     - 2_scan.odb
   * - pdn
     - flow/pdn.tcl
     - 2_scan.odb
     - 3_pdn.odb
   * - gplace
     - flow/global_place.tcl
     - 3_pdn.odb
     - 4_gplace.odb
   * - stitch
     - flow/scan_stitch.tcl
     - 4_gplace.odb
     - 5_stitch.odb
   * - place
     - flow/detail_place.tcl
     - 5_stitch.odb
     - 6_place.odb

The targets are in the Makefile, for example ``make place``; the later stages
(tree, cts, hold, grt, route, the ECO rounds, finish and gds) are listed in
the README.
Checkpoints and logs go to ``$PNR_DIR`` (build/pnr by default) and
``$PNR_DIR/logs``, and the timing reports of the placed design at the slow
corner to ``$PNR_DIR/reports/6_place.timing.rpt``.  The floorplan stage
first removes the buffers that synthesis left, some of them in long chains
on high-fanout nets, so that the placed stage buffers those nets from
placement.  The cells of the library wrappers (u_cell) are kept, since
clocks are defined on them.  The scan swap runs before the grid is built,
because scan_replace crashes on IHP once the grid exists.  Global placement is routability driven, at a target density of
0.60, and not timing driven, because the chains are stitched after it and
add a net at every flop.  The placed stage repairs slew, capacitance and fanout
and spreads the tie cells before legalization.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan`` runs flow/check_floorplan.tcl on
``$PNR_DIR/6_place.odb`` (or ``CHECK_ODB``).  It prints one line per check,
then CHECK PASS, or CHECK FAIL with a non-zero exit.  A missing database or
a check that cannot run is a failure.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - cells and macros over the core area between 48% and 56% (target
       52%), after repair and before the clock tree
   * - macro_count, macro_orient
     - eight banks and two FIFO RAMs, each in R0 or MX
   * - north_strip, south_strip
     - banks 1 and 5 on the top edge, pins south; banks 3 and 7 on the
       bottom edge, pins north; each edge within 1 um
   * - clock_corridor
     - at least 80 um from the core's west edge to bank 3, and no macro in
       that strip
   * - west_pair, east_pair
     - flush with their edge, lower bank pins north, upper bank pins south,
       200 um channel within 1 um, centre within 5% of the core height of
       mid-height
   * - fifo_rams
     - centres within 600 um of the east edge and within the span of the
       sym_* pads
   * - macro_keepouts, cell_keepouts
     - a hard blockage over each macro's 20 um halo, and no cell inside one
   * - pad_count, pad_edges
     - 66 pads (west 23, east 19, north 17, south 7), each on its edge
   * - pad_clock_corner
     - core_clk and core_rst_n are the two westmost south pads
   * - pad_spacing
     - at least 1 um between neighbouring pads
   * - routing_layers
     - signal and clock routing layers set no higher than Metal5, and no
       signal wiring above it
   * - scan_chain_0 to 7
     - a chain from smp_data[i] through scan inputs (lockup latches,
       buffers and inverters allowed) that reaches the sym_data[i] pad
       within six cells
   * - scan_balance
     - longest minus shortest chain within 5% of the mean length
   * - scan_tap, scan_sync_end
     - no TAP register on a chain, and no chain ending on a synchronizer's
       first stage
   * - scan_coverage
     - every scan flop on a chain

The pin side of a macro is found from its signal pins as placed, not from
its orientation.  flow/faults/rotate_macro.tcl turns bank 0 to R90 in
``$PNR_DIR/6_place.odb``, and the check must then fail on macro_orient.

Route guard
~~~~~~~~~~~

Each detailed route of an ECO round (flow/eco.tcl, and each antenna round
of flow/eco_antenna.tcl) ends with flow/route_check.tcl: every signal and
clock net that joins two or more pins must have wires, else the round stops
with an error that names the first ten such nets.  ``make check-routes
ROUTE_CHECK_STAGE=NAME`` runs the same guard on a saved checkpoint.  It
does not see a net whose wires reach only some of its pins; the sign-off
command's parasitics check, which make runs on every round but the last,
and the whole sign-off run report those.

Ahead of each of those detailed routes, a guide check fails the round on
any such net that has neither wires nor route guides, since the detailed
router routes a net only within its guides.

The guard was added after run 33, whose first ECO round left 322 nets
without wires or with partial wires, found only by the sign-off's
extraction of the next round.  It was seen to fail on a database without
wires: on run 34's global route checkpoint (8_grt) it reports 120,433 nets
of two or more pins without wires and exits with an error.  On run 34's
first ECO try (commit 0fe8d28) it stopped the round on 321 nets without
wires (runs/r34_signoff.rst).

Open nets
~~~~~~~~~

Each ECO round ends with flow/eco_opens.tcl, which reads the round's own
extraction with OpenSTA's annotation report.  A driver whose net has no
parasitics, or whose parasitics do not reach all of its pins, marks an
open net; the drivers of the ports and of the pad cells' pad pins have no
wires by design and are left out.  Each open net is routed again, the
database is extracted again, and the step fails if any net is still open;
a line of the report that it cannot read is a failure too.  The round's
checkpoint for the next round and the finish is the step's output
(10_eco_closed, 10_eco2_closed).  On run 34's first round the step found
the H-tree net clk_htree_2_3_net, which a failed antenna-round route had
left open at one pin, and closed it.
