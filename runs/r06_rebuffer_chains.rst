Run 06: repair buffer chains
============================

With replay_ctrl pipelined, setup repair ended at -1.56 ns, but detailed
placement left -3.59 ns on the beamformer::

   final |  58 | 596 | 525 | 0 | 378 | +0.2% | -1.558 | -272.2 | -275.7 | 387
   u_core.u_beam.age[11] -> u_core.u_beam.g_carrier[1].flags[0]   -3.59
     rebuffer47118 ... rebuffer47075   50 sg13g2_buf_1 in a row

repair_timing had strung about fifty rebuffer cells along a side path and
then failed on it.  The placement stage now removes every rebuffer cell
after the first repair and repairs again by sizing, pin swaps and cloning
alone.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack before the fix, ns
   * - beamformer
     - -3.59
   * - weight_adapt A
     - -1.56
   * - replay_ctrl
     - -1.35
   * - weight_adapt B
     - -1.15
   * - gardner_timing
     - -1.00
