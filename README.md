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

![placed layout](runs/figures/6_place.png)

The picture is the placed database of run 09, drawn by `make picture` (flow/picture.py).

## Targets and results

The design is **not signed off**.  The flow runs from the RTL to a placed
database that meets the placement timing bar.  A first clock tree is built
by `make cts` but its skew breaks hold, and routing, GDS and the whole
`signoff run` are still to come.  Every open item stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placement | 8.695 ns, WNS no worse than -0.43 ns before the tree | WNS 0.00 ns, TNS 0.00 ns in func and mbist (run 09); -0.00 ns with a tie per pin (run 11) | runs 09 and 11 |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 11 of 11 runs pass; coverage and mutants pass | `signoff --only bench,coverage,mutants` |
| utilization | 52% | 50.2% after placement, before the tree and hold repair | run 11, flow/targets.tcl |
| cell count | about 31,000 | 82,866 synthesized, 99,301 placed with a tie per pin (76,878 logic) | runs 09 and 11 |
| flops behind two levels of clock gates | at least 90% | 96.3% of 13,806 flops | run 09, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | 6.09 ns | run 12 |
| core clock skew | 0.7 ns | 4.35 ns; after the tree setup reads -0.56 ns and hold -0.90 ns | run 12 |
| idle power / full load | at most 15% | not measured (no routed netlist) | |
| partial load / full load | at most 45% | not measured (no routed netlist) | |
| static IR drop | 2% per rail at 1.25 x full load | not measured (no routed database) | |

The design is one flat level, so there is no flat timing across levels to
run.  The cell count is about 2.7 times the plan's estimate: the back end's
per-stream timing state, checkpoints and multipliers are larger than the
plan assumed (runs 01 to 03 give the figures), and LANES is set to 5, the
legal value that comes nearest the planned count.

## Using the repository

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur for `make model`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench), the flow through placement, the flow's own checks, `signoff run --early` and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, scan stitch and detailed placement, one checkpoint each in `build/pnr` |
| `make cts`, `make grt` | the clock tree with setup and hold repair, and global routing, from the placed database |
| `make check-flow`, `make check-floorplan` | the flow's own gates (constraints of every mode, macros, supplies) and the floorplan and scan check |
| `make targets` | utilization, cell count, clock gating, insertion delay and skew against the specification (`TARGET_STAGE=7_cts` after the tree) |
| `make picture` | the layout picture of a stage into runs/figures |
| `make bench` | every bench run on the RTL |
| `make model` | the Murphi models of the bank, replay and commit rules |

A stage reruns when the content of its inputs changes, whatever their dates.
`make ci` took 35 minutes on a clean clone of this machine's kind: 13
minutes for the function sign-off (bench, coverage and mutants), 16 for
synthesis and placement at six threads, and 6 for the checks.  That is over
the 20 minutes that CI aims at.
Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
