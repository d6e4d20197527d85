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
     - high during the I and Q beats of a symbol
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

SPI registers
-------------

A frame is 24 bits, most significant bit first, while spi_cs_n is low: a
read flag (1 for a read), a 7-bit address and 16 data bits.  Data is
sampled on the rising edge of spi_sclk and driven after the falling edge.
A write takes effect when the 24th bit is received.  A frame cut short by
spi_cs_n going high has no effect.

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
     - [3:0] LMS step as a right shift
   * - 0x07
     - CARRIER_GAIN
     - read, write
     - 0x0064
     - [3:0] proportional shift, [7:4] integral shift
   * - 0x08
     - TIMING_GAIN
     - read, write
     - 0x0085
     - [3:0] proportional shift, [7:4] integral shift
   * - 0x09
     - LOCK_LEVEL
     - read, write
     - 0x2010
     - [7:0] lock threshold, [15:8] outage threshold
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

An address that is not listed reads 0 and ignores writes.
