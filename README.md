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

The design is **not signed off**.  Run 28 is the design of record: run
24's routed database (RTL of commit f1729d2) taken through three ECO
rounds, each against the sign-off's own parasitics of the round before,
to a GDS with seal ring and fill (runs/r25_eco_rounds.rst).  The whole
`signoff run` on it (ten cores, about 41 min) passes 28 checks,
among them slack (setup and hold in every mode and corner), antenna, drc
(the kit's deck, 591 rules and density, no marker), lvs, equiv, rtl,
gatesim (every bench run on the synthesized and the final netlist, BIST
through the TAP included), power (80.07 mW on the workload at the typical
corner), ir (VDD 0.540%, VSS 0.445%, against 1.6%), bench, coverage, mutants and goals, and fails three:

- electrical: one net, an a22oi_1 that drives 330 um to a register of
  u_adapt_b, reaches 2.881 ns of slew against 2.507 at the slow corner;
  the ECO's repair lists it and leaves it.
- clocks: 5 clock pins on one net of the register tree reach 178 ps of
  slew at the typical corner against 150, since the first ECO round routed
  that net again after it had upsized one of its registers.
- record: runs/signoff.csv holds no signed-off figures yet.

The kit's extra DRC rules are left out (`decks.extra_rules = false`), as a
release run leaves them out above 10,000 cells, since one of their parts
had not ended after four hours on run 19.  The project's own targets for
insertion delay, skew and partial-load power are missed (the
table).  Every open item stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | met: worst setup +0.195 ns over func, mbist and shift at every corner; run 24 read -1.886 ns on 326 endpoints before the ECO, runs 25 and 27 -0.416 and -0.222 ns | run 28, whole `signoff run` |
| hold, every corner | no negative slack | met: worst +0.110 ns over every mode and corner (run 24 read -0.143 ns at SRAM address inputs before the ECO) | run 28, whole `signoff run` |
| slew, load and fanout | Liberty's and the SDC's limits | 2 slew misses on one net (2.881 ns against 2.507, slow corner); load and fanout met | run 28, whole `signoff run` |
| clock-pin slew, typical corner | at most 150 ps | 177.9 ps on 5 pins of one register-tree net | run 28, whole `signoff run` |
| antenna rule | no net over the ratio | met (run 24 had 54 nets) | run 28, whole `signoff run` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` on f1729d2 |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs pass; coverage and mutants pass (4 survivors, listed in doc/verification.rst) | `signoff run --only lock,design,bench,coverage,mutants` on commit f1729d2; again in run 28's whole `signoff run` |
| utilization | 52% | 51.1% with the banks, routed | run 28, flow/targets.tcl |
| cell count | about 88,500 synthesized (corrected from the first estimate of 31,000); ceiling 177,000 | 88,548 synthesized; 121,011 in the layout (83,724 logic) | run 28, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.5% of 14,257 flops | run 28, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | 4.54 ns, extracted | run 28, flow/targets.tcl |
| core clock skew | 0.7 ns | 1.11 ns, extracted | run 28, flow/targets.tcl |
| global route overflow, router violations | none | 0 overflow after 5 extra iterations and 0 violations after 8 iterations in run 24's route (56 min at 10 threads); 0 violations at the end of each ECO round | runs 24, 25, 27 and 28 |
| layout rules, whole chip | no marker | 0 markers: the kit's deck, 591 rules and density, on the GDS with seal ring and fill; the kit's extra rules not run | run 28, whole `signoff run` (also runs 24 and 27) |
| idle power / full load | at most 15% | 12.4% (8.51 of 68.79 mW, cells and SRAMs), final netlist, extracted parasitics | run 28, `make power-shares` |
| partial load / full load | at most 45% | 50.0% (34.39 of 68.79 mW), same run, of which the clock network is 24.22 mW; run 27 read 50.0% and run 24 50.1% | run 28, `make power-shares` (runs/r28_power.rst) |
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
| `make tree`, `make cts`, `make hold` | the clock tree (gate copies, trunk, tree builder, branch balancing with delay above the gates), setup and hold repair at both corners, then hold repair with the shift mode's constraints |
| `make grt`, `make route` | global routing with setup repair, antenna repair and filler cells; detailed routing with antenna rounds on the routed wires (`DRT_ITERATIONS` cuts it short); `ANTENNA_ROUNDS` limits the antenna rounds |
| `make eco`, `make eco2`, `make eco3`, `make finish` | the ECO on the routed database (slew and load repair at half the Liberty limits, setup and hold repair with the registers' masters held, unchanged cells held in place, rerouting; then flow/eco_antenna.tcl: antenna rounds that place a diode beside each violated gate pin, filler cells last), then the final database, DEF and netlist.  `ECO_SPEF_DIR=DIR` repairs against the sign-off's parasitics of that database (`signoff run --only parasitics` on the `FINISH_FROM=9_route` result), else against flow/extract.tcl's; `make eco2 ECO2_SPEF_DIR=DIR` and `make eco3 ECO3_SPEF_DIR=DIR` are further rounds on the round before, against the sign-off's parasitics of its finished copy, finished with `FINISH_FROM=10_eco2` or `10_eco3`.  `FINISH_FROM=9_route` finishes a routed database without the ECO, as runs 21, 22 and 24 were |
| `make gds` | the GDS: the kit's cell layouts, seal ring and metal fill (flow/gds.mk) |
| `make views` | the hand-off views beside the GDS: LEF abstract, Liberty for the slow, typical and fast corners (one session each), SPEF, SDC and netlist, in `build/pnr/views` |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset simulation on the final netlist (tb/gate.mk) |
| `make power-shares` | idle and partial-load power as shares of full load on the final netlist (flow/power.mk, about 75 minutes) |
| `make signoff` | everything to the GDS, then `signoff run` in every mode and corner and the scripts above |
| `make check-flow`, `make check-floorplan` | the flow's own gates (constraints of every mode, macros, supplies) and the floorplan and scan check |
| `make targets` | utilization, cell count, clock gating, insertion delay and skew against the specification (`TARGET_STAGE=7_cts` after the tree) |
| `make picture` | the layout picture of a stage into runs/figures |
| `make bench` | every bench run on the RTL |
| `make unit-mult` | the complex multiplier against integer products (Icarus) |
| `make model` | the Murphi models of the bank, replay and commit rules |

A stage reruns when the content of its inputs changes, whatever their dates.
`make ci` runs the function sign-off (bench, coverage and mutants)
beside synthesis and placement, then the flow's checks, `signoff run
--early` and the floorplan check.  A trial of .ci/run on a clean clone of
commit fa53890 with an empty HOME took 16 min 40 s in all (856 s for the
function sign-off and placement side by side, 74 s for the flow's checks, 54 s for `signoff run
--early`), beside a whole sign-off run on the same machine.
Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
