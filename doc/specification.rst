Combining demodulator specification
===================================

cdm_chip recovers two QPSK TDM satellite carriers, A and B, each at
1.64 Msym/s, from the four outputs of a quad tuner, and combines the four
antennas of each carrier so that shadowing on one antenna costs no
symbols.  It is built in IHP SG13G2 with the kit's standard cells, SRAMs
and I/O cells, as one flat level named cdm_chip that holds the pad ring and
the core module cdm_core.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core clock
     - 115 MHz, 8.695 ns
     - specified
   * - symbol period
     - 609.8 ns, 70.12 core cycles
     - 1 / 1.64 MHz
   * - streams
     - 8
     - 4 antennas x 2 carriers
   * - samples per stream
     - 3.28 Msps, one every 35.06 core cycles
     - 2 per symbol
   * - sample port
     - 26.24 MHz, one complex sample per smp_clk cycle
     - 8 streams x 3.28 Msps
   * - bank depth
     - 2048 samples, 1024 symbols, 624 us
     - 512 words x 4 samples of 16 bits
   * - filter work per slot
     - 272 lane-cycles
     - 8 streams x 2 outputs x 17 folded taps
   * - slot time
     - 272 / LANES + 6 cycles
     - must stay below 70
   * - replay gain
     - 0.16 symbol per symbol time at LANES = 5
     - 70.12 / 60.4 - 1

A slot is two samples of every stream, which is one nominal symbol of both
carriers on all four antennas.  LANES is a parameter of cdm_core with a
legal range of 5 to 8.  It is set to 5, the legal value whose cell count
comes nearest the first estimate of 31,000 (run 03 of the run records).
The bench measures 60.48 core cycles per slot while both carriers replay.

Size
----

The first estimate was about 31,000 standard cells.  The first syntheses
(runs 01 to 03) gave about 88,500 cells even at LANES = 5, so the planned
size is corrected to about 88,500 synthesized cells.  The sign-off's
ceiling is twice that, 177,000, because synthesis settings alone move the
count by half.  The count is an estimate, and the design is neither padded
nor cut to meet it.

The difference from the first estimate lies in the back end's per-stream
state, the replay checkpoints and the multipliers.  The table gives the
synthesized cells of each unit of the frozen RTL (run 24's synthesis,
``units.txt`` of the synthesis folder).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
   * - Gardner timing, 8 streams (u_timing)
     - 1
     - 14,123
     - 3,730
   * - beamformer (u_beam)
     - 1
     - 12,323
     - 2,096
   * - weight adaptation (u_adapt_a, u_adapt_b)
     - 2
     - 20,790
     - 1,246
   * - matched-filter lanes (g_lane)
     - 5
     - 11,370
     - 2,585
   * - cubic interpolator (u_interp)
     - 1
     - 7,933
     - 639
   * - replay control (u_replay)
     - 1
     - 5,614
     - 642
   * - crossbar and scheduler (u_xbar, u_sched)
     - 2
     - 5,648
     - 929
   * - memory BIST (five controllers)
     - 5
     - 5,797
     - 695
   * - every other unit
     - 16
     - 4,950
     - 1,695
   * - total
     -
     - 88,548
     - 14,257

Streams, banks and slots
------------------------

Stream ``s`` in 0 to 7 carries carrier ``c = s[2]`` (0 for A, 1 for B) from
antenna ``a = s[1:0]``, so ``s = 4c + a``.  The sample port sends the streams
in the order 0 to 7, one complex sample per smp_clk cycle, and smp_sync is
high in the cycle of stream 0.

A sample is 16 bits, ``{Q[7:0], I[7:0]}``, both signed two's complement.
History bank ``n`` holds stream ``n``.  Sample index ``k`` of a stream lies
in word ``k[10:2]`` at bits ``16*k[1:0] + 15`` down to ``16*k[1:0]``.

