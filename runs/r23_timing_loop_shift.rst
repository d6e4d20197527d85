Run 23: the Gardner loop's shifts ahead of its register
=======================================================

Run 22's global routes put the Gardner loop filter first among the
failing paths: u_regs.timing_gain_reg through both loop shifts, the
integrator sum and its limit, the correction sum and its limit to
u_timing.correction and correction_a, 8.4 ns of data path and -1.06 ns.
gardner_timing now registers the two shifted terms of the detector output
in place of the output (334801c), as weight_adapt does for the carrier
loop since run 22, and all 12 bench runs pass.  The flow is run 22's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
   * - synthesis, cells / flops
     - 87,862 / 14,225
     - 88,093 / 14,241
   * - placement, WNS / TNS (ns)
     - -0.13 / -2.58
     - -0.06 / -0.33
   * - tree and repair, WNS / TNS (ns)
     - -0.41 / -6.94
     - -0.68 / -12.76
   * - global routes after all repair, WNS / TNS (ns)
     - -1.06 / -32.95, 82 endpoints
     - -1.42 / -48.65, 96 endpoints
   * - hold on the global routes after repair
     - +0.07 ns
     - -0.07 ns
   * - extra iterations to no overflow
     - 5
     - 6
   * - global-route wire
     - 9.23 m
     - 9.13 m

Placement improved, and the tree stage lost it.  The worst path after the
tree runs from the stage tag u_timing.loop_tag[2] through the eight-way
select of the stream's integrator and both loop sums to correction_a: its
data path holds no shift any more, but its launch clock arrives at 4.57 ns
and its capture clock at 3.71 ns, so 0.61 ns of skew is lost after
pessimism removal.  The launch branch passes a leaf buffer of 0.46 ns
and a copy of the unit's clock gate (u_cg_timing.u_cell_copy7, an
slgcp_1) of 0.63 ns, since the copy drives two tree roots; the capture
branch passes another copy of the same gate in 0.29 ns.

Setup on the global routes after all repair, by endpoint family (the same
scratch script as run 22's, which reproduced the stage's -1.42 /
-48.65 ns):

.. code-block:: text

   endpoints  worst ns  family
        14     -1.42    u_timing.correction_a   (from u_timing.loop_tag)
        14     -1.36    u_timing.correction
        12     -0.45    u_adapt_a.dphi
        15     -0.41    u_timing.error_kp       (from u_timing.product_q)
        15     -0.36    u_timing.error_ki
         8     -0.34    u_interp.g_part.c2_0
         2     -0.22    u_adapt_a.dphi_square
         3     -0.19    u_interp.g_part.c3_0
         4     -0.16    u_sched.g_bank.address
         1     -0.17    u_beam.u_mult.carry_ii
         8     -0.07 to -0.04, four other families

The loop path from loop_tag has 8.9 ns of data path on the global routes:
the integrator select, a 17-bit sum, its limit, an 18-bit sum and its
limit.  The new terms error_kp and error_ki now close stage 3 with the
detector's sum, its limit and the shifts (8.4 ns from product_q).

Run 22's global routes were better than run 23's, so run 22 went on to
detailed routing and sign-off (its record goes on from global routing),
and the RTL took a
further change for the next placement: stage 3 registers the stream's
integrator, and the correction is one carry-save sum beside the
integrator's own sum, with each limit's sum formed beside it (f1729d2).
The values are unchanged; all 12 bench runs pass, and the workload run
fails when the carry of the low nibbles is left out of the sum.
