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
   * - sram_stuck_cells
     - tb/gate_bist_tb.sv
     - stuck-at cells of +sram_fault in the kit's SRAM model, for
       test=bist_faults on a netlist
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
   * - RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist
     - tb/sram_models.sv
     - models of the two SRAM macros, with stuck-at cells on request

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

SRAM models
~~~~~~~~~~~

The bench and the sign-off checks simulate both SRAM macros with the
models in tb/sram_models.sv, which signoff/cdm_chip.toml registers as the
macros' models.  They were written from the macros' datasheet and pin
lists and behave as the kit's functional model.  A_BIST_EN selects the
BIST port for every pin, the clock included.  A write changes the bits
that the mask enables.  A read loads A_DOUT on the clock edge, and A_DOUT
holds until the next read.  A write with A_REN also high is a
write-through and returns the merged word.  A_DLY has no effect, and the
contents start unknown (zero in a two-state simulation).  Every run other
than test=bist_faults prints the same log with the kit's model as with
these.

Cells can be stuck at 0 or 1 with a plusarg, as a comma-separated list:

.. code-block:: text

   +sram_fault=<instance>:<address>:<bit>:<0|1>[,...]

A fault applies to every macro whose instance path (``%m``) contains the
instance text, for example ``g_bank[3]`` or ``u_ram_b``, which also
matches the flattened names of a netlist.  A read of that word returns
the stuck value in that bit whatever was written, and so does a
write-through.  A malformed entry, or one outside the macro's words or
bits, stops the run with $fatal.  Without the plusarg the models have no
faults.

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

After a scene's last slot the samples go on with the same signal (the
scene's last gains, delays and frequencies) for at least 64 slots, and for
up to 1500 until every symbol of the model has come out.  smp_data then
stays at 0 with no smp_sync, and the run waits until the port has been
quiet for 5 us.  A carrier may send more symbols than the model by at most
one for each tail slot plus 40.  SENT_A and SENT_B must then equal the
symbols seen at the port, and the registers for which the model gives
values (LOST_A, LOST_B) are read and compared.

Carrier and antenna switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four runs switch carriers or antennas in the tail of their scene, once
every symbol of the model has come out, so the model comparison is
complete.  The data check of each switched carrier is judged there as at
the end of a run, after it has found the transmitted data, and the
carrier's later decisions are not matched.  The other carrier keeps its
data check.  CTRL is read first, and every write below changes only the
named bits of that value.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - no stale symbol
     - from the start of the enabling frame to 32 slots after it, the
       enabled carrier sends nothing.  An enable empties the FIFO, and the
       new start processes from 16 slots after the writer's slot and
       commits a symbol 32 symbols after it is written
   * - carrier resumes
     - within 600 slots the carrier shows sts_lock high and has sent 4
       symbols.  Carrier A takes about 250 to 300 slots from a start to
       its fourth symbol in these runs
   * - no silence in lock
     - a carrier never goes 150 slots without a symbol while sts_lock
       stays high.  The longest legal stretch follows a lock gained,
       since writing starts at the next checkpoint and a symbol is
       committed 32 symbols later, which takes up to about 100 slots
   * - disable
     - STATUS shows no lock, outage or replay active of the disabled
       carrier about 1 us after the write, and sts_lock is low

