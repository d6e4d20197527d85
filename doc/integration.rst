Integration notes
=================

cdm_chip is delivered as a complete die: a 3266 um square in IHP SG13G2
with 66 pads on bond pads of 70 um, a seal ring and metal fill.  It holds
one flat level with the pad ring and the core (u_core), so the board or
package is its only integration level.

Release 1.2 repairs the combining when one antenna is shadowed, when a
clean carrier is weak on one or two antennas, and after a start on two
antennas whose loops part, which changes no port, register or timing of
the interface.  Its layout is run 43, whose figures are named where they
appear, and it is not tagged while run 43 misses the core clock skew
target.  Release 1.1 repaired
release 1.0's carrier disable and enable and the antenna set, and bounded
the SPI output timing, on run 41.  Every other figure here is release
1.0's (run 35), and was not measured again on the later views.

The design of record is run 35, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone at commit 05e6554.  Its stages up
to the detailed route were taken over from run 34's build, whose inputs
are the same, and its two ECO rounds and every stage after them were made
in run 35.  Run 35 is signed off.  The whole sign-off run on its final
database gives SIGNOFF PASS (29 checks passed), and the project's own
scripts pass on the same database: the final-netlist simulations, the
power shares, the views with their check, and the targets.  Unless another
run is named, every figure here comes from run 35's final database and
from the views that ``make views`` writes from it.

Pads and bonding
----------------

The pad order per edge is the one that the floorplan script places by name
(its ``place_pads`` lists, and the southwest corner for core_clk and
core_rst_n).  The positions below are not typed in.  flow/pad_table.tcl
reads the final DEF, finds every pad cell by query, pairs it with its bond
pad (``IO_BOND_<pad>``) and writes this table, so the table is regenerated
with ``make pad-table PNR_DIR=build/pnr`` after any change to the ring.
The table below was written from run 35's final DEF and is the same, pad
for pad, as the one written from run 28's.  West and east run south to
north, north and south run west to east, and coordinates are the bond pad
centres from the die's lower left corner.

.. include:: integration_pads.inc

The bond pads stand 73 um inside the die edge, just inside the 70 um seal
ring, and overlap their pad cells by 3 um.  Their centres lie on a line
108 um from each die edge.  The pitch is 112 um on the west edge, 150 um on
the north and 135 um on the east.  On the south edge core_clk and
core_rst_n sit 90 um apart at the southwest corner, as on the previous
part's board, and the five supply pads are spread over the rest of the
edge (487 um apart at most).

Every one of the 20 supply pads must be bonded.  The ring carries vdd,
vss, iovdd and iovss around the die by abutment, but the core grid takes
its current from six VDD and six VSS pads spread over all four edges, and
each edge has its own IOVDD and IOVSS pair for the output drivers next to
it.  sym_clk sits among the sym_data pads on the east edge, so that the
board can route the forwarded clock and its data with matched traces.

Ports and timing budgets
------------------------

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA.  The board load
assumed on every output is 10 pF, and every input is assumed to be driven
as by the kit's sg13g2_buf_8.  The budgets are those of the constraints by
mode, which apply at the pins.  An input delay range is the window after
the named clock edge at its pin in which the data may change, and an
output delay is the time that the board needs before the named edge.

