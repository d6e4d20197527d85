Control, test access and pad ring
---------------------------------

The control and test units sit around the data path and own no part of
the demodulation.  spi_regs holds the register file behind the SPI port,
agc drives the tuner gains, sym_divider makes the forwarded symbol clock,
jtag_tap and the five mbist_ctrl controllers test the ten SRAMs, and
cdm_chip places the pads around cdm_core.  Everything runs on the core
clock except the TAP, which runs on jtag_tck.  The register map, the TAP
instructions and the pin timing are given in the interface document.

Library wrappers
~~~~~~~~~~~~~~~~

Cells that the netlist must keep as drawn are instantiated behind small
wrappers, one module per file, so that synthesis never restructures them
and constraints can find them by instance name (``u_cell``).

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - implementation
   * - clock_gate
     - clk, enable, test_enable, gated_clk
     - sg13g2_slgcp_1, a latch-based gate; enable is taken while clk is low
   * - clock_mux
     - clk0, clk1, select, clk_out
     - sg13g2_mux2_2; select high passes clk1
   * - clock_buffer
     - clk_in, clk_out
     - sg13g2_buf_8
   * - synchronizer
     - clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]
     - two flip-flops a bit, sync_stage1 then sync_stage2, reset to 0
   * - reset_sync
     - clk, rst_in_n, test_mode, rst_out_n
     - asserts with rst_in_n, releases on the second clk edge after it; passes rst_in_n straight through while test_mode is high

A clock gate passes the edge that ends the cycle in which enable is high,
so a register behind it loads on that edge.  Every gate's test_enable is
driven by test_scan_en.  The synchronizer is the only path by which a
level enters a clock domain, and it is never used for a bus whose bits
must arrive together.  The reset synchronizer is bypassed in test mode so
that scan controls every asynchronous reset pin directly.

Symbol clock divider
~~~~~~~~~~~~~~~~~~~~

sym_divider counts core cycles modulo 4.  Its registered output
sym_clk_raw is high for two cycles and low for two, and cdm_core sends it
through clock_buffer u_sym_clk_buf to the sym_clk pad.  sym_tick is high
for exactly one core cycle per period, the cycle that follows the core
edge which raised sym_clk_raw.

.. list-table::
   :header-rows: 1

   * - core cycle in the period
     - 0
     - 1
     - 2
     - 3
   * - sym_clk_raw
     - 1
     - 1
     - 0
     - 0
   * - sym_tick
     - 1
     - 0
     - 0
     - 0

A register that loads on the core edge at the end of a cycle with
sym_tick high therefore changes one core cycle (8.70 ns) after sym_clk
rises and holds for a full period.  The board samples it on the next
rising edge of sym_clk, which leaves 34.78 - 8.70 - 14 = 12.1 ns, against
the 14 ns output delay, for the difference between the data and clock
paths through the chip, and 8.7 ns of hold.  After reset both outputs are
low, and the first rising edge of sym_clk_raw, with its sym_tick, comes
at the third core edge after the reset is released.

Every output on the sym_clk phase (sym_*, agc_*, sts_*) is a core clock
register that loads only in a sym_tick cycle.  sts_lock and sts_irq come
from core signals that change at any cycle, so cdm_core registers them
once more under sym_tick before the pads.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

spi_sclk, spi_cs_n and spi_mosi enter the core clock domain through one
three-bit synchronizer, with spi_cs_n inverted so that the reset state of
the synchronizer reads as a deselected port.  Edges of spi_sclk are found
by comparing the synchronized level with its value one cycle earlier, and
only while spi_cs_n is low.  The three pins share the same sampling
edges, so spi_mosi is taken in the cycle in which the rising edge of
spi_sclk is seen.

A frame shifts 24 bits in.  On the eighth rising edge the frame's read
flag and address are complete, and for a read the addressed register is
copied into a 16-bit output shifter in the next core cycle.  On each
falling edge after that, spi_miso loads the next output bit, most
significant first, so the master finds bit 15 on the ninth rising edge
and bit 0 on the 24th.  A write takes effect on the core edge that follows
the detection of the 24th rising edge.  A write to LOST_A or LOST_B
clears the counter on the core edge after that, and an increment on that
later edge is kept.  Bits after the 24th are ignored until spi_cs_n
rises, and a frame with fewer than 24 bits writes nothing.
spi_miso is low outside the data phase of a read and is cleared within
three core cycles of spi_cs_n rising.

