cdm_chip interface
==================

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - edge
     - function
   * - core_clk
     - in
     - south, southwest corner
     - core clock, 115 MHz
   * - core_rst_n
     - in
     - south, southwest corner
     - chip reset, low active, asynchronous assertion
   * - smp_clk
     - in
     - west
     - forwarded sample clock, 26.24 MHz
   * - smp_sync
     - in
     - west
     - high with the sample of stream 0, captured on the rising edge
   * - smp_data[7:0]
     - in
     - west
     - I on the rising edge, Q on the falling edge; scan inputs in shift mode
   * - agc_rf[3:0], agc_if[3:0]
     - out
     - west
     - RF and IF gain controls of each antenna, pulse density modulated
   * - sym_clk
     - out
     - east
     - core_clk / 4
   * - sym_data[7:0]
     - out
     - east
     - soft symbol, I then Q; scan outputs in shift mode
   * - sym_valid
     - out
     - east
     - high during the I and Q beats of a symbol, and sym_data and
       sym_carrier are low while it is low
   * - sym_carrier
     - out
     - east
     - carrier of the symbol, 0 for A
   * - sts_lock[1:0]
     - out
     - east
     - lock of carriers A and B
   * - sts_irq
     - out
     - east
     - interrupt, high active
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - north
     - SPI slave, mode 0, up to 10 MHz
   * - spi_miso
     - out
     - north
     - SPI read data, low while spi_cs_n is high
   * - jtag_tck, jtag_tms, jtag_tdi, jtag_trst_n
     - in
     - north
     - TAP
   * - jtag_tdo
     - out
     - north
     - TAP
   * - test_mode, test_scan_en
     - in
     - north
     - low in operation
   * - test_bist_fail
     - out
     - north
     - OR of the latched BIST fail flags

Outputs on the symbol clock
---------------------------

sym_clk is core_clk divided by 4 with a 50% duty cycle.  sym_data,
sym_valid, sym_carrier, agc_rf, agc_if, sts_lock and sts_irq change only
on the core edge one core cycle (8.70 ns) after the core edge that raises
sym_clk, and hold for one sym_clk period.  The board samples them on the
rising edge of sym_clk.  A symbol takes three periods, I and Q with
sym_valid high and then one with sym_valid low.  When both carriers have
committed symbols waiting, the one not sent last goes first, A after
reset.  agc_rf[a] and agc_if[a] are pulse density modulated, one bit per
sym_clk period, and the fraction of ones is the antenna's gain word
divided by 256.  A higher density asks for more gain.
With the AGC disabled every gain output has a density of one half.

SPI port
--------

A frame is 24 bits, most significant bit first, while spi_cs_n is low: a
read flag (1 for a read), a 7-bit address and 16 data bits.  The port uses
SPI mode 0.  spi_mosi is sampled on the rising edge of spi_sclk, and
spi_miso changes after the falling edge.  For a read, the register is
sampled in the core cycle after the eighth rising edge is seen, and its
bit 15 is driven after the eighth falling edge, so the master reads data
bits 15 to 0 on rising edges 9 to 24.  A write takes effect when the 24th
bit is received.  A frame cut short by spi_cs_n going high has no effect,
and bits after the 24th are ignored until spi_cs_n goes high.  spi_miso
is low outside the data phase of a read.

The pins are oversampled by the core clock, so the timing below is given
at the pins for core_clk at 115 MHz.

.. list-table::
   :header-rows: 1

   * - parameter
     - min
     - max
   * - spi_sclk frequency
     -
     - 10 MHz
   * - spi_sclk high time, low time
     - 45 ns
     -
   * - spi_cs_n low to first rising edge of spi_sclk
     - 30 ns
     -
   * - last rising edge of spi_sclk to spi_cs_n high
     - 30 ns
     -
   * - spi_cs_n high between frames
     - 30 ns
     -
   * - spi_mosi setup to the rising edge of spi_sclk
     - 10 ns
     -
   * - spi_mosi hold after the rising edge of spi_sclk
     - 15 ns
     -
   * - falling edge of spi_sclk to spi_miso valid
     -
     - 40 ns
   * - spi_cs_n high to spi_miso low
     -
     - 40 ns
   * - core_rst_n high to spi_cs_n low for the first frame
     - 50 ns
     -

The port accepts no frame while core_rst_n is low, and a frame in
progress when core_rst_n falls is lost without effect.