.. list-table::
   :header-rows: 1

   * - port
     - func and mbist: clock and budget
     - shift: clock and budget
     - worst slack in func over the three corners
   * - smp_data[7:0], smp_sync
     - smp_clk, both edges: input delay 0 to 8 ns in each 19.05 ns half-period
     - core_clk rising: input delay 0 to 10 ns (scan inputs)
     - setup 6.553 ns (slow), hold 0.461 ns (fast)
   * - sym_data[7:0], sym_valid, sym_carrier
     - sym_clk rising: output delay 14 ns (max), 0 ns (min)
     - core_clk rising: output delay 0 to 10 ns (scan outputs)
     - setup 10.514 ns (slow), hold 7.817 ns (slow)
   * - agc_rf[3:0], agc_if[3:0], sts_lock[1:0], sts_irq
     - sym_clk rising: output delay 14 ns (max), 0 ns (min)
     - core_clk rising: output delay 0 to 10 ns
     - setup 10.428 ns (slow), hold 7.549 ns (slow)
   * - jtag_tms, jtag_tdi
     - jtag_tck falling: input delay 0 to 10 ns
     - as func
     - setup 13.488 ns (slow), hold 24.335 ns (slow)
   * - jtag_tdo
     - jtag_tck rising: output delay 0 to 10 ns
     - as func
     - setup 7.462 ns (slow), hold 27.383 ns (fast)
   * - spi_miso
     - core_clk rising with output delay 0 ns, and at most 11.5 ns from the
       core_clk pin through the register's clock to the pin
     - as func
     - not read on run 35, which had a bound of 15 ns from the register
   * - test_bist_fail
     - core_clk rising with output delay 0 ns, and at most 15 ns from the
       launching register to the pin
     - as func
     - setup at least 8.195 ns (slow), hold at least 2.854 ns (fast)
   * - spi_sclk, spi_cs_n, spi_mosi
     - asynchronous, oversampled by core_clk: at most 2.4 ns from the pin
       to the first synchronizer stage, less that stage's clock latency,
       no hold
     - as func
     - not timed against a clock
   * - core_rst_n, jtag_trst_n
     - asynchronous assertion: at most 8 ns to every reset pin, no hold
     - at most 20 ns
     - not timed against a clock
   * - test_mode, test_scan_en
     - static 0
     - static 1
     - not timed (case analysis), settle 80 ns (see Reset and mode pins)
   * - core_clk, smp_clk, jtag_tck
     - clock inputs (see Clocks)
     -
     -
   * - sym_clk
     - forwarded clock (see Clocks)
     -
     -

The slack column is the worst over the ports of each row and over the
slow, typical and fast corners, read from the flat netlist with the views'
SPEF and SDC by ``make view-check`` on run 35.  The SPI pins are specified
at the pins in the interface document (cdm_chip interface, section SPI
port), for core_clk at 115 MHz.

The interface allows 40 ns from a falling edge of spi_sclk to spi_miso
valid, and from spi_cs_n high to spi_miso low.  A pin change is sampled by
the first synchronizer stage up to one core period after it arrives there,
and spi_miso loads two core edges later, after the second stage and the
edge detector.  The three periods take 3 x 8.695 = 26.085 ns, which leaves
13.915 ns for the paths at the two ends.  The constraints share 13.9 ns of
it between them:

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - counted from
   * - SPI input pin to the first synchronizer stage, setup included
     - 2.4 ns
     - the pin, less the stage's clock latency from the core_clk pin
   * - spi_miso register to the spi_miso pin
     - 11.5 ns
     - the core_clk pin, so the register's clock latency is included

Both bounds count from the core_clk pin, so that their sum holds whatever
skew the frame clock gate (u_cg_frame) puts between the synchronizer and
the spi_miso register.  Each check also takes the 0.3 ns setup
uncertainty and the 5% derates.  The master keeps the rest of the 45 ns
low time of spi_sclk, at least 5 ns, for the board and its own setup.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - timed with it
   * - core_clk
     - pin core_clk
     - 8.695 ns (115 MHz) in func and mbist, 40 ns in shift
     - all core logic and SRAMs, spi_miso, test_bist_fail, and the scan
       ports in shift
   * - smp_clk
     - pin smp_clk, through the clock multiplexer u_smp_clk_mux
     - 38.10 ns (26.24 MHz)
     - smp_data and smp_sync on both edges
   * - jtag_tck
     - pin jtag_tck
     - 50 ns (20 MHz)
     - the TAP, jtag_tms, jtag_tdi and jtag_tdo
   * - sym_clk
     - core_clk divided by 4 in u_sym_div, through u_sym_clk_buf to pin sym_clk
     - 34.78 ns
     - sym_*, agc_* and sts_* in func and mbist

smp_clk and jtag_tck are asynchronous to core_clk.  In shift mode
(test_mode high) u_smp_clk_mux selects core_clk, so smp_clk is not used.
Every clock is timed with an uncertainty of 0.3 ns for setup and 50 ps
for hold.

sym_clk is forwarded with a 50% duty cycle.  It rises on the core_clk edge
that raises the divider's register, and the outputs on its phase change on
the next core_clk edge, one core period (8.70 ns) later, and hold for one
sym_clk period.  The board samples them on the rising edge of sym_clk.
Both leave the chip with the delay of the core clock tree and an output
pad, so their difference stays small across corners.  The Liberty views
of run 35 give these delays from the rising edge at the core_clk pin, after
the board's driver, with 10 pF on the output pin.  Each range runs from the
early model to the late model and so carries the 5% derates.

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk to sym_clk rising
     - core_clk to sym_data[0] rising, from its own launching edge
     - core clock insertion delay, min to max
   * - slow (1.08 V, 125 C)
     - 7.34 to 8.12 ns
     - 7.53 to 8.34 ns
     - 2.40 to 2.95 ns
   * - typical (1.20 V, 25 C)
     - 4.59 to 5.08 ns
     - 4.75 to 5.27 ns
     - 1.57 to 1.97 ns
   * - fast (1.32 V, -40 C)
     - 3.19 to 3.53 ns
     - 3.31 to 3.68 ns
     - 1.07 to 1.39 ns