The register file, its reset values and the outcome of every request that
meets a hardware update in the same cycle are listed in the interface
document.  The rules are chosen so that a hardware event on the edge of a
clear is kept.  An event that sets an IRQ_STATUS bit in the cycle of a
write-1-to-clear of that bit leaves it set.  The clear of LOST_A or
LOST_B reaches the counter's owner as a registered one-cycle pulse on
lost_clear, and on the edge that ends the pulse the owner loads the
increment alone in place of the count plus the increment.
A capture restart written while one is in progress is dropped, so
capture_restart is a single pulse for each restart that starts.

The interrupt output irq is registered and is high while any bit of
IRQ_STATUS is set together with its IRQ_ENABLE bit.  It is computed from
the next values of both registers, so it follows a status change or an
enable write on the same edge.

spi_regs has three leaf gates: the frame shifter runs only on pin edges,
the configuration registers only on the last bit of a write, and the
interrupt registers only on an event or a write to them.  The synchronizer,
the edge detectors and the two command pulses run on the unit's clock, so
spi_regs must be clocked at all times outside reset.

Test access port
~~~~~~~~~~~~~~~~

jtag_tap is an IEEE 1149.1 TAP controller on jtag_tck with a 4-bit
instruction register, the IDCODE and BYPASS registers and three memory
BIST data registers.  There is no boundary-scan register, so EXTEST,
SAMPLE and PRELOAD are not provided, and the pads are tested by scan.
Unused instruction codes, including all zeros, select BYPASS.  The
instruction register captures 0001 and resets to IDCODE.

The IDCODE value 0x1CD01001 carries version 1, part number 0xCD01 and
manufacturer field 0x000 with the mandatory 1 in bit 0.  The manufacturer
field is a placeholder with no JEDEC assignment and must be replaced by
the owner's code before release.

jtag_tdo changes on the falling edge of jtag_tck, from the instruction or
data shifter in Shift-IR and Shift-DR.  The pad is a plain output, so
jtag_tdo is driven low in every other state instead of being released.
A data register shifts least significant bit first, with jtag_tdi
entering at its most significant bit.

The TAP is reset asynchronously by jtag_trst_n low, by core_rst_n low
(through a reset_sync on jtag_tck, so the TAP leaves a chip reset two
jtag_tck edges after core_rst_n rises), and synchronously by five cycles
with jtag_tms high.  The chip reset keeps a board that never drives
jtag_trst_n from starting a memory test out of a random power-up state.
Any TAP reset clears MBIST_CONFIG, which removes the run request and so
aborts a running test.  A TAP reset does not touch the core.

Only the run bit of MBIST_CONFIG crosses into the core as a level, through
a synchronizer in cdm_core (u_bist_run_sync).  The enable mask is data
qualified by that bit.  The TAP refuses to change the mask while the run
bit is set, and each controller copies its mask bit in the cycle after it
sees the synchronized run bit rise.  The done and fail flags return
through a 10-bit synchronizer in the TAP.  A controller's log is written
once, in the same cycle as its fail flag, and never changes until the
next run, so the TAP captures the selected log only while the
synchronized fail flag of that controller is set and reads zeros
otherwise.

Memory BIST
~~~~~~~~~~~

The memory test follows the organization of "DFT for Test Optimisations
in a Complex Mixed-Signal SOC", section 3.4 Memory BIST Control.
Controllers are enabled selectively, each latches its own result in a
status register that the TAP reads, the fail flags are ORed onto one
pass/fail pin (test_bist_fail), and the first failure of a selected
controller is logged with its address, bit and March element.

.. list-table::
   :header-rows: 1

   * - controller
     - memory 0
     - memory 1
     - macro
   * - g_bist[0].u_bist
     - bank 0
     - bank 4
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - g_bist[1].u_bist
     - bank 1
     - bank 5
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - g_bist[2].u_bist
     - bank 2
     - bank 6
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - g_bist[3].u_bist
     - bank 3
     - bank 7
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - g_bist[4].u_bist
     - FIFO of carrier A
     - FIFO of carrier B
     - RM_IHPSG13_1P_256x16_c2_bm_bist

A controller drives both memories of its group with the same BIST port
signals and compares both read data words against one expected word, so
the two memories are tested in parallel.  It is parameterized by
ADDR_WIDTH and DATA_WIDTH (9 and 64 for the banks, 8 and 16 for the
FIFOs).

Algorithm
^^^^^^^^^

Each background runs March C-:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

Here 0 is the background word and 1 its complement.  Background 0 is all
zeros, and background k (1 to log2 DATA_WIDTH) sets bit i of the word to
bit k-1 of i, giving 0xAAAA..., 0xCCCC..., 0xF0F0... and so on.  Every
pair of bits in a word therefore differs in at least one background, which
covers coupling between bits of one word.  The banks run 7 backgrounds and
the FIFOs 5.

After the last background, element 6 tests the bit mask once, in
ascending order, with five operations at each address: write zeros with
every bit enabled, write ones with the mask 0x5555..., read and expect
0x5555..., write ones with the mask 0xAAAA..., read and expect all ones.

