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

The picture is the routed database of run 21 with its filler cells, drawn
by flow/picture.py from the final DEF.  The banks stand in strips on the
north and south edges and in pairs on the west and east, and the logic
fills the core between them.

## Targets and results

The design is **not signed off**.  Run 21 takes the RTL through detailed
routing with no router violation and to a GDS with seal ring and fill.
`signoff run --only` on its final database passes size, structure,
placement, parasitics, corners, clocks, exceptions, sdc and constrained,
and fails slack, electrical and antenna (runs/r21_carry_save.rst):

- Setup misses by 0.57 ns at the slow corner on 43 of 32,563 endpoints,
  against 13.37 ns on 3,122 endpoints for run 19.  The carrier loop's
  gain path, the beamformer multiplier's first cycle and the beamformer's
  queue load remain.
- Hold misses by up to 0.17 ns at SRAM inputs, and by 0.15 ns on the
  sample inputs in shift mode.
- 51 slew and 15 load misses remain on the routed wires, and 53 nets break
  the antenna rule, since the route ran without its antenna rounds.

A second subset passes lvs, grid, macros, crossings and routing.  equiv and
rtl now fail only on the clocks of the eight falling-edge capture
registers, whose clock inverter hangs on a copy of the capture gate, and
on undecided points that follow from it.  The gate cloning now keeps
inverters on the original gate, and equiv and rtl pass on run 21's
placement taken through the changed tree stage.  The ECO stage repairs slew,
load, setup and hold on the extracted wires, but its router left 22,160
markers after its first pass on run 21 and was stopped, so it has not
been through sign-off.  Run 19's whole sign-off run also passed lock,
design, bench, coverage, mutants, gatesim, power and ir.  Every open item stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | -0.574 ns, 43 of 32,563 endpoints (func and mbist, slow); run 19 read -13.37 ns | run 21, `signoff run --only slack` |
| hold, every corner | no negative slack | -0.165 ns at bank 0's BIST address (slow), -0.100 ns at SRAM inputs (fast, 27 endpoints), -0.146 ns on smp_data in shift mode (typical) | run 21, `signoff run --only slack` |
| slot time (FIGURE slot_cycles) | at most 70 cycles | 60.48 cycles at LANES = 5 | bench workload run, `signoff --only bench` |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs pass; coverage and mutants pass (4 survivors, listed in doc/verification.rst) | `signoff run --only lock,design,bench,coverage,mutants` on commit d7921e2 |
| utilization | 52% | 50.1% with the banks, routed | run 21, flow/targets.tcl |
| cell count | about 31,000 | 87,780 synthesized; 116,487 routed (82,982 logic) | run 21, flow/targets.tcl |
| flops behind two levels of clock gates | at least 90% | 96.5% of 14,177 flops | run 21, flow/targets.tcl |
| core insertion delay from the pad | 3.5 ns | 4.67 ns, extracted | run 21, flow/targets.tcl |
| core clock skew | 0.7 ns | 1.17 ns, extracted | run 21, flow/targets.tcl |
| global route overflow, router violations | none | 0 overflow after 5 extra iterations; 0 violations after 8 iterations (1 h 53 min at 14 threads) | run 21 |
| idle power / full load | at most 15% | 11.3% (9.37 of 82.56 mW, cells and SRAMs), final netlist, extracted parasitics | run 19, `make power-shares` |
| partial load / full load | at most 45% | 51.2% (42.24 of 82.56 mW), same run; the clock tree's buffers, all buf_16 then, take 26.0 mW of it | run 19, `make power-shares` |
| static IR drop | 2% per rail at 1.25 x full load | 0.67% (VDD) and 0.53% (VSS) at the workload's power, so 0.84% and 0.66% at 1.25 times, since a static drop scales with the current | run 19, `signoff run` (ir) |
| scan shift through every chain | every chain shifts | 8 chains of 1,759 and 1,761 flops pass on the final netlist | run 21, `make scan-shift` |
| control outputs after reset, four-state | none unknown | 17 outputs known on the final netlist | run 21, `make reset-x` |

The design is one flat level, so there is no flat timing across levels to
run.  The cell count is about 2.7 times the plan's estimate: the back end's
per-stream timing state, checkpoints and multipliers are larger than the
plan assumed (runs 01 to 03 give the figures), and LANES is set to 5, the
legal value that comes nearest the planned count.  The RTL was frozen at
commit 000b1f9, and the one change since, to the complex multiplier, is
named in the specification.  Die and core from run 20 on: a die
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
| `make eco`, `make finish` | the ECO on the routed database (slew, load, setup and hold repair on extracted wires, unchanged cells held in place, rerouting and antenna rounds), then the final database, DEF and netlist; `FINISH_FROM=9_route` finishes a routed database without the ECO, as run 21 was |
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
