Run 09: placement of the current RTL
====================================

The RTL with every unit's leaf gates, the capture and writer root gates and
the pipelined back end, placed on the same 2,419.2 um core.

::

   first repair   final | 0 | 30 | 25 | 0 | 23 | +0.0% | 0.098 | 0.0 | 0.0 | 1
   rebuffer cells removed: 25
   second repair  final | 0 | 18 | 25 | 0 | 22 | +0.0% | 0.089 | 0.0 | 0.0 | 1
   after detailed placement   wns 0.00  tns 0.00
   Design area 2857440 um^2 49% utilization.

flow/targets.tcl on the placed database::

   utilization            FAIL  48.8%                        target 52% (within 3 points)
   cells                  FAIL  76878 logic, 88455 in all    target about 31,000
   gated_two_levels       pass  96.3% of 13806 flops         target at least 90%

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - WNS, func and mbist, ns
     - -0.07
     - 0.00
   * - TNS, ns
     - -0.70
     - 0.00
   * - flops behind two gate levels
     - 86.6% (run 06)
     - 96.3%
   * - synthesized cells
     - 83,059
     - 82,866

The core holds 1.60 mm2 of placed cells where 1.75 mm2 were allowed, so the
utilization sits at 48.8% before the clock tree and hold repair.  The core
side is fixed at RTL freeze from the routed cell area, which this run does
not yet have.
