Verification
============

The top-level testbench drives cdm_chip at its pins only.  It was written
from the specification and the interface description, and the expected
symbols come from the reference model, so neither the stimulus nor the
checks are taken from the RTL.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1

   * - module
     - file
     - function
   * - cdm_tb
     - tb/cdm_tb.sv
     - clocks, resets, the design as ``dut``, the runs and their own checks
   * - sample_source
     - tb/sample_source.sv
     - synthesizes the eight streams and drives the DDR sample port
   * - symbol_sink
     - tb/symbol_sink.sv
     - receives sym_*, checks the port protocol, compares symbols with the
       model and with the transmitted data
   * - spi_master
     - tb/spi_master.sv
     - SPI frames in mode 0 at 10 MHz, and the spi_miso idle check
   * - jtag_master
     - tb/jtag_master.sv
     - TAP state sequences at 20 MHz

core_clk runs at the period given by ``+period_ns`` (8.695 ns), smp_clk at
38.10 ns and jtag_tck at 50 ns, each free-running from its own phase, so
the three clocks are asynchronous.  core_rst_n and jtag_trst_n are driven
low at the start and released 200 ns and 237 ns later.  test_mode and
test_scan_en stay low: scan is inserted after synthesis and is not
simulated here.  Every run has a watchdog that fails it when it does not
end within its scene's length plus 1500 slots and 400 us.

Stimulus
~~~~~~~~

A scene in tests/cases/ describes one run's signal: two QPSK carriers with
their own symbol data, symbol rate and carrier frequency, a complex gain
and a delay for each of the eight streams, noise, and a list of events by
slot (gain ramps, delay steps, frequency steps, register writes and marks
for the bench).  tests/cases/gen_cases.py writes the scenes and the two
tables that both sides use (the transmit pulse and a cosine table).
tests/cases/channel.py holds the synthesis in integer arithmetic, which
sample_source repeats bit for bit: every sample is the sum of the
root-raised-cosine pulses (roll-off 0.35, 64 phases a sample) of the
symbols within 16 samples, rotated by the carrier phase, multiplied by
the stream's gain, with noise added and saturated to 8 bits.  Both sides
keep a checksum over every sample of the scene, and a run fails when the
two differ.

The port sends one complex sample per smp_clk cycle in stream order 0 to
7, with smp_sync high for stream 0.  I is driven after a falling edge and
taken on the next rising edge, and Q is driven after that rising edge and
taken on the next falling edge.  Each change comes 0.1 to 8.0 ns after
its edge, from a pseudo-random sequence.  A delay of exactly 0 ns would
race the capture edge in a zero-delay simulation, so that end of the
input window is left to timing sign-off.

Register writes that a scene gives for slot 0 are made before the first
sample, so the carriers start with ``write_slot`` at 0, which the model
assumes.

Checks
~~~~~~

Every run checks the sym_* port on each rising edge of sym_clk: a symbol
is exactly two beats with sym_valid high (I, then Q), sym_carrier is the
same on both, and at least one idle beat separates symbols.  Each change
of sym_data, sym_valid, sym_carrier, sts_lock, sts_irq, agc_rf or agc_if
must fall one core_clk period after the rise of sym_clk, within 0.2 ns.
spi_miso must be low whenever spi_cs_n has been high for 100 ns.

Received symbols are checked in two independent ways:

* Model: each carrier's symbols are compared bit for bit with the model's
  output for the same samples (``<run>_expect.hex``).  Where a run
  restarts the design, the model's output is split into segments, and
  the comparison starts again at the first symbol of each segment.
* Transmitted data: the signs of each soft symbol are matched with the
  transmitted symbols.  The alignment (offset and quarter turn) is found
  from 48 symbols in a row and must then hold: a wrong decision, a
  skipped or repeated symbol or a change of quarter fails the run, except
  inside the stretches that a scene excuses (blocked signal, restarts).
  A skip is allowed only where the scene says so, and its length is
  reported.

After a scene's last slot the samples go on for at least 64 slots, and
for up to 1500 until every symbol of the model has come out; the run then
waits until the port has been quiet for 5 us.  SENT_A and SENT_B must then
equal the symbols seen at the port, and the registers for which the model
gives values (LOST_A, LOST_B) are read and compared.

Runs
----

