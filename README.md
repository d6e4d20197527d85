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

The picture is the routed database of run 19 with its filler cells, drawn
by flow/picture.py from the final DEF.  The banks stand in strips on the
north and south edges and in pairs on the west and east, and the logic
fills the core between them.

## Targets and results

The design is **not signed off**.  The flow runs from the RTL to a routed
database and a GDS with seal ring and fill (run 19).  A second whole
`signoff run signoff/cdm_chip.toml` on that GDS, alone on the machine,
passes lock, design, size, structure, bench, coverage, mutants, gatesim,
crossings, placement, grid, parasitics, corners, power, ir, macros, sdc and
constrained.  Open are slack (setup misses by 13.4 ns at the slow corner),
electrical, clocks, antenna, equiv (six clock-gate copies at macro clocks),
rtl, and the DRC deck, whose pad part flags the recommended exit length of
the bond pads' metal at all 66 pads.  LVS and faults had not reported when
the session's time for runs ended (runs/r19_first_routed.rst).

Run 20 refits the core for 52% and keeps the middle of the bank pairs'
channels free of unrelated logic, whose nets run 19 routed up to ten times
their length.  On its global routes setup reads -3.67 ns (TNS -252 ns),
against -8.43 ns (TNS -1,383 ns) for run 19's placement; its detailed route
had not ended when this was written (runs/r20_refit_core.rst).  The
remaining setup misses are in the Gardner timing, beamformer, scheduler and
adaptation multipliers, whose logic at the slow corner is longer than a
cycle once routed, so closing them needs pipeline changes in the RTL.
Every open item stands in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | -13.37 ns, 3,122 of 31,847 endpoints (func, slow); -3.88 ns, 11 endpoints at the typical corner | run 19, `signoff run` |
| | | -3.67 ns (TNS -252 ns) on the global routes, after repair and the antenna round | run 20, flow/global_route.tcl |
| hold, every corner | no negative slack | -0.30 ns (92 endpoints at the fast corner, scan data pins); sym_* output hold met once the multicycle hold check stands one core cycle before the launch | run 19, second `signoff run` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs pass; lines 98.9%, branches 96.8%; mutants 27 of 30 and 19 of 20 | `make ci`, `signoff run` |
| utilization | 52% | 57.9% with the banks, routed | run 19, flow/targets.tcl |
| | | 52.5% at global route on the refitted core | run 20 |
| cell count | about 31,000 | 82,866 synthesized; 114,778 routed (78,498 logic) | run 19, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.3% of 13,806 flops | run 19, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | 4.62 ns, extracted (run 19); 4.58 ns at the tree stage (run 20) | run 19, flow/targets.tcl |
| core clock skew | 0.7 ns | 1.35 ns, extracted (run 19); 1.11 ns at the tree stage (run 20) | run 19, flow/targets.tcl |
| global route overflow, router violations | none | 0 overflow; 0 violations after 13 iterations (2 h 5 min at 12 threads) | runs 18 and 19 |
| idle power / full load | at most 15% | 11.3% (9.37 of 82.56 mW, cells and SRAMs), final netlist, extracted parasitics | run 19, `make power-shares` |
| partial load / full load | at most 45% | 51.2% (42.24 of 82.56 mW), same run; the clock tree's buffers, all buf_16, take 26.0 mW of it | run 19, `make power-shares` |
| static IR drop | 2% per rail at 1.25 x full load | 0.67% (VDD) and 0.53% (VSS) at the workload's power, so 0.84% and 0.66% at 1.25 times, since a static drop scales with the current | run 19, `signoff run` (ir) |
| scan shift through every chain | every chain shifts | 8 chains of 1,712 and 1,713 flops pass on the final netlist | run 19, `make scan-shift` |
| control outputs after reset, four-state | none unknown | 17 outputs known on the final netlist | run 19, `make reset-x` |

The design is one flat level, so there is no flat timing across levels to
run.  The cell count is about 2.7 times the plan's estimate: the back end's
per-stream timing state, checkpoints and multipliers are larger than the
plan assumed (runs 01 to 03 give the figures), and LANES is set to 5, the
legal value that comes nearest the planned count.  The RTL is frozen at
commit 000b1f9 (see the specification).  Die and core from run 20 on: a die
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
| `make grt`, `make route` | global routing with setup repair, antenna repair and filler cells; detailed routing with antenna rounds on the routed wires (`DRT_ITERATIONS` cuts it short) |
| `make eco`, `make finish` | the ECO on the routed database (slew, load, setup and hold repair on extracted wires, unchanged cells held in place, rerouting and antenna rounds), then the final database, DEF and netlist |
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
--early` and the floorplan check.  A trial on a clean clone with an empty
HOME took 1,662 s for the function sign-off and placement and 218 s for the
flow's checks, on a machine that a sign-off run and a detailed route also
loaded, so the 20 minutes that CI aims at is not shown yet.
Documents are in `doc/`: the specification (with the floorplan and clocking),
the interface, the design review, verification and the floorplan.  Runs that
decided something are recorded in `runs/`.
