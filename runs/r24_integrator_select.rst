Run 24: the Gardner loop's integrator selected ahead, one carry-save sum
========================================================================

Run 23's global routes still put the Gardner loop filter first: from the
stage tag loop_tag through the eight-way select of the stream's
integrator, the integrator sum and its limit, the correction sum and its
limit, 8.9 ns of data path and -1.42 ns.  gardner_timing now registers the
stream's integrator at stage 3, and forms the correction as one
carry-save sum beside the integrator's own sum, with each limit's sum
formed beside it (f1729d2).  The values are unchanged: all 12 bench runs
pass, the workload run fails when the carry of the low nibbles is left
out, and the function sign-off passes on the commit (lock, design, bench,
coverage and mutants, the same four survivors).  The flow is run 22's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
     - run 24
   * - synthesis, cells / flops
     - 87,862 / 14,225
     - 88,093 / 14,241
     - 88,548 / 14,257
   * - placement, WNS / TNS (ns)
     - -0.13 / -2.58
     - -0.06 / -0.33
     - -0.06 / -0.32
   * - tree and repair, WNS / TNS (ns)
     - -0.41 / -6.94
     - -0.68 / -12.76
     - -0.04 / -0.05
   * - global routes before repair
     - -2.08 / -249
     - -1.48 / -318
     - -1.63 / -309
   * - global routes after setup and hold repair
     - -1.03 / -33.00, hold +0.09
     - -1.30 / -47.98, hold +0.07
     - -0.61 / -24.33, hold -0.04
   * - global routes after antenna repair and filler cells
     - -1.06 / -32.95, hold +0.07
     - -1.42 / -48.65, hold -0.07
     - -0.80 / -48.93, hold -0.20
   * - antenna violations on the guides at the first pass, diodes inserted
     - 403, 754
     - 377, 943
     - 392, 884
   * - global-route wire
     - 9.23 m
     - 9.13 m
     - 9.10 m

The loop left the tree stage's report, where only three interpolator
endpoints failed, by up to 0.04 ns.  On the global routes the worst
endpoints are now the beamformer's queue (a script in a scratch folder
read 8_grt.odb with the stage's global-route parasitics):

.. code-block:: text

   endpoints  worst ns  family
        81     -0.80    u_beam.symbol_z_a        (from u_beam.age_valid)
        84     -0.58    u_beam.g_queue entries' clock gates, GATE pins
                                                 (from u_interp.valid)
        45     -0.26    u_beam.symbol_z_b
        20     -0.24    u_timing.g_context.time_b_value
         2     -0.29    u_beam.g_carrier.member_mask
        35     -0.22 to -0.03, thirteen other families

On both of the worst paths a hold buffer from the tree stage
(dlygate4sd3_1, 0.77 and 0.84 ns) stands in the path, and the queue's
enable path drives a 0.24 pF net from a buf_2 and 0.13 pF from a nor2b_1.
The antenna repair, with its diodes and jumpers, cost 0.19 ns of setup and
0.16 ns of hold here, against 0.03 ns and 0.02 ns in run 22, for about as
many nets over the rule at its first pass.
