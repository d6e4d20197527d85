Run 29: the clock distribution built by script
===============================================

Run 28 met slack but missed the clock targets: 4.54 ns of insertion delay
and 1.11 ns of skew, extracted, against 3.5 ns and 0.7 ns.  Its tree was
the tree builder's from the root at the core's centre, through 115 root
gate copies and 1,511 leaf gate copies, balanced to the 97th percentile of
its units with about 3,000 delay cells.  At run 24's tree stage the pad and
trunk took 1.23 ns, a slgcp_1 copy that drove two of the builder's roots
took 0.63 ns, and the units' natural latest arrivals stood near 4.5 ns.
Run 19 and the tree-stage estimate put 38 of 78 mW of full load in its
6,300 buffers.

The new distribution is described in the specification's clock
distribution section.  The trials below ran flow/cts.tcl on run 24's
placed database (RTL f1729d2, build/synth24) at four threads, one after
another, each from a copy of the flow, into build/ct/tN.  Figures are
latest rising arrivals at the slow corner with placement parasitics, clock
wires estimated as Metal4, and the 5% late derate, from the stage report
that the tree stage now prints.

Trials at the tree stage
------------------------

t1 kept the tree builder below root gate copies at the taps of a four-level
H-tree, with the trunk's three buffers spread evenly from the pad.  The
pad's output drove 860 um of wire to the first buffer with a 0.46 ns slew,
and the trunk ended at 1.35 ns.  t2 put the first trunk buffer beside the
pad: the pad's output fell to 0.29 ns and its slew to 0.11 ns.  t3 cut the
H-tree to three levels, which gained 0.03 ns at the taps (1.87 to
1.96 ns).

t3's latest leaf gate shows where the rest went:

.. code-block:: text

   clk_htree_3_5/X                           buf_16     arr 1.947
   u_core.u_cg_timing.u_cell_copyroot4/GCLK  slgcp_1    arr 2.380 slew 0.342
   clkbuf_0_u_core.timing_clk_copyroot4/X    buf_8      arr 2.628
   clkbuf_1_0_0_ ... /X                      buf_8      arr 2.781
   clkbuf_2_0_0_ ... /X                      buf_8      arr 2.953
   clkbuf_4_1_0_ ... /X                      buf_8      arr 3.097
   clkbuf_5_2__f_ ... /X                     buf_8      arr 3.226
   clkbuf_leaf_101_ ... /X                   buf_4      arr 3.402
   ... u_cg_save.u_cell_copy1/GCLK           slgcp_1    arr 3.976

The root gate copy drove the builder's first buffer over a long wire, the
builder's binary levels took 1.02 ns over six buffers, and a leaf gate
copy whose six registers spread over 200 um took 0.57 ns.  t4 replaced the
builder below the taps with a driver beside each root gate copy and one
buf_8 for every eight of its loads, each copy serving at most 64 loads,
and bounded the leaf clusters to six registers within 40 um.  Its natural
arrivals were 2.23 to 3.11 ns.

The review of the new distribution (rows K1 to K8 of the design review)
led to t6: leaf clusters bounded by load (eight pins and 28 fF with their
wire), the H-tree's first level turned north and south clear of the bank
pairs, ungated registers in groups of 64, delay cells chosen within the
deficit, and balancing to within 0.12 ns of the 99th percentile.  t7 also
lets a whole early buffer subtree take one delay cell above itself.

.. list-table::
   :header-rows: 1

   * - trial
     - leaf copies
     - taps ns
     - natural registers ns
     - delay cells
     - balanced registers ns
     - make targets, insertion and skew ns
   * - t4
     - 5,718
     - 1.85 to 1.94
     - 2.23 to 3.11
     - 627 (tolerance 0.2 ns)
     - 2.62 to 3.07
     - 3.07 and 0.78
   * - t6
     - 4,242
     - 1.85 to 1.91
     - 2.23 to 3.02
     - 2,946, 2,822 of them buf_4
     - 2.68 to 2.98
     - 2.98 and 0.63
   * - t7
     - 4,242
     - 1.85 to 1.91
     - 2.23 to 3.02
     - 2,452, 2,373 of them buf_4
     - 2.69 to 2.98
     - 2.98 and 0.63

make targets reads the clock latency report with the derates applied,
early on the earliest pin and late on the latest, so that about 0.27 ns
of its skew is the derates.  The skew of t6 and t7 is 0.03 ns over the
tree stage's aim of 0.6 ns.  Two levels of gating hold for 96.5% of the
14,257 flops in every trial.

Routed
------

Run 29 took trial t6's tree through the flow's stages at six threads
(build/pnr29, from a copy of the flow at commit 5b35b62): setup and hold
repair after the tree (89 s, -0.11 ns left), shift-mode hold (56 s),
global route (842 s, no overflow, -0.34 ns and -0.05 ns of hold at the
flow's estimate) and detailed route (3,566 s, 0 violations after two
antenna rounds of 36 and 4 nets).  These stages ran before the flow took
the sign-off's capacitance factors.

