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

![layout of run 44's final database](runs/figures/r44_final.png)

The picture is run 44's final database at commit 44defcd (to be release
1.2 once the setup stage has run), drawn by
flow/picture.py from the final DEF.  The banks stand in strips on the
north and south edges and in pairs on the west and east, and the logic
fills the core between them.

## Targets and results

**Release 1.2** is to be run 44's design (runs/r44_release.rst), a
layout of the present RTL made from an empty build, and is not tagged.
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit 44defcd,
whose flow ends with the clock trim, meets every target of make targets
(core clock skew 0.64 ns, insertion delay 3.19 ns) and passes every
check of the sign-off command but one: setup reads -0.074 ns in func
and mbist at the slow corner, on 9 endpoints of u_adapt_b's weight
update.  With the SPI input bound ending on its synchronizers, the view
check passes 240 of 240 items on that final database, and scan shift
and capture, the four-state reset, both memory BIST runs and the power
shares pass on its final netlist.  The setup stage that now follows the clock trim
(flow/eco_setup.tcl, commit 2764e7a) read +0.128 ns of setup and
+0.077 ns of hold at sign-off on a copy of those routes; make signoff
with it, and the release run, have not yet run
(signoff/pending).  It repairs release 1.1's function when one antenna is
shadowed, when a clean carrier is weak, and after a start on two antennas
whose timing loops part, in these rules of the specification's back end:

* the beamformer pairs the strobes on a symbol grid of each carrier,
  which steps on the members whose weight is at least half the
  carrier's largest (Pairing; design review H1 and H4);
* the weights leak while the combiner's level is at least 5632, and the
  weight of an antenna whose strobes fall below a quarter of the
  carrier's strongest antenna leaks four times as fast at any level
  (Adaptation; H2, H3 and H6);
* the lock metric follows the combiner's amplitude, down to a reference
  of 96 while some enabled antenna is weak and of 160 otherwise (Slicer,
  error and lock metric; H2 and H8);
* each timing loop's gain is raised by up to 16 times as its strobes'
  average size falls, so that it stays within a factor of two of its
  value at 25 LSB per antenna down to about 6.4 LSB (Strobes and the
  timing loop; H5);
* a loss of lock is replayed only when some antenna fell below an eighth
  of its strength at the restore point, and otherwise the withdrawn
  symbols are counted in LOST_A or LOST_B (Rewind rule; H7).

test=shadow plays seven scenes and test=held nine, each from a chip
reset, with every decision compared with the transmitted symbols, no
excused stretch, LOST_A and LOST_B at 0 and lock kept.  fade,
fast_shadow and shadow_turns fail on release 1.1, weak_one, weak_pair
and parting on the RTL of commit 8faf7ca, and every scene of test=held
(clean carriers at 10 to 20 LSB per antenna on one, two and four
antennas, and a fast shadow of antenna 0 soon after lock) on the RTL of
commit c0a40f4, run 43's design.  Every bench run passes on the present
RTL.

Run 43 (runs/r43_release.rst) laid out the RTL of commit c0a40f4.  The
sign-off command passed on its final database, but make targets read a
core clock skew of 0.75 ns against 0.7 ns, and its RTL has the faults
that H5 to H8 describe, so it is not released.

**Release 1.1** is run 41's design (tag release-1.1, runs/r41_release.rst):
the repairs of release 1.0 at a carrier's disable and enable and at a
change of the antenna set, the SPI output bound, and the shift-hold ECO
stage.  The sign-off command gave SIGNOFF PASS, and so did its release
run; the view check failed 7 of 240 items.

**Release 1.0** is run 35's design (tag release-1.0, runs/r35_signoff.rst),
signed off with no open item.

