Gate-level simulation of the final netlist
==========================================

The final netlist of cdm_chip holds the scan-inserted, placed and routed
core with its ten SRAM macros and the pad ring.  It is simulated with the
kit's cell, pad and SRAM models, FUNCTIONAL defined and without timing, in
three ways: memory BIST through the TAP, scan shift through the eight
chains, and one scan load, capture and unload that is compared with a
simulation of the synthesized netlist.  The figures below are from run 28
(build/pnr28/final.v, with build/synth24/cdm_chip.v as the synthesized
netlist).

Running
-------

.. code-block:: text

   make -f tb/gate.mk gate-bist NETLIST=build/pnr28/final.v GATE_DIR=build/h_gate
   make -f tb/gate.mk gate-bist-faults NETLIST=build/pnr28/final.v GATE_DIR=build/h_gate
   make -f tb/gate.mk scan-shift NETLIST=build/pnr28/final.v GATE_DIR=build/h_gate
   make -f tb/gate.mk scan-capture NETLIST=build/pnr28/final.v REFERENCE=build/synth24/cdm_chip.v GATE_DIR=build/h_gate

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - NETLIST
     - build/pnr/final.v
     - the netlist simulated
   * - REFERENCE
     - build/synth/cdm_chip.v
     - the synthesized netlist that NETLIST was built from (scan-capture)
   * - GATE_DIR
     - build/gate
     - output folder, with each run in GATE_DIR/<netlist name>/bist,
       scan_shift or scan_capture
   * - CAPTURE_SEED
     - 1
     - seed of the capture pattern
   * - BIST_THREADS
     - 3
     - Verilator build jobs of the BIST bench
   * - BIST_LIMIT
     - 7200
     - wall-clock limit of one BIST run in seconds
   * - ODB
     - build/pnr/6_place.odb
     - database of gate-netlist, which writes a netlist from it

Every target prints one verdict line (``GATE BIST PASS: test=bist``,
``SCAN SHIFT PASS``, ``SCAN CAPTURE PASS``, or the same with FAIL) and
exits non-zero on a failure.  A missing netlist or reference, a model
copy that cannot be made, a bench that does not build, a simulation that
stops early and a log that does not end in its pass line all fail.  The
BIST bench is built once for each netlist and is rebuilt when the
netlist's contents or the bench's sources change.

Memory BIST
-----------

gate-bist and gate-bist-faults run test=bist and test=bist_faults of the
top-level testbench (tb/cdm_tb.sv) on the netlist, unchanged, with the
same pass rule as on the RTL.  Both tests drive the BIST only through
the TAP pins and judge it only at the TAP and at test_bist_fail.

.. list-table::
   :header-rows: 1

   * - test
     - BIST operations through the TAP
   * - test=bist
     - IDCODE, BYPASS and paused scans; each bank controller (0 to 3)
       enabled alone for 25 us and stopped by its run bit; the FIFO
       controller alone and all five controllers together run to the end,
       with MBIST_STATUS polled for done and fail, MBIST_LOG of each
       controller read as zero, MBIST_CONFIG read back and
       test_bist_fail low; two TAP resets during a test of all five with
       capture running; a FIFO test with both carriers sending, and the
       symbol stream checked against the reference model after the BIST
   * - test=bist_faults
     - seven stuck-at cells in banks 0, 3, 4, 6 and 7 and in the FIFO of
       carrier B; all five controllers from reset; MBIST_STATUS and
       test_bist_fail at four points (fail for controllers 0, 2, 3 and 4,
       done for the FIFO controller); MBIST_LOG of every controller
       against its first failure; a new run of controller 1 alone clears
       every flag, every log and test_bist_fail

The bench is built by Verilator as in the power flow, from the same
copies of the cell models (specify blocks dropped, flop state held in an
always block, flop outputs 10 ps after the clock edge).  The SRAMs run on
a copy of the kit's behavioural core model with two edits.  Its output
moves 10 ps after the clock, as in the power flow.  Every read passes
through sram_stuck_cells (tb/gate_bist_tb.sv), which takes the same
``+sram_fault`` list as the RTL bench's SRAM model and forces the listed
bits of the listed words on each read.  With no list the copy behaves as
the kit's model.  The build fails when either edit does not find its line
in the kit's file.  A fault run passes only if every entry of the list
was placed in a macro, which the log shows as one ``sram fault:`` line
for each.