A write is aimed at a phase of the slot by holding the frame before its
last rising edge of spi_sclk.  The end of a round of samples is the
falling edge of smp_clk on which the last Q sample of a slot is taken.
The write takes effect three core cycles after the edge.  Carrier B's
beamformer forms its symbol 36 to 37 core cycles after the end of a
round at the pins, and the symbol's combiner output follows 8 cycles
later.  These figures were measured by a probe in a copy of the bench on
the RTL of release 1.0 at LANES = 5, with the carriers in real time.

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
       from slot 280 to 296, so that both carriers replay together.  The
       block is placed so that the commit point falls just after the
       checkpoint of slot 255, which keeps the lag at the rewind near 80
       slots, and both replays end before the scene does
     - model and data checks, SENT counts, LOST counts.  STATUS is polled to
       find the window in which both carriers replay, which must close
       before the scene's last slot.  The run prints FIGURE slot_cycles
       (mean core cycles per symbol at the port in that window, averaged
       over the two carriers), FIGURE workload_start_ns and FIGURE
       workload_end_ns, which bound the full-load window used for power
   * - test=spi, idle scene
     - after test=spi's scene and a chip reset, CTRL = 0x0110 (antenna 0
       and AGC, no carrier) for 100 slots; +test=idle plays it alone for
       the power runs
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
       250 slots after CTRL is written again.  Once both have found the
       transmitted data again (about slot 805), antenna 0 is disabled for
       8 slots, then every antenna for 20 slots, and then all four are
       enabled, with both carriers running: no silence in lock from the
       first write on, and both carriers resume
   * - test=outage
     - full load for 1800 slots.  Carrier A is blocked abruptly at slot 200,
       with a 58-slot fade at 330 and a 70-slot fade at 520, so that the
       outage is seen 2, 32 and 41 symbols after the fall starts, which is
       after, at and before the commit point; then from slot 720 to 1680,
       which begins in the last replay and ends beyond the lag limit
       (lag 1024 in the model), and from slot 1705 to 1717, which loses
       lock again before writing has started after that loss.  Carrier B
       is blocked from slot 300 to 1100, which gives a lag of 972 at its
       rewind, inside the limit
     - model and data checks through every outage, no repeated symbol, a
       skip and a new quarter only after the outage beyond the lag limit;
       LOST_A and LOST_B equal the symbols missing at the port;
       IRQ_STATUS; LOST_A clears on a write
   * - test=offset
     - full load for 1000 slots, carrier A at +100 ppm and +1500 Hz,
       carrier B at -100 ppm and -2200 Hz; the antennas' symbol centres
       start 0.12 to 0.18 samples from a slot edge, so that every stream's
       timing crosses the edge (slots with two or no strobes, in different
       slots for each antenna) during the compared part of the run.  In
       the tail carrier B is disabled with its write taking effect 3 core
       cycles after a round end, when no symbol of B is in flight, and
       enabled about 12 slots later.  About 37 slots after that it is
       disabled again with the write taking effect 40 cycles after a
       round end, while a symbol of B is formed and its combiner output
       is on its way, and enabled about 6 slots later
     - model and data checks, no skip or repeat.  In the tail: the
       disable check and no symbol of B after the first disable, no stale
       symbol after each enable, and B resumes after the second, while
       carrier A keeps its data check
   * - test=restart
     - full load for 1000 slots, capture restarts at slots 250, 500 and
       750 with the core clock held for 0, 4 and 12 smp_clk cycles before
       the restart takes effect, which leaves the sample FIFO empty, about
       half full and full; smp_sync is held low for the five sample times
       after each restart
     - CAPTURE reads 0 after each restart; the model's output starts again
       with the slot after next, so the bank contents after each restart
       are checked through the symbols; data check with a skip and a new
       quarter allowed at each restart.  After this scene the run resets
       the chip and plays the scene of test=rewind_restart with its checks
   * - test=rewind_restart
     - full load for 560 slots.  Carrier B is blocked from slot 200 to 216.
       A CAPTURE write is opened during the outage and ends on the rise of
       sts_lock[1], so that the restart takes effect while B sets up its
       replay (it must be written in slots 243 to 251, and smp_sync is low
       until slot 254).  On the new capture B is blocked again from slot
       330 to 346 and replays
     - B sends exactly the 114 symbols that were committed when its lock
       returned, bit for bit, and then the model's symbols of the new
       capture from the first one; STATUS[5:0] reads 0 about 1 us after the
       write and sts_lock stays 00 for 16 slots; LOST_B is unchanged; no
       replay active before the new capture's own outage, by which time
       IRQ_STATUS shows B's lock gained again, and no lock lost or symbols
       lost on either carrier.  B's replay on the new capture must end within
       lag / 0.16 slots of its start (394 slots), 0.16 being the
       specification's replay gain at LANES = 5.  Model, data, SENT and LOST
       checks to the end
   * - test=spi
     - registers from reset, then carrier A on antennas 0 and 1 for 300
       slots
     - reset value of every register; every agc_rf and agc_if output at a
       density of one half (within one beat in 64) after core_rst_n and
       after the AGC is disabled again; unlisted addresses (each address bit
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
     - IDCODE and BYPASS; scans that stop in Pause-IR or Pause-DR (with
       jtag_tdo low there) and go on, and scans of no bits from Capture-IR
       and Capture-DR, after which IDCODE is read; each bank controller
       alone for 25 us and stopped by its run bit (no fail, no done); the
       FIFO controller alone and all five together to the end (done, no
       fail, test_bist_fail low, MBIST_LOG zero, MBIST_CONFIG read back);
       jtag_trst_n 3 us and 61 us into a test of all five with capture
       running (done and fail stay 0); then the model and data checks after
       the restart, which read the banks and FIFOs in functional use again.
       A FIFO test through the TAP at slot 360, with both carriers
       sending, must leave the port silent and MBIST_STATUS without done
       or fail, and the model comparison resumes after the 41 symbols of
       each carrier that the test overwrites.  In the tail both carriers
       are disabled by a write whose last edge comes one core cycle after
       the board takes an I beat, so that it takes effect between the Q
       beat and its idle beat.  From one slot after the write sym_valid
       must stay low and sts_lock must read 00, STATUS[6:0] must read
       0x40, and SENT_A and SENT_B must equal the symbols seen.  About
       12 slots after the disable both carriers are enabled: no stale
       symbol, and both resume
   * - test=shadow
     - seven scenes, each from a chip reset.  shadow: full load for 950
       slots; antenna 2 of both carriers falls to a quarter of its gain
       from slot 250 while its path delay grows by a whole symbol, and
       comes back at slot 450 with the original delay, and from slot 500
       the other three antennas fade out over 200 slots.  fade (900
       slots), fast_shadow (1,457) and shadow_turns (3,938) have clean
       carriers (CTRL = 0x00FF, noise of about 0.5 LSB rms).  fade: on
       carrier B (gains 1.00, 0.99, 0.74 and 0.73 of 35 LSB, path delays
       -0.035 to +0.074 symbol) antenna 2 fades to a tenth over 180
       symbols from slot 200 and stays there for 400, while on carrier A
       antenna 1 is shadowed within 6 symbols for 113 and antenna 2 is
       shadowed and comes back over 190 symbols.  fast_shadow: on both
       carriers (gains 1.00, 0.71, 0.60 and 0.67 of 41 LSB) antenna 0
       falls to 0 over 5 symbols at slot 1150, about 1,000 slots after
       lock, and stays off for 197 symbols.  shadow_turns: each antenna in
       turn is shadowed to 0 for 800 symbols, from slot 350, with 60 slots
       between shadows, from antenna 0 on carrier A and from antenna 2 on
       carrier B.  weak_one (700 slots, CTRL = 0x004F): carrier A on
       antenna 2 alone at 22.3 LSB, carrier B there at 36 LSB.  weak_pair
       (700 slots, CTRL = 0x009F): both carriers on antennas 0 and 3 at
       18 LSB.  parting (900 slots, CTRL = 0x003F): carrier B on antennas 0
       and 1 at 30 LSB with path delays of -0.076 and -0.033 symbol, from
       a start at which both timing loops lie near the Gardner detector's
       unstable point and part in opposite directions
     - model and data checks with no excused stretch, and LOST_A and
       LOST_B must read 0.  Once a carrier shows lock on sts_lock it must
       keep it until the scene's last slot.  In shadow the delayed
       antenna 2 costs no symbol and the symbols continue on antenna 2
       alone for the last 250 slots
   * - test=held
     - nine scenes of clean carriers (noise of about 0.5 LSB rms), each
       from a chip reset with every register at its reset value and one
       write of CTRL, and each 2,000 slots longer than the later lock of
       the two carriers in the model of commit c0a40f4.  early_shadow has a fast shadow of
       antenna 0 soon after lock, and the other eight hold carriers at 10
       to 20 LSB per antenna (see Clean carriers held after lock)
     - as test=shadow: model and data checks with no excused stretch, and
       lock kept from the first lock to the scene's last slot.  LOST_A
       and LOST_B must read 0 after each scene, whatever the model gives
   * - test=replay
     - full load for 650 slots with carrier offsets of +3000 Hz and
       -2500 Hz, every antenna blocked from slot 260 to 300
     - model and data checks; the quarter of the decisions must be the
       same after the replay, and no symbol may be repeated.  Once carrier
       A replays, five short FIFO tests 3 us apart hold its comparison
       reads, and the model comparison runs through them.  In the tail,
       where both carriers still replay, STATUS must show B's replay
       active, and B is then disabled and left off: the disable check
   * - test=bist_faults
     - stuck-at cells in banks 0, 3, 4, 6 and 7 and in the FIFO of
       carrier B (see Memory faults), no carrier enabled.  All five
       controllers start from reset, the run bit falls when the FIFO
       controller is done, and then controller 1 runs alone for 20 us
     - MBIST_STATUS and test_bist_fail after reset, 25 us into the test,
       when the FIFO controller is done and after the run bit falls:
       done only for the FIFO controller, fail for controllers 0, 2, 3
       and 4, and test_bist_fail low 500 ns after the start.  MBIST_LOG of
       controller 0 at 25 us, and of every controller after the abort,
       against the first failure.  The run of controller 1 alone must
       clear every flag and log, and test_bist_fail must be low 500 ns
       after it starts

Memory faults
~~~~~~~~~~~~~

test=bist_faults is given the faults below through ``+sram_fault`` (see
SRAM models).  Background 0 is all zeros, so a cell stuck at 1 first fails
in element 1 (r0) and a cell stuck at 0 in element 2 (r1), both in
ascending address order.  The expected MBIST_LOG of each controller
follows from that and from the field layout of the interface
description, and the bench holds it as constants.

.. list-table::
   :header-rows: 1

   * - controller
     - stuck-at cells (memory: address, bit, value)
     - first failure (memories, address, bit, element, background)
   * - 0
     - bank 0: 300, 46, 1.  Bank 4: 20, 7, 0
     - 01, 300, 46, 1, 0
   * - 1
     - none
     - none, MBIST_LOG reads 0
   * - 2
     - bank 6: 129, 27, 0
     - 10, 129, 27, 2, 0
   * - 3
     - bank 3: 77, 35, 1 and 77, 50, 1.  Bank 7: 77, 2, 1
     - 11, 77, 35, 1, 0
   * - 4
     - FIFO of carrier B: 200, 13, 0
     - 10, 200, 13, 2, 0

Three of the cases test one rule of the log each.  Bank 4's cell lies at a lower
address than bank 0's but fails only in element 2, so controller 0 must
keep the failure that came first in time.  Controller 2 fails in memory 1
alone.  Controller 3 fails in both memories in one read, and the logged
bit is the lowest failing bit of memory 0 (35), not bit 2 of memory 1.

Each check was seen to fail on a wrong input.

.. list-table::
   :header-rows: 1

   * - wrong input
     - outcome
   * - no ``+sram_fault``, as with a model that has no fault input
     - 12 failures: the missing plusarg, then MBIST_STATUS and
       test_bist_fail at 25 us, when the FIFO controller is done and after
       the run bit falls, and MBIST_LOG of controllers 0, 2, 3 and 4
   * - bank 0's cell given as bit 44
     - MBIST_LOG of controller 0 reads 0x06c963 against 0x06e963, at 25 us
       and after the abort
   * - a copy of the bench that waits 10 us in place of 500 ns after the
       start, and writes the run bit of the second test as 0
     - test_bist_fail high 10 us into the test and still high after the
       second start, and the old flags and logs read back where a new run
       must have cleared them

Shadowing of one antenna
------------------------

The scenes fade, fast_shadow and shadow_turns of test=shadow hold the
cases of design review H1 and H2.  Each fails on release 1.1 with the RTL
matching the model in every symbol, and the run record of run 42 gives
the figures.  The scenes weak_one, weak_pair and parting hold H3 and H4.
On the RTL of commit 8faf7ca, with the expected files of its own model,
the RTL matched the model in every symbol and the run failed in each of
the three: in weak_one carrier A never locked (sts_lock 10 at the end),
in weak_pair neither carrier locked, and in parting carrier B lost lock
in slot 516 and sent wrong decisions before its data was found again
(the run record of run 43 gives the figures).  On the present design
every carrier of test=shadow's seven scenes commits as many decisions as
were transmitted, none of them wrong, with LOST_A and LOST_B at 0 and no
loss of lock.

Clean carriers held after lock
------------------------------

test=held holds clean carriers for 2,000 slots after lock.  In eight of
its scenes the level is 10 to 20 LSB per antenna, where the Gardner
detector's gain is low and a timing integrator wound up during
acquisition returns slowly.  The ninth, early_shadow, takes antenna 0
away within 5 symbols while it still holds most of carrier A's weight.
Levels are the peak amplitude of each component of the received pulse in
LSB of the 8-bit samples, and gains are parts of that level.  Path delays
are zero where none is given.  Each scene's length is the later lock of
its two carriers in the model of commit c0a40f4 (run 43's design) plus
2,000 slots, and the present design locks earlier, so it holds them
longer.  The timing phases and seeds of tests/cases/gen_cases.py were
chosen with that model, so that every scene fails on that design.

.. list-table::
   :header-rows: 1

   * - scene
     - CTRL, slots
     - carriers
   * - early_shadow
     - 0x00FF, 2,502
     - A at 30 LSB with gains 1.00, 0.75, 0.79 and 0.81 and path delays
       -0.052, 0.055, -0.018 and -0.003 symbol, B at 45.9 LSB with gains
       1.00, 0.99, 0.85 and 0.90.  Antenna 0 of both falls to 0 over 5
       symbols from slot 722, 220 slots after A locks, stays off for 150
       symbols and comes back over 5
   * - pair_10
     - 0x006F, 3,008
     - both at 10.5 LSB on antennas 1 and 2, A's path delays -0.037 and
       -0.028 symbol
   * - one_10
     - 0x008F, 2,821
     - both at 10.0 LSB on antenna 3, A's path delay -0.050 symbol
   * - four_20
     - 0x00FF, 2,676
     - A at 20.3 LSB with gains 1.00, 0.79, 0.89 and 0.71 and path delays
       -0.025, 0.050, 0.008 and 0.047 symbol, B at 13.5 LSB on each
       antenna
   * - pair_12
     - 0x006F, 2,544
     - both at 11.6 LSB on antennas 1 and 2, A's path delays -0.059 and
       -0.065 symbol
   * - one_14
     - 0x002F, 2,582
     - both at 13.8 LSB on antenna 1
   * - four_14
     - 0x00FF, 2,726
     - A at 14 LSB with gains 1.00, 0.71, 0.85 and 0.78, B at 42 LSB
       with gains 1.00, 0.24, 1.00 and 1.00, so that B's antenna 1 lies at
       about a quarter of the strongest antenna's strength and its weak
       bit changes often (the model changes it in 410 symbols)
   * - pair_18
     - 0x005F, 2,629
     - both at 18 LSB on antennas 0 and 2
   * - pair_14
     - 0x003F, 2,638
     - both at 14 LSB on antennas 0 and 1

On the present design every scene passes: each carrier keeps lock from
its first lock to the end of the scene, every decision on the pins is the
transmitted symbol, and LOST_A and LOST_B read 0.  The model's first
locks, carrier A then B, are early_shadow 279 and 115, pair_10 430 and
390, one_10 795 and 811, four_20 473 and 92, pair_12 317 and 282, one_14
318 and 324, four_14 267 and 51, pair_18 74 and 301, and pair_14 267
and 185.  early_shadow's shadow therefore comes 443 slots after carrier
A's lock on the present design, where it came 220 slots after it on
run 43's; the 48-seed sweep in the known weaknesses puts the shadow 220
slots after lock on the present model.

On the RTL of commit c0a40f4 the run fails in every scene.  There the RTL
matches that commit's model in every symbol, and the table gives that
model's slots and the figures of tests/cases/check_model.py.  The bench
reports the same faults: the lost lock on sts_lock two slots after the
model's slot, the wrong decisions, the symbol sent twice and the turned
quarter in the data check, and nonzero LOST_A or LOST_B.

.. list-table::
   :header-rows: 1

   * - scene
     - carrier, lock gained, lost, back
     - outcome on commit c0a40f4
   * - early_shadow
     - A: 502, 743, 1,286
     - the protected replay sends 89 wrong decisions, LOST_A 0
   * - pair_10
     - A: 1,008, 1,718, 2,556.  B: 404, 1,256, 2,273
     - A's replay sends 806 wrong decisions, one symbol twice and the
       later decisions a quarter turn off, LOST_A 0.  B comes back beyond
       the lag limit, LOST_B 1,080
   * - one_10
     - A: 821, 1,385, 2,321.  B: 780, 1,864, 2,273
     - A's replay sends 992 wrong decisions, one symbol twice and the
       later decisions a quarter turn off, LOST_A 0.  B's replay sends
       every decision right
   * - four_20
     - A: 676, 1,157, 2,030
     - the replay sends 47 wrong decisions, LOST_A 0
   * - pair_12
     - A: 544, 1,333, 2,397
     - back beyond the lag limit, LOST_A 1,132
   * - one_14
     - A: 582, 1,229, 2,294
     - back beyond the lag limit, LOST_A 1,108
   * - four_14
     - A: 726, 1,385, 2,317
     - the replay sends 808 wrong decisions, one symbol twice and the
       later decisions a quarter turn off, LOST_A 0
   * - pair_18
     - B: 629, 1,196, 1,865
     - the replay sends 29 wrong decisions, LOST_B 0
   * - pair_14
     - A: 638, 1,263, 2,298
     - back beyond the lag limit, LOST_A 1,074

The other carrier of each scene keeps lock and sends every decision
right, apart from one_10's carrier B, which loses lock once.

The check that LOST_A and LOST_B read 0 after each scene fails on that
design in pair_10, pair_12, one_14 and pair_14 with the values above.

Design review cases
-------------------

Each case of the design review (R1 to R10, and C1 to C4 of the second
reading) and each bench case that the model check asks for (M1 to M10,
P1 and P2) is covered as follows.  An RTL assertion counts in every run,
since a failed assertion fails the run.

.. list-table::
   :header-rows: 1

   * - case
     - run or check that covers it
   * - R1, reads win over writes
     - test=workload and every run with both carriers, compared bit for bit
       with the model with asynchronous sample timing; the assertion on the
       pending write's wait in history_bank
   * - R2, rewind point and commit point
     - test=outage, carrier A, with outages seen after, at and before the
       commit point, and the port checked for gaps and repeats
   * - R3, zero or two strobes in a slot
     - test=offset, at +100 and -100 ppm
   * - R4, 14-cycle weight bound
     - the assertion in weight_adapt; test=workload, test=outage and
       test=offset give the carriers many relative offsets
   * - R5, restart of both FIFO sides
     - test=restart, with the FIFO empty, about half full and full
   * - R6, TAP reset during BIST
     - test=bist (jtag_trst_n 3 us and 61 us into a test of all five
       controllers, with capture running); the enable assertion in
       mbist_ctrl
   * - R7, BIST with no carrier enabled
     - test=bist, each bank controller alone and all five together from
       reset.  The run on the final netlist is the sign-off gate
       simulation, not this bench
   * - R8, lag limit at every rewind
     - test=outage: carrier B rewinds with a lag of 972 slots, and carrier
       A's last outage starts in a replay and ends beyond the limit
   * - R9, clock insertion delay
     - not covered by the testbench; the insertion-delay and skew script
   * - R10, SRAM input hold
     - not covered by the testbench; sign-off hold timing
   * - C1, an antenna whose loop slipped a symbol
     - test=shadow: after antenna 2's delay has grown by a symbol and come
       back, the symbols rest on antenna 2 alone with no skip allowed
   * - C2, the quarter of the decisions after a replay
     - test=replay, test=workload, test=outage and test=shadow, where a
       change of quarter fails the run, except after test=outage's outage
       beyond the lag limit
   * - C3, a blocked stretch replayed once
     - test=workload, test=replay (no repeated symbol, model compared)
   * - C4, no history from before a restart is read
     - test=restart, test=bist (each segment compared with the model run
       from the restart)
   * - M1, slow outage at several offsets from the commit point
     - test=outage, carrier A (fades of 58 and 70 slots)
   * - M2, M3, lag at the bound and beyond
     - test=outage, at a lag 28 slots inside the bound and 24 beyond it; a
       rewind at exactly the bound is not run
   * - M4, second outage after a protected replay
     - test=outage, where lock is lost again in the symbol after the
       protected stretch ends, on both carriers; compared with the model
   * - M5, a blocked stretch replayed once
     - test=workload and test=replay (16 and 40 slots); that
       replay_active rises only once is not checked
   * - M6
     - as R2
   * - M7, M8, M9, restart with jobs in flight
     - test=restart under full load, where jobs are always in the lanes.
       M9 in the scene of test=rewind_restart, which the same run plays
       after a core reset: the restart is written while carrier B sets up
       its replay, and no symbol of the abandoned replay may reach the port
   * - M10, rewind with results in flight
     - every rewind under full load (test=workload, test=replay,
       test=outage, test=shadow)
   * - P1, pending write wait
     - the assertion in history_bank
   * - P2, dispatch after write_slot moves
     - every run with both carriers, compared with the model; the cycle is
       not aimed at
   * - H1, a strobe between the symbols of the others
     - test=shadow, scenes fade and shadow_turns, with no excused stretch
       and lock kept
   * - H2, a fast shadow of the antenna with the most weight
     - test=shadow, scenes fast_shadow and shadow_turns (antenna 0 of
       carrier A first)
   * - H3, a clean carrier on one or two antennas at a low level
     - test=shadow, scenes weak_one and weak_pair, with no excused stretch
       and lock kept
   * - H4, a start on two antennas whose loops part
     - test=shadow, scene parting, with no excused stretch and lock kept

Running
-------

``make -f tb/bench.mk bench`` builds the bench with Verilator
(``--binary --timing``, the kit's cell and pad models with FUNCTIONAL
defined, and the SRAM models of tb/sram_models.sv) and runs every test,
in build/bench unless ``BENCH_DIR`` names another folder.  ``make -f
tb/bench.mk bench-one TEST=outage`` runs one.  The make file gives
test=bist_faults the same ``+sram_fault`` list as design.json.  A run
passes when its last line, apart from Verilator's own closing report, is
BENCH PASS and no line holds BENCH FAIL, %Error or %Fatal.  ``python3 tests/cases/gen_cases.py`` writes the
scenes again.

The sign-off check allows twelve runs, and design.json lists twelve, so
the scene of test=rewind_restart is played inside test=restart, after
its own scene and a core reset.  ``make -f tb/bench.mk bench-one
TEST=rewind_restart`` runs it alone.  For that scene the generator also
works out from the model how many symbols carrier B has committed when
its lock returns, and the bound on its later replay (the lag at the lock
return over the replay gain of 0.16).

``make -f tb/bench.mk model-check`` (tests/cases/check_model.py) runs the
scenes of test=shadow through the model alone and judges the model's
decisions against the transmitted data as the bench does, with no
stretch excused.  It also follows offset moves and quarter turns from the
first decision on, and fails on a wrong, extra or missing decision, a
lost symbol, or a loss of lock while the carrier sends.  Given
test=replay's scene, whose blocked stretch the bench excuses, it fails
with 30 wrong decisions on each carrier.

``make unit-mult`` runs a standalone testbench of complex_mult in Icarus
Verilog.  Both operand widths in use (16 x 12 and 16 x 13) are driven with
every combination of six edge values per operand and 4,000 random operand
sets, and each output is compared with the integer product two cycles
later.  It passes on the line COMPLEX_MULT PASS, and with
``UNIT_DEFINES=-DBAD_MODEL`` the model is given an error and the run fails.
CI runs it ahead of the function sign-off.

Results
-------

Every run passes on the RTL with LANES = 5 in the function sign-off of
commit 596d60f (``signoff run signoff/cdm_chip.toml --only
lock,design,bench,coverage,mutants -j 3``); the later commits change
test=held's four_14 scene, on which the bench passes too.  The symbol
counts are those compared bit for bit with the model over the whole
run, and the times are the simulated time and the wall-clock time of
each run in that check's logs.  The runs took 136 s together, against
the check's guidance of 40 s, about half of it test=held's nine scenes.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - symbols compared, A / B
     - simulated
     - wall clock
   * - test=workload
     - pass
     - 500 / 564
     - 470 us
     - 2.7 s
   * - test=partial
     - pass
     - 240 / 0
     - 312 us
     - 2.0 s
   * - test=resets
     - pass
     - 137 / 202
     - 721 us
     - 3.7 s
   * - test=outage
     - pass
     - 587 / 1,704
     - 2.0 ms
     - 8.2 s
   * - test=offset
     - pass
     - 712 / 648
     - 827 us
     - 3.8 s
   * - test=restart
     - pass
     - 449 / 926
     - 1.0 ms
     - 4.8 s
   * - test=spi (with the idle scene)
     - pass
     - 140 / 0
     - 793 us
     - 2.8 s
   * - test=bist
     - pass
     - 76 / 140
     - 1.0 ms
     - 4.3 s
   * - test=shadow
     - pass
     - 8,169 / 8,489
     - 6.0 ms
     - 30.7 s
   * - test=held
     - pass
     - 20,318 / 20,894
     - 15 ms
     - 70.7 s
   * - test=replay
     - pass
     - 490 / 554
     - 501 us
     - 2.4 s
   * - test=bist_faults
     - pass
     - 0 / 0
     - 197 us
     - 0.7 s

test=workload prints:

.. code-block:: text

   FIGURE workload_start_ns 205223
   FIGURE workload_end_ns 358823
   replay window: carrier A 60.40, carrier B 60.46 core cycles per symbol
   FIGURE slot_cycles 60.43

The window opens when the STATUS read that shows both carriers replaying
has ended, and closes when a read shows neither replaying (from 205,223
to 358,823 ns, slots 336 to 588 of the scene at 609.6 ns a slot).  It is
found by polling STATUS, one SPI frame at a time.  The measured
60.43 cycles per slot is close to the specification's 272 / 5 + 6 = 60.4
and within the goal of 70, which leaves a replay gain of
70.12 / 60.43 - 1 = 0.16 symbol per symbol time.

Coverage and mutants
--------------------

The function sign-off of ``make ci`` (``signoff run signoff/cdm_chip.toml
--only lock,design,bench,coverage,mutants``) in a trial of .ci/run on a
clean clone of commit a88c692, whose RTL is the present one, gives 98.8%
of the RTL's lines (1,960 of 1,983) and 96.9% of its branches (867 of
895), against 90% for each.  Most of what no run reaches
is saturation (the interpolator output, the timing and carrier loop
filters, the frequency integrator, the lost counters and the negation of
-32768), case defaults, and an abort in the first two cycles of a BIST
run.  The test-mode arm of reset_sync, the beamformer's lose action (see
the survivors below) and a checkpoint saved in a slot that ends in an
outage are not reached either.  Before test=outage's second loss on
carrier A the figures were 98.8% and 96.8%, and no run lost lock before
writing had started, since test=shadow's first scene now keeps lock.