.. list-table::
   :header-rows: 1

   * - group
     - operations
     - time at 115 MHz
   * - banks
     - 7 x 10 x 512 + 5 x 512 = 38,400
     - 334 us
   * - FIFOs
     - 5 x 10 x 256 + 5 x 256 = 14,080
     - 122 us

One operation is issued every cycle.  The sequencer adds six cycles to
each run.

Sequence and the enable protocol
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The macro datasheet forbids any read, write or write-through in the cycle
before and the cycle after A_BIST_EN changes, with A_MEN and A_BIST_MEN
low.  bist_en therefore changes only through the controller's sequencer.
func_hold forces the wrapper's A_MEN low, and bist_men drives A_BIST_MEN.
Each row below is one core cycle, and the outputs are registers.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - func_hold, group_active
     - bist_en
     - bist_men
   * - IDLE
     - any
     - 0
     - 0
     - 0
   * - SELECT
     - 1
     - 0
     - 0
     - 0
   * - ARM
     - 1
     - 1
     - 0
     - 0
   * - SWITCH_ON
     - 1
     - 1
     - 1
     - 0
   * - RUN
     - one per operation
     - 1
     - 1
     - 1
   * - DRAIN_FIRST, DRAIN_SECOND
     - 2
     - 1
     - 1
     - 0
   * - SWITCH_OFF
     - 1
     - 1
     - 0
     - 0

The mask bit is loaded on the edge that enters SELECT, and SELECT
returns to IDLE if it is 0.
ARM is the quiet cycle before bist_en rises and SWITCH_ON the quiet cycle
after it, and SWITCH_OFF is the quiet cycle after bist_en falls.  The two
DRAIN cycles let the last read data return before bist_en falls.  Two
assertions in mbist_ctrl check the protocol at its outputs, which every
memory of the group shares: in every cycle in which bist_en differs from
its previous value, bist_men is low in that cycle and the one before and
func_hold is high in both, and bist_men is never high without bist_en and
func_hold.

A read issued in cycle c is registered at the macro pins by the wrapper
and compared in cycle c + 2.  The mismatch, the failing memories, the
lowest failing bit and the position are registered in cycle c + 3 and
the fail flag and log are written from those registers, which keeps the
64-bit comparison and the log update in separate cycles.

A run starts on the rising edge of the synchronized run bit.  Every
controller clears its done flag, fail flag and log on that edge, and the
selected ones start.  A controller sets done when it leaves SWITCH_OFF
after the whole sequence.  A falling run bit before that is an abort: the
controller stops issuing, goes through DRAIN and SWITCH_OFF as in a
normal exit, leaves done low and keeps any fail flag and log already
written.  A TAP reset during a run is such an abort, so every SRAM returns
to functional access at most four core cycles after the synchronized run
bit falls.  A core reset, by contrast, clears bist_en at once without the quiet
cycles, so the contents of a memory under test are undefined after it.
The data path does not depend on them after a core reset.

Clocks and the wrappers
^^^^^^^^^^^^^^^^^^^^^^^

A controller's root gate in cdm_core is enabled by the synchronized run
bit ORed with the controller's clock_request, which stays high until the
controller has seen the run bit fall and returned to IDLE.  group_active
is high from ARM to SWITCH_OFF, and cdm_core ORs it into the root gate
enables of the group's bank interfaces or FIFO outputs, so a test never
runs on a stopped clock, even with every carrier disabled.

The memory wrappers (history_bank, symbol_ram) connect bist_en, bist_men,
bist_wen, bist_ren, bist_addr, bist_din and bist_bm to the A_BIST_* pins,
hold A_MEN low while func_hold is high, and return A_DOUT of a read issued
in cycle c on read_data in cycle c + 2, in BIST mode as in functional
mode.  While func_hold is high the functional side keeps its pending
request (the bank writer its pending sample) and issues it after
func_hold falls.

Automatic gain control
~~~~~~~~~~~~~~~~~~~~~~

agc receives every sample that the bank writer uses, whether or not its
bank is written, with its antenna (stream bits 1 to 0), and runs one IF
loop and one RF loop per antenna.
Samples may arrive in consecutive cycles and in any antenna order.  The
pipeline has four stages.

.. list-table::
   :header-rows: 1

   * - stage
     - operation
   * - 1
     - ``|I|`` and ``|Q|``
   * - 2
     - magnitude ``m = max(|I|, |Q|) + min(|I|, |Q|) / 2`` (0 to 192)
   * - 3
     - IF step ``((agc_level - m) * 256) >> agc_if_shift``, RF step ``((g_if[a] / 1024 - 128) * 16) >> agc_rf_shift``, both arithmetic
   * - 4
     - ``g_if[a] += IF step`` and ``g_rf[a] += RF step``, saturating at 0 and full scale