All runs start from reset.  Full load is CTRL = 0x01FF (both carriers,
four antennas, adaptation, replay and AGC).  The slot numbers below are
those of the scene, which equal the transmitted symbol numbers.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beyond the common ones
   * - test=workload
     - full load for 660 slots, every antenna of both carriers blocked
       from slot 260 to 300, so that both carriers replay together
     - model and data checks, SENT counts, LOST counts; STATUS is polled to
       find the window in which both carriers replay, and the run prints
       FIGURE slot_cycles (mean core cycles per symbol at the port in that
       window), FIGURE workload_start_ns and FIGURE workload_end_ns
   * - test=idle
     - CTRL = 0x0110 (antenna 0 and AGC, no carrier) for 100 slots
     - no symbols, STATUS shows capture running and nothing else, agc_rf[0]
       and agc_if[0] toggle, sts_lock low
   * - test=partial
     - CTRL = 0x013D (carrier A on antennas 0 and 1) for 400 slots
     - model and data checks on carrier A, no symbol of carrier B, AGC of
       antennas 0 and 1 running
   * - test=resets
     - full load for 800 slots: jtag_trst_n at slot 200, a capture restart
       at slot 300, core_rst_n at slot 450
     - IDCODE (0x1CD01001) before and after jtag_trst_n, with the symbol
       stream unbroken; CAPTURE, STATUS and CTRL after the restart, and the
       carriers found again; during core_rst_n a CTRL write is ignored and
       sym_valid and sts_lock stay low; a CHIP_ID read that starts in the
       first core cycle after the release returns 0xCD01, and an IDCODE
       read starts in the first TAP cycle after the TAP leaves reset; the
       registers are at their reset values, and both carriers are locked
       250 slots after CTRL is written again
   * - test=outage
     - full load for 1800 slots.  Carrier A is blocked abruptly at slot 200,
       with a 58-slot fade at 330 and a 70-slot fade at 520, so that the
       outage is seen 2, 32 and 41 symbols after the fall starts, which is
       after, at and before the commit point; then from slot 720 to 1680,
       which begins in the last replay and ends beyond the lag limit
       (lag 1024 in the model).  Carrier B is blocked from slot 300 to
       1100, which gives a lag of 972 at its rewind, inside the limit
     - model and data checks through every outage, no repeated symbol, a
       skip and a new quarter only after the outage beyond the lag limit;
       LOST_A and LOST_B equal the symbols missing at the port;
       IRQ_STATUS; LOST_A clears on a write
   * - test=offset
     - full load for 1000 slots, carrier A at +100 ppm and +1500 Hz,
       carrier B at -100 ppm and -2200 Hz; the antennas' symbol centres
       start 0.12 to 0.18 samples from a slot edge, so that every stream's
       timing crosses the edge (slots with two or no strobes, in different
       slots for each antenna) during the compared part of the run
     - model and data checks, no skip or repeat
   * - test=restart
     - full load for 1000 slots, capture restarts at slots 250, 500 and
       750 with the core clock held for 0, 4 and 12 smp_clk cycles before
       the restart takes effect, which leaves the sample FIFO empty, about
       half full and full; smp_sync is held low for the five sample times
       after each restart
     - CAPTURE reads 0 after each restart; the model's output starts again
       with the slot after next, so the bank contents after each restart
       are checked through the symbols; data check with a skip and a new
       quarter allowed at each restart
   * - test=spi
     - registers from reset, then carrier A on antennas 0 and 1 for 300
       slots
     - reset value of every register; unlisted addresses (each address bit
       alone and five others) read 0 after a write; every read-write
       register with three patterns, all 16 bits compared; read-only
       registers ignore writes; frames cut at 1, 8, 15, 22 and 23 bits and
       a read cut at 12 bits have no effect; CAPTURE reads 1 while a restart
       waits for a stopped smp_clk; a sample FIFO overflow (core clock held
       for 20 smp_clk cycles) sets IRQ_STATUS[7] and sts_irq, and only a
       write of 1 clears it; lock gained sets IRQ_STATUS[0], STATUS[0] and
       sts_lock[0], and sts_irq follows IRQ_ENABLE
   * - test=bist
     - BIST through the TAP from reset with no carrier enabled, then a
       450-slot scene with the banks written (CTRL = 0x01F0), a capture
       restart at slot 170 and full load
     - IDCODE and BYPASS; each bank controller alone for 25 us and stopped
       by its run bit (no fail, no done); the FIFO controller alone and all
       five together to the end (done, no fail, test_bist_fail low,
       MBIST_LOG zero, MBIST_CONFIG read back); jtag_trst_n 3 us and 61 us
       into a test of all five with capture running (done and fail stay 0);
       then the model and data checks after the restart, which read the
       banks and FIFOs in functional use again
   * - test=shadow
     - full load for 950 slots; antenna 2 of both carriers falls to a
       quarter of its gain from slot 250 while its path delay grows by a
       whole symbol, and comes back at slot 450 with the original delay;
       from slot 550 the other three antennas fade out over 300 slots
     - model and data checks with no excused stretch: no symbol lost while
       three antennas have signal, and the symbols continue on antenna 2
       alone at the end
   * - test=replay
     - full load for 650 slots with carrier offsets of +3000 Hz and
       -2500 Hz, every antenna blocked from slot 260 to 300
     - model and data checks; the quarter of the decisions must be the
       same after the replay, and no symbol may be repeated

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - R1, reads win over writes
     - test=workload and every run with both carriers, compared with the
       model; the assertion on the pending write's wait in history_bank
   * - R2, rewind point and commit point
     - test=outage (carrier A, outages seen after, at and before the commit
       point)
   * - R3, zero or two strobes in a slot
     - test=offset
   * - R4, 14-cycle weight bound
     - the assertion in weight_adapt, active in every run; test=workload
       and test=outage give the carriers many relative offsets
   * - R5, restart of both FIFO sides
     - test=restart
   * - R6, TAP reset during BIST
     - test=bist
   * - R7, BIST with no carrier enabled
     - test=bist
   * - R8, lag limit at every rewind
     - test=outage (carrier B near the limit and a second outage in its
       replay, carrier A beyond the limit)
   * - R9, R10
     - not covered by the testbench (clock tree and hold)
   * - C1, an antenna whose loop slipped a symbol
     - test=shadow
   * - C2, the quarter of the decisions after a replay
     - test=replay, test=outage
   * - C3, a blocked stretch replayed once
     - test=workload, test=replay
   * - C4, no history from before a restart is read
     - test=restart, test=bist