In the run 28 sign-off the mutants check caught 27 of 30
mutants drawn over all modules (90%, against 85%, with two more proved
equivalent) and 19 of 20 in control logic (95%, against 70%).  Before
test=bist_faults the same draw left 26 of 30 and 17 of 20, because no run
made a memory fail.  Before the FIFO tests below were added, the same draw on the same RTL left 14 of 20
in control logic, and the mutants on the FIFO controller's func_hold, on
fetch_pending in symbol_out and on the comparison read of replay_ctrl
survived, because no run tested the FIFOs while the carriers used them.

Two runs now test the FIFO group while symbols flow:

* test=bist starts a FIFO test at slot 360 of its scene, with both
  carriers sending, and stops it by its run bit 3 us later.  The port must
  send no symbol from 600 ns after the start until the stop, and
  MBIST_STATUS must then show neither done nor fail.  The test overwrites
  the symbols that were waiting in the FIFO, so the next 41 symbols of each
  carrier are not compared with the model and their decisions are excused.
  The model comparison then goes on, so a symbol lost or sent twice while
  the port catches up shifts every later symbol against the model.
* test=replay polls STATUS until carrier A replays and then runs five FIFO
  tests 3 us apart, each stopped by the next 9-bit scan of MBIST_CONFIG,
  which holds the replay's comparison reads.  A test this short ends in
  the first March element and writes zeros to the lowest hundred FIFO
  words at most, so only some comparisons read overwritten words, the
  majority still finds the quarter, and the model comparison runs without
  a break.

