Run 10: clock tree on the placed database of run 09
===================================================

flow/cts.tcl on run 09: the scripted trunk from the southwest pad to the
root, the tree builder from the root down through the root and leaf gates,
then the constraints read again with propagated clocks, setup repair and
hold repair at the slow corner.

::

   core_clk latency    1.74 (u_sym_div.phase[0])  to  6.22 (u_timing.mu_b[1])   skew 4.48
   setup repair  final | 0 | 168 | 205 | 0 | 127 | +0.1% | -0.567 | -0.9 | -7.9 | 26
   hold repair   0     | 0 |   0 |   0 |   +0.0% | -2.550 | -499.842 | ...product_ii[27]/SCD
                 final | 0 | 127 |   0 |   +1.0% | -0.903 |   -2.893 | ...product_ii[27]/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   wns -0.70  tns -39.29

The clock tree sets the result.  Registers on the root net (the divider,
the reset synchronizers) are clocked at 1.74 ns and the registers below a
root gate, a leaf gate and a deep leaf tree at up to 6.22 ns, as in the
trials of run 07.  Setup loses 0.7 ns against the placement of run 09, and
hold fails by up to 2.55 ns before repair, mostly on shift paths from the
early to the late branches; hold repair stopped at 127 buffers with 0.9 ns
still missing.

What has to come next is a tree whose branches are balanced: every
register two gates below the root (now true for 96% of the flops), leaf
gates placed with their registers, and the tree builder balancing the gated
branches against each other or delay added on the early ones.  Until then
the flow's last stage stays placement.