To build a release, check out its tag in a clean clone and run
`make signoff THREADS=12`.  Run 44's layout is made by `make signoff
THREADS=8` at the present commit (at commit 44defcd without the setup
stage), and run 43's by `make signoff
THREADS=12` at commit c0a40f4.  Run 42 (runs/r42_release.rst), a layout of
the RTL of commit 9ae7019 before the repairs of H3 and H4, is made at that
commit the same way.

A distribution built for lower clock power (runs 36 to 39, commit
f4ea583; runs/r36_clock_power.rst and runs/r37_eco_balance.rst) missed
the skew target (0.81 ns on run 39's final database) and is not in the
flow; its scripts run at that commit.  Earlier runs are in runs/ and
runs/index.rst.

The kit's extra DRC rules are left out (`decks.extra_rules = false`), as a
release run leaves them out above 10,000 cells, since one of their parts
had not ended after four hours on run 19.

| target | specification | release 1.1 (run 41) | run 44, to be release 1.2 (commit 44defcd, without the setup stage) | source |
|---|---|---|---|---|
| one antenna shadowed | costs no symbols (statement of work) | missed: in test=shadow's new scenes carrier B sends 703 decisions for 676 symbols with 26 wrong (fade), 200 and 202 decisions a quarter turn off (fast_shadow), and 3,543 wrong on carrier A (shadow_turns), with LOST at 0 | met in the bench: every decision of the fade, fast_shadow, shadow_turns and early_shadow scenes right, none extra or missing, LOST_A and LOST_B 0, lock kept; early_shadow fails on run 43's RTL (lock lost as antenna 0 falls, 89 wrong decisions with LOST_A 0) | bench at commit e678735 and the function sign-off of commit 596d60f; run 43's RTL with test=held (runs/r44_release.rst) |
| a clean carrier on one or two antennas locks; a start on two antennas whose loops part | every transmitted symbol once and right (statement of work) | in release 1.1's model: weak_one's carrier A is not locked by the end of the scene, weak_pair's carriers lock and send 156 decisions each, all right, and parting's carrier B sends 506 decisions for 484 symbols, 67 wrong | met in the bench: weak_one, weak_pair and parting, and test=held's eight scenes of clean carriers at 10 to 20 LSB per antenna on one, two and four antennas held 2,000 slots after lock, pass with every decision right, LOST_A and LOST_B 0, lock kept; each of those eight fails on run 43's RTL (lock lost with the signal present, up to 992 wrong decisions with LOST 0, or over a thousand symbols counted lost) | bench at commit e678735 and the function sign-off of commit 596d60f; run 43's RTL with test=held (runs/r44_release.rst) |
| core clock, slow corner | 8.695 ns | met: worst setup +0.393 ns (func and mbist, slow corner) | missed: worst setup -0.074 ns (func and mbist, slow corner), 9 of 38,530 endpoints of u_adapt_b's weight update; the setup stage on a copy of the same routes: +0.128 ns (`signoff run --only parasitics,slack`) | run 41, `make signoff`; run 44, `make signoff` at commit 44defcd and the setup stage's trial (runs/r44_release.rst) |
| hold, every corner | no negative slack | met: worst +0.077 ns (shift mode, fast corner); +0.088 ns in func and mbist | met: worst +0.077 ns (shift mode, fast corner); +0.106 ns in func and mbist; +0.077 ns after the setup stage's trial | runs 41 and 44, `make signoff` |
| slew, load and fanout | Liberty's and the SDC's limits | met: 28 of 28 items | met: 28 of 28 items | runs 41 and 44, `make signoff` |
| clock-pin slew, typical corner | at most 150 ps | met: 30 of 30 items (worst clock slew 131 ps) | met: 30 of 30 items (worst clock slew 132.7 ps) | runs 41 and 44, `make signoff` |
| antenna rule | no net over the ratio | met | met | runs 41 and 44, `make signoff` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | 60.43 cycles at LANES = 5 | run 41, `make signoff`; the function sign-off of commit 596d60f (bench_slot_cycles) |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | met: 17 of 17 bench items, 98.9% of lines and 96.7% of branches, 90% of mutants caught over all modules and 95% in control logic (4 survivors) | met: 17 of 17 bench items, 98.92% of lines and 96.99% of branches, 87% of mutants caught over all modules and 90% in control logic (6 survivors, one of which test=held's four_14 scene now kills; doc/verification.rst) | run 41, `make signoff`; the function sign-off of commit 596d60f (`signoff run --only lock,design,bench,coverage,mutants`) |
| utilization | 52% | 51.8% | 54.2% (within the specification's 3 points) | runs 41 and 44, flow/targets.tcl |
| cell count | about 88,500 synthesized (corrected from the first estimate of 31,000); ceiling 177,000 | 88,948 synthesized; 126,363 in the layout (87,747 logic) | 98,441 synthesized (98,489 in the sign-off's count); 135,929 in the layout (96,961 logic) | runs 41 and 44, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.5% of 14,263 flops | 96.6% of 15,139 flops | runs 41 and 44, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | met: 3.39 ns | met: 3.19 ns | runs 41 and 44, flow/targets.tcl |
| core clock skew | 0.7 ns | met: 0.68 ns | met: 0.64 ns (0.68 ns on falling edges in the clock trim's check; run 43: 0.75 ns, missed) | runs 41 and 44, flow/targets.tcl, with the 5% derates |
| global route overflow, router violations | none | 0 overflow; 0 router violations after the detailed route, each ECO round and the shift-hold stage | 0 overflow; 0 router violations after the detailed route, each ECO round, the shift-hold stage and the clock trim | runs 41 and 44 |
| layout rules, whole chip | no marker | met: 0 markers; the kit's extra rules not run | met: 0 markers; the kit's extra rules not run | runs 41 and 44, `make signoff` |
| idle power / full load | at most 15% | met: 9.9% (9.22 of 92.97 mW, cells and SRAMs) | met: 9.5% (8.73 of 91.43 mW, cells and SRAMs) | runs 41 and 44, `make power-shares` |
| partial load / full load | at most 45% | met: 43.1% (40.11 of 92.97 mW, 29.97 mW of it the clock tree) | met: 42.7% (39.02 of 91.43 mW, 28.48 mW of it the clock tree) | runs 41 and 44, `make power-shares` |
| static IR drop | 2% per rail at 1.25 x full load | met: 0.69% as the ir check reports it at the workload's power (0.87% at 1.25 times) | met: 0.72% as the ir check reports it at the workload's power | runs 41 and 44, `make signoff` |
| scan shift through every chain | every chain shifts | 8 chains of 1,770 to 1,772 flops pass on run 41's final netlist; one load, capture and unload agrees with the synthesized netlist on 14,159 flops | 8 chains of 1,880 to 1,881 flops pass on run 44's final netlist; one load, capture and unload agrees with the synthesized netlist on 15,035 flops (11 masked) | runs 41 and 44, `make scan-shift`, `make scan-capture` |
| control outputs after reset, four-state | none unknown | 17 outputs known on run 41's final netlist | 17 outputs known on run 44's final netlist | runs 41 and 44, `make reset-x` |

The design is one flat level, so there is no flat timing across levels to
run.  The planned size is corrected to about 88,500 synthesized cells, 2.9
times the first estimate of 31,000: the back end's per-stream timing state,
checkpoints and multipliers are larger than first estimated (runs 01 to 03
give the figures, and the specification's size section the units), and
LANES is set to 5, the legal value that comes nearest the first estimate.  The RTL was frozen at
commit 000b1f9, and the changes since (among them the complex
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
| `make eco`, `make finish` | the ECO rounds on the routed database (`ECO_ROUNDS`, two by default): each finishes the round before, has `signoff run --only parasitics` extract it on a configuration that make writes from signoff/cdm_chip.toml, and repairs against those SPEFs (the global route stage's rebuffer chains taken out, the clock balanced again on the extracted wires against the 99th percentile of its units (late units first lose the delay cell above them or get a stronger buffer, then early units get delay cells), slew and load at half the Liberty limits, a buffer beside the driver of each net that repair leaves over half the slew limit and of each net of a failing setup path with over 0.5 ns of slew, setup and hold with the registers' masters held, unchanged cells held in place, rerouting, then antenna rounds that place a diode beside each violated gate pin, filler cells last, and any net that the round's own extraction finds open routed again); then the final database, DEF and netlist.  `ECO_PARASITICS=flow` repairs the first round against flow/extract.tcl's extraction instead; then the shift-hold stage (`make` target `build/pnr/10_eco_shift_closed.odb`, flow/eco_shift_hold.tcl) upsizes the drivers of SRAM inputs near their slew limit, puts a buffer beside each register clock pin over 97% of the 150 ps clock slew limit at the typical corner, repairs shift mode's hold on the last round's routes against the sign-off's parasitics with hold buffers alone, routes the changed nets, and runs the antenna rounds and the open-net stage; then the clock trim (`make trim`, flow/eco_clock_trim.tcl) reads the core clock's latency at every sink on that stage's own extraction at the slow corner, rising and falling edges apart, and while either edge's skew is over 0.66 ns takes out the nearest delay cell of the tree stage or an ECO round above the latest sink (where its sinks stay above the earliest and keep 0.05 ns of setup slack) or else upsizes a buffer there to buf_16 (kept only where the skew falls), routes the changed nets, runs the antenna rounds and the open-net stage, and reports each mode's setup, hold, skew and clock-pin slew on the result (flow/eco_clock_check.tcl); then the setup stage (`make setup`, flow/eco_setup.tcl) reads the sign-off's parasitics of the trimmed routes, puts a buffer beside the driver of each net over 0.4 ns of slew on more than 20 fF of wire on a path within 0.1 ns of a setup miss, sizes with the registers held, repairs hold, routes the changed nets, and runs the antenna rounds and the open-net stage.  `FINISH_FROM=9_route` finishes a routed database without the ECO |
| `make gds` | the GDS: the kit's cell layouts, seal ring and metal fill (flow/gds.mk) |
| `make views`, `make view-check` | the hand-off views (flow/views.mk): GDS, LEF abstract, Liberty for the slow, typical and fast corners as a late and an early model that carry the 5% derates (one session per corner), SPEF per corner, SDC per mode, the netlist with and without the physical-only cells, in `build/pnr/views`; the check reads them as an integrator would and compares the worst setup and hold with the sign-off's, and the Liberty views' ports with the port budgets |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset simulation on the final netlist (tb/gate.mk) |
| `make scan-capture`, `make gate-bist`, `make gate-bist-faults` | one load, capture and unload of the chains against a simulation of the synthesized netlist, and the memory BIST runs through the TAP with and without planted SRAM faults, on the final netlist (doc/gate_level.rst) |
| `make clock-power` | the clock group by stage of the distribution (trunk, H-tree, root gate copies and drivers, cluster buffers, leaf gate copies, the tree stage's and the ECO's delay cells, clock wire) on the final netlist after `make power-shares`; `CLOCK_POWER_STAGE=7_tree` estimates a tree stage with the activity of the last `make power-shares` mapped by name (flow/clock_power.tcl) |
| `make power-shares` | idle and partial-load power as shares of full load on the final netlist, with power by group and unit and leakage for the three workloads (flow/power.mk, about 60 minutes) |
| `make signoff` | everything to the GDS with the ECO rounds, then `signoff run` in every mode and corner with the final-netlist simulations above beside it and the power shares, the clock power by stage and the views starting ten minutes later, then the view check and `make targets`; `SIGNOFF_FLAGS=--record` records the run in runs/signoff.csv |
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
commit e41cc48 with an empty HOME passed 6 of 6 steps in 28 min (1,421 s
for the function sign-off and placement side by side, 136 s for the
flow's checks, 96 s for `signoff run --early`), beside the end of run
44's make signoff.  Later commits change only documents and the record.

Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