The 14 ns output delay leaves 34.78 - 8.70 - 14 - 0.3 = 11.8 ns for the
data's delay less the clock's.  Over every output on the sym_clk phase,
with the data late and the clock early, the models put that difference at
1.52 ns at most (sts_lock[0] at the slow corner).  The models give no
credit for the clock path that data and clock share, so the flat views
leave more, as the port table shows.

The core clock insertion delay target is judged by flow/targets.tcl from
the core_clk port at the slow corner, with the routed wires extracted and
the 5% derates.  On run 35 it reads 2.49 to 3.13 ns, so the insertion
delay is 3.13 ns against 3.5 ns and the skew 0.64 ns against 0.7 ns.

sym_clk is low during reset.  Its first rising edge comes at the fifth
core_clk edge after core_rst_n rises, which is the third edge after the
core_clk domain leaves reset.

Reset and mode pins
-------------------

core_rst_n is active low and asserts asynchronously.  It is released
through a two-stage reset synchronizer in each clock domain (core_clk,
smp_clk and jtag_tck), so each domain leaves reset on its second clock
edge after the pin rises, and the clock of a domain must run for its reset
to end.  core_rst_n also resets the TAP, which leaves Test-Logic-Reset two
jtag_tck edges after the pin rises.  jtag_trst_n resets the TAP alone,
and must be released while jtag_tms is high or jtag_tck is stopped.  The
first SPI frame may start 50 ns after core_rst_n rises.

test_mode and test_scan_en must be tied low in operation.  Every mode is
timed with both pins held constant and no timing covers a change of
either pin, so they should be changed only while core_rst_n is low or the
clocks are stopped.  After a change of either pin, at least 80 ns (two
periods of the 25 MHz shift clock) must pass before the next clock edge.
test_scan_en reaches the SE pins of about 14,500 scan flip-flops and the
test enables of the clock gates through a long buffer tree, and test_mode
reaches the select of the sample clock multiplexer (u_smp_clk_mux) and,
through the reset synchronizers' bypass, the reset pins.  ``make
targets`` measures the slowest arrival from each pad at the slow corner
on the database of its stage, and fails when a quarter more than that
exceeds 80 ns or when a pin is not reached.  On run 42's final database
with extracted wires the arrivals are 33.6 ns at 19,988 pins for
test_scan_en and 5.6 ns at 3,062 pins for test_mode (42.0 ns and 7.0 ns
with the quarter added).

Memory BIST (mode mbist) runs with both pins low and core_clk at 115 MHz,
and is started through the TAP.  Scan shift needs test_mode and
test_scan_en high and core_clk at 25 MHz at most.  It then shifts eight
chains from smp_data[7:0] to sym_data[7:0], and core_rst_n reaches the
flip-flops directly, since test_mode bypasses every reset synchronizer.

Control and test access
-----------------------

The registers, the SPI frame and the BIST procedure are specified in the
interface document (cdm_chip interface).  An integrator starts with these
sections:

.. list-table::
   :header-rows: 1

   * - task
     - section of cdm_chip interface
   * - pin list and functions
     - Pins
   * - symbol, AGC and status outputs
     - Outputs on the symbol clock
   * - SPI frame and its pin timing
     - SPI port
   * - registers, interrupts and counters
     - SPI registers
   * - restart of the capture
     - Capture restart
   * - requests on one register at once
     - Requests that meet
   * - IDCODE, memory BIST and test_bist_fail
     - Test access port

The TAP's IDCODE (0x1CD01001) carries a placeholder manufacturer field of
0x000, which must be replaced with the owner's JEDEC code before release.

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - voltage (slow, typical, fast)
     - feeds
   * - VDD, VSS
     - 6 and 6
     - 1.08, 1.20, 1.32 V
     - core cells, SRAMs and the pads' core side
   * - IOVDD, IOVSS
     - 4 and 4
     - 3.0, 3.3, 3.6 V
     - output drivers and input buffers of the pad ring

