Run 04: first placement of the full netlist
===========================================

The first full netlist was placed on a 2,510 um core with global placement
that was not timing-driven and with repair of electrical limits only.  It
reached 51.6% utilization (1.996 mm2 of cells, 1.257 mm2 of SRAM) and eight
chains of 1,983 to 1,985 flops, and a trial global route had no overflow
(Metal2 to Metal5 at 28, 28, 9 and 6% of their capacity).

Timing at the slow corner was far off::

   wns -9.11
   tns -13650
   worst path u_beam.head[8] -> u_adapt_b.u_mult.product_qq[31]

About 45 levels of logic ran between the two units, and long wires had
gathered chains of slow repair buffers.  The cells of each unit spread
over the whole centre because placement saw no timing.

What followed: timing-driven global placement and setup repair in the
placement stage (run 05).
