Clock distribution
------------------

core_clk enters at the southwest corner pad and clocks about 14,300
registers and the ten SRAMs.  Its distribution is built by script in the
tree stage (flow/cts.tcl with the procedures of flow/clock_tree.tcl), in
six stages from the pad to the registers.  Every stage but the last is
built from the positions of its loads, so that equal delay comes from equal
wire and load.  The specification's targets are an insertion delay of
3.5 ns from the pad and a skew of 0.7 ns, at the slow corner with
extracted parasitics and the 5% derates.  The tree stage aims at about
3.1 ns and at most 0.55 ns of skew with placement parasitics, which leaves
0.15 ns for routing and extraction.  Its estimate takes every clock wire as
Metal4 with the platform's figures, and the capacitance factor that the
sign-off applies at the slow corner.

The distribution was built for low power in release 1.1.  In release 1.0
the clock group took 50.25 of the 85.52 mW of full load, and over a third
of it went to delay cells that balanced the tree (see Clock power).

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
       registers in a square whose pins and wire stay within 24 fF (3 fF a
       pin and 0.17 fF a micron of the cluster's half perimeter), at the
       cluster's centre.  Clusters are formed by joining the nearest
       registers first.
     - about 60 um

Each driver and cluster buffer is first the smallest that drives its
estimated load within about 100 ps of output slew at the typical corner:
a buf_2 up to 40 fF, a buf_4 up to 70 fF, a buf_8 up to 150 fF, else a
buf_16, where the load counts 5 fF for each leaf gate or register pin,
the input pin of each cluster buffer, and 0.17 fF a micron of half
perimeter.  The balance then sizes them again (see Skew and balance).  Run 30, whose drivers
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
     - before the balance ns
     - after the balance ns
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
     - 1.91 to 2.03
     - 1.90 to 2.08
   * - root gate and its net, gate output
     - 0.30
     - 2.30
     - 2.07 to 2.27
     - 2.09 to 2.69
   * - distribution, leaf gate inputs
     - 0.55
     - 2.85
     - 2.42 to 2.87
     - 2.66 to 2.94
   * - leaf gate and cluster, register clock pins
     - 0.25
     - 3.10
     - 2.36 to 3.16
     - 2.89 to 3.12

The measured columns are the tree stage of run 36 (commit 6075ec5, on
run 35's placement), latest rising arrivals at the slow corner with the
5% late derate and the sign-off's capacitance factor of 1.12.  The trunk
and the taps end 0.01 to 0.03 ns over their budgets, and the leaf stage
makes it up.  Delay cells above a tap or a root gate copy end their stage
late and their registers within the total.  There are 4,314 leaf gate
copies with their originals, 200 root gate copies and 3 ungated buffers
with their drivers, 835 cluster buffers, 22 H-tree buffers with 24
copies from the fanout splits, and 3 trunk buffers.  make targets reads
3.12 ns of insertion delay and 0.57 ns of skew at that stage.

Skew budget
~~~~~~~~~~~

Skew is read from the latest register with the late derate to the
earliest with the early derate, without removing the common part of
their paths.  The derates therefore cost about a tenth of the insertion
delay, and the clock port's early drive and load about 0.085 ns more: on
one path the early arrival is about 0.875 of the late one, so that at
3.13 ns about 0.39 ns of the 0.7 ns goes to the derates and the port.
That leaves about 0.16 ns of spread in late arrivals, and 0.15 ns for
the routes and the extraction.

.. list-table::
   :header-rows: 1

   * - part
     - tree stage ns
     - routed and extracted ns
   * - derates and the clock port's early drive
     - 0.39
     - 0.39
   * - spread of the units after the balance
     - 0.16
     - 0.16
   * - routes and extraction against the estimate
     -
     - 0.10
   * - margin
     -
     - 0.05
   * - total against the specification's 0.7
     - 0.55
     - 0.70

Skew and balance
~~~~~~~~~~~~~~~~

Registers that hang on a root gate directly, the SRAMs and the ungated
registers come one leaf gate (0.2 to 0.3 ns) early, and the clusters'
loads differ, so the arrivals before the balance range over about
0.8 ns.  After the structure is built, the arrivals are measured at every
unit, which is the highest point of the tree below which the registers of
one gate alone hang.  An SRAM clock pin and a register on a net that also
feeds other units are units of their own, and the ungated registers count
as one gate.

The balance brings every unit into a window.  Its top is the units' 99th
percentile of late arrivals, and its bottom is the top less the tree
stage's skew budget of 0.55 ns, in early arrivals.  Units over the
percentile are left to the sizing step, so the tree stage's skew can end
a few hundredths over the budget (0.57 ns on run 36).  It works in two
steps from the root down, so that one change serves every unit below it:

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - sizing
     - a driver, cluster buffer or ungated buffer whose subtree lies above
       the window goes one size up, and one whose subtree lies under it
       goes one size down where its latest unit stays 0.08 ns under the
       top, within buf_2 to buf_16, in up to three rounds.  A buffer moves
       one way only.  One made smaller that gives a load more than 0.19 ns
       of slew at the slow corner (about 125 ps at the typical corner)
       goes back.
   * - delay cells
     - a subtree still under the window gets one delay cell at its input:
       the smallest of buf_2 (about 0.12 ns), sg13g2_dlygate4sd1_1
       (0.33 ns), sd2_1 (0.42 ns) and sd3_1 (0.72 ns) that lifts its
       earliest unit to the bottom, or else the largest that keeps its
       latest unit under the top, in up to three rounds.  A delay cell's
       delay follows its load (a sd1_1 took 0.21 to 0.63 ns), so a cell
       that takes its subtree past the top comes out, and the next round
       tries a smaller cell there.  Early registers that share a net with
       other units take a buf_2 at the centre of each nearest group of up
       to eight within 40 fF, since a delay cell's weak output would break
       the clock-pin slew, and any cell that gives a load more than
       0.19 ns of slew at the slow corner comes out for good.

Up to release 1.0 the balance lifted every unit more than 0.2 ns under
the latest unit, with no sizing step, and added 3,024 delay cells on run
35's tree.  On the same placement run 36 resizes 361 buffers (335 of them
down) and adds 497 delay cells, 461 of them buf_2.  The worst slew that a
tree-stage buffer or delay cell gives a load is 146 ps at the typical
corner with placement parasitics.  The fanout splits of
the taps, and of the H-tree branches that feed the split taps, are made
before the balance, which must see the final tree.

Balance on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routes move the units against the tree stage's estimate.  On run
30's routed database with the sign-off's parasitics, the units came
0.15 ns earlier than the estimate on average, with a standard deviation
of 0.04 ns (correlation 0.72).  Each ECO round (flow/eco.tcl) therefore
balances again on the sign-off's parasitics of the round before, ahead of
its repair, into a window like the tree stage's.  Its top is the latest
unit that the late steps leave, at most 0.05 ns over the 99th
percentile, and its bottom is 0.55 ns under the top in early arrivals.
The ECO has the fast corner loaded as well, and OpenSTA's early arrival
is then the fast corner's, so the slow corner's early arrival is taken
as 0.905 of the late one less 0.085 ns, as measured on run 36's tree.

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - late delay cells
     - a delay cell of the tree stage or of an earlier round above a unit
       more than 0.05 ns over the top is taken out where that unit then
       stays within the budget under it; the highest such cell is taken,
       and only with at most 32 cells below it
   * - late drivers
     - a unit still more than 0.05 ns over the top gets the buffer that
       drives its input upsized to buf_16, where that buffer is a buf_2,
       buf_4 or buf_8 and no delay cell
   * - trunk and H-tree
     - no delay cell is hung on a net of the trunk or the H-tree, or taken
       off one; a subtree whose input hangs there is lifted below its own
       first cell
   * - misestimated nets
     - every clock net below the H-tree is estimated once with its present
       pins against its routed delay (driver and wire, at each load); the
       loads of a net missed by more than 0.03 ns take no delay cell above
       them, and the routed parasitics are then read again (the round stops
       if they differ from the first reading)
   * - early subtrees
     - the tree stage's delay cell step in one round, judged against a
       top 0.05 ns under the window's, with the new cells' wires
       estimated and the other nets on their extracted parasitics

Up to release 1.0 the ECO lifted every unit more than 0.2 ns under the
99th percentile with a delay cell at the unit itself, and run 35's first
round added 1,586 of them.  Run 34's final database read 0.85 ns of skew:
a buf_2 of the tree stage above one cluster buffer of the adaptation
unit, whose leaf gates the placement had spread over 500 um, held five
units 0.19 to 0.29 ns over the percentile, and a buf_8 that drove seven
leaf gates over 280 um took 0.32 ns.  The two late steps take both out.
The new cells' nets are estimated until the round's routing, and the
next round's extraction measures them.

A delay cell changes the pins of the net that it is hung on, so that net
leaves its extraction for the placement's estimate, and the router routes
it again.  In run 36's first round (commit 3949b3a) the balance hung delay
cells on H-tree nets; in the estimate the H-tree down to
clk_htree_3_2_net read 0.19 ns later, every unit below moved up by about
0.22 ns, and units ended at up to 3.327 ns against a top of 3.172 ns.  The
routed round read the units' 99th percentile 0.18 ns later (3.318 ns), and
the second round then chased that top with 1,208 more delay cells.  Below
the H-tree most nets are estimated within 0.03 ns of their routes, but on
run 36's routes 189 of 6,052 were not, 103 of them early and the worst by
0.185 ns (a cluster buffer of the adaptation unit over a long route).  A
delay cell judged on such a net misses: after the first round at commit
617ed03, a buf_2 hung at a leaf gate on clk_copyroot5_cluster1_net, whose
estimate is 0.171 ns early, left its registers at 3.398 ns once routed,
and the skew read 0.85 ns.  Both kinds of net are now left as routed
(commits 617ed03 and 5e87f63, runs/r36_clock_power.rst).

With both left as routed, the first round still read 0.90 ns of clock
latency spread once routed, at a budget of 0.55 ns (run 37) and of
0.60 ns (run 38, 437 delay cells in place of 1,286).  Two causes were
found (runs/r37_eco_balance.rst).  Three balance rounds put up to three
buf_2 in series on one path, and each stage that a delay cell changes
routes 0.03 to 0.07 ns slower than its estimate, so that one register
read 3.155 ns in the estimate and 3.425 ns routed.  And the late step's
upsizing of a cluster buffer to buf_16 made one of its other loads the
earliest register.  The ECO now makes one round of delay cells in each
ECO round, judged against a top 0.05 ns under the window's (commit
e696acd, run 39).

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

