Run 03: ABC map and lane count
==============================

With LANES = 5 (the count that comes nearest the planned cell count), the
same RTL was mapped three ways and timed before wires at the slow corner
with constraints/cdm_chip_func.sdc.

.. list-table::
   :header-rows: 1

   * - map
     - cells
     - logic cells
     - cell area mm2
     - u_timing slack ns
     - u_beam
     - u_adapt_a
     - u_interp
   * - delay-biased (map -B 0.9) everywhere
     - 89,271
     - 83,262
     - 1.387
     - +0.83
     - +0.95
     - +0.71
     - +1.79
   * - area (map -a) everywhere
     - 81,092
     - 75,188
     - 1.314
     - -0.09
     - +0.13
     - -0.32
     - +1.43
   * - delay-biased on the loop units, area elsewhere
     - 82,640
     - 76,756
     - 1.334
     - +0.83
     - +0.95
     - +0.71
     - +1.08

The area map costs about 0.9 ns on the back end's loop units, whose paths
cross units and lose about 2 ns to wires, but nothing that matters
elsewhere, where slack is several nanoseconds.  flow/synth.tcl now maps
u_timing, u_beam, u_adapt_a, u_adapt_b and u_replay with the delay-biased
script and everything else with flow/abc_area.script.  replay_ctrl missed by
0.24 ns before wires in every map; it was pipelined afterwards.