SPI registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CHIP_ID
     - read
     - 0xCD01
     -
   * - 0x01
     - CTRL
     - read, write
     - 0x0000
     - [0] carrier A enable, [1] carrier B enable, [2] adaptation enable,
       [3] replay enable, [7:4] antenna enable, [8] AGC enable
   * - 0x02
     - CAPTURE
     - read, write
     - 0x0000
     - [0] restart: writing 1 starts a capture restart, reads 1 until it ends
   * - 0x03
     - STATUS
     - read
     - 0x0000
     - [1:0] lock, [3:2] outage, [5:4] replay active, [6] capture running
   * - 0x04
     - IRQ_STATUS
     - read, write 1 to clear
     - 0x0000
     - [1:0] lock gained, [3:2] lock lost, [5:4] symbols lost,
       [6] symbol FIFO overflow, [7] sample FIFO overflow
   * - 0x05
     - IRQ_ENABLE
     - read, write
     - 0x0000
     - bits as IRQ_STATUS
   * - 0x06
     - ADAPT_MU
     - read, write
     - 0x0006
     - [3:0] LMS step as a right shift, which also sets the weight leak
   * - 0x07
     - CARRIER_GAIN
     - read, write
     - 0x0064
     - [3:0] proportional shift, [7:4] integral shift
   * - 0x08
     - TIMING_GAIN
     - read, write
     - 0x0085
     - [3:0] proportional shift, [7:4] integral shift, each lowered by up
       to 4 for a weak stream (the specification's Strobes and the timing
       loop)
   * - 0x09
     - LOCK_LEVEL
     - read, write
     - 0x2010
     - [7:0] lock threshold, [15:8] outage threshold, which must not be
       below the lock threshold
   * - 0x0A
     - AGC_LEVEL
     - read, write
     - 0x0040
     - [7:0] target mean magnitude
   * - 0x0B
     - AGC_GAIN
     - read, write
     - 0x0035
     - [3:0] IF loop shift, [7:4] RF loop shift
   * - 0x0C
     - LOST_A
     - read, write clears
     - 0x0000
     - symbols of carrier A counted as lost
   * - 0x0D
     - LOST_B
     - read, write clears
     - 0x0000
     - symbols of carrier B counted as lost
   * - 0x0E
     - SENT_A
     - read
     - 0x0000
     - symbols of carrier A sent, modulo 2^16
   * - 0x0F
     - SENT_B
     - read
     - 0x0000
     - symbols of carrier B sent, modulo 2^16

An address that is not listed reads 0 and ignores writes.  Bits outside
the listed fields read 0 and ignore writes.  Writes to a read-only
register are ignored.  A write to LOST_A or LOST_B clears the counter,
whatever its data, on the core edge after the write takes effect.
sts_irq is high while any IRQ_STATUS bit is set together with its
IRQ_ENABLE bit.  An IRQ_STATUS bit is set by its event whatever
IRQ_ENABLE holds.  The magnitude that AGC_LEVEL sets is
``max(|I|, |Q|) + min(|I|, |Q|) / 2``, averaged over an antenna's
samples.

Capture restart
~~~~~~~~~~~~~~~

A write of 1 to CAPTURE[0] restarts the capture.  CAPTURE[0] reads 1 from
one core cycle after the write takes effect until the restart ends, which
takes under 450 ns while smp_clk runs.  During the restart no sample is
taken and the history is emptied.  A capture restart leaves the AGC gains
as they are.  Capture starts again with the next sample taken with
smp_sync high, and every enabled carrier then starts again on the new
capture.  It acquires, and its lock-gained bit in
IRQ_STATUS is set when it locks.

For each enabled carrier the host sees the following.

.. list-table::
   :header-rows: 1

   * - item
     - outcome
   * - STATUS lock, outage and replay active bits
     - read 0 from two core cycles after the write takes effect until the
       carrier locks on the new capture, without a lock-lost event
   * - symbols committed before the restart and not yet sent
     - sent on sym_* in order, and counted in SENT_A or SENT_B
   * - tentative symbols (formed but not yet committed)
     - never sent, and not counted in LOST_A or LOST_B
   * - next symbol of the carrier on sym_* after those
     - the first committed symbol of the new capture
   * - LOST_A, LOST_B
     - unchanged by the restart

A restart can meet a replay.  When lock returns after an outage with
replay enabled, the carrier sets up its replay: it drains its pipeline,
restores its timing checkpoint and then rewinds its processing pointer,
and only then forms the first replayed symbol.  The setup starts with the
lock-gained event that ends the outage, when STATUS shows the carrier
locked and replay active, and ends with the rewind.  A restart written during this setup wins and
the replay is abandoned, so the host sees exactly the outcome in the table
above, with these particulars:

* the rewind is never made, and no symbol re-formed by the abandoned
  replay reaches sym_*;
* the symbols that the outage withdrew are neither sent nor counted in
  LOST_A or LOST_B, like any tentative symbol at a restart;
* the replay active bit reads 0 from two core cycles after the write
  takes effect, and rises again only at a replay on the new capture;
* the carrier starts on the new capture as after a restart that meets no
  replay, and its lock-gained bit is set again when it locks.

A restart written while a replay runs ends the replay in the same way.
Symbols that the replay committed before the write are sent, and the rest
are dropped as tentative symbols.  The other carrier sees the restart
alone.

Requests that meet
~~~~~~~~~~~~~~~~~~