Both tests fall inside their scenes, so neither run simulates longer.  In
the sign-off bench check after the change, test=bist took 4.1 s and
test=replay 4.2 s of wall clock, against 4.5 to 5.2 s and 3.0 to 3.8 s
before, and the eleven runs took 45.4 s (rtl_simulation_s), within the
earlier spread of load.  The serializer now also sees both carriers with
symbols waiting, and coverage reaches the choice between them.

.. list-table::
   :header-rows: 1

   * - draw
     - place and change
     - caught by
   * - control
     - mbist_ctrl.sv:262, func_hold of the FIFO controller stuck at 0
     - test=replay (model mismatch); test=bist also sees symbols sent
       during the test
   * - control
     - symbol_out.sv:189, fetch_pending inverted
     - test=bist, where carrier A's symbols after the test shift by one
       against the model
   * - control
     - replay_ctrl.sv:132, the comparison read condition inverted in the
       logic of compare_owner
     - test=replay, where carrier A's held comparison returns under the
       wrong owner and carrier A stops sending

test=bist_faults (see Memory faults) catches the three mutants that
needed a failing memory:

.. list-table::
   :header-rows: 1

   * - draw
     - place and change
     - caught by
   * - all
     - mbist_ctrl.sv:351, bit 1 of the logged failing bit of bank
       controller 0 stuck at 0
     - MBIST_LOG of controller 0 gives bit 44 for bit 46
   * - control
     - mbist_ctrl.sv:335, fail flag of memory 0 in bank controller 3 stuck
       at 0
     - MBIST_LOG of controller 3 gives memory 1 alone and its bit 2
   * - control
     - mbist_ctrl.sv:376, the status enable on a first failure of bank
       controller 0 stuck at 0
     - controller 0 never sets its fail flag