The writer's slot count ``write_slot`` is a 16-bit count of slots whose
sixteen samples have all been written.  Slot ``j`` of every stream holds
sample indices ``2j`` and ``2j + 1`` (modulo 2048).  Each carrier has a
16-bit processing pointer, the next slot whose filter jobs are issued.
Lag and age comparisons are made modulo 2^16.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance in cdm_core
     - clock
   * - capture and sample FIFO
     - smp_capture
     - u_capture
     - smp_clk (write side), core (read side)
   * - bank writer
     - bank_writer
     - u_writer
     - core
   * - history banks
     - history_bank x 8
     - g_bank[n].u_bank, macro u_sram inside
     - core
   * - crossbar
     - bank_xbar
     - u_xbar
     - core
   * - job scheduler and lane collector
     - mf_sched
     - u_sched
     - core
   * - filter lanes
     - mf_lane x LANES
     - g_lane[n].u_lane
     - core
   * - interpolator
     - cubic_interp
     - u_interp
     - core
   * - timing recovery
     - gardner_timing
     - u_timing
     - core
   * - beamformer
     - beamformer
     - u_beam
     - core
   * - adaptation and carrier loop
     - weight_adapt x 2
     - u_adapt_a, u_adapt_b
     - core
   * - replay control
     - replay_ctrl
     - u_replay
     - core
   * - soft-symbol output
     - symbol_out, two symbol_ram
     - u_symbol_out, with u_ram_a and u_ram_b, macro u_sram inside each
     - core
   * - AGC
     - agc
     - u_agc
     - core
   * - control
     - spi_regs
     - u_regs
     - core
   * - test access
     - jtag_tap
     - u_tap
     - jtag_tck
   * - memory BIST
     - mbist_ctrl x 5
     - g_bist[n].u_bist
     - core

Library wrappers, each in a file of its own:

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - cell
   * - clock_gate
     - clk, enable, test_enable, gated_clk
     - sg13g2_slgcp_1 (instance u_cell)
   * - clock_mux
     - clk0, clk1, select, clk_out
     - sg13g2_mux2_2 (instance u_cell)
   * - clock_buffer
     - clk_in, clk_out
     - sg13g2_buf_8 (instance u_cell)
   * - synchronizer
     - clk, rst_n, d, q (parameter WIDTH)
     - two flip-flops a bit, first stage named sync_stage1
   * - reset_sync
     - clk, rst_in_n, test_mode, rst_out_n
     - asynchronous assertion, two-stage release, bypassed in test mode

Root clock gates sit in cdm_core as ``u_cg_<unit>``.  Every clock gate's
test enable is driven by test_scan_en.

Front end and back end
~~~~~~~~~~~~~~~~~~~~~~

The filter results leave mf_sched as one stream, in slot order for each
stream.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - mf_valid, mf_ready
     - front to back, back to front
     - handshake; a result moves when both are high
   * - mf_stream[2:0]
     - front to back
     - stream of the result
   * - mf_slot[15:0]
     - front to back
     - slot of the result
   * - mf_i0, mf_q0, mf_i1, mf_q1 [11:0]
     - front to back
     - filter outputs at sample indices 2j and 2j + 1, signed
   * - write_slot[15:0]
     - front to back
     - the writer's slot count
   * - stream_enable[7:0]
     - control to front
     - a stream's jobs are issued only while its bit is high
   * - rewind_valid, rewind_carrier, rewind_slot[15:0], rewind_ack
     - back to front, front to back
     - sets a carrier's processing pointer; jobs already issued still finish
   * - proc_slot_a, proc_slot_b [15:0]
     - front to back
     - each carrier's processing pointer

The back end drops a result whose slot is not the next one it expects for
that stream, which removes results issued before a rewind.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - core_clk
     - pad core_clk
     - 8.695 ns (func, mbist), 40 ns (shift)
     - all core logic, SRAMs, BIST
   * - smp_clk
     - pad smp_clk, through clock_mux u_smp_clk_mux
     - 38.10 ns
     - DDR capture and the write side of the sample FIFO
   * - jtag_tck
     - pad jtag_tck
     - 50 ns
     - TAP
   * - sym_clk
     - core_clk / 4 from u_sym_div, through clock_buffer u_sym_clk_buf to pad sym_clk
     - 34.78 ns
     - none inside

In shift mode (test_mode high) u_smp_clk_mux selects core_clk, so the
sample-domain registers shift on core_clk.

Clock gating
~~~~~~~~~~~~

Clock gating has two levels.  Root gates in cdm_core head each unit, and
leaf gates inside the units follow the stage valids and load enables, so a
register that sits behind a leaf gate sees exactly two gates.  Every gate
is a clock_gate, and its test enable is test_scan_en.

