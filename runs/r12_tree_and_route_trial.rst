Run 12: clock tree and global route with a tie per pin
======================================================

The tree of flow/cts.tcl on the placement of run 11 (a tie beside every
constant pin), then flow/global_route.tcl with adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

::

   core_clk latency   1.74 (u_sym_div.phase[0])  to  6.09 (u_timing.mu_a[0])   skew 4.35
   setup repair  final | 1 | 158 | 224 | 0 | 123 | +0.1% | -0.483 | -2.1 | -8.2 | 38
   hold repair   final | 0 | 274 | 0 | +1.0% | -0.902 | -2.771 | ...product_ii[27]/SCD
   wns -0.56  tns -17.95

   [INFO GRT-0002] Maximum degree: 17
   Metal2  Vertical    1732046   570046   67.09%
   Metal3  Horizontal  2074263   991182   52.22%
   [INFO GRT-0101] Running extra iterations to remove overflow.

With the ties placed per pin the largest net has 17 pins, against 10,846 in
run 10, and the tree and repair read about the same as in run 10.  Global
routing was still removing overflow after 20 minutes and was stopped, so
there is no overflow figure or congestion map yet.  The adjustments leave
a third of Metal2 and half of Metal3, which a design of 99,000 cells with
the SRAM pins on Metal2 may not fit; the next trial judges them against
the congestion map at a smaller adjustment.
