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

![layout of run 41's final database](runs/figures/r41_final.png)

The picture is run 41's final database (release 1.1: the second ECO round
and the shift-hold stage, with filler cells), drawn by flow/picture.py
from the final DEF.  The banks stand in strips on the north and south
edges and in pairs on the west and east, and the logic fills the core
between them.

## Targets and results

**Release 1.1** is run 41's design (tag release-1.1).  It repairs
release 1.0's function at a carrier's disable and enable and at a change
of the antenna set, constrains the SPI output timing to the interface's
40 ns, and measures the settle time of the test pins, on a new layout with
release 1.0's clock distribution and a shift-hold ECO stage after the ECO
rounds.  Run 41 (runs/r41_release.rst) is `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a clean clone, from an empty build: the
sign-off command gives **SIGNOFF PASS** (29 passed; lock, frozen,
rebuilt, levels and record not applicable, the record being written to
runs/signoff.csv).  On the same final database every script of the
project passes but the view check: its 105 model items and 105 port
budget items pass, and 7 of its comparisons of the worst setup with the
sign-off's **fail** (typical and fast corners in func and mbist, every
corner in shift mode), because the sign-off also times the new 2.4 ns SPI
input bound to each SPI input's own bond pad pin, which the views'
netlist does not hold (runs/r41_release.rst).  That miss is open, so
`make signoff` ends with an error.  The stages ran at commit 87dbaa7 and the sign-off and
scripts at commit ebeeb66, which only empties signoff/pending (the first
make's sign-off command was stopped by the kernel for want of memory,
while two gate-level benches were compiled beside it outside make).  `signoff run signoff/cdm_chip.toml --release` on run 41's final database, in the clone at commit 1df8387 (which adds run 41's record to runs/signoff.csv), gives **SIGNOFF PASS** (30 passed, the record among them with 19 of 19 figures equal to runs/signoff.csv; lock, frozen, rebuilt and levels not applicable, the lock check since the clone has no locked limits beside it).  The tag release-1.1 is on a later commit, and the commits after 1df8387 change only documents.
`signoff/pending` is empty.  To build release 1.1, check out the tag in a
clean clone and run `make signoff THREADS=12`.

Run 40 (runs/r40_repairs.rst) is the same layout without the shift-hold
stage: it missed shift-mode hold by 0.003 ns at one endpoint, which the
stage mends with 9 hold buffers.

A distribution built for lower clock power (runs 36 to 39, commit
f4ea583; runs/r36_clock_power.rst and runs/r37_eco_balance.rst) missed
the skew target (0.81 ns on run 39's final database) and is not in the
flow; its scripts run at that commit.

**Release 1.0** is run 35's design, released at commit 901b56d (tag
release-1.0).  `signoff run signoff/cdm_chip.toml --release` on run 35's
final database, in the clone of that commit, gives **SIGNOFF PASS** (30
passed, the record among them with 19 of 19 figures equal to
runs/signoff.csv; lock, frozen, rebuilt and levels not applicable).  No
item is open, and `signoff/pending` is empty.  The lock check is not
applicable in the clone, which has no locked limits beside it, and
`signoff lock` in the repository passes.  To build release 1.0, check out
the tag release-1.0 in a clean clone and run `make signoff`.

Run 35 is release 1.0's design of record: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a clean clone (runs/r35_signoff.rst).  The ECO
and every later stage ran at commit 08d3044, and the sign-off and the
project's scripts at commit 05e6554, which changes no stage's inputs.  The
stages up to the detailed route were taken from run 34's build, whose
inputs are the same (the stamps are content hashes).  The sign-off command
gives **SIGNOFF PASS** (29 passed; lock, frozen, rebuilt, levels and
record not applicable, the record being written to runs/signoff.csv as
it stands at release-1.0), and every script of the project passes on the
same final database, the clock skew among them (0.64 ns against 0.7).  `signoff/pending` is empty.

Run 34 had met every target but the skew (0.85 ns).  Run 35's ECO balance
takes out the delay cells that held a few units of the adaptation unit
late, and upsizes a weak cluster buffer, before it lifts the early units.

Earlier runs, in runs/: run 28 (the first whole sign-off with slack met,
built from run 24 by hand-passed ECO rounds), runs 29 and 30 (the
scripted clock distribution and the per-stream gates), run 33 (the first
`make signoff` from a clean clone, stopped by the ECO's unrouted nets) and
run 34 (the ECO's routing mended).

The kit's extra DRC rules are left out (`decks.extra_rules = false`), as a
release run leaves them out above 10,000 cells, since one of their parts
had not ended after four hours on run 19.

| target | specification | release 1.0 (run 35) | release 1.1 (run 41) | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns | met: worst setup +0.046 ns (func and mbist, slow corner), with the specification's 0.3 ns of setup uncertainty; the flow's own timing of the same routes reads -0.17 ns, because the kit's Liberty that the flow reads gives each input pin a capacitance range, which the sign-off's copy of the library does not | met: worst setup +0.393 ns (func and mbist, slow corner) | runs 35 and 41, `make signoff` |
| hold, every corner | no negative slack | met: worst +0.063 ns (shift mode, fast corner); +0.087 ns in func and mbist | met: worst +0.077 ns (shift mode, fast corner); +0.088 ns in func and mbist | runs 35 and 41, `make signoff` |
| slew, load and fanout | Liberty's and the SDC's limits | met: 28 of 28 items of the electrical check | met: 28 of 28 items | runs 35 and 41, `make signoff` |
| clock-pin slew, typical corner | at most 150 ps | met: 30 of 30 items of the clocks check (worst clock slew 129 ps) | met: 30 of 30 items (worst clock slew 131 ps) | runs 35 and 41, `make signoff` |
| antenna rule | no net over the ratio | met | met | runs 35 and 41, `make signoff` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | 60.48 cycles at LANES = 5 | runs 35 and 41, `make signoff` (bench_slot_cycles; run 41's record is runs/signoff.csv) |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | met: 17 of 17 bench items, 98.9% of lines and 96.6% of branches, 93.3% of mutants caught over all modules and 95% in control logic (3 survivors, each equivalent; doc/verification.rst) | met: 17 of 17 bench items, 98.9% of lines and 96.7% of branches, 90% of mutants caught over all modules and 95% in control logic (4 survivors; doc/verification.rst) | runs 35 and 41, `make signoff` |
| utilization | 52% | 51.4% with the banks, routed (the core is fixed, so the figure stands as it is) | 51.8% | runs 35 and 41, flow/targets.tcl |
| cell count | about 88,500 synthesized (corrected from the first estimate of 31,000); ceiling 177,000 | 89,015 synthesized; 123,515 in the layout (87,687 logic) | 88,948 synthesized; 126,363 in the layout (87,747 logic) | runs 35 and 41, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.5% of 14,259 flops | 96.5% of 14,263 flops | runs 35 and 41, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | met: 3.13 ns, routed and extracted after the ECO (run 34 read 3.35 ns, run 28 4.75 ns) | met: 3.39 ns | runs 35 and 41, flow/targets.tcl, capacitance scaled as the sign-off's |
| core clock skew | 0.7 ns | met: 0.64 ns, routed and extracted after the ECO (run 34 read 0.85 ns, run 28 1.27 ns) | met: 0.68 ns | runs 35 and 41, flow/targets.tcl, with the 5% derates |
| global route overflow, router violations | none | 0 overflow; 0 router violations after the detailed route and after each ECO round's routes | 0 overflow; 0 router violations after the detailed route, each ECO round and the shift-hold stage | runs 35 and 41 (run 35's global route as run 34's) |
| layout rules, whole chip | no marker | met: 0 markers from the kit's deck (front end, back end, wells and density) on the GDS with seal ring and fill; the kit's extra rules not run | met: 0 markers; the kit's extra rules not run | runs 35 and 41, `make signoff` |
| idle power / full load | at most 15% | met: 10.0% (8.54 of 85.52 mW, cells and SRAMs) | met: 9.9% (9.22 of 92.97 mW, cells and SRAMs) | runs 35 and 41, `make power-shares`, final netlist, extracted parasitics |
| partial load / full load | at most 45% | met: 43.1% (36.85 of 85.52 mW, 26.77 mW of it the clock tree); run 30 read 48.0% | met: 43.1% (40.11 of 92.97 mW, 29.97 mW of it the clock tree) | runs 35 and 41, `make power-shares` (runs/r35_signoff.rst) |
| static IR drop | 2% per rail at 1.25 x full load | met: 0.65% (VDD) and 0.53% (VSS) as the sign-off's ir check reports them at the workload's power, so 0.82% and 0.66% at 1.25 times, since a static drop scales with the current | met: 0.69% as the ir check reports it at the workload's power (0.87% at 1.25 times) | runs 35 and 41, `make signoff` |
| scan shift through every chain | every chain shifts | 8 chains of 1,770 and 1,771 flops pass on the final netlist; one load, capture and unload agrees with the synthesized netlist on 14,155 flops (11 masked) | 8 chains of 1,770 to 1,772 flops pass on run 41's final netlist; one load, capture and unload agrees with the synthesized netlist on 14,159 flops (11 off the chains hold shifted data) | runs 35 and 41, `make scan-shift`, `make scan-capture` |
| control outputs after reset, four-state | none unknown | 17 outputs known on the final netlist | 17 outputs known on run 41's final netlist | runs 35 and 41, `make reset-x` |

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
| `make eco`, `make finish` | the ECO rounds on the routed database (`ECO_ROUNDS`, two by default): each finishes the round before, has `signoff run --only parasitics` extract it on a configuration that make writes from signoff/cdm_chip.toml, and repairs against those SPEFs (the global route stage's rebuffer chains taken out, the clock balanced again on the extracted wires against the 99th percentile of its units (late units first lose the delay cell above them or get a stronger buffer, then early units get delay cells), slew and load at half the Liberty limits, a buffer beside the driver of each net that repair leaves over half the slew limit and of each net of a failing setup path with over 0.5 ns of slew, setup and hold with the registers' masters held, unchanged cells held in place, rerouting, then antenna rounds that place a diode beside each violated gate pin, filler cells last, and any net that the round's own extraction finds open routed again); then the final database, DEF and netlist.  `ECO_PARASITICS=flow` repairs the first round against flow/extract.tcl's extraction instead; then the shift-hold stage (`make` target `build/pnr/10_eco_shift_closed.odb`, flow/eco_shift_hold.tcl) repairs shift mode's hold on the last round's routes against the sign-off's parasitics with hold buffers alone, routes the changed nets, and runs the antenna rounds and the open-net stage.  `FINISH_FROM=9_route` finishes a routed database without the ECO |
| `make gds` | the GDS: the kit's cell layouts, seal ring and metal fill (flow/gds.mk) |
| `make views`, `make view-check` | the hand-off views (flow/views.mk): GDS, LEF abstract, Liberty for the slow, typical and fast corners as a late and an early model that carry the 5% derates (one session per corner), SPEF per corner, SDC per mode, the netlist with and without the physical-only cells, in `build/pnr/views`; the check reads them as an integrator would and compares the worst setup and hold with the sign-off's, and the Liberty views' ports with the port budgets |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset simulation on the final netlist (tb/gate.mk) |
| `make scan-capture`, `make gate-bist`, `make gate-bist-faults` | one load, capture and unload of the chains against a simulation of the synthesized netlist, and the memory BIST runs through the TAP with and without planted SRAM faults, on the final netlist (doc/gate_level.rst) |
| `make clock-power` | the clock group by stage of the distribution (trunk, H-tree, root gate copies and drivers, cluster buffers, leaf gate copies, the tree stage's and the ECO's delay cells, clock wire) on the final netlist after `make power-shares`; `CLOCK_POWER_STAGE=7_tree` estimates a tree stage with the activity of the last `make power-shares` mapped by name (flow/clock_power.tcl) |
| `make power-shares` | idle and partial-load power as shares of full load on the final netlist, with power by group and unit and leakage for the three workloads (flow/power.mk, about 60 minutes) |
| `make signoff` | everything to the GDS with the ECO rounds, then `signoff run` in every mode and corner on its own, then the scripts above, the clock power by stage and the views side by side, the view check and `make targets`; `SIGNOFF_FLAGS=--record` records the run in runs/signoff.csv |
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
commit e67fbc7 with an empty HOME passed 6 of 6 steps in 19 min 49 s
(985 s for the function sign-off and placement side by side, 93 s for
the flow's checks, 88 s for `signoff run --early`), beside run 41's
release run.

Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
