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

![layout after the clock tree](runs/figures/7_cts.png)

The picture is the database of run 14 after the clock tree, drawn by `make
picture PICTURE_STAGE=7_cts` (flow/picture.py).  The logic sits in one
block at the centre, at the global placer's target density of 60%, and
leaves the core's corners empty.

## Targets and results

The design is **not signed off**.  The flow runs from the RTL through
placement, the clock tree, repair and global routing, and a GDS stage with
seal ring and fill exists, but no detailed route has been saved yet, so
there is no routed database, no GDS of the routed design and no whole
`signoff run`.  The first detailed route (run 17) ended its first iteration
with 71,676 router markers and was still running when the session's time
for runs ended.  Every open item stands in `signoff/pending` with its
figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | placement WNS -0.81 ns; after the tree and hold repair -1.69 ns (TNS -150 ns); at global route -3.12 ns before antenna repair and -7.85 ns after it | run 16 |
| hold, both corners | no negative slack | 0.08 ns after 2,495 hold buffers at the tree; -0.65 ns at global route (slow corner) | run 16 |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 11 of 11 runs pass; coverage and mutants pass | `make ci` |
| utilization | 52% | 50.3% after placement, 57.9% after the tree and repair | run 16, flow/targets.tcl |
| cell count | about 31,000 | 82,866 synthesized; 114,189 after the tree (78,498 logic) | run 16, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.3% of 13,806 flops | run 16, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | 4.21 ns (tree stage, Metal4 clock wires); 4.64 ns (flow/targets.tcl, the platform's wire model) | runs 13 and 16 |
| core clock skew | 0.7 ns | 0.80 ns (tree stage); 1.02 ns (flow/targets.tcl) | runs 13 and 16 |
| global route overflow | none | 0, in 5.5 minutes | runs 15 and 16 |
| idle power / full load | at most 15% | 11.5%, on a development tree with estimated parasitics, not the final netlist | flow/power.mk |
| partial load / full load | at most 45% | 51.3%, same database; the tree's buffers take 25.7 of the 40.3 mW | flow/power.mk |
| static IR drop | 2% per rail at 1.25 x full load | not measured (no routed database) | |
| scan shift through every chain | every chain shifts | 8 chains of 1,712 and 1,713 flops pass on the placed netlist and a tree-stage netlist; not yet run on a final netlist | `make -f tb/gate.mk scan-shift` |
| control outputs after reset, four-state | none unknown | 17 outputs known on the synthesized and placed netlists and a tree-stage netlist; not yet run on a final netlist | `make -f tb/gate.mk reset-x` |

The design is one flat level, so there is no flat timing across levels to
run.  The cell count is about 2.7 times the plan's estimate: the back end's
per-stream timing state, checkpoints and multipliers are larger than the
plan assumed (runs 01 to 03 give the figures), and LANES is set to 5, the
legal value that comes nearest the planned count.  The RTL is frozen at
commit 000b1f9 (see the specification).  Die and core: a die of 3,145 um on
a side (9.891 mm2) and a core of 2,419.2 um on a side (5.853 mm2).  The core
is not yet refitted to the measured cell area, since the cell area is not
settled before the route.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur for `make model`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench), the flow through placement, the flow's own checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, scan stitch and detailed placement, one checkpoint each in `build/pnr` |
| `make tree`, `make cts` | the clock tree (gate copies, trunk, tree builder, branch balancing), then setup and hold repair at both corners |
| `make grt`, `make route`, `make finish` | global routing with antenna repair and filler cells, detailed routing (`DRT_ITERATIONS` cuts it short), and the final database, DEF and netlist |
| `make gds` | the GDS: the kit's cell layouts, seal ring and metal fill (flow/gds.mk) |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset simulation on the final netlist (tb/gate.mk) |
| `make power-shares` | idle and partial-load power as shares of full load on the final netlist (flow/power.mk, about 75 minutes) |
| `make signoff` | everything to the GDS, then `signoff run` in every mode and corner and the scripts above |
| `make check-flow`, `make check-floorplan` | the flow's own gates (constraints of every mode, macros, supplies) and the floorplan and scan check |
| `make targets` | utilization, cell count, clock gating, insertion delay and skew against the specification (`TARGET_STAGE=7_cts` after the tree) |
| `make picture` | the layout picture of a stage into runs/figures |
| `make bench` | every bench run on the RTL |
| `make model` | the Murphi models of the bank, replay and commit rules |

A stage reruns when the content of its inputs changes, whatever their dates.
`make ci` runs the function sign-off (bench, coverage and mutants, 13
minutes alone) beside synthesis and placement (about 16 minutes at eight
threads), then the checks (5 minutes).  Its last trial on a clean clone
took 51 minutes, at the lowest priority on a machine with a load of 20 to
30, so the 20 minutes that CI aims at is not shown yet.
Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