In the same run the mutants check caught 27 of 30 mutants over all
modules (90%, against 85%, with three more proved equivalent) and 18 of
20 in control logic (90%, against 70%), as on the RTL of commit c8592ff.
Its survivors are the four of runs 40 and 41 in the table below and
lose_here in the beamformer.

On the RTL of commit 596d60f, ``signoff run signoff/cdm_chip.toml --only
lock,design,bench,coverage,mutants -j 3`` passed every item: 26 of 30
mutants caught over all modules (87%, against 85%, with three more proved
equivalent) and 18 of 20 in control logic (90%, against 70%).  Its
survivors are five of the table below, at the lines of that commit
(replay_ctrl.sv:815, gardner_timing.sv:557, symbol_ram.sv:45,
beamformer.sv:307, mf_lane.sv:180), and one new one: bit 3 of carrier
B's strongest strength inverted in the weak comparison of weight_adapt.
test=held's scene four_14 now puts carrier B's antenna 1 at about a
quarter of the strongest, so that its weak bit changes often, and a
bench with that mutant in u_adapt_b alone fails the run on model
mismatches of carrier B (the first at symbol 108 of four_14, 10.4 ms);
the check itself has not been run again since.

The run 28 sign-off left four survivors.  On the RTL after run 28, with
the M9 rule in replay_ctrl, and with the present bench, ``signoff run
signoff/cdm_chip.toml --only bench,mutants -j 2`` caught 28 of 30 mutants over all modules (93.3%,
against 85%, with four more proved equivalent) and 19 of 20 in control
logic (95%, against 70%).  The mutants check took 1,310 s.  The check now
proves the first survivor equivalent and draws another in its place.  The
other three survive, and each is equivalent: no sequence of inputs makes
it differ at an output.

.. list-table::
   :header-rows: 1

   * - draw
     - place and change
     - outcome
   * - all
     - mf_sched.sv:60, restart_busy stuck at 0 in the rewind_ack term
     - proved equivalent by the check.  While restart_busy is high,
       replay_ctrl now clears rewind_valid and ends a sequence that waits
       for its rewind through rewind_dropped, whatever rewind_ack says,
       and mf_sched loads slot 16 into both pointers ahead of any rewind.
       A rewind that the mutant takes in the first cycle of a restart
       therefore leaves every register as the design does.  On the run 28
       RTL the held rewind was acknowledged when the restart ended, so
       the mutant changed register state there, which the start sequence
       after the restart hid from the pins (see Known weaknesses)
   * - all
     - replay_ctrl.sv:787, active stuck at 0 in carrier_busy of carrier B
       (the sign-offs of runs 40 and 41)
     - held to be equivalent, not proved.  active is set only at the end
       of a start sequence while the carrier is enabled, after the start
       has put the state to acquiring, and every disable clears it with
       the state, so active is high only where enabled_seen or a state
       other than off already holds carrier_busy high.  The check's proof
       would need that invariant and does not finish in its time
   * - all
     - gardner_timing.sv:522, emit_index[1] stuck at 0 in ctrl_load
     - equivalent.  emit_index and emitting are reset together and change
       only in one always block.  emit_index moves only in the emit_pick
       branch, which needs emitting, and returns to 0 on the edge that
       clears emitting.  emit_index is therefore 0 whenever emitting is
       low, and ctrl_load, which also needs !emitting, is the same with
       either form of the comparison.  The check's proof would need this
       invariant and does not finish in its time
   * - all
     - symbol_ram.sv:45, bist_ren stuck at 1 in read_issued
     - equivalent with the macro.  A_DOUT changes only on a read, and on
       every read read_issued is high in both forms, so read_data equals
       A_DOUT from the cycle after each read on.  The extra loads after
       BIST writes copy the value that read_data already holds.  The proof
       cuts the macro out and cannot see this
   * - control
     - beamformer.sv:307, lose_here of carrier A stuck at 0 (the function
       sign-off on the RTL with the symbol grid)
     - survives, and no better test is known.  The lose action needs a
       valid grid with no head within half a sample of it while nothing
       is stale.  Each loop moves at most 1/16 sample a symbol and the
       grid follows its members, so the members never all leave the
       window in one symbol.  Model runs of a clean carrier whose antenna
       pairs drift apart by 1.2 to 6 samples of path delay, over 60 and
       200 slots (not kept as scenes), dropped up to 455 heads and formed
       every symbol, but never took the lose action, and neither does any
       run of the bench.  Without the action a grid left with no member
       would never advance, so it stays
   * - control
     - mf_lane.sv:180, mac_last stuck at 0 in the next-state logic of
       mac_count in lane 3
     - equivalent.  Only mac_count's multiplexer is changed, and mac_busy
       still falls after the last tap.  In that cycle mac_count moves to
       34 in place of holding 33, and it holds while mac_busy is low.
       Every reader of mac_count is qualified by mac_busy (mac_last, the
       ready term, and the select registers behind the gate that mac_busy
       enables), and start, which raises mac_busy, loads mac_count with 0
       in both forms.  The two forms therefore differ only in a value
       that nothing reads

The second scene of test=restart adds a check for a stronger fault of
the same logic.  With the whole mac_last branch removed in lane 3 of a
copy of the RTL, so that mac_busy stays high after the last tap, the lane
counts on, retires a result that no job asked for once it has been idle
for 64 cycles, and is never ready again.  A capture restart leaves the
lanes idle for 16 slots, so the filter then runs on four lanes: real time
still holds (8 jobs in 68 cycles against 70.1), but a replay gains only
about 0.03 symbol per symbol time, and carrier B's replay on the new
capture does not end within its bound of 394 slots (it ends after 110
slots on the RTL).  None of the other runs has a replay after a restart.

Gate-level simulations
----------------------

Two short Icarus runs check a netlist of the chip: the synthesized
netlist, a netlist written from a placed database, or the final netlist
(``NETLIST``, build/pnr/final.v unless given).  They read the kit's cell,
pad and SRAM models, the SRAMs with FUNCTIONAL defined.