Running
-------

``make -f tb/bench.mk bench`` builds the bench with Verilator
(``--binary --timing``, the kit's cell, pad and SRAM models with
FUNCTIONAL defined) and runs every test.  ``make -f tb/bench.mk bench-one
TEST=outage`` runs one.  A run passes when its last line, apart from
Verilator's own closing report, is BENCH PASS and no line holds BENCH
FAIL, %Error or %Fatal.  ``python3 tests/cases/gen_cases.py`` writes the
scenes again.

What is not checked
-------------------

* Scan shift and test_mode are not simulated.
* The 0 ns end of the sample port's input window (see Stimulus).
* The AGC loops are open: the bench has no tuner, so agc_rf and agc_if
  are only seen to toggle, and their direction and level are not checked.
* The read-write registers are checked in their listed fields only;
  unlisted bits are not checked.
* The sample FIFO fill at a restart is set by holding the core clock, and
  the FIFO's read side drains a few words before the restart takes
  effect, so "half full" and "full" are approximate.
* The capture restart in test=resets keeps smp_sync running, so the first
  sample after it is not known in advance; that run compares with the
  model only up to the restart and checks the symbols after it against
  the transmitted data.
* Symbols after core_rst_n in test=resets are checked against the
  transmitted data only, since the carriers start at an unknown write_slot.
* The model is given the writer's slot at each lock return as live
  processing two slots behind the writer.  During a replay's catch-up the
  writer is further ahead, which changes no outcome of the lag test in
  these scenes (the margins are 28 and 24 slots at the two rewinds near
  the limit).
* Each bank controller runs alone for 25 us only, long enough to read
  every word of its banks in the first March element; the FIFO
  controller alone and all five together run to the end.
* A TAP reset by five cycles with jtag_tms high, and a falling run bit
  during a test of all five controllers, are not run; jtag_trst_n is.
* After a scene's samples end, smp_clk keeps running with smp_data at 0,
  so the carriers then see a blocked signal; nothing is checked after that
  point except the SENT counts.
* The alternation of the two carriers on the port, when both have symbols
  waiting, is not checked.

Known weaknesses
----------------

* test=outage fails on the model itself.  After carrier B's outage near
  the lag limit (slots 300 to 1100), the protected replay commits the
  symbols in which the timing loops find the signal again, about 100
  wrong decisions after the blocked stretch, and the decisions come back
  a quarter turn away from those before the outage (near transmitted
  symbol 1244).  The bench excuses the wrong decisions up to slot 1240 but
  not the quarter turn, since the quarter count of a replay exists to
  prevent it.
* After an outage beyond the lag limit, writing starts again with no
  quarter comparison, so the decisions may come back in any quarter.
  test=outage allows this for carrier A's last outage.
* The runs take about 83 s together with the kit's Verilog cell models
  (``make -f tb/bench.mk bench``, measured on a loaded machine), against
  a target of 40 s, and 43 s with the cell models of the sign-off bench
  check (37 s after the tail was cut from 96 to 64 slots).  Most of the time
  goes to evaluating the gated clocks.
