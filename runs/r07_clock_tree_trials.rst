Run 07: clock tree trials
=========================

flow/cts.tcl builds the trunk by script: from the core_clk pad's core-side
pin north through the 80 um corridor past the south strip, east along the
band above it and north to the core's centre, with an sg13g2_buf_16 every
425 um (six stations over 2,551 um) on a double-width, double-spacing rule.
The tree builder then works from the root buffer down, through the root
and leaf clock gates.  The trials ran on the placed database of run 04,
without timing repair, so only the clock figures count.

Trunk and root, slow corner::

   0.36  u_pad_core_clk/p2c
   1.38  clk_root_buf/X          six stations, about 0.17 ns each
   2.21  leaf of the root tree   0.83 ns of distribution
   2.79  u_cg_timing GCLK        root gate 0.58 ns
   3.49  tree below the root gate
   4.21  u_timing.u_cg_issue GCLK   leaf gate 0.72 ns
   5.98  u_timing.issue_ctx CLK  1.77 ns of tree below the leaf gate

.. list-table::
   :header-rows: 1

   * - variant
     - min latency ns
     - max latency ns
     - skew ns
   * - tree nets listed (-clk_nets), gated branches not balanced
     - 2.16
     - 5.39
     - 3.23
   * - tree from the root down with -balance_levels
     - 2.16
     - 5.98
     - 3.82
   * - as above with -sink_clustering_levels 2
     - 2.16
     - 5.98
     - 3.82
   * - as above, each clock gate first moved to the centre of its loads
     - 2.17
     - 6.89
     - 4.73

The trunk meets its share of the budget (1.38 ns for pad and trunk against
1.05 ns planned, over a 2.55 mm path instead of 2.0 mm).  What misses is
below the gates: each gate cell takes 0.6 to 0.7 ns into its first buffer,
and the flops of one leaf gate are spread over hundreds of micrometres, so
the tree under a leaf gate has up to ten buffer stages.  The earliest sinks
are the ungated registers of the bank writer and the capture's core side,
which hang on the root net itself.  Moving the gates to the centre of their
loads made it worse, because the root gates then sat far from the root.

The insertion-delay target of 3.5 ns and the skew target of 0.7 ns are not
met by any variant.  The same trials showed the reset net's repair buffers
(sg13g2_buf_1 in long chains) arriving 9.15 ns after the clock edge at the
far flops, which fails recovery.