The kit's cell models have no delay in Icarus, so a flop behind a deeper
clock tree would take the value that its neighbour launched on the same
edge.  tb/gate_netlist.py therefore writes a copy of the cell models into
the run's folder in which the output buffer of every flip-flop and latch
has a delay of 0.1 ns, and every other cell keeps none.  The clock then
reaches every flop before any data moves, whatever the depth of the
clock tree.  Each run fails when a flop output moves with the clock edge
itself, which shows that the copy was not read.  Cells without a model
(the bond pads) become passive modules, and only if they touch nothing
but chip ports and unused nets.

.. code-block:: text

   make -f tb/gate.mk scan-shift NETLIST=build/pnr/final.v
   make -f tb/gate.mk reset-x NETLIST=build/synth/cdm_chip.v
   make -f tb/gate.mk gate-netlist ODB=build/pnr/7_cts.odb
   make -f tb/gate.mk scan-capture NETLIST=build/pnr/final.v REFERENCE=build/synth/cdm_chip.v
   make -f tb/gate.mk gate-bist NETLIST=build/pnr/final.v
   make -f tb/gate.mk gate-bist-faults NETLIST=build/pnr/final.v

The memory BIST runs and the scan capture on the final netlist are
described in the document Gate-level simulation of the final netlist.
The third command writes build/gate/7_cts.v from a database, without fill,
decap and I/O filler cells.  Each run keeps its logs in
build/gate/<netlist>/scan_shift or reset_x.

In the scan capture, the flops on no chain start from reset in both
simulations, as a user would find them.  The reference asserts core_rst_n
and jtag_trst_n after time zero, because the power flow's flop model
takes its reset only on an edge, and then runs in shift mode with every
chain flop and smp_data unknown.  A flop on no chain that holds 0 or 1
after that has the same level after any load, and the netlist's bench
fails if it does not.  The others, the first stages of the synchronizers
from the sample clock's domain, hold shifted data after the load and stay
unknown in the reference.  An unknown expected value is accepted only on
a scan flop that they reach in the capture cycle, through any logic, and
such a flop is reported as masked.  An unknown that would reach a clock
fails the run.  On run 34's final netlist 11 flops are masked and the
other 14,155 are compared.

Scan shift
~~~~~~~~~~

tb/gate_netlist.py finds each chain in the netlist.  It starts at the core
side of the smp_data pad and follows buffers, inverters, lockup latches and
the SCD pins of the scan flops to the A1 input of the scan-out multiplexer
in front of the sym_data pad of the same number.  A chain that branches,
loops or ends at another pad fails the trace, and so does a scan flop on
no chain.  The clock of every element is followed back to the core_clk
pad with test_mode high, through the clock gates and the clock
multiplexers, which gives the edge on which it moves.  The delay of a chain
in core_clk cycles follows from these edges.  A rising-edge flop adds one
cycle and a lockup latch adds none.  The falling-edge capture flops of the
sample port head every chain and take their bit half a cycle early, so a
chain's delay is one cycle less than its flop count.

tb/scan_shift_tb.sv holds test_mode and test_scan_en high and runs core_clk
at 40 ns.  core_rst_n and jtag_trst_n are low for the first four cycles.
Each chain then gets its own 31-bit pseudo-random sequence on smp_data,
driven 5 ns after every rising edge, and sym_data is strobed 35 ns after
it, for the longest chain's delay plus 128 cycles.  A chain passes when
every bit strobed from its delay onwards equals the bit driven that many
cycles earlier, so at least 128 bits pass through every flop.  An X
counts as a difference.  A failing chain is reported with the delay that its last
128 bits show, if any.  The run ends in SCAN SHIFT PASS only when all
eight chains pass, and the target fails on any other ending.

Reset with unknown state
~~~~~~~~~~~~~~~~~~~~~~~~

tb/reset_x_tb.sv runs four-state from power-up with no flop initialised.
core_clk runs at 8.695 ns, smp_clk at 38.10 ns and jtag_tck at 50 ns, from
unrelated phases.  test_mode and test_scan_en are low, spi_cs_n and
jtag_tms are high, and the other inputs are low.  core_rst_n and
jtag_trst_n go low at 100 ns, core_rst_n rises at 600 ns and jtag_trst_n
at 637 ns, and the run goes on for 4 us.  Every judged output is sampled
each nanosecond from the rise of core_rst_n to the end, and one X or Z
sample fails the run.  sym_clk must also toggle in that time.  The run
ends in RESET X PASS or RESET X FAIL.

.. list-table::
   :header-rows: 1

   * - output
     - judged because
   * - agc_rf[3:0], agc_if[3:0]
     - they set the tuner's gains
   * - sym_clk
     - forwarded clock of the symbol port
   * - sym_valid, sym_carrier
     - they qualify sym_data
   * - sts_lock[1:0], sts_irq
     - status and interrupt seen by the host
   * - spi_miso
     - must be low while spi_cs_n is high
   * - jtag_tdo
     - driven low outside Shift-IR and Shift-DR
   * - test_bist_fail
     - the BIST result pin

sym_data is data qualified by sym_valid, so its state is printed but not
judged.

Gate-level results
~~~~~~~~~~~~~~~~~~

Every chain has 1712 or 1713 flops and one lockup latch, between the
sample clock's domain and the core clock's, which matches the chain
report of flow/scan_stitch.tcl.  The times are wall-clock times of the
make targets, from the trace to the verdict, with two runs sharing the
machine.

.. list-table::
   :header-rows: 1

   * - netlist
     - run
     - result
     - time
   * - synthesized (build/synth/cdm_chip.v)
     - reset-x
     - pass
     - 25 s
   * - placed (6_place.odb)
     - reset-x
     - pass
     - 36 s
   * - placed (6_place.odb)
     - scan-shift
     - pass, 1840 cycles, delays 1711 and 1712
     - 212 s
   * - clock tree (7_cts.odb)
     - reset-x
     - pass
     - 30 s
   * - clock tree (7_cts.odb)
     - scan-shift
     - pass, 1840 cycles, delays 1711 and 1712
     - 240 s and 265 s in two runs
   * - final, run 28 (build/pnr28/final.v)
     - scan-shift
     - pass, 1898 cycles, delays 1768 and 1770
     - 164 s
   * - final, run 28
     - scan-capture
     - pass, 14,139 flops compared at sym_data and 8 inside, 17 not compared
     - 313 s
   * - final, run 28
     - gate-bist (test=bist)
     - pass
     - 1,377 s
   * - final, run 28
     - gate-bist-faults (test=bist_faults)
     - pass
     - 277 s

Run 28's final netlist was simulated as in the last four rows.

Each check was seen to fail on a damaged input:

.. list-table::
   :header-rows: 1

   * - damage
     - outcome
   * - scan flop u_core.u_beam.age[43] given the SCD net of a flop on
       another chain (placed netlist)
     - the trace fails: chain 4 reaches two scan inputs
   * - the same flop's SCE tied low (placed netlist)
     - chain 7 fails with 48 of 128 bits different and no delay matching
   * - the expected delay of chain 2 raised by one cycle
     - chain 2 fails, and its output shows a delay of 1711
   * - RESET_B of the sts_irq flop tied high (synthesized netlist)
     - sts_irq is unknown at the release of core_rst_n
   * - the kit's cell models read without the copy's delay
     - sym_clk moves with the core_clk edge 230 times

Power shares
------------

The idle and partial-load limits are checked on the final netlist with
``make -f flow/power.mk power-shares``.  Each workload is a run of this
testbench on the netlist (Verilator, the kit's cell, pad and SRAM models
with FUNCTIONAL defined), which dumps the activity of every cell pin over a
window of the run.  OpenROAD then reads the final database at the typical
corner (1.20 V, 25 C) with the func constraints and the parasitics that
OpenRCX extracts with the platform's rules, annotates the activity and
reports the power.  A share is the power of the standard cells and SRAMs
in a workload divided by the same sum at full load.  The pad ring is left
out of both the workload and the full-load reference, and its power is
reported apart.

