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
inserted 240 hold buffers.  The antenna repair found 403 nets over the
rule at its first pass, inserted 754 diodes and left no violation on the
guides.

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

Detailed route
--------------

Run 23's global routes came out worse than run 22's (runs/r23_timing_loop_shift.rst),
so run 22's database went on.  Since rtl/ had changed after run 22's
synthesis, and a stage reruns when its inputs' content changes, the route
and finish scripts ran on run 22's checkpoints directly, with the same
scripts that ``make route`` and ``make finish`` run:

.. code-block:: text

   PNR_DIR=build/pnr22 SYNTH_DIR=build/synth22 ANTENNA_ROUNDS=0 \
     openroad -exit -no_init -threads 10 flow/detail_route.tcl
   PNR_DIR=build/pnr22 SYNTH_DIR=build/synth22 FINISH_FROM=9_route \
     openroad -exit -no_init -threads 4 flow/finish.tcl
   make -f flow/gds.mk gds DEF=build/pnr22/final.def GDS=build/pnr22/final.gds

The router reached no violations after its ninth iteration, in 52 min at
ten threads (run 21: 1 h 53 min at fourteen):

.. code-block:: text

   iteration      0       1       2     3    4   5   6   7   8
   violations  44,669  12,094  10,306  450  70  33  32  32   0
   Total wire length = 7017657 um.
   Total number of vias = 823147.
   [INFO ANT-0002] Found 83 net violations.

The GDS holds the seal ring and metal fill (10.119 mm2 of fill area, 289
squares filled in 170 s).

Sign-off on the routed database
-------------------------------

signoff ran from a checkout of run 22's commit (0173450), since its rtl
check reads the RTL, with a copy of signoff/cdm_chip.toml whose files name
build/synth22 and build/pnr22.  ``--only size,structure,placement,slack,
clocks,electrical,antenna,exceptions,sdc,constrained,corners,parasitics
-j 4`` took 449 s:

.. code-block:: text

   PASS  size, structure, placement, parasitics, corners
   FAIL  antenna      83 nets break an antenna rule (net32516 on Metal4 at
                      ratio 313.71, at most 200)
   FAIL  electrical   47 slew misses (worst 2.927 ns against 2.507) and
                      13 load misses at the slow corner (u_adapt_b
                      mult_a_q[5] drives 320.9 fF against 300; SRAM data
                      outputs up to 84.3 fF against 64)
   FAIL  slack        setup/func/slow: -1.0958 ns, 76 of 32,765 endpoints,
                      20.37 ns in all, u_adapt_b.mult_a_i[15] to
                      u_adapt_b.u_mult.sum_iq[25]; hold/fast: -0.0768 ns,
                      16 of 32,722 endpoints, at u_ram_b's A_DIN[0]

Setup is worse than run 21's -0.574 ns.  On the worst path a register
drives 157 fF (1.02 ns), an o21ai_1 drives 175 fF with a slew of 2.6 ns
(2.06 ns) and an xnor2_1 drives 153 fF into the product register
(1.55 ns): two-pin nets of about 300 um inside the multiplier, whose cells
placement spread over 700 um.  On the global routes the xnor2_1's net held
0.11 pF and a slew of 1.37 ns, inside repair's margin, and the sign-off
scales the extracted capacitance by 1.12 at the slow corner.  An STA in a
scratch folder on the sign-off's slow SPEF, with the flow's constraints
(-1.31 ns, 153 endpoints), puts the multipliers first (u_adapt_b and
u_beam, 31 endpoints from -1.31 to -0.51 ns), then the Gardner loop (28,
-0.75 ns), then the beamformer queue's clock gates (30 gate pins,
-0.40 ns).

The second subset passed LVS on run 22's GDS (``--only lvs``, 25 of 25
items, 3,128 s).  ``make scan-shift`` shifts all eight chains (1,765 and
1,767 flops) and ``make reset-x`` finds every control output known, both
on the final netlist.  flow/targets.tcl on the final database:
utilization 50.6%, 118,325 cells (83,209 logic), 96.5% of 14,225 flops
behind two levels of gates, core_clk insertion delay 4.51 ns and skew
1.06 ns, extracted.
