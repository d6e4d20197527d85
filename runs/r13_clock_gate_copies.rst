Run 13: clock gate copies, buffer spacing and branch balancing
==============================================================

Run 12's tree put 4.35 ns between the earliest and the latest core_clk
register.  The latency of every register was read and grouped by the clock
gate above it.  Inside a group the spread was under 0.2 ns, so the skew lay
between groups, and the latest groups were those whose registers placement
had spread widest.  One leaf gate (u_timing.u_cg_issue) drives 168 flops
over 677 x 1380 um, and 72 of the 349 gates drive loads more than 500 um
apart.  The tree builder starts each gated tree at its gate, so such a gate
took up to ten buffer stages.

Three changes went into flow/cts.tcl and flow/clock_tree.tcl:

#. Each gate's loads are split by a square grid, and every occupied square
   but the first gets a copy of the gate (same CLK, GATE and SCE nets) at the
   centre of its loads.  Leaf gates use 150 um squares and root gates
   400 um squares.  On run 14's placement this made 1,490 leaf and 124 root
   copies.
#. The tree builder placed a buffer every 100 um, which strung ten buf_16
   stages between the root and the far root gates.  The distance is now
   250 um.
#. After the tree, every subtree that feeds the registers of one gate alone
   is compared with the 97th percentile of all such subtrees, and an early
   one gets a delay cell below its gate (so that it is gated too), in up to
   four rounds.

::

   variant (slow corner, placement wires)        min      max     skew
   run 12 tree                                   1.74     6.09    4.35
   copies, buffers every 100 um                  1.74     4.62    2.88
   copies, buffers every 250 um                  1.55     4.14    2.59
   copies, 250 um, root buffer list buf_4/8      1.62     4.36    2.74
   copies, 400 um                                1.60     4.06    2.46
   copies, 250 um, balanced (run 14 placement)   3.30     4.06    0.76

   clock balance target 3.952 ns over 1839 units
   clock balance round 1: 1253 delay cells
   clock balance round 2: 1177 delay cells
   clock balance round 3: 283 delay cells
   clock balance round 4: 0 delay cells

The 400 um spacing gained only 0.08 ns over 250 um and was not taken.  The
first balancing trials did not converge: pins whose names hold escaped
brackets were passed to get_pins as a list, matched nothing, and those
gates were never delayed.  Passing each name as a string fixed it.

With two corners loaded, the arrivals that the balancing reads are not
trusted (the first trial added 1,300 to 1,500 cells in every round), so the
tree is built and balanced with the slow corner alone, and the repair runs
in a session of its own with both corners (flow/cts_repair.tcl).

What is still open: the skew of 0.76 ns is over the specification's
0.7 ns, and the insertion delay of 4.06 ns is over 3.5 ns, of which the pad
and the trunk take 1.31 ns.  The 2,713 delay cells are clock power that
the idle workload also pays where their gate is open.
