Clock distribution
------------------

core_clk enters at the southwest corner pad and clocks about 14,300
registers and the ten SRAMs.  Its distribution is built by script in the
tree stage (flow/cts.tcl with the procedures of flow/clock_tree.tcl), in
six stages from the pad to the registers.  Every stage but the last is
built from the positions of its loads, so that equal delay comes from equal
wire and load and not from delay cells.  The specification's targets are
an insertion delay of 3.5 ns from the pad and a skew of 0.7 ns, at the slow
corner with extracted parasitics.  The tree stage aims at 3.1 ns and at
most 0.6 ns with placement parasitics, which leaves 0.4 ns and 0.1 ns for
routing and extraction.  Its estimate takes every clock wire as Metal4
with the platform's figures, and the capacitance factor that the
sign-off applies at the slow corner.

Structure
~~~~~~~~~

The core is divided into sixteen squares of 635.04 um (four by four), and
each square has a tap of the top distribution at its centre.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - wire
   * - pad
     - sg13g2_IOPadIn of core_clk
     - to a buffer beside the pad
   * - trunk
     - three sg13g2_buf_16: one beside the pad, one after 1.3 mm, and
       clk_root_buf at the core's centre
     - north in the clock corridor, east along the band above the south
       strip, north to the centre, 2.58 mm
   * - top distribution
     - an H-tree of sg13g2_buf_16 in three levels: 2 buffers 635 um south
       and north of the centre, 4 at the quadrants' centres, 16 at the
       squares' centres (the taps)
     - 635 um, 635 um and 2 x 318 um a branch
   * - root gate and its net
     - at each tap, one copy of a root gate for every group of up to 64 of
       its loads in that square, and one sg13g2_buf_8 for every group of up
       to 64 ungated registers of the square; beside each, a driver
     - a few microns
   * - distribution to the leaf gates
     - one cluster buffer for every eight loads of a driver, at their
       centre
     - up to 635 um of rectilinear wire from the tap
   * - leaf gate and cluster
     - one copy of a leaf gate for every cluster of up to eight of its
       registers whose pins and wire stay within 24 fF (3 fF a pin and
       0.17 fF a micron of the cluster's half perimeter), at the cluster's
       centre
     - about 60 um

Each driver and cluster buffer is the smallest that drives its estimated
load within about 100 ps of output slew at the typical corner: a buf_4
up to 70 fF, a buf_8 up to 150 fF, else a buf_16, where the load counts
5 fF for each leaf gate or register pin (4 or 9 fF for a cluster buffer's
input) and 0.17 fF a micron of half perimeter.  Run 30, whose drivers
were all buf_16 and cluster buffers all buf_8, spent 23.7 of the clock
network's 49.9 mW at full load in them, over half of it the cells' own
internal power (``make power-shares``, instances table).  On run 30's
placement (tree trial t8) the sized distribution has 1,019 cluster
buffers (901 buf_4, 115 buf_8, 3 buf_16) and 246 drivers (33 buf_4, 194
buf_8, 19 buf_16); the worst output slew at the typical corner with
placement parasitics is 100 ps on a cluster buffer and 95 ps on a driver.

The trunk and the top distribution use the rule clock_trunk, 0.4 um wide
with 0.42 um spacing on Metal4 and Metal5.  A millimetre of that wire adds
about 25 ps, so the buffers' spacing follows their load and not the wire.
The drivers' nets keep the default rule, since on the wide rule the
ECO's antenna rounds left pins of six of them open (runs 29 and 30).  The first trunk buffer stands beside the pad
because the pad's output drives a long wire with a 0.46 ns slew.  The
first level of the H-tree runs south and north, because branches west and
east of the centre would run over the west and east bank pairs, where
Metal1 to Metal4 are blocked and Metal5 runs across.  A tap
drives at most eight loads, the library's fanout limit, and a tap with more
is split into parallel buffers on the same branch.

A root gate is a gate on core_clk itself (for example ``u_cg_timing``), and
a leaf gate is a gate below a root gate.  The copies keep the gate's
enable, test enable and clock, so two levels of gating hold for every
register that had them.  The original gate of each root or leaf gate keeps
its SRAM clock pins and clock inverters, so that each of those clocks has
its partner in the synthesized netlist for the equivalence check.  The
SRAMs are therefore clocked from the same root gate and driver as the
registers around them, one leaf gate earlier (finding R10).

A leaf cluster's 24 fF by the estimate keeps the slgcp_1's output slew
under 150 ps at the typical corner on the routed wires, and its delay
near 0.3 ns at the slow corner.  The library has no stronger clock gate.

The tree builder is not used for core_clk.  Its binary levels took
1.02 ns over six buffers from a root gate copy of the timing unit to its
leaf gates (tree trial t3 on run 24's placement), where two levels of
fanout eight serve up to 64 loads in about 0.5 ns.  The smp_clk, jtag_tck
and sym_clk networks are small, and the tree builder builds them with
buf_4 and buf_8, clusters of eight and a buffer every 150 um.  The sample
domain's clock mux, which passes core_clk in shift mode, hangs on its
square's tap itself, so that the sample registers are clocked within the
core's range in shift mode.  Behind an ungated buffer, its driver and the
balance's delay cells (run 29), the sample port's registers came 1.97 ns
after the mean of the port registers in shift mode, against the
sign-off's 1.2 ns.

Latency budget
~~~~~~~~~~~~~~

The budget is the latest arrival at each stage's end at the slow corner
with placement parasitics, where every clock wire is estimated as Metal4.
The tree stage's log prints the earliest and latest arrival at each stage's
end against it.

.. list-table::
   :header-rows: 1

   * - stage end
     - stage budget ns
     - arrival budget ns
     - natural, before delay cells ns
     - with delay cells ns
   * - pad output
     - 0.30
     - 0.30
     - 0.30
     - 0.30
   * - trunk, clk_root_buf output
     - 0.85
     - 1.15
     - 1.16
     - 1.16
   * - top distribution, tap outputs
     - 0.85
     - 2.00
     - 1.89 to 2.03
     - 1.88 to 2.13
   * - root gate and its net, gate output
     - 0.30
     - 2.30
     - 2.13 to 2.32
     - 2.12 to 2.75
   * - distribution, leaf gate inputs
     - 0.55
     - 2.85
     - 2.45 to 2.80
     - 2.61 to 2.92
   * - leaf gate and cluster, register clock pins
     - 0.25
     - 3.10
     - 2.24 to 3.11
     - 2.91 to 3.11

The measured columns are the tree stage of run 30 (the RTL with the
per-stream gates, commit c89b78b), latest rising arrivals at the slow
corner with the 5% late derate and the sign-off's capacitance factor of
1.12.  The trunk and the taps end 0.01 to 0.03 ns over their budgets,
and the leaf stage makes it up.  Delay cells above a tap or a root gate
copy end their stage late and their registers within the total.  There
are 4,233 leaf gate copies, 239 root gate copies and 4 ungated buffers
with their drivers, 878 cluster buffers, 22 H-tree buffers with 33 copies
from the fanout splits, and 3 trunk buffers.  Balancing added 2,161
cells, 1,892 of them buf_4, 176 sd1_1, 91 sd2_1 and 2 sd3_1.  make
targets reads 3.11 ns of insertion delay and 0.56 ns of skew at that
stage, where the derates account for about 0.3 ns of the skew.  On run 24's
placement with this distribution (run 29), the routed database reads
3.10 ns and 0.66 ns with its wires extracted.  Run 30's routed database
reads 3.09 ns and 0.76 ns before its ECO: the routes move some units by
up to 0.2 ns against the estimate, which a balance on the extracted wires
has yet to take out.

Skew and delay cells
~~~~~~~~~~~~~~~~~~~~

Registers that hang on a root gate directly, the SRAMs and the ungated
registers come one leaf gate (0.2 to 0.3 ns) early, and the clusters'
loads differ.  After the structure is built, the arrivals are measured at
every unit, which is the highest point of the tree below which the
registers of one gate alone hang.  An SRAM clock pin and a register on a
net that also feeds other units are units of their own, and the ungated
registers count as one gate.  A unit that is more than 0.2 ns early
against the latest unit gets a delay cell at its input, the largest of sg13g2_dlygate4sd3_1 (0.72 ns),
sd2_1 (0.42 ns), sd1_1 (0.33 ns) and buf_2 (about 0.12 ns) whose delay
stays within the deficit, in up to three rounds.  The smallest step was a
buf_4 up to run 31; run 30's 1,839 of them above leaf gates took 9.5 mW
at full load, 7.3 mW of it their own internal power.  No other delay cell is
placed.  The fanout splits of the taps, and of the H-tree branches that
feed the split taps, are made before the balance, which must see the
final tree.  The tree stage's log counts them.

Balance on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routes move the units against the tree stage's estimate.  On run
30's routed database with the sign-off's parasitics, the units came
0.15 ns earlier than the estimate on average, with a standard deviation
of 0.04 ns (correlation 0.72), so that their arrivals ranged over
0.42 ns (2.67 to 3.09 ns at the slow corner) against 0.21 ns at the tree
stage; the twelve latest units were delay cells of the tree stage's
second hoist round.  Each ECO round (flow/eco.tcl) therefore balances
again on the sign-off's parasitics of the round before, ahead of its
repair, in three steps against the 99th percentile of the units:

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - late delay cells
     - a delay cell of the tree stage or of an earlier round above a unit
       more than 0.05 ns over the percentile is taken out where that unit
       then stays within 0.2 ns under it; the highest such cell is taken,
       and only with at most 32 cells below it
   * - late drivers
     - a unit still more than 0.05 ns over the percentile gets the buffer
       that drives its input upsized to buf_16, where that buffer is a
       buf_2, buf_4 or buf_8 and no delay cell
   * - early units
     - a unit more than 0.2 ns under the percentile gets a delay cell for
       its deficit, in up to three rounds

On run 30's routes the balance, then without the second step and with the
first step only for cells at a unit's own input, took out 12 cells and
added 1,059, and brought the units to 2.79 to 3.04 ns (0.26 ns).  Run 34
kept that rule, and its final database read 0.85 ns of skew: a buf_2 of
the tree stage above one cluster buffer of the adaptation unit, whose leaf
gates the placement had spread over 500 um, held five units 0.19 to
0.29 ns over the percentile, and a buf_8 that drove seven leaf gates over
280 um took 0.32 ns.  The two late steps take both out.  The new cells'
nets are estimated until the round's routing, and the next round's
extraction measures them.

Insertion delay and skew are read from OpenSTA's clock latency report at
the slow corner with the sign-off's 5% derates, from the earliest
register or SRAM clock pin to the latest (make targets).

Clock power
~~~~~~~~~~~

make clock-power (flow/clock_power.tcl) splits the clock group of make
power-shares by stage of the distribution, with the same activity and
parasitics at the typical corner.  The clock group holds every cell whose
outputs all drive clock nets.  Each cell's switching power is the power
of the net that it drives, pins and wire, and the wire's part is counted
as clock wire.  The registers' and SRAMs' clock pin capacitance is
therefore in the clock group, and their internal clock power in the
sequential and macro groups.  The clock pad is in the pad ring.

On run 35's final netlist (release 1.0) the clock group is 50.25 mW at
full load, 26.77 mW at partial load and 6.45 mW in idle:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - full load mW
     - partial load mW
     - idle mW
   * - trunk
     - 3
     - 0.07
     - 0.07
     - 0.07
   * - H-tree
     - 50
     - 1.13
     - 1.13
     - 1.13
   * - root gate copies and their drivers
     - 424
     - 3.55
     - 2.11
     - 0.77
   * - cluster buffers
     - 921
     - 7.93
     - 4.11
     - 0.59
   * - leaf gate copies
     - 5,232
     - 12.38
     - 5.36
     - 0.83
   * - the tree stage's delay cells
     - 3,014
     - 9.47
     - 5.52
     - 1.06
   * - the ECO's delay cells
     - 1,668
     - 4.82
     - 2.62
     - 0.33
   * - other clock cells (other clocks, inverters, muxes)
     - 60
     - 0.13
     - 0.13
     - 0.13
   * - clock wire
     -
     - 10.78
     - 5.73
     - 1.54
   * - clock group
     - 11,372
     - 50.25
     - 26.77
     - 6.45

The delay cells take 14.3 mW at full load and 1.6 mW more in their
wires, with 4,682 cells at about 2.2 uW of internal power each.  The leaf
clusters hold 2.6 registers on average, bound by their 24 fF and not by
their count, and each leaf gate copy takes about 3.8 uW with its clock pin
and the wire to it.  Skew is read from the latest register with the late
derate to the earliest with the early derate, so the derates and the
clock port's early drive take about 0.35 ns of the 0.7 ns, and the
balance closes the rest with delay cells at every unit.

On run 41's final netlist (release 1.1, ``make clock-power`` in its
``make signoff``) the clock group is 57.63 mW at full load, 29.97 mW at
partial load and 7.12 mW in idle, in 13,708 cells.  Against run 35 the
ECO's delay cells grew from 1,668 to 3,801 and from 4.82 to 10.78 mW at
full load (6.13 mW at partial load), and clock wire from 10.78 to
12.14 mW; the other stages are within 0.4 mW of run 35's.  The partial-load
share stays at 43.1% and the idle share falls to 9.9%, since full load
grew with the clock group.

A tree stage is judged by the same breakdown, on its database with the
wires estimated and the activity of a final netlist's simulation mapped
by name (make clock-power CLOCK_POWER_STAGE=7_tree): each copy of a clock
gate takes the measured output of its original gate or of another copy,
and a buffer or delay cell the activity of the net that drives it.  On
run 35's own tree stage with run 35's activity, the estimate gives
44.66 mW at full load, against 44.78 mW of the final figure without the
ECO's delay cells and their wires.  The routed clock wire of the tree
stage's cells came out 0.6 mW over its estimate.
