Run 22: the carrier loop's shifts ahead of its register, hold repair on the global routes
=========================================================================================

Run 21's sign-off slack report put 13 of its 43 failing endpoints on one
path: carrier_gain_reg through the carrier loop's two shifts, both loop
sums and their limits to u_adapt_b.dphi, 8.5 ns of data path and -0.57 ns
of slack.  weight_adapt now registers the two shifted terms of the phase
error in place of the phase error (de11cca); freq and dphi keep their
cycle and values, and all 12 bench runs pass.

The flow changed in three places (0173450):

- Global routing repairs hold again on the routes, with a margin of
  0.1 ns at both corners, after setup repair, since run 21's tree stage
  repair on placement wires left -0.17 ns at SRAM inputs at sign-off.
  The SDC is read again with the built tree, so that the port budgets
  follow it, as in the tree stage.
- repair_design on the global routes keeps a margin of 20% on slew and
  load, since run 21's extracted wires broke the limits on 51 and 15 nets
  that the repair without margin had left clean.
- The shift mode's hold repair reads the typical corner beside the slow
  and fast ones, since sign-off found run 21's shift-mode hold miss
  (-0.146 ns on smp_data[7]) at the typical corner.

The run went to global routing only: its global-route timing report showed
a second loop path of the same form, which decided the next RTL change
(run 23).

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - synthesis, cells / flops
     - 87,780 / 14,177
     - 87,862 / 14,225
   * - placement, WNS / TNS (ns)
     - -0.32 / -4.0
     - -0.13 / -2.58
   * - tree and repair, WNS / TNS (ns)
     - -0.48 / -6.4
     - -0.41 / -6.94
   * - core_clk latency at the tree stage (placement wires)
     - 3.82 to 4.77 ns
     - 3.68 to 4.59 ns
   * - global routes before repair, WNS / TNS (ns)
     - -1.38 / -272
     - -2.08 / -249
   * - global routes after all repair, WNS / TNS (ns)
     - -1.10 / -40
     - -1.06 / -32.95, 82 endpoints
   * - extra iterations to no overflow
     - 5
     - 5
   * - global-route wire
     - 8.87 m
     - 9.23 m

Global routing's hold repair found 683 endpoints under its 0.1 ns margin,
the worst at -0.215 ns on an SRAM address (g_bank[6] A_ADDR[7]), and
inserted 240 hold buffers.  The antenna repair inserted 89 diodes and left
no violation on the guides.

Setup on the global routes after all repair, by endpoint family (a
script in a scratch folder read 8_grt.odb with the stage's global-route
parasitics, and reproduced the stage's -1.06 / -32.95 ns):

.. code-block:: text

   endpoints  worst ns  family
        14     -1.06    u_timing.correction      (from u_regs.timing_gain_reg)
        14     -1.03    u_timing.correction_a    (from u_regs.timing_gain_reg)
        12     -0.42    u_adapt_a.dphi           (from u_adapt_a.phase_ki)
         8     -0.29    u_interp.g_part.c2_0     (from u_timing.op_index)
         3     -0.26    u_interp.g_part.c3_0
         2     -0.28    u_adapt_a.dphi_square    (from u_adapt_a.dphi)
         1     -0.14    u_adapt_b.dphi_square
        22     -0.06    u_beam.symbol_z_a
         3     -0.09    u_timing.g_stream.position_reg
         3     -0.01    u_timing.g_context.time_b_value

The worst family is the Gardner loop filter, the same form as the carrier
loop: timing_gain_reg through both loop shifts, the integrator sum and its
limit, the correction sum and its limit, 8.4 ns of data path and -1.12 ns
before setup repair, -0.98 ns after it.  gardner_timing now registers the
two shifted terms of the detector output in place of the output
(334801c), and all 12 bench runs pass; run 23 takes it through the flow.

The carrier path to dphi remains at -0.42 ns on the global routes, now
from phase_ki: its two adds and limits take 8.0 ns of data path, and on
each of the three paths read (to dphi, dphi_square and c2_0) the capture
clock arrives 0.22 to 0.34 ns, after pessimism removal, before the launch
clock.  Global-route setup read
0.53 ns worse than sign-off's on run 21, so these families are expected
near zero at sign-off; the ECO's repair on extracted wires is the place
for what remains.

The ECO stage now places the filler cells after its last detailed route
(c2d5a72): run 21's ECO placed them ahead of it, and its router left
22,160 markers after the first iteration, 16,183 of them Metal1 spacing.