On run 35's final netlist (release 1.0) the clock group was 50.25 mW at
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

The delay cells took 14.3 mW at full load and 1.6 mW more in their
wires, with 4,682 cells at about 2.2 uW of internal power each, so the
first likely cause, balance by delay cells, is confirmed.  The second, leaf
clusters of at most eight registers, is confirmed in part: the clusters
held 2.6 registers on average, bound by their 24 fF and not by their
count, and each leaf gate copy took about 3.8 uW with its clock pin and
the wire to it.  The third, the derates in the skew, is confirmed: they
and the clock port take about 0.35 ns of the 0.7 ns (see Skew budget), so
the window for the spread is narrow, and the balance of release 1.0
closed it with delay cells at every unit.

A tree stage is judged by the same breakdown, on its database with the
wires estimated and the activity of a final netlist's simulation mapped
by name (make clock-power CLOCK_POWER_STAGE=7_tree): each copy of a clock
gate takes the measured output of its original gate or of another copy,
and a buffer or delay cell the activity of the net that drives it.  On
run 35's own tree stage with run 35's activity, the estimate gives
44.66 mW at full load, against 44.78 mW of the final figure without the
ECO's delay cells and their wires.  The routed clock wire of the tree
stage's cells came out 0.6 mW over its estimate.

The plan for release 1.1, against run 35's final figures at full load:

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - run 35 mW
     - expected mW
   * - trunk and H-tree
     - none
     - 1.20
     - 1.15
   * - root gate copies and their drivers
     - fewer copies, drivers from buf_2 up and sized by the balance
     - 3.55
     - 2.9
   * - cluster buffers
     - fewer, from buf_2 up, sized by the balance
     - 7.93
     - 7.4
   * - leaf gate copies
     - nearest registers joined first, 4,314 with their originals
     - 12.38
     - 10.6
   * - the tree stage's delay cells
     - sizing first, a window from the skew budget
     - 9.47
     - 1.5
   * - the ECO's delay cells
     - the same window, delay cells above whole subtrees
     - 4.82
     - at most 1.5
   * - clock wire
     - fewer cells and shorter nets
     - 10.78
     - 9.3
   * - clock group
     -
     - 50.25
     - about 34.5, target 35
