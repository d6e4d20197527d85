# cdm_chip

cdm_chip is a four-antenna combining demodulator for two QPSK TDM satellite
carriers of 1.64 Msym/s, built in IHP SG13G2 with a 115 MHz core clock.  An
8-bit I/Q DDR port brings eight interleaved streams (four antennas, two
carriers, two samples per symbol) into eight 512x64 history banks.  A pool of
folded 33-tap root-raised-cosine filter lanes reads the banks through a
crossbar, a shared cubic interpolator and per-stream Gardner loops recover
timing, and a beamformer with decision-directed weights and a carrier loop
combines the antennas of each carrier.  After an outage the combiner
reconverges and replays the history, so the soft-symbol port never carries a
symbol that the outage withdraws.  Control is SPI, and memory BIST runs from
a JTAG TAP.

![layout after detailed routing](runs/figures/final.png)

The picture is the routed database of run 28 with its filler cells, drawn
by flow/picture.py from the final DEF.  The banks stand in strips on the
north and south edges and in pairs on the west and east, and the logic
fills the core between them.

## Targets and results

The design is **not signed off**.  Run 28 is still the design of record:
run 24's routed database (RTL of commit f1729d2) taken through three ECO
rounds to a GDS with seal ring and fill (runs/r25_eco_rounds.rst).  The
whole `signoff run` on it passes 28 checks, slack in every mode and corner,
drc, lvs, equiv and gatesim among them, and fails electrical (one slew
net), clocks (one clock net's pin slew) and record.

Run 33 is `make signoff` on a clean clone of commit d67e648, with the
lane gates, the sized distribution and the ECO's balance on the extracted
wires (runs/r33_signoff.rst).  It repeats run 32's tree and global route
exactly (-0.83 ns at the end of global route), routes with 0 violations,
and its first ECO round ends setup repair at +0.124 ns and hold at
+0.100 ns in the ECO's own session.  It stopped there: the sign-off's
extraction of that round finds 322 nets without wire or with partial
wire (the clock balance's new delay-cell nets among them), so make
reached neither the later rounds nor the sign-off command.  The ECO's
routing of its own new nets is the open fault.

Closure work since then, not yet through a whole `make signoff`:

- The clock distribution is built by script (the specification's clock
  distribution section, runs/r29_clock_distribution.rst): a three-stage
  trunk, an H-tree to sixteen taps, root gate copies at the taps with a
  driver and cluster buffers of fanout eight, and leaf gate clusters
  bounded by load.  On run 24's placement (run 29) the routed database
  reads 3.10 ns of insertion delay and 0.66 ns of skew with its wires
  extracted, where run 28 reads 4.75 ns and 1.27 ns by the same script.
- The RTL clears a pending rewind at a capture restart (model check M9),
  and the timing and beamformer units take a root gate per stream to cut
  partial-load power (commit c896915, with the power report that called
  for it).  Run 30 takes that RTL through the whole flow with the new
  distribution (runs/r30_stream_gates.rst): its tree stage reads 3.11 ns
  and 0.56 ns, and its routed database 3.09 ns and 0.76 ns with the wires
  extracted.
- The slew net's cause is found and fixed in the ECO (repair_design plans
  on a Steiner estimate of a net that the router had taken 972 um round);
  the ECO rounds are part of make; and the flow now scales its wire
  capacitance as the sign-off does (1.12 at the slow corner, 0.88 at the
  fast one).
- Hand-off views, their check, the integration notes, and BIST and scan
  capture simulations on the final netlist are built by make.

Run 30's whole `signoff run`, on its routed database before any ECO
round, passes 26 checks, drc, lvs, equiv, rtl, gatesim, antenna, routing,
ir, bench, coverage and mutants among them.  It fails setup by 1.024 ns
(179 endpoints; run 24 read -1.886 ns before its ECO), and electrical,
clocks and record stay open: 18 slew pins, 11 clock pins at up to 154 ps
against 150 ps (the leaf clusters are now held to 24 fF), and the shift
mode's port skew, 1.98 ns against 1.2 (the sample domain's clock mux now
hangs on its tap).  Run 29's whole sign-off on run 24's placement gave
the same picture.  Findings that are the next work
(runs/r29_clock_distribution.rst, runs/r30_stream_gates.rst):

- The root gate copies at the taps are clocked about 1.25 ns before the
  registers that launch their enables, and repair_design buffers those
  enables to sixteen taps with sg13g2_buf_2 chains.  After one ECO round
  run 29's setup still misses by 0.789 ns on such an enable.