The core's power per workload comes from ``make power-shares`` on run
35's final netlist, with activity from the gate-level testbench and
parasitics extracted by OpenRCX, at the typical corner.  The core's figure
counts standard cells and SRAMs.  The pad ring is given beside it and is
not split between VDD and IOVDD.  The currents are the core's powers
divided by 1.20 V and spread over the six VDD pads.  They are averages
over each workload's window and estimates at the typical corner.  Peaks
and the other corners are not measured.

.. list-table::
   :header-rows: 1

   * - workload
     - power, cells and SRAMs
     - share of full load
     - VDD current
     - per VDD pad
     - pad ring
   * - full load (both carriers on four antennas, adaptation on, a replay running)
     - 85.52 mW
     - 100%
     - 71.3 mA
     - 11.9 mA
     - 12.25 mW
   * - partial (carrier A on two antennas)
     - 36.85 mW
     - 43.1%, against the specification's 45%
     - 30.7 mA
     - 5.1 mA
     - 12.19 mW
   * - idle (no lock, one antenna capturing)
     - 8.54 mW
     - 10.0%, against the specification's 15%
     - 7.1 mA
     - 1.2 mA
     - 16.62 mW

Leakage is 0.03 mW in every workload, and the clock tree takes 50.25 mW of
the full load.  The sign-off's own power check on run 35's full-load
workload reads 95.89 mW at the typical corner, of which 12.25 mW is the
pad ring (whole ``signoff run``).  No figure is given for IOVDD alone.

The sign-off's static IR drop analysis loads the core grid with that
full-load power and reads 0.65% on VDD and 0.53% on VSS (run 35), against
its limit of 1.6%, which is the specification's 2% at 1.25 times full
load.  It takes the supplies as ideal at the pads, leaves the pads' own
current out, and does not analyse IOVDD and IOVSS, so the drop in the
package and on the board comes on top of these figures.

Hand-off views
--------------

``make views`` writes the views from the finished database as it stands
and never rebuilds it, so ``make gds`` must have run first.  PNR_DIR names
the database's folder and VIEW_DIR the output folder, which defaults to
PNR_DIR/views.  Run 35's views were written by ``make signoff`` with the
defaults, into build/pnr/views.  The Liberty models of each corner are
written in an OpenROAD session of their own with only that corner's
libraries loaded, since with several corners loaded a fast model took the
slow corner's clock-to-output and hid hold misses at the top.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - cdm_chip.gds
     - the layout with seal ring and fill, copied from the flow
     - mask data, package assembly
   * - cdm_chip.lef
     - abstract: die outline, signal pins, supply pins on the bond pads,
       and an obstruction on every layer from 73 um inside the edge
     - placement on a package or carrier
   * - cdm_chip.v
     - routed netlist without physical-only cells
     - timing, gate-level simulation, equivalence
   * - cdm_chip_physical.v
     - routed netlist of every instance, with supply connections
     - layout versus schematic, power-aware simulation
   * - cdm_chip_slow.spef, cdm_chip_typical.spef, cdm_chip_fast.spef
     - parasitics of the routed nets
     - timing with cdm_chip.v
   * - cdm_chip_func.sdc, cdm_chip_mbist.sdc, cdm_chip_shift.sdc
     - constraints per mode, written out flat by the timer
     - timing with cdm_chip.v
   * - cdm_chip_slow.lib, cdm_chip_typical.lib, cdm_chip_fast.lib
     - timing model of the pins in func mode, for late (max) analysis
     - board or package timing
   * - cdm_chip_slow_early.lib, cdm_chip_typical_early.lib,
       cdm_chip_fast_early.lib
     - the same model for early (min) analysis
     - board or package timing, read with the late model of its corner

cdm_chip.v leaves out the core filler cells (sg13g2_fill_1 to _8), the pad
ring's fillers (sg13g2_Filler200 to 10000), the four corner cells and the
66 bond pads, none of which has a signal pin in use.  It keeps the antenna
diodes (sg13g2_antennanp, 779 on run 35), because each loads its net and
the SPEF names its pin, and the tie cells (11,312 sg13g2_tiehi and 122
sg13g2_tielo on run 35), which drive the constant inputs.  The design has
no decap cells.  cdm_chip_physical.v holds every instance with its vdd,
vss, iovdd and iovss connections.