These runs check the BIST logic, the TAP and the SRAM connections of the
netlist.  Timing of the BIST at 115 MHz is left to static timing in the
mbist mode, and the kit's model does not check the idle cycle that
mbist_ctrl keeps on each side of a change of A_BIST_EN.

Scan shift
----------

scan-shift traces the eight chains from the smp_data pads to the sym_data
pads and shifts a pseudo-random sequence through all of them at 40 ns.
Its method is described in the verification document (section
Gate-level simulations).

Scan capture
------------

The eight chains share core_clk and test_scan_en and are loaded and
unloaded together, so the chip has one chain group, and scan-capture
applies one pattern to it.

tb/gate_netlist.py traces the chains as for scan shift and records the
clock edge on which each scan flop takes its bit.  From one random
stream per chain (Python's generator, seeded with CAPTURE_SEED) it
derives the bit that each flop holds at the end of the load and the
unload cycle in which its response reaches sym_data.  It also writes, by
instance name, the tasks that read every flop in both netlists and set
every flop of the synthesized one.  Every flop of the netlist must exist
under the same name in the synthesized netlist, and the other way round,
or the run fails.

tb/scan_capture_tb.sv runs on the netlist at 40 ns with test_mode high.
After four cycles of reset it loads the pattern in 1,771 cycles and
checks that every scan flop holds its bit.  test_scan_en is then low for
one cycle, in which the falling edge moves the eight capture flops of the
sample port and the rising edge moves the rest, and high again for the
1,771 unload cycles, in which sym_data is strobed 35 ns after each rising
edge.  smp_data is 0 in the capture cycle, jtag_tck stands still, and the
other inputs are constant.

tb/scan_capture_reference_tb.sv is the independent side.  It runs the
synthesized netlist, which has no scan, with the power flow's cell
models, in which a flop's state is a variable that can be set by name.
Those models take a reset only on its falling edge, so both benches
assert core_rst_n and jtag_trst_n at 5 ns rather than from time zero, and
the flops on no chain start from reset in both.  The reference then runs
in shift mode with every chain flop and smp_data unknown.  A flop on no
chain that holds 0 or 1 after that holds it after any load, and the
netlist's bench fails if its own copy differs.  The loaded state is then
set into the 14,164 flops while core_clk is high, and the same capture
cycle follows.  The state of every flop after the rising edge is the
expected response.  Both benches also set the output register of each
SRAM model to the same random word before the capture, because the
macros' read data is registered in 544 scan flops.  A tester cannot do this, and
the SRAM arrays take no part in the test.

The response is compared flop by flop.

.. list-table::
   :header-rows: 1

   * - flops
     - count (run 34)
     - compared
   * - scan flops whose response reaches sym_data
     - 14,158
     - unloaded bit against the reference, and against the flop's own
       state after the capture
   * - capture flops of the sample port (capture_q, at the head of each
       chain)
     - 8
     - read inside the netlist and compared with the reference.  Their
       response never reaches sym_data, because the first unload edge
       replaces it before the next flop takes it
   * - flops on no chain at rest after reset
     - 82
     - level after the load against the reference: 76 flops of the TAP on
       jtag_tck, which stands still, bist_run, the SPI pin and the first
       stages of the reset synchronizers
   * - flops on no chain that hold shifted data
     - 11
     - not compared.  They are the first stages of the synchronizers from
       the sample clock's domain
   * - scan flops that those 11 reach in the capture cycle
     - 11
     - masked where the reference is unknown, and reported as masked

tb/gate_netlist.py follows each of the 11 through any logic, asynchronous
resets and falling-edge flops to find the flops that may be masked.  An
unknown expected value on any other flop fails the run, and so does an
unknown that reaches a clock pin or an SRAM.  On run 34's final netlist
14,155 of the compared flops agree and none differs.  A copy of that
netlist with the D pin of one BIST controller's selected register tied to
its own Q fails the run on that register.

In run 28, 2,762 of the 14,164 flops had their clock pin rise in the
capture cycle, and 1,082 changed their value.  The other flops sat behind
clock gates that the loaded state left closed, so for them the run checks
that the gate stayed closed and the flop kept its bit.

The capture run shows that, for this one state, the final netlist
computes the same next state as the synthesized netlist, through the
functional inputs of the flops that the capture clocks and through the
clock-gate enables of those that it holds.  It also
shows that test_scan_en selects the functional input of every scan flop,
that each flop's value leaves through the unload at the cycle the trace
predicts, and that the scan-out multiplexers pass it.  It does not
measure fault coverage, and no ATPG was run.  One pattern exercises only
the logic in front of the flops that its state clocks, about a fifth of
them.  The run has no timing.  The capture is not at speed (40 ns), and
the models change only the storage cells' outputs after a delay.  The
inputs are held constant and the outputs are not strobed in the capture
cycle, so the paths from the input pads and to the output pads are not
tested.  The TAP, the synchronizer first stages, the SRAM arrays, the
asynchronous reset paths (core_rst_n stays high) and the functional path
of smp_clk through its clock multiplexer are not covered.

Results of run 28
-----------------

The times are wall-clock times of the make targets with other jobs
sharing the machine.  The BIST bench took 827 s to build on
build/pnr28/final.v with three jobs.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - simulated
     - time
   * - gate-bist (test=bist)
     - pass.  The FIFO controller alone is done without a fail in 132 us,
       all five in 357 us.  76 symbols of each carrier match the model
       after the BIST
     - 975 us
     - 1,377 s and 1,239 s
   * - gate-bist-faults (test=bist_faults)
     - pass.  The FIFO controller is done after 131 us, controllers 0, 2,
       3 and 4 fail, and every log reads as on the RTL
     - 197 us
     - 277 s and 249 s
   * - scan-shift
     - pass, with 1,769 or 1,771 flops and one lockup latch in each
       chain, and delays of 1,768 and 1,770 cycles
     - 1,898 cycles
     - 164 s and 130 s
   * - scan-capture
     - pass.  Every one of 14,164 flops holds its bit after the load.
       14,139 responses compared at sym_data and 8 inside the netlist
       match the reference, and 17 are not compared.  2,762 flops are
       clocked in the capture cycle
     - 3,547 cycles
     - 313 s and 246 s
   * - scan-capture, CAPTURE_SEED=2
     - pass, as above, with 3,734 flops clocked in the capture cycle
     - 3,547 cycles
     - 253 s

Checks seen to fail
-------------------

Each new check was run once on a damaged input.

.. list-table::
   :header-rows: 1

   * - damage
     - target
     - outcome
   * - the xor2 that drives D of u_core.g_lane[4].u_lane.sum_i[6] replaced
       by an xnor2 in a copy of the final netlist
     - scan-capture
     - ``captured u_core.g_lane[4].u_lane.sum_i[6]$_DFF_P_: 0, expected
       1``, the only one of 14,156 flops seen at sym_data that differs,
       and SCAN CAPTURE FAIL
   * - SCE of the same flop tied low
     - scan-capture
     - 710 of 14,164 flops differ from the pattern after the load and
       1,146 unloaded bits from the reference, SCAN CAPTURE FAIL
   * - the same flop renamed in a copy of the synthesized netlist
     - scan-capture
     - SCAN CAPTURE FAIL before any simulation, because 1 flop of the
       netlist is not in the reference and 1 of the reference is not in
       the netlist
   * - REFERENCE naming a file that does not exist
     - scan-capture
     - SCAN CAPTURE FAIL, the netlist is missing
   * - test=bist given a stuck-at cell in bank 1 (address 10, bit 3, at 1)
     - gate-bist
     - controller 1 fails in its run alone and with the others,
       test_bist_fail is high, MBIST_LOG of controller 1 reads 0x043053
       (memory 0, address 10, bit 3, element 1) where a pass must read 0,
       and GATE BIST FAIL
   * - bank 0's stuck cell given as bit 44 in place of 46
     - gate-bist-faults
     - MBIST_LOG of controller 0 reads 0x06c963 against 0x06e963, at
       25 us and after the abort, and GATE BIST FAIL
   * - bank 0's stuck cell given for g_bank[9], which does not exist
     - gate-bist-faults
     - GATE BIST FAIL, 6 of 7 SRAM faults placed
   * - NETLIST naming a file that does not exist
     - gate-bist
     - GATE BIST FAIL, the netlist is missing
   * - a time limit of 20 s (BIST_LIMIT=20)
     - gate-bist-faults
     - simulator exit status 124, and GATE BIST FAIL because
       test=bist_faults did not end by itself
   * - the kit's SRAM model with a space before the semicolon of its read
     - gate-bist
     - GATE BIST FAIL, the SRAM model is not converted