.. list-table::
   :header-rows: 1

   * - workload
     - run
     - window
     - sts_lock in the window
     - limit
   * - full load
     - test=workload
     - workload_start_ns to workload_end_ns of the run on the RTL
     - 11
     - reference
   * - idle
     - test=idle (CTRL = 0x0110)
     - slots 20 to 100 of the scene
     - 00
     - 15% of full load
   * - partial load
     - test=partial (CTRL = 0x013D)
     - slots 200 to 400, after carrier A has locked
     - 01
     - 45% of full load

The same runs are first made on the RTL.  At both ends of each window the
slot, sts_lock, the symbol counts of both carriers and the bench's error
count must be the same on the netlist as on the RTL, and the error count
must be zero, so that activity is only taken from a netlist that runs the
workload.  The runs on the netlist stop at the end of their window, which
leaves the bench's closing checks to the gate-level sign-off run.  At least
95% of the pins must be annotated, every clock pin of a register, clock
gate and SRAM among them.

Verilator needs three changes to copies of the kit's models, which the
make file writes under build/power.  The flops take their reset through a
delayed pin that only ``$recrem`` drives, and Verilator ignores it, so the
specify blocks are dropped and each delayed pin is tied to its pin.  The
flop UDP is replaced by an always block with a nonblocking assignment.
Flop and SRAM outputs change 10 ps after the clock edge, because the order
in which Verilator evaluates clock nets of different depth within one time
step otherwise decides whether a capturing register sees old or new data.
Before that change, test=partial on the netlist after clock tree synthesis
wrote bank 0 differently from the RTL and never locked, which the state
comparison reported.

On a database without routing, ``PARASITICS=estimate`` uses the
placement's wire estimate, and the last line reads POWER SHARES ESTIMATE
PASS in place of POWER SHARES PASS.  The figures below are such estimates,
in mW, on the placed database and on the database after clock tree
synthesis.  Neither is the final netlist, and the SRAM figures rest on the
kit's typical Liberty model.

.. list-table::
   :header-rows: 1

   * - database
     - workload
     - cells
     - SRAMs
     - cells and SRAMs
     - pads
     - share
   * - placed
     - full load
     - 34.75
     - 2.77
     - 37.51
     - 12.54
     -
   * - placed
     - idle
     - 2.25
     - 0.09
     - 2.34
     - 16.92
     - 6.2%
   * - placed
     - partial load
     - 11.34
     - 0.58
     - 11.92
     - 12.49
     - 31.8%
   * - clock tree
     - full load
     - 75.71
     - 2.77
     - 78.48
     - 12.27
     -
   * - clock tree
     - idle
     - 8.91
     - 0.09
     - 9.00
     - 16.65
     - 11.5%
   * - clock tree
     - partial load
     - 39.69
     - 0.58
     - 40.26
     - 12.22
     - 51.3%

