Run 19: first complete detailed route, GDS and sign-off run
===========================================================

Run 18's database (run 16's placement and tree, global route with
adjustments of 0.5 on Metal2 and 0.4 on Metal3, repair ahead of the
antenna round) was routed by flow/detail_route.tcl at twelve threads with
the full search.  The router reached no violations after 13 iterations and
2 hours 5 minutes (7,481 s):

.. code-block:: text

   iteration      0       1       2      3     4    5 ... 12
   violations  55,883  14,978  14,014   915    94    7 ...  0
   Total wire length = 7903397 um.
   Total number of vias = 856765.

The first iteration took 33 minutes and left 55,883 markers, against 71,676
after 57 minutes in run 17 (eight threads, adjustments of 0.4 and 0.3, a
loaded machine).  check_antennas on the routed wires finds 43 nets over the
ratio of 200 (up to 684 on Metal4), which global routing's repair had left
clean.

``make finish`` wrote the final database, DEF and netlist, and ``make gds``
the GDS (stream 39 s, seal ring 5 s, fill 248 s).  The layout picture is
runs/figures/final.png.

Extracted with the platform's rules (flow/targets.tcl and flow/eco.tcl),
setup at the slow corner reads -11.70 ns (TNS -2,913 ns), against -8.43 ns
on the global routes.  The worst path is again u_sched.mf_stream to
u_sched.head_lane, where a nand2_1 takes 4.56 ns on the 344 um net that
run 18 found, and an o21ai_1 after it 2.53 ns.  The paths from -7.5 ns
down run through the same scheduler logic, which placement spreads over the
central column between the bank pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (run 18)
     - routed and extracted (run 19)
   * - setup WNS / TNS, slow corner
     - -8.43 / -1,383 ns
     - -11.70 / -2,913 ns
   * - core_clk insertion delay / skew
     - 4.64 / 1.02 ns (run 16, tree stage)
     - 4.62 / 1.35 ns
   * - utilization (with the banks)
     - 58%
     - 57.9%
   * - cells
     - 114,189
     - 114,778 (78,498 logic)