The timing and beamformer units serve both carriers, but most of their
registers hold the state of one stream.  Those registers hang from a root
gate of their stream instead of the unit's, and the unit's own root gate
keeps the shared pipeline.  Each stream gate is open in every cycle in
which a leaf gate below it can open, so every register is clocked on the
same edges as under the unit's gate, and the function, throughput and
latency do not change.  At partial load the stream gates of carrier B and
of antennas 2 and 3 of carrier A stay shut.

The units behind a carrier enable do not stop in the cycle of the last
disable.  Their root gates follow demod_run, which is high while a
carrier is enabled and, after the last disable, until replay_ctrl has
taken the disable and finished any sequence (control_busy), no symbol is
in flight in the beamformer (beam_busy), no result is in flight in
gardner_timing (stream_busy) and no start or restore is pending there
(ctrl_hold).  symbol_out runs on while it still holds work (its
``busy``), so committed symbols are still sent and the beat sequence ends
with its idle beat.  Each adaptation gate stays open while its carrier's
symbol is in flight, since the symbol's decision must reach replay_ctrl
before the beamformer's busy can fall, and a start waits for it.  These
windows close by themselves, so the gates are shut in steady idle and, for
the disabled carrier, at partial load.

Each matched-filter lane's root gate u_cg_lane opens only while the lane
is busy (a job pending, loading, in its multiply-accumulate or its
pipeline, or a result waiting) or is handed a job (job_start), and while
the scheduler's unit-wide enable holds.  With busy low and no job_start,
no register of the lane changes on an edge, so the lane sees the same
edges as under the unit-wide enable wherever it can change.  The
scheduler hands jobs to the lowest free lanes, so at partial load lanes 2
to 4 stay shut.

.. list-table::
   :header-rows: 1

   * - root gate
     - registers below it
     - enable
   * - u_cg_timing_stream[s].u_gate
     - stream ``s`` of gardner_timing: state, strobe, history and expected
       slot, and the stream's two checkpoints
     - demod_run, and carrier_active and antenna_enable of the stream,
       or busy of the stream, or a start or restore of its carrier
       pending in gardner_timing (ctrl_hold)
   * - u_cg_beam_stream[s].u_gate
     - stream ``s`` of the beamformer: the four queue entries and the queue
       pointers
     - demod_run, and busy of the stream in gardner_timing, or ctrl_hold
       of its carrier, or a strobe in the queue, or ctrl_valid for its
       carrier
   * - u_cg_timing, u_cg_beam, u_cg_interp
     - the shared pipelines, contexts, per-carrier registers and the
       ungated flags (busy, prime, turn), and the interpolator
     - demod_run
   * - u_cg_sched
     - mf_sched
     - demod_run, restart_busy or busy of mf_sched
   * - u_cg_xbar
     - bank_xbar
     - demod_run or busy of mf_sched
   * - u_cg_lane[l]
     - mf_lane ``l``
     - demod_run or busy of mf_sched, and busy or job_start of the lane
   * - u_cg_replay
     - replay_ctrl
     - demod_run or restart_busy
   * - u_cg_out
     - symbol_out and both FIFOs
     - demod_run, the FIFO group's BIST active, or busy of symbol_out
   * - u_cg_adapt_a, u_cg_adapt_b
     - u_adapt_a, u_adapt_b
     - the carrier's enable, or beam_busy of the carrier

Run 27's power reports (``make -f flow/power.mk power-shares``, with
report_power per instance on the same database and activity) give the
estimate below for partial load, where 34.39 mW is 50.0% of the 68.77 mW
of full load.  The tree figures are the buffers between each unit's root
gate and its leaf gates, shared out by the number of clock sinks.

.. list-table::
   :header-rows: 1

   * - unit
     - tree below the root gate
     - leaf gates
     - share of idle streams
     - estimated saving
   * - gardner_timing
     - 4.00 mW
     - 701 cells, 1.26 mW
     - 456 of 757 sinks
     - 3.2 mW
   * - beamformer
     - 2.43 mW
     - 213 cells, 0.39 mW
     - 119 of 241 sinks
     - 1.4 mW
   * - new root gates and their copies
     -
     -
     -
     - -0.4 mW