The kit's OpenRCX rules hold one corner, so the views make one
extraction.  cdm_chip_typical.spef is that extraction.  The slow and fast
files are the same extraction with every capacitance scaled by 1.12 and
0.88 through the SPEF's C_UNIT line, and the resistance unchanged, which
is how the sign-off times its slow and fast corners.  They are bounds set
by the flow, not extractions at the process's RC corners.  On run 35 all
three match the sign-off's SPEFs line for line, apart from the date in the
header.

The views are timed with the libraries that the sign-off reads: the
standard cells and the 512x64 SRAM from the OpenROAD flow's IHP platform
copies (sg13g2_stdcell_slow_1p08V_125C.lib and the like), and the 256x16
SRAM and the pad cells from the kit.  The kit's newer standard cell
release has different tables.  A timer reads the flat views as follows,
with the libraries of one corner and the SDC of one mode:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty sg13g2_io_slow_1p08V_3p0V_125C.lib
   read_verilog cdm_chip.v
   link_design cdm_chip
   read_sdc cdm_chip_func.sdc
   read_spef cdm_chip_slow.spef
   set sta_recovery_removal_checks_enabled 1
   set sta_gated_clock_checks_enabled 1

The SDC files propagate every clock and carry the 5% early and late
derates.  The timer must run on-chip variation analysis, which is
OpenSTA's default.

The Liberty models are written in func mode, which mbist shares (their
constraint files differ only in the mode's name and a comment).  No model
is written for shift.  In a model, sym_clk is an output of core_clk, so
the user defines the forwarded clock again on the model's pin:

.. code-block:: tcl

   create_generated_clock -name sym_clk -source [get_pins u_chip/core_clk] \
     -divide_by 4 [get_pins u_chip/sym_clk]

The models carry the block's 5% derates.  OpenROAD's write_timing_model
takes the derates out while it times the block, and counts the board's
driver into every arc that starts at an input, the clock inputs included.
flow/views.tcl therefore keeps only the pins, arcs and load tables of that
model.  In the same session OpenSTA times every arc again from the model's
pins, after the board's driver, once with the derates and once without.
The values without derates, counted from the ports, must equal those that
write_timing_model wrote, and on run 35 they differ by 0.011 ps at most.
The late model gives each output the longest path with the late derate,
and the early model the shortest path with the early derate, because a
timer takes one delay from an arc.  Setup and hold at the inputs, the
clock insertion delays and the inputs' capacitance ranges are the same in
both.  The board reads both models of one corner and keeps its own derates
off the model, for example:

.. code-block:: tcl

   read_liberty -max cdm_chip_slow.lib
   read_liberty -min cdm_chip_slow_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_cells u_chip]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_chip]

On run 35's views every model item of the view check passes, and no model
shows more setup or hold slack than the flat views, to the check's
resolution of 1 ps.

View check
----------

``make view-check`` reads the views as an integrator does and compares
them with the sign-off run of the same database (SIGNOFF_DIR, its
report.json and timing folder).  Each item prints PASS or FAIL, a missing
file, an unparsed line or a crash fails its item, and the target fails on
any miss.  It does not repeat the sign-off's checks.  It judges the views
against the sign-off's results.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - setup and hold per mode and corner
     - OpenSTA on cdm_chip.v, the mode's SDC and the corner's SPEF gives
       the sign-off's worst setup and hold slack within 5 ps
   * - spef per mode and corner
     - every driver is annotated except the ports and the output pads'
       outside pins, whose nets have no wire
   * - sdc per mode
     - every input and output delay of the mode's SDC, and the periods of
       core_clk, smp_clk and jtag_tck, equal the budgets in the port table
   * - budget per corner and port
     - the port's setup and hold slack under the func constraints is not
       negative, in the Liberty model and in the flat views
   * - model per corner and port
     - the model's slack exceeds the flat slack by at most 50 ps

The 5 ps tolerance holds because the views come from the sign-off's own
database, extraction rules and libraries, so the paths are the same.  On
run 35 every one of the 18 figures is reproduced to 0.1 ps.  The 50 ps
allowed to a model covers its table interpolation and the clock
reconvergence credit that it cannot carry.