The sign-off's parasitics check on the finished database failed: 1,037
of 118,473 loaded nets had no or partial parasitics.  They were the nets
of the drivers and cluster buffers, each named after its own buffer, so
that a SPEF node ``name:49`` read as pin 49 of that instance:

.. code-block:: text

   [WARNING STA-1652] x.spef line 676446, pin u_core.g_lane\[0\].u_cg_lane.gated_clk_drive:49 not found.

The flow now names those nets apart from their buffers (commit 4ee202d),
and a scratch script renamed the 1,042 such nets of run 29's 9_route.odb
before the ECO.  make targets on the finished, renamed database, with
the routed wires extracted and their capacitance scaled by 1.12 as the
sign-off's, reads 3.10 ns of insertion delay and 0.66 ns of skew, both
within the specification's 3.5 ns and 0.7 ns.  Utilization is 50.6%,
since the tree has about 2,300 fewer cells than run 24's.

Sign-off of run 29
------------------

The whole ``signoff run`` on run 29's finished route, before any ECO round
(build/so_r29.toml, six cores, 3,447 s to the last check), passes 26
checks, drc, lvs, equiv, antenna, routing, gatesim, crossings and ir
among them, and fails five:

.. code-block:: text

   FAIL  slack    setup/func/slow_1p08V_125C: -2.4702 ns, 48 of 35526 endpoints miss
   FAIL  electrical  56 slew pins at the slow corner, 10 capacitance pins (SRAM A_DOUT)
   FAIL  clocks   port_skew/shift/slow_1p08V_125C/core_clk: 1.9673 ns (at most 1.2),
                  u_core.u_capture.capture_q[1]$_DFF_N_/CLK at 4.62, mean 2.652
   FAIL  rtl      3308 of 14294 registers' next states differ from the RTL
   ERROR record

The rtl miss is expected: the checkout's RTL is that of commit c896915,
and run 29's netlist is of the RTL before it.  The clocks check meets the
clock-pin slew (149.4 ps against 150 ps at the typical corner) and fails
only the shift mode's port skew, where the sample domain's clock mux hung
behind an ungated buffer, its driver and two delay cells; the flow now
hangs it on its tap (commit 5af5526).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 28
     - run 29, before its ECO
   * - clock_latency_ns (slow corner)
     - 3.974
     - 2.652
   * - clock_slew_ps (typical corner)
     - 177.9
     - 149.4
   * - clock_power_mw (the sign-off's workload)
     - 32.8
     - 48.7
   * - power_mw
     - 80.1
     - 95.5
   * - cells in the layout
     - 121,011
     - 118,707

The new distribution costs power.  At the sign-off's workload its clock
network takes 48.7 mW against 32.8 mW.  Most of run 28's 6,300 tree
buffers sat below the leaf gates and switched only when their gate was
open, where run 29's 4,242 leaf gate copies, 865 cluster buffers and
2,946 delay cells sit above the leaf gates and switch whenever their root
gate is open.  The next change is to put the delay cells below the leaf
gates and let each leaf gate copy drive a buffer for a larger cluster, so
that fewer gate copies switch.  No run has measured that yet.

One ECO round
-------------

The ECO's first round (``make finish ECO_ROUNDS=1`` on a clone of commit
1379d8e, six threads) repaired against the sign-off's parasitics to
+0.245 ns of setup and +0.100 ns of hold in its own session, with 40
buffers on nets that repair_design had left over half the slew limit.
Its first antenna round stopped in the router with DRT-0206: three pins
of u_core.sched_clk_copyroot5_drive_net, a driver's net that no diode
touched, were left open by the guide-tile iteration.  Run once more on the
same database (commit 03688ae), the route ended without an error, and the
rounds left no antenna net.  The sign-off subset on the finished round
(build/so_r29e.toml, parasitics, slack, electrical, clocks, antenna,
routing) shows that the second route did not close the net:

.. code-block:: text

   FAIL  routing     2 of 119789 signal nets open: u_core.beam_clk_copyroot1_drive_net,
                     u_core.sched_clk_copyroot5_drive_net
   FAIL  slack       setup/func/slow_1p08V_125C: -0.78899 ns, u_core.u_regs.ctrl_reg[0] to
                     u_core.u_cg_timing.u_cell_copyroot12/GATE; 43 of 35526 endpoints miss
   FAIL  electrical  6 slew pins at the slow corner (wire55298/A 3.88 ns)

The open nets' cause is not found, and the rerun does not mend them.  The
setup miss is the new distribution's main timing risk.  A root gate copy
at a tap is clocked at 1.64 ns, and its enable is launched by a register
clocked at 2.90 ns and reaches up to sixteen taps through a tree of
sg13g2_buf_2 that repair_design built (0.6 to 0.9 ns a stage, up to
341 fF each): 7.5 ns from the register to the gate.  The enables of the
root gates need a buffered distribution of their own, as strong as the
clock's, or their copies' clocks a share of the delay that their
registers see.