A register write takes effect on one core edge.  Where a hardware update
falls on the same edge, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - register
     - requests on one edge
     - outcome
   * - IRQ_STATUS
     - an event and a write of 1 to its bit
     - the bit is set
   * - IRQ_STATUS
     - events on several bits
     - every bit is set
   * - IRQ_STATUS, IRQ_ENABLE
     - an event and a write to IRQ_ENABLE
     - sts_irq follows the new status and the new enable on that edge
   * - LOST_A, LOST_B
     - a clearing write, and an increment by n on the core edge after the
       write takes effect
     - the counter reads n
   * - LOST_A, LOST_B
     - a clearing write, and an increment on the edge on which the write
       takes effect
     - the increment is cleared with the count
   * - CAPTURE
     - a write of 1 while a restart is in progress
     - the write is ignored and the restart in progress goes on
   * - CAPTURE
     - a write of 1 while a carrier sets up or runs a replay
     - the restart wins, and the replay is abandoned without its rewind
       (see Capture restart)
   * - STATUS, SENT_A, SENT_B, LOST_A, LOST_B, CAPTURE
     - a read and a change of the value
     - the read returns the value in the core cycle after the eighth rising edge of spi_sclk
   * - CTRL and the gain and level registers
     - a write and the data path using the field
     - the new value applies from the core cycle after the write
   * - CTRL[7:4]
     - a write that changes the antenna set while a carrier is enabled
     - the carrier starts again on the new set, as at the end of a capture
       restart.  Its lock bit falls without a lock-lost event, its timing
       loops, queued strobes and weights start again, and committed
       symbols not yet sent are still sent

Test access port
----------------

The TAP follows IEEE 1149.1 with jtag_tck up to 20 MHz, a 4-bit
instruction register that captures 0001, and no boundary-scan register
(EXTEST, SAMPLE and PRELOAD are not provided).  jtag_tdi and jtag_tms are
sampled on the rising edge of jtag_tck, and jtag_tdo changes on the
falling edge.  jtag_tdo is driven low outside Shift-IR and Shift-DR.
Data registers shift least significant bit first.  The TAP is reset by
jtag_trst_n low, by core_rst_n low, and by five jtag_tck cycles with
jtag_tms high.  After core_rst_n rises the TAP stays in Test-Logic-Reset
for two more jtag_tck cycles.  jtag_trst_n must be released while
jtag_tms is high or jtag_tck is stopped.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - 0x1
     - IDCODE (after reset)
     - IDCODE
     - 32
   * - 0x8
     - MBIST_CONFIG
     - MBIST_CONFIG
     - 9
   * - 0x9
     - MBIST_STATUS
     - MBIST_STATUS
     - 10
   * - 0xA
     - MBIST_LOG
     - MBIST_LOG
     - 24
   * - 0xF and every other code
     - BYPASS
     - BYPASS
     - 1

IDCODE reads 0x1CD01001: version 1, part number 0xCD01 and manufacturer
field 0x000, which is a placeholder with no JEDEC assignment.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
   * - MBIST_CONFIG
     - [4:0]
     - controller enable mask, bit n for controller n
   * - MBIST_CONFIG
     - [5]
     - run: a rising edge starts a test, a falling edge before the end aborts it
   * - MBIST_CONFIG
     - [8:6]
     - log select, the controller whose log MBIST_LOG reads
   * - MBIST_STATUS
     - [4:0]
     - done, bit n set when controller n finished its sequence
   * - MBIST_STATUS
     - [9:5]
     - fail, bit n set when controller n found a mismatch
   * - MBIST_LOG
     - [0]
     - valid, the selected controller has logged a failure
   * - MBIST_LOG
     - [2:1]
     - failing memories at the first failure, bit 0 for memory 0 and bit 1 for memory 1
   * - MBIST_LOG
     - [11:3]
     - address of the first failure
   * - MBIST_LOG
     - [17:12]
     - lowest failing bit, in memory 0 if it failed, else in memory 1
   * - MBIST_LOG
     - [20:18]
     - March element, 0 to 5 for March C- and 6 for the bit-mask element
   * - MBIST_LOG
     - [23:21]
     - data background

Controller n tests banks n and n + 4 for n from 0 to 3 (memory 0 and
memory 1 in that order), and controller 4 tests the symbol FIFOs of
carriers A and B.  Update-DR of MBIST_CONFIG writes the run bit and the
log select, and writes the enable mask only while the run bit it replaces
is 0, so the mask cannot change under a running test.  Capture-DR of
MBIST_CONFIG reads the register back.  A run clears done, fail and the
log of every controller and starts the enabled ones.  To run again, the
run bit is written 0 and then 1.  MBIST_STATUS and MBIST_LOG reflect the
core two jtag_tck cycles late.  MBIST_LOG reads all zeros until the
selected controller's fail flag has crossed.  test_bist_fail is the OR of
the five fail flags, on the core clock.

A falling run bit, a TAP reset or five jtag_tck cycles with jtag_tms high
abort a running test.  Every SRAM then returns to functional access
through the same sequence as a normal exit, done stays 0, and fail flags
and logs already written remain readable.  While a test runs, the
memories of the enabled groups serve no functional access.  A test takes
38,400 core cycles for the banks and 14,080 for the FIFOs, plus a few
cycles for the sequence and the synchronizers.