- One ECO round recovers about 0.35 ns of setup (run 30: -1.20 ns on
  entry, -0.847 ns after, in the ECO's own session), so the routed
  database must come to the ECO nearer zero than the global route
  stage's -1.23 ns.
- The new distribution costs clock power: 49.9 mW at full load and
  30.6 mW at partial load on run 30, against 33.6 and 24.2 mW on run 28,
  because the leaf gate copies, cluster buffers and delay cells sit above
  the leaf gates and switch whenever a root gate is open.  The per-stream
  gates take partial load from 50.0% to 48.0% of full load, still over
  45%.
- The routes move units by up to 0.2 ns against the tree stage's
  estimate, so that run 30's skew is 0.76 ns; a balance on the extracted
  wires in the ECO is not written yet.

The kit's extra DRC rules are left out (`decks.extra_rules = false`), as a
release run leaves them out above 10,000 cells, since one of their parts
had not ended after four hours on run 19.  Every open item stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | met: worst setup +0.195 ns over func, mbist and shift at every corner; run 24 read -1.886 ns on 326 endpoints before the ECO, runs 25 and 27 -0.416 and -0.222 ns | run 28, whole `signoff run` |
| hold, every corner | no negative slack | met: worst +0.110 ns over every mode and corner (run 24 read -0.143 ns at SRAM address inputs before the ECO) | run 28, whole `signoff run` |
| slew, load and fanout | Liberty's and the SDC's limits | 2 slew misses on one net (2.881 ns against 2.507, slow corner); load and fanout met. A fourth ECO round on a copy of run 28 with the cause fixed passes electrical, 28 of 28 | run 28, whole `signoff run`; the round in runs/r25_eco_rounds.rst |
| clock-pin slew, typical corner | at most 150 ps | 177.9 ps on 5 pins of one register-tree net; met on run 29's new distribution, whose clocks check fails only the shift mode's port skew | run 28 and run 29, whole `signoff run` |
| antenna rule | no net over the ratio | met (run 24 had 54 nets) | run 28, whole `signoff run` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` on f1729d2 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs pass (17 items); coverage and mutants pass: 28 of 30 mutants caught over all modules and 19 of 20 in control logic, 3 survivors, each equivalent (doc/verification.rst) | `signoff run --only bench,coverage,mutants` on the RTL of commit c896915 |
| utilization | 52% | 51.1% with the banks, routed; 50.6% on run 29, whose tree has about 2,300 fewer cells (the core is fixed, so the figure stands as it is) | runs 28 and 29, flow/targets.tcl |
| cell count | about 88,500 synthesized (corrected from the first estimate of 31,000); ceiling 177,000 | 88,968 synthesized (RTL of c896915; 88,548 for f1729d2); 121,011 in run 28's layout, 115,027 at run 30's tree stage | run 30's synthesis and run 28, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.5% of 14,259 flops | run 30's tree stage, flow/targets.tcl (run 28: 96.5% of 14,257) |
| core insertion delay from the pad | 3.5 ns | 3.09 ns on run 30 and 3.10 ns on run 29, routed and extracted before their ECO (3.11 ns at run 30's tree stage); run 28 reads 4.75 ns | flow/targets.tcl, capacitance scaled as the sign-off's |
| core clock skew | 0.7 ns | 0.76 ns on run 30 and 0.66 ns on run 29, routed and extracted before their ECO (0.56 ns at run 30's tree stage); run 28 reads 1.27 ns | flow/targets.tcl, with the 5% derates |
| global route overflow, router violations | none | 0 overflow after 5 extra iterations and 0 violations after 8 iterations in run 24's route (56 min at 10 threads); 0 violations at the end of each ECO round | runs 24, 25, 27 and 28 |
| layout rules, whole chip | no marker | 0 markers: the kit's deck, 591 rules and density, on the GDS with seal ring and fill; the kit's extra rules not run | run 28, whole `signoff run` (also runs 24 and 27) |
| idle power / full load | at most 15% | 11.2% on run 30 (9.52 of 85.14 mW, cells and SRAMs, before its ECO); 12.4% on run 28 (8.51 of 68.79 mW) | `make power-shares`, final netlist, extracted parasitics |
| partial load / full load | at most 45% | 48.0% on run 30 (40.84 of 85.14 mW, 30.58 mW of it the clock network); 50.0% on run 28 (34.39 of 68.79 mW, 24.22 mW clock) | `make power-shares` (runs/r30_stream_gates.rst, runs/r28_power.rst) |
| static IR drop | 2% per rail at 1.25 x full load | 0.540% (VDD) and 0.445% (VSS) at the workload's power, so 0.67% and 0.56% at 1.25 times, since a static drop scales with the current; drop maps in runs/figures (ir_vdd.png, ir_vss.png), `make -f flow/power.mk power-ir-maps` | run 28, whole `signoff run` |
| scan shift through every chain | every chain shifts | 8 chains of 1,769 and 1,771 flops pass on the final netlist | run 28, `make scan-shift` |
| control outputs after reset, four-state | none unknown | 17 outputs known on the final netlist | run 28, `make reset-x` |

The design is one flat level, so there is no flat timing across levels to
run.  The planned size is corrected to about 88,500 synthesized cells, 2.9
times the first estimate of 31,000: the back end's per-stream timing state,
checkpoints and multipliers are larger than first estimated (runs 01 to 03
give the figures, and the specification's size section the units), and
LANES is set to 5, the legal value that comes nearest the first estimate.  The RTL was frozen at
commit 000b1f9, and the four changes since (the complex multiplier's
carry-save split, the carrier loop's shifts, and two to the Gardner loop
filter) are named in the specification with the reports that called for
them.  Die and core from run 20 on: a die
of 3,266 um on a side (10,666,756 um2) and a core of 2,540.16 um on a side
(6,452,413 um2), sized from run 19's routed cell area for 52% (doc/floorplan.rst).
Runs 01 to 19 used a die of 3,145 um and a core of 2,419.2 um.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur for `make model`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the multiplier's own testbench, function sign-off (lock, design, bench, coverage, mutants), the flow through placement, the flow's own checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, scan stitch and detailed placement, one checkpoint each in `build/pnr` |
| `make tree`, `make cts`, `make hold` | the clock distribution (leaf gate clusters, trunk, H-tree to sixteen taps, root gate copies at the taps with their drivers and cluster buffers, the tree builder on the other clocks, fanout splits, balancing with delay cells only at early units), setup and hold repair at both corners, then hold repair with the shift mode's constraints |
| `make grt`, `make route` | global routing with setup repair, antenna repair and filler cells; detailed routing with antenna rounds on the routed wires (`DRT_ITERATIONS` cuts it short); `ANTENNA_ROUNDS` limits the antenna rounds |
| `make eco`, `make finish` | the ECO rounds on the routed database (`ECO_ROUNDS`, two by default): each finishes the round before, has `signoff run --only parasitics` extract it on a configuration that make writes from signoff/cdm_chip.toml, and repairs against those SPEFs (the global route stage's rebuffer chains taken out, the clock balanced again on the extracted wires against the 99th percentile of its units, slew and load at half the Liberty limits, a buffer beside the driver of each net that repair leaves over half the slew limit and of each net of a failing setup path with over 0.5 ns of slew, setup and hold with the registers' masters held, unchanged cells held in place, rerouting, then antenna rounds that place a diode beside each violated gate pin, filler cells last, and any net that the round's own extraction finds open routed again); then the final database, DEF and netlist.  `ECO_PARASITICS=flow` repairs the first round against flow/extract.tcl's extraction instead; `FINISH_FROM=9_route` finishes a routed database without the ECO |
| `make gds` | the GDS: the kit's cell layouts, seal ring and metal fill (flow/gds.mk) |
| `make views`, `make view-check` | the hand-off views (flow/views.mk): GDS, LEF abstract, Liberty for the slow, typical and fast corners (one session each), SPEF per corner, SDC per mode, the netlist with and without the physical-only cells, in `build/pnr/views`; the check reads them as an integrator would and compares the worst setup and hold with the sign-off's, and the Liberty views' ports with the port budgets |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset simulation on the final netlist (tb/gate.mk) |
| `make scan-capture`, `make gate-bist`, `make gate-bist-faults` | one load, capture and unload of the chains against a simulation of the synthesized netlist, and the memory BIST runs through the TAP with and without planted SRAM faults, on the final netlist (doc/gate_level.rst) |
| `make power-shares` | idle and partial-load power as shares of full load on the final netlist, with power by group and unit and leakage for the three workloads (flow/power.mk, about 60 minutes) |
| `make signoff` | everything to the GDS with the ECO rounds, then `signoff run` in every mode and corner, the scripts above, the views and their check, and `make targets` |
| `make check-flow`, `make check-floorplan` | the flow's own gates (constraints of every mode, macros, supplies) and the floorplan and scan check |
| `make check-routes` | the ECO's route guard (every net of two or more pins has wires) on a saved checkpoint, `ROUTE_CHECK_STAGE=9_route` by default |
| `make targets` | utilization, cell count against the plan, clock gating, insertion delay and skew against the specification (`TARGET_STAGE=7_tree` after the tree, `final` on the routed database with extracted wires) |
| `make picture` | the layout picture of a stage into runs/figures |
| `make bench` | every bench run on the RTL |
| `make unit-mult` | the complex multiplier against integer products (Icarus) |
| `make model` | the Murphi models of the bank, replay and commit rules |

A stage reruns when the content of its inputs changes, whatever their dates.
`make ci` runs the function sign-off (bench, coverage and mutants)
beside synthesis and placement, then the flow's checks, `signoff run
--early` and the floorplan check.  A trial of .ci/run on a clean clone of
commit 524a88b with an empty HOME took 12 min 48 s in all (638 s for the
function sign-off and placement side by side, 67 s for the flow's checks,
49 s for `signoff run --early`), beside an ECO run on the same machine.
Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
