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

The picture is run 34's final database (the second ECO round, with its
filler cells), drawn by flow/picture.py from the final DEF.  The banks
stand in strips on the north and south edges and in pairs on the west and
east, and the logic fills the core between them.

## Targets and results

Run 34 is the design of record: `make signoff THREADS=8` in a clean clone,
built to the detailed route at commit 00e414a and taken on through the ECO
at commit b53bec8, whose stages before the ECO have the same inputs
(runs/r34_signoff.rst).  Its two ECO rounds route every net they change
(the incremental router now sees the nets that the clock balance changed
before it started) and close the one net that a failed antenna-round
route left open.  The whole `signoff run` on run 34's final database passes 27 checks: slack in func,
mbist and shift at every corner, drc, lvs, equiv, rtl, gatesim, parasitics,
routing, antenna, ir, power, bench, coverage and mutants among them.  Its
verdict was SIGNOFF FAIL only because two rows of `signoff/pending` no
longer matched a miss: electrical (28 of 28 items passed) and clocks (30
of 30).  Those rows are removed, and the record row goes with them.
The whole run made again with `--record` at commit e111107, on the same
final database, gives **SIGNOFF PASS** (29 passed; lock, frozen, rebuilt,
levels and record not applicable, the record being written to
runs/signoff.csv).  The project's own targets below are not all met, so
release 1.0 is not marked.

Measured by the project's own scripts on the same run: insertion delay
3.35 ns (target 3.5), partial load 43.2% and idle 10.0% of full load
(targets 45% and 15%), 96.5% of flops behind two levels of gates, scan
shift through all eight chains, the four-state reset simulation and the
memory BIST simulations with and without planted SRAM faults on the final
netlist.  Still open: the clock skew, 0.85 ns against 0.7 (the ECO's
balance leaves the units above the 99th percentile as they are); the scan
capture bench, which fails on four BIST flops that its reference leaves
unknown; and the view check's Liberty models, which carry no derates.
Each is in `signoff/pending` with its figure.

Earlier runs, in runs/: run 28 (the first whole sign-off with slack met,
built from run 24 by hand-passed ECO rounds), runs 29 and 30 (the
scripted clock distribution and the per-stream gates) and run 33 (the
first `make signoff` from a clean clone, stopped by the ECO's unrouted
nets).

The kit's extra DRC rules are left out (`decks.extra_rules = false`), as a
release run leaves them out above 10,000 cells, since one of their parts
had not ended after four hours on run 19.  Every open item stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | met: worst setup +0.185 ns (func and mbist, slow corner); the flow's own timing of the same routes, with its 0.3 ns uncertainty, reads -0.03 ns | run 34, whole `signoff run` |
| hold, every corner | no negative slack | met: worst +0.063 ns (shift mode, fast corner); +0.109 ns in func and mbist | run 34, whole `signoff run` |
| slew, load and fanout | Liberty's and the SDC's limits | met: every item of the electrical check (28 of 28, the stale pending row aside) | run 34, whole `signoff run` |
| clock-pin slew, typical corner | at most 150 ps | met: every item of the clocks check (30 of 30, the stale pending row aside) | run 34, whole `signoff run` |
| antenna rule | no net over the ratio | met | run 34, whole `signoff run` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` on f1729d2 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | met: 17 of 17 bench items, coverage 3 of 3, mutants 2 of 2 (93.3% caught over all modules and 95% in control logic on the lane gates' RTL, 3 survivors, each equivalent; doc/verification.rst) | run 34, whole `signoff run` |
| utilization | 52% | 51.4% with the banks, routed (the core is fixed, so the figure stands as it is) | run 34, flow/targets.tcl |
| cell count | about 88,500 synthesized (corrected from the first estimate of 31,000); ceiling 177,000 | 89,015 synthesized; 123,547 in the layout (87,687 logic) | run 34, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.5% of 14,259 flops | run 34, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | met: 3.35 ns, routed and extracted after the ECO (run 28 read 4.75 ns) | run 34, flow/targets.tcl, capacitance scaled as the sign-off's |
| core clock skew | 0.7 ns | **open**: 0.85 ns, routed and extracted after the ECO (run 30 read 0.76 ns before its ECO, run 28 1.27 ns) | run 34, flow/targets.tcl, with the 5% derates |
| global route overflow, router violations | none | 0 overflow; 0 router violations after the detailed route and after each ECO round's routes | run 34 |
| layout rules, whole chip | no marker | met: 0 markers from the kit's deck (front end, back end, wells and density) on the GDS with seal ring and fill; the kit's extra rules not run | run 34, whole `signoff run` |
| idle power / full load | at most 15% | met: 10.0% (8.60 of 85.66 mW, cells and SRAMs) | run 34, `make power-shares`, final netlist, extracted parasitics |
| partial load / full load | at most 45% | met: 43.2% (37.02 of 85.66 mW, 26.94 mW of it the clock tree); 42.5% before the ECO; run 30 read 48.0% | run 34, `make power-shares` (runs/r34_signoff.rst) |
| static IR drop | 2% per rail at 1.25 x full load | met: 0.65% (VDD) and 0.53% (VSS) as the sign-off's ir check reports them at the workload's power, so 0.81% and 0.66% at 1.25 times, since a static drop scales with the current | run 34, whole `signoff run` |
| scan shift through every chain | every chain shifts | 8 chains of 1,770 and 1,771 flops pass on the final netlist | run 34, `make scan-shift` |
| control outputs after reset, four-state | none unknown | 17 outputs known on the final netlist | run 34, `make reset-x` |

The design is one flat level, so there is no flat timing across levels to
run.  The planned size is corrected to about 88,500 synthesized cells, 2.9
times the first estimate of 31,000: the back end's per-stream timing state,
checkpoints and multipliers are larger than first estimated (runs 01 to 03
give the figures, and the specification's size section the units), and
LANES is set to 5, the legal value that comes nearest the first estimate.  The RTL was frozen at
commit 000b1f9, and the seven changes since (among them the complex
multiplier's carry-save split, the carrier loop's shifts, the per-stream
gates and the lane gates) are named in the specification with the reports
that called for them.  Die and core from run 20 on: a die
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
commit 71f7077 with an empty HOME passed 6 of 6 steps in about 16 min
(769 s for the function sign-off and placement side by side, 87 s for
the flow's checks, 63 s for `signoff run --early`), beside a sign-off
run on the same machine.
Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