.. list-table:: Run 35, ``make view-check`` as ``make signoff`` runs it, with the default folders
   :header-rows: 1

   * - items
     - result
   * - setup and hold, 3 modes at 3 corners
     - 18 pass: worst setup 0.0461 ns (func and mbist, slow), worst hold
       0.0635 ns (shift, fast), as the sign-off
   * - spef, sdc
     - 9 and 3 pass
   * - budget, 35 ports at 3 corners
     - 105 of 105 pass
   * - model, 35 ports at 3 corners
     - 105 of 105 pass

The check was seen to fail on bad inputs, each in a copy of run 35's
views with one file replaced, and the items concerned run alone:

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - the fast corner's SPEF in place of the slow one
     - setup and hold at the slow corner fail in all three modes (setup
       0.4184 ns against the sign-off's 0.0461 ns in func, hold 7.8 ps
       above it)
   * - one output delay of cdm_chip_func.sdc changed from 14 to 4 ns
       (sym_data[3])
     - sdc/func fails and names the port, while every slack still matches
   * - cdm_chip_shift.sdc cut off after 9,000 bytes, in a command
     - setup and hold of shift fail at every corner (-14.01 ns setup at
       the slow corner), while sdc/shift passes, since the port delays
       stand before the cut
   * - cdm_chip_fast.lib missing
     - the budget item of the fast corner fails on the missing file
   * - cdm_chip_slow_early.lib missing
     - the budget item of the slow corner fails on the missing file
   * - the late slow model's sym_data[3] rise arc made 0.2 ns faster
     - model/slow/sym_data[3] fails (0.056 ns more setup slack than the
       flat views), and the other 69 items of the corner pass

Known limitations and open items
--------------------------------

No item is open on run 35, which is release 1.0 (commit 901b56d).  The
whole sign-off run, the project's scripts on the final netlist, the view
check and the targets all pass on its final database, and so does the
sign-off command's release run.

On run 41 (release 1.1) the sign-off and every script but the view check
pass.  The view check passes 233 items, every model and port budget item
among them, and fails 7 comparisons of the worst setup with the
sign-off's: at the typical and fast corners in func and mbist, and at
every corner in shift mode.  The sign-off timed the 2.4 ns bound from the
SPI inputs also to the pin of each input's own bond pad (0.097 ns of port
wire, slack 2.303 ns at the typical corner), and that was its worst setup
wherever the core's is larger.  The views' netlist holds no bond pads, so
the views have no such path.  The bound now ends on the data pins of the
three first synchronizer stages, so the sign-off and the views time the
same paths, and the check replays it at the board without those end
points, which the model holds behind its input pins.  The view check has
not yet run on a layout made with this bound.

On run 43, release 1.2's layout, the sign-off passes and the views are written; the view check had not run when this was written
(runs/r43_release.rst).

Some checks do not apply or are left out.  The sign-off's lock, frozen,
rebuilt, levels and record checks do not apply: the clone holds no locked
limits beside it, the configuration freezes nothing, no view is rebuilt,
the design has no hardened lower level, and the record is written to
runs/signoff.csv without a comparison.  The kit's extra DRC rules are not
run, as a release run leaves them out above 10,000 cells, since one of
their parts had not ended after four hours on run 19.  The SRAMs and the
cells of the pad ring come from the kit, and the sign-off's DRC and LVS
take them as black boxes.

These limits of the design and its views apply as well:

* The layout holds 123,515 cells on run 35 (89,015 synthesized), against
  the first estimate of about 31,000.  The planned size is corrected to
  about 88,500 synthesized cells (Combining demodulator specification,
  section Size), and the sign-off's size check passes against its
  ceiling of 177,000.
* The Liberty models carry no clock reconvergence credit, so on run 35
  they read setup and hold at the symbol, AGC and status outputs up to
  0.17 ns pessimistic at the slow corner.  Setup at test_bist_fail is
  pessimistic there by its register's clock latency (up to 2.76 ns on run
  35), since a model cannot leave out the latency that its 15 ns bound
  ignores.  A timer that reads only the late model times hold at the
  outputs on the longest paths, which is optimistic.
* The models cover func and mbist.  Shift is timed with the flat views
  only.
* The slow and fast SPEFs scale one extraction and are not extractions at
  the RC corners.
* The LEF's signal pins are the 3 um strips of Metal5 where each bond pad
  meets its pad cell, since TopMetal1 and TopMetal2 carry supply only.
  The bond pads in the pad table are the points to bond.
* Power is measured at the typical corner only, as window averages.  IR
  drop is analysed on VDD and VSS alone, with ideal supplies at the pads.
* The TAP's manufacturer code is a placeholder.
