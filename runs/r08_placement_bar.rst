Run 08: placement within the timing bar
=======================================

This run took the pipelined back end (operand registers in the beamformer
and weight_adapt, replay_ctrl's decision in cycle 2), cubic_interp on the
delay-biased map, the rebuffer chains taken out after the first setup
repair, and sg13g2_buf_1 kept out of repair.  Core side 2,419.2 um,
LANES = 5.

::

   first repair   final |  0 |  33 | 147 | 0 |  37 | +0.1% |  0.075 | 0.0 | 0.0 | 12
   rebuffer cells removed: 147
   second repair  final |  0 |  69 | 147 | 0 |  98 | +0.0% | -0.007 | -0.0 | -0.0 | 46
   after detailed placement   wns -0.07  tns -0.70
   Design area 2863699 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS ns
     - TNS ns
     - failing endpoints
   * - func
     - -0.07
     - -0.70
     - 24 (u_adapt_a 11, u_adapt_b 9, u_timing 4)
   * - mbist
     - -0.07
     - -0.70
     - 24

Both modes are inside the bar of 5% of the period (-0.43 ns) at the slow
corner, with scan flops, clock gates, 5% derates and 0.3 ns of setup
uncertainty, before the clock tree.  Hold was not timed: clocks are ideal
at this stage.  The cells sit in the centre between the pairs and in the
bands above and below them, and the corners of the core stay empty at a
placement density of 0.60.