The clock tree's 6,335 buffers take 38.3 mW at full load and 25.7 mW at
partial load.  Below the root gates of the timing, beamformer and replay
units, which serve both carriers, the tree takes the same power at partial
load as at full load.  On that tree the partial load misses its limit of
45%.  The RTL now gives the per-stream registers of the timing and
beamformer units root gates of their own (the specification's clock
gating section), and the clock distribution is built by script (the
specification's clock distribution section).  On both, run 30's final
netlist reads 48.0% at partial load and 11.2% idle (make power-shares,
runs/r30_stream_gates.rst): the per-stream gates cut u_timing's clock from
16.22 mW at full load to 4.95 mW at partial load, and the new distribution
adds about 16 mW of clock at full load.

Run 30's power shares also gave the matched-filter lanes 2 to 4, which
hold no job at partial load, 3.4 mW of clock there (1.16, 1.10 and
1.15 mW), since each lane's root gate opened whenever the filter ran.
Each lane's root gate now opens only while its lane is busy or takes a
job (commit 80c6297, the specification's clock gating section).  On that
RTL ``make bench`` passes 12 of 12 runs, and ``signoff run
signoff/cdm_chip.toml --only lock,design,bench,coverage,mutants`` passes
each of its checks: bench 17 of 17, coverage 3 of 3, and mutants 93.3%
over all modules and 95% in control logic, with the same three
survivors as above.  The power shares of the lane gates are measured on
the final netlist of the design of record (runs/index.rst).

What is not checked
-------------------

* The top-level testbench runs with test_mode and test_scan_en low.  Scan
  shift and one capture cycle with test_scan_en low are simulated on the
  netlist only, with a single pattern and no ATPG (see Gate-level
  simulation of the final netlist).
* The equivalence of the synthesized netlist with the RTL is not a full
  proof.  The sign-off's rtl check leaves 275 of its 45,315 compare
  points unproved (run 35), all of them bits of the filter lanes'
  products, such as u_core.g_lane[0].u_lane.product_i[10].  They rest on
  the check's 64 random runs of 20,000 cycles, which found no
  difference.  Beside them stand every bench run on the synthesized and
  the final netlist (the gatesim check) and the final netlist's proof
  against the synthesized netlist, which covers all 14,269 registers.
* The 0 ns end of the sample port's input window (see Stimulus).
* The AGC loops are open: the bench has no tuner, so with the AGC enabled
  agc_rf and agc_if are only seen to toggle, and their direction and
  level are not checked.
* The sample FIFO fill at a restart is set by holding the core clock, and
  the FIFO's read side drains a few words before the restart takes
  effect, so "half full" and "full" are approximate.
* The capture restart in test=resets keeps smp_sync running, so the first
  sample after it is not known in advance.  That run compares with the
  model only up to the restart and checks the symbols after it against
  the transmitted data.
* Symbols after core_rst_n in test=resets are checked against the
  transmitted data only, since the carriers start at an unknown write_slot.
* The model is given the writer's slot at each lock return as live
  processing two slots behind the writer.  During a replay's catch-up the
  writer is further ahead, which changes no outcome of the lag test in
  these scenes (the margins are 28 and 24 slots at the two rewinds near
  the limit).
* A rewind at exactly the lag bound, and one a slot beyond it, are not
  run.  test=outage rewinds 28 slots inside the bound and gives up 24
  slots beyond it.
* Each bank controller runs alone for 25 us only, long enough to read
  every word of its banks in the first March element; the FIFO
  controller alone and all five together run to the end.
* A TAP reset by five cycles with jtag_tms high is not run.  jtag_trst_n
  and a falling run bit are.
* The SRAM models have stuck-at cells only.  Coupling, transition and
  address faults are not modelled, and every fault is found in
  background 0, so no failure is logged in elements 3 to 6 or in a later
  background.
* test=bist_faults stops the bank controllers once the FIFO controller is
  done, so done together with fail is seen for the FIFO controller only.
  test=bist sees done from every controller without a fault.
* When test_bist_fail rises is not checked to the cycle, only that it is
  low 500 ns after a start and high 25 us later.
* The model's samples end with the scene.  Symbols formed from the tail
  (see Checks) are checked against the transmitted data and counted in
  SENT, but not compared with the model.
* The alternation of the two carriers on the port, when both have symbols
  waiting, is reached in test=bist's FIFO test but checked only through
  the model comparison that follows it.
* Carrier A takes 100 to 150 slots to lock after a start or a capture
  restart, against about 40 for carrier B, and in test=restart the
  excused stretches of the three restarts join.  Carrier A's decisions in
  that run are checked against the transmitted data before slot 210 and
  after it is found again near transmitted symbol 926, and only the model
  comparison covers the rest.
* STATUS is read only where a run says so.  In particular, that
  replay_active rises once for one blocked stretch is not checked.  The
  lock of test=shadow's scenes is checked on sts_lock, not in STATUS.

* The symbols that a carrier sends after it is switched in a scene's
  tail are not compared with the model or the transmitted data.  Only
  their absence before the new start can commit one, the lock and their
  arrival are checked.
* A disable during an outage is not run, so only the lock and replay
  active bits are seen to clear at a disable, not the outage bit.
* The bench runs at the chip's LANES = 5 only.  The disable with a
  symbol in flight is made at one phase, with all four antennas enabled.
* The antenna set is changed in one sequence (antenna 0 off, then every
  antenna off, then all four on).  Each other antenna alone, and a longer
  stretch with no antenna, are not run.

Known weaknesses
----------------

* The leak spreads the weight over the antennas within a few hundred
  symbols of lock, not at once, and a fast, full shadow of the antenna
  that holds the most weight soon after lock takes most of the
  combiner's output with it.  The lower level floor of a shadowed carrier
  holds lock through such a fall when the other antennas are members of
  its symbols.  A model sweep of 48 seeds of one input (carrier A at
  30 LSB with gains 1.00, 0.75, 0.79 and 0.81 and delays -0.052, 0.055,
  -0.018 and -0.003 symbol, carrier B at 45.9 LSB with gains 1.00, 0.99,
  0.85 and 0.90, clean, antenna 0 of both carriers off within 5 symbols
  for 150, 220 slots after both locked; seeds of symbol data, noise,
  phases, sample timing and carrier B's delays; not kept as scenes) lost
  lock once, on carrier A of seed 25, 16 slots after antenna 0 began to
  fall, with no wrong decision and no symbol lost before the run ended
  400 slots after antenna 0 returned without lock found again.  The
  strengths of that carrier's antennas 2 and 3 read 0 from lock on, so
  its symbols were formed from antennas 0 and 1 alone, and antenna 1's
  strength fell with antenna 0's.  Without the lower floor the same
  sweep lost lock in 7 runs as antenna 0 fell, 6 of them replayed with
  every decision right.  A floor of 2048 in place of 3072 held seed 25
  in lock on noise alone, with 93 wrong decisions, since the metric of a
  blocked carrier then lies at the outage threshold.  The bench sees the
  per-antenna outage test only in the blocked stretches of test=outage,
  workload, replay and rewind_restart.
* With the leak running, the combiner output of a strong carrier settles
  short of the decision by about ``2^18 / sum |z(a)|^2`` of its
  amplitude, so the soft symbols' amplitude depends on the signal power
  down to a level of about 5632 (``|yI| + |yQ|`` of 352), where the leak
  stops.  The weights saturate below about 10 LSB on one antenna: in a
  model sweep of run 43's design with one antenna at 8 to 40 LSB and
  antenna pairs at 8 to 30 LSB (1,500 slots each, not kept), neither
  carrier locked at 8 LSB on one antenna, as on release 1.1.  Carriers
  that locked from 10 LSB on one antenna there could still lose lock
  later with the signal present, as test=held shows on that design; the
  present design's sweep is given in the next item.
* The timing loop's boost holds its gain within a factor of two of its
  value at 25 LSB per antenna only down to about 6.4 LSB.  Below that the
  gain falls with the square of the level again, and a stream on noise
  alone runs at the largest boost, 16 times the gain that TIMING_GAIN
  sets.  In a model sweep of clean carriers (noise 0.5 LSB rms) with
  carrier A at 10 to 20 LSB in steps of 1 LSB and carrier B at 0.7 to 1.3
  times that, on one antenna, on a pair and on four antennas with gains
  0.7 to 1.0, eight seeds of delays, phases and data each, 3,600 slots
  (528 carrier runs, not kept as scenes), every carrier locked, carrier A
  within about 920 slots, and none lost lock, sent a wrong decision or counted
  a symbol lost.  The one carrier that locked after slot 1,600 was
  carrier B at 7.9 LSB on one antenna.  The same sweep on the model
  without the boost lost lock in 111 of the 528 runs, with wrong
  decisions in 88.
* A loss of lock is replayed only when some antenna's strength falls
  below an eighth of its value at the restore point during the outage.
  In the model, the blocked stretches of test=outage, workload, replay
  and rewind_restart took the lowest antenna to 0.02 to 0.06 of its value
  (test=workload, noise level 30, is the highest), the fast shadows of
  antenna 0 in a 48-seed model sweep (220 slots after lock) to 0.005 or less, and clean carriers that lost lock
  with the signal present (one antenna at 10 LSB, two at 10.5 and
  11.6 LSB; timing loops off the symbol peak; not kept as scenes) to
  0.33 to 0.35 at the least.  A stretch blocked so briefly, or so
  noisy, that every antenna stays above an eighth is counted as lost
  instead of replayed, and a carrier whose strobes fall below an eighth
  with the signal present would be replayed.  Only falls are seen: a
  loss of lock as a shadowed antenna returns is counted as lost, which
  that sweep did not show.  A loss in the symbol that follows a
  protected replay is replayed as part of the same outage, whatever the
  signal, so a carrier whose replay ends with the signal present but off
  the peak can still commit wrong decisions there without counting them.
  No kept scene loses lock with the signal present, so the rule that
  counts such a loss as lost is seen in the model only.
* A loss with the signal present counts the symbols that were formed
  from the commit point to the return of lock.  A timing loop that
  slipped a whole symbol in that stretch makes LOST differ by one from
  the transmitted symbols missing at the port (the model of a clean
  carrier at 10 LSB on antenna 3 counted 1,016 for 1,015 missing), and
  writing starts again with no quarter comparison, as after an outage
  beyond the lag limit.
* A replay sends the symbols of a fully blocked stretch as decisions on
  noise, and the stretch is not counted as lost.  The runs excuse these
  decisions in the data check (carrier B in test=outage has about 600
  inside its excused stretch), and only the model comparison covers them.
* After an outage beyond the lag limit, writing starts again with no
  quarter comparison, so the decisions may come back in any quarter.
  test=outage allows this for carrier A's last outage.
* A fully blocked stretch inside a protected replay can end with the
  decisions in another quarter, since the held loop only extrapolates its
  frequency.
* The scene of test=rewind_restart sees the replay setup only through
  sts_lock[1], so the bench cannot show at the pins that the restart comes
  before the rewind.  A probe of rewind_valid in a copy of the bench put
  the write 8 core cycles after the lock-gained event, and the rewind of
  the replay on the new capture 33 cycles after its own lock-gained event,
  which leaves about 25 cycles to spare.  A change that shortened the
  setup below about 10 cycles would turn the scene into a restart during
  a replay, and the run would not fail.
* The disable with a symbol of carrier B in flight (test=offset) is
  aimed from the pins on the latency that a probe in a copy of the bench
  measured (see Carrier and antenna switching).  A change of the
  pipeline's latency can move the window in which a symbol is in flight
  away from the write, and the run would then make an ordinary disable
  and pass without reaching the hazard.
* The run 28 RTL, which holds a rewind across a restart and has it
  acknowledged when the restart ends, also passes that scene.  The start
  sequence that follows the restart rewinds the pointer to
  write_slot + 16 before the writer reaches the stale slot, so the
  M9 hazard has no outcome at the pins there either.  The scene checks
  the outcome that the interface description states, not the handshake.
* The twelve runs take 69 s together as sign-off measures them
  (rtl_simulation_s, the function sign-off on commit c8592ff), against
  the check's guidance of 40 s; test=shadow's seven scenes take 33.6 s of
  it.  Before test=shadow held its scenes of one antenna's shadow, the
  eleven runs before test=bist_faults took 35.8 to 45.8 s, depending on
  the load of the machine.  Over 40 s, sign-off notes that gate
  simulation and mutants become slow.  With the kit's Verilog cell models (``make -f
  tb/bench.mk bench``) they take 60 to 68 s.  Most of the time goes to
  evaluating the gated clocks, and test=outage alone takes about a
  fifth of it.  The carrier and antenna switching in the tails of test=resets,
  test=offset and test=bist adds 169, 148 and 127 us of simulated time,
  most of it the carriers' acquisition after a start, and test=replay
  ends 15 us earlier.  That is 431 us, or 5.4%, on the twelve runs'
  7.91 ms.  On the same RTL, ``make -f tb/bench.mk bench`` took 115.8 s
  without the switching and 110.8 s with it on a shared machine, so the
  load decided more than the added slots, and rtl_simulation_s can be
  expected about 5% higher than before.
* test=held takes 134 s (15 ms simulated) with the kit's cell models,
  more than the other eleven runs together (117 s), because its nine
  scenes hold 24,126 slots.  ``make -f tb/bench.mk bench`` took 251 s for
  all twelve runs at commit e678735 on a shared machine, against the
  sign-off command's guidance of 40 s.  The scenes are sized from the
  locks of run 43's design, so that they fail there, and could be
  shortened by about 600 slots each for the present design only.
