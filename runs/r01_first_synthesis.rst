Run 01: first synthesis of the whole RTL
========================================

The first synthesis of every unit at full size (flow/synth.tcl, ORFS's
delay-biased ABC script, LANES = 6) gave 111,732 cells, of which 104,787
were logic cells (buffers and ties aside), 15,980 flip-flops and 1.734 mm2
of standard cells.  The plan estimated about 31,000 cells, and the size
check allows 1.5 times the locked 62,000, so the count failed it.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - gardner_timing
     - 14,644
     - 3,664
   * - beamformer
     - 12,630
     - 1,697
   * - weight_adapt (each of two)
     - 12,370
     - 465
   * - bank_xbar
     - 9,218
     - 384
   * - cubic_interp
     - 7,736
     - 639
   * - mf_lane (each of six)
     - 3,800
     - 843
   * - replay_ctrl
     - 5,446
     - 608

Most of the excess is in the back end, whose state (per-stream timing
state and two checkpoints per carrier) and multipliers are larger than the
plan assumed.  Synthesis also tied the reset pin of every flip-flop without
a reset to its own tie cell: 13,298 sg13g2_tiehi cells, about 0.1 mm2.

What followed: an area pass on each half of the data path (run 02), the map
comparison of run 03, and one shared tie of each kind.