The IF gain ``g_if`` is an 18-bit and the RF gain ``g_rf`` a 20-bit
unsigned accumulator, both reset to mid-scale (0x20000 and 0x80000).  The
IF loop drives each antenna's mean magnitude towards AGC_LEVEL.  The RF
loop integrates the IF gain's offset from mid-scale, so the RF gain takes
over slow changes and the IF gain returns to the middle of its range.  At
the reset gains (IF shift 5, RF shift 3) the RF loop moves 16 times more
slowly than the IF loop for an equal offset.  The RF step uses the IF gain
as it was before the sample in stage 4, which only delays the slow loop by
one sample.

Each control word (the top 8 bits of a gain) drives a first-order pulse
density modulator: an 8-bit accumulator adds the word in every sym_tick
cycle and its carry is the output bit.  agc_if[a] and agc_rf[a] are that
carry, registered, so they change only on the sym_clk phase and their
density is the word divided by 256.  While agc_enable is low no sample is
taken and both gains of every antenna are held at mid-scale, which gives
a density of one half.  The gains are loaded with mid-scale on the cycle
after agc_enable falls.

The pipeline and each antenna's gains sit behind leaf gates that open
only for a sample, and the modulators behind one that opens on sym_tick.
The modulators run while the AGC is disabled, so agc must be clocked at
all times outside reset.

Pad ring
~~~~~~~~

cdm_chip holds 46 signal pads, 20 supply pads and cdm_core (u_core), whose
ports are the chip's pins with the same names.  Signal pads are named
``u_pad_<port>``, with ``_<n>`` for bus bits, and supply pads
``u_pad_<edge>_<kind><n>``.  Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA.

.. list-table::
   :header-rows: 1

   * - edge
     - supply pads, in order
   * - west
     - u_pad_west_vdd0, u_pad_west_vss0, u_pad_west_vdd1, u_pad_west_iovdd0, u_pad_west_iovss0
   * - east
     - u_pad_east_vss0, u_pad_east_vdd0, u_pad_east_vss1, u_pad_east_iovdd0, u_pad_east_iovss0
   * - north
     - u_pad_north_vdd0, u_pad_north_vss0, u_pad_north_vdd1, u_pad_north_iovdd0, u_pad_north_iovss0
   * - south
     - u_pad_south_vss0, u_pad_south_vdd0, u_pad_south_vss1, u_pad_south_iovdd0, u_pad_south_iovss0

The kit's Verilog models of the pad cells declare iovdd, iovss, vdd and
vss as ports, while the Liberty view gives them as pg_pin and the LEF as
power pins.  cdm_chip therefore connects only pad and p2c or c2p, which
Yosys reads against the Liberty view without error, and the floorplan
joins the supply pins of every pad to the VDD, VSS, IOVDD and IOVSS nets
by global connection.  The supply pads have no signal pin and carry the
keep attribute so that synthesis does not remove them.  Lint against the
kit's Verilog models needs the missing-pin and inout-to-input warnings of
the pad instances waived, which cdm_chip does for that region alone.

The output drive is chosen for the 10 pF board load at the slow corner.
The figures below are interpolated from the kit's slow Liberty (1.08 V
core, 3.0 V I/O, 125 C) at 0.1 ns input transition.

.. list-table::
   :header-rows: 1

   * - cell
     - delay rise / fall (ns)
     - transition rise / fall (ns)
   * - sg13g2_IOPadOut4mA
     - 8.6 / 8.6
     - 14.2 / 13.3
   * - sg13g2_IOPadOut16mA
     - 4.3 / 4.0
     - 3.7 / 3.5
   * - sg13g2_IOPadOut30mA
     - 4.1 / 3.9
     - 2.4 / 2.5

sym_clk and the outputs timed on it leave through the same cell, so the
pad delay cancels in the 12.1 ns budget and what matters is the edge at
the receiver.  The 4 mA cell's edges take most of the 17.4 ns half period
of sym_clk.  The 16 mA cell's 3.7 ns edges are about a fifth of it, and
the 30 mA cell would gain 1.2 ns of edge at nearly twice the switching
current, on an edge where 14 outputs share one IOVDD and IOVSS pair.
Every output uses the 16 mA cell, so that all pins timed on sym_clk match.
Note that the Liberty's max_capacitance on the pad pin (2.1 pF for the
16 mA cell, 2.6 pF for the 30 mA cell) is far below 10 pF, although the
delay tables extend to 15 pF and 30 pF, so a capacitance check against a
10 pF port load reports every output.