That brings partial load to about 30.2 mW, near 44% of full load, which
only a new layout and power run can confirm.  replay_ctrl keeps its single
root gate.  Carrier B's part of its tree is about 0.5 mW, and its control
registers change on many events (LOST_B clears, a restart, a disable
seen one cycle late), which a carrier gate's enable would have to
repeat.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - test_scan_en
     - core_clk
   * - func
     - 0
     - 0
     - 115 MHz
   * - mbist
     - 0
     - 0
     - 115 MHz, BIST started through the TAP
   * - shift
     - 1
     - 1
     - 25 MHz

Scan has eight chains, from smp_data[7:0] to sym_data[7:0].  cdm_core holds
the output multiplexer: sym_data carries scan_out while test_mode and
test_scan_en are both high.  The TAP registers are not on a chain.

RTL freeze
----------

The RTL is frozen at commit 000b1f9, the last change to rtl/.  The layout
runs from run 09 on are built from it.  From the freeze on, a change to
rtl/ needs a reason from a report, a review or a failing test, and its
commit names that reason.  These changes have been made since:

* complex_mult's carry-save split (the products' carry-propagate adders
  moved into the second cycle), since run 20's global-route timing report
  gave the adaptation multiplier 11.8 ns of data path and -3.67 ns of
  slack;
* weight_adapt's carrier loop takes its two terms already shifted from
  cycle 2's registers (the shifts moved ahead of the register that held
  ``pe``), since run 21's sign-off slack report gave the path from the
  carrier gain register through the shifts and both loop sums to ``dphi``
  8.5 ns of data path and -0.57 ns of slack.  ``freq`` and ``dphi`` keep
  their cycle and values; a new carrier_kp_shift or carrier_ki_shift now
  takes effect one cycle earlier in a symbol's schedule;
* gardner_timing's loop filter takes its two terms already shifted from
  stage 3's registers (the shifts moved ahead of the register that held
  ``en``), since run 22's global-route timing report gave the path from
  the timing gain register through the shifts, both loop sums and their
  limits to ``a`` 8.4 ns of data path and -0.98 ns of slack after setup
  repair, and 28 of the 82 endpoints that failed after all repair.  ``integ`` and ``a`` keep their stage and
  values; a new timing_kp_shift or timing_ki_shift takes effect one stage
  earlier;
* gardner_timing's loop filter takes the stream's integrator from a
  register that stage 3 loads, and forms
  ``(en >>> timing_kp_shift) + (integ >>> 4)`` as one carry-save sum
  beside the integrator's own sum, with each limit's sum formed beside
  it, since run 23's global-route timing
  report still gave the loop 8.9 ns of data path from the stage tag
  through the integrator select and both sums and -1.42 ns of slack.
  A stream has one result in the pipeline at a time and its integrator is
  written back after that result, so the value and the cycle are
  unchanged;
* replay_ctrl clears the rewind handshake at a capture restart and makes
  no rewind for a start or restore sequence that a restart crossed, since
  the model check's finding M9 showed a rewind acknowledged after the back
  end had dropped it (see Capture restart in the interface document);
* gardner_timing and the beamformer take a root gate per stream for their
  per-stream registers (see Clock gating), since run 27's power shares
  gave partial load 50.0% of full load against the specification's 45%.
* each matched-filter lane's root gate follows the lane's own busy and
  job_start (see Clock gating), since run 30's power shares gave partial
  load 48.0% of full load, and gave lanes 2, 3 and 4, which hold no job
  at partial load, 1.16, 1.10 and 1.15 mW of clock power there against
  0.04 mW or less of logic each (``make power-shares``, units table).
* after release 1.0, the root gates that followed the carrier enables
  follow demod_run, symbol_out's gate its own busy and each adaptation
  gate its carrier's beamformer busy (see Clock gating), the fetch of a
  carrier is masked in the cycle of its fifo_clear, a disable clears
  replay-active, and a change of CTRL[7:4] restarts the enabled carriers,
  since the bench's disable, enable and antenna-set cases (see the
  verification document) failed on release 1.0: STATUS and the symbol
  port stayed as before the last disable, a carrier disabled with a
  symbol in flight never started again, an enable sent one symbol of the
  previous run, and a change of the antenna set stopped both carriers
  while STATUS showed them locked.
* after release 1.1, the beamformer pairs strobes on a symbol grid of
  each carrier, which follows the members that hold the weight and which
  it saves and restores with the checkpoints, and weight_adapt leaks the
  weights through the rotation factor while the combiner's level is at
  least 5632 and measures the lock metric against that level (see the
  back end's Pairing, Slicer and Adaptation sections), since
  test=shadow's scenes fade, fast_shadow and shadow_turns failed on
  release 1.1 (design review H1 and H2): an antenna whose loop ran
  between the symbols of the others split each symbol in two, and a
  fast shadow of antenna 0 turned the decisions of the stretch a quarter.
  The scenes weak_one, weak_pair and parting of the same run failed on
  the RTL of commit 8faf7ca, which had the grid on the mean of all
  members and a leak that always ran (design review H3 and H4): a
  clean carrier on one antenna at 22.3 LSB or on two at 18 LSB never
  locked, and a grid on the members' mean lay between two loops that
  parted after a start, so the symbol numbering moved by one.
* after the RTL of run 43, each stream's timing loop takes a boost of its
  gain from the average size of its strobes, which is saved with the
  checkpoints (see the back end's Strobes and the timing loop).
  gardner_timing registers the loop's two shifts, less the boost, with
  the detector's products, so a new timing_kp_shift or timing_ki_shift
  takes effect two stages ahead of the loop filter.  This was done since
  clean carriers at 10 to 20 LSB per antenna lost lock with the signal
  present in 111 of 528 model runs on one, two and four antennas (see
  the known weaknesses in the verification document).  The loop gain fell with the square of the level, and an
  integrator wound up during acquisition took over a thousand symbols to
  return, so the strobes stayed off the symbol peak.
* after run 43, weight_adapt leaks the weight of an antenna whose
  strobes fall below a quarter of the carrier's strongest antenna four
  times as fast and at any level, and replay_ctrl replays a loss of lock
  only when some antenna fell below an eighth of its strength at the
  restore point, and counts the withdrawn symbols as lost otherwise (see
  the back end's Adaptation and Rewind rule sections).  On the RTL of run 43, whose leak stopped
  for every antenna below the level of 5632, a fast shadow of antenna 0
  soon after lock kept that antenna's weight, and its return took the
  carrier out of lock.  After a loss of lock with the signal present on
  every antenna, the protected replay committed the same off-peak
  symbols again, with wrong decisions and a symbol sent twice and no
  loss counted.

Known open points of the frozen RTL are listed in the verification
document (the surviving mutants and the weaknesses).

Release
-------

Release 1.0 is the design of run 35 at commit 901b56d (tag release-1.0).
The RTL is that of the freeze with the changes listed above, and the layout
is run 35's final database.  The sign-off command's release run on that
database passes every check, and the project's own targets (insertion
delay 3.13 ns, skew 0.64 ns, partial load 43.1% and idle 10.0% of full
load, 96.5% of flops behind two levels of clock gates) are met on the same
run.  No item was open at release 1.0.

Release 1.1 is the design of run 41 (tag release-1.1).  Its RTL is release
1.0's with the repairs listed above, and its layout is run 41's final
database, made from an empty build with release 1.0's clock distribution
and the shift-hold ECO stage.  The sign-off command passes every check on
that database (runs/r41_release.rst), and the project's own targets
(insertion delay 3.39 ns, skew 0.68 ns, partial load 43.1% and idle 9.9%
of full load, 96.5% of flops behind two levels of clock gates) are met on
the same run.  One item is open: the project's view check fails 7 of
its 240 items, comparisons of the worst setup with the sign-off's, since
the sign-off times the SPI input bound also to each input's own bond pad,
which the views do not hold (runs/r41_release.rst).

Release 1.2 is the design of run 43.  Its RTL is release 1.1's with the
pairing grid, the weight leak at the level of 5632 and the lock
reference listed above, without the changes made after run 43, and
its layout is run 43's final database, made from an empty build with the
shift-hold stage's buffers at register clock pins over 97% of the clock
slew limit (runs/r43_release.rst).  The sign-off command passes every
check on that database, and the project's targets are met there except the core clock skew, 0.75 ns against 0.7 ns, so release 1.2 is not yet tagged.  The power shares are met there (idle 10.0% and partial load 42.3% of full load), and the view check had not run when this was written (runs/r43_release.rst).

.. include:: spec_front.rst

.. include:: spec_back.rst

.. include:: spec_control.rst

.. include:: floorplan.rst

.. include:: clocking.rst

.. include:: spec_model_check.rst
