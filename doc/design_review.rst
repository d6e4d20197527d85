Design review
=============

The plan was reviewed against the statement of work by readers who had no
part in it.  Each finding below was shown with a failing case, and each row
names the test or run that covers it.  Bench runs are named by their
plusargs (``test=workload``).  Findings R1 to R10 come from the first review
of the plan, C1 to C4 from a second reading, K1 to K8 from the review
of the redesigned clock distribution (the specification's clock
distribution section), F1 to F6 from the review of release 1.0, and P1
onwards from the review of the low-power clock distribution of runs 36 to
39, whose scripts stand at commit f4ea583 and are not in the present flow.
G1 to G6 are cases found on release 1.0's function and constraints,
H1 and H2 on release 1.1's function, H3 and H4 on the RTL of commit
8faf7ca, which repaired H1 and H2, and H5 to H8 on the RTL of commit
c0a40f4, run 43's design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bank takes a sample write every 35 cycles while a filter job reads
       9 or 10 words in a row.  With the write winning, about two jobs per
       slot read a stale or written-through word, and the lanes cannot stall.
     - serious
     - Reads win.  The writer holds one sample per bank and writes it in the
       next free cycle.  A bank serves at most one job per slot, so the wait
       is at most 10 cycles.
     - test=workload compared with the reference model; the RTL assertion on
       the pending write's wait, active in every run
   * - R2
     - The FIFO rolls back to the commit pointer while the replay restarts at
       the marked outage start, so the symbols between the two are lost or
       sent twice.
     - serious
     - The replay rewinds to the first uncommitted symbol and restores the
       state saved there.  The outage start only counts lost symbols.
     - test=outage, with marked starts before, at and after the commit point
   * - R3
     - Slots follow the sample clock, but each carrier's symbol rate follows
       its transmitter.  At 20 ppm one slot must yield two symbols every
       30.5 ms, which a fixed 16 interpolants per slot cannot do.
     - serious
     - Each NCO strobes zero, one or two symbols in a slot.  Interpolator and
       weight loop are sized for two symbols of a carrier in a slot.
     - test=offset at plus and minus 100 ppm
   * - R4
     - With one adaptation multiplier shared by both carriers, carrier B's
       weights are written 16 cycles after its combiner output when it
       follows A by four cycles.
     - serious
     - One weight_adapt, with its own complex multiplier, per carrier.
     - the RTL assertion of the 14-cycle bound per carrier, in every run
   * - R5
     - A capture restart reset only the write side of the sample FIFO.  The
       read pointer stayed, so the writer popped up to 11 stale samples and
       every stream slipped.
     - serious
     - The restart resets both sides of the FIFO with their synchronizers and
       the writer's stream state.  The sample domain leaves reset after the
       core side acknowledges, and the writer waits for smp_sync.
     - test=restart with the FIFO empty, half full and full
   * - R6
     - A TAP reset aborts March C- in mid-access and flips A_BIST_EN while
       A_MEN or A_BIST_MEN is high, which the macro forbids.
     - serious
     - A_BIST_EN changes only through the sequencer in mbist_ctrl, which holds
       both memory enables low for a cycle on each side.  A TAP reset is a
       request to that sequencer.
     - test=bist with jtag_trst_n asserted during a run; the RTL assertion on
       the enable protocol at every SRAM
   * - R7
     - The SRAM clock lies below its unit's root gate.  With no carrier
       enabled the gate is closed, and BIST reads power-up data.
     - serious
     - A group's BIST enable is ORed into the root gate enables of its bank
       interfaces and FIFO outputs.
     - test=bist from reset with no carrier enabled, on the RTL and on the
       final netlist
   * - R8
     - The replay limit was judged on the outage length.  A second outage
       during a replay rewinds with a lag of 1048 symbols and sends about 30
       symbols filtered from overwritten samples.
     - serious
     - At every rewind the lag must stay below 1024 symbols, else the pointer
       moves to the oldest intact symbol and the rest are counted lost.
     - model check of the bank and replay rules; test=outage
   * - R9
     - The trunk from the southwest pad to the centre is about 2.0 mm, and the
       root gates lie up to 1.35 mm from the root.  At the stock tree's rate
       the insertion delay is 4.0 to 4.6 ns against 3.5 ns.
     - serious
     - Trunk and distribution are built by script on Metal4 and Metal5 with a
       double-width rule and sg13g2_buf_16 about every 500 um.
     - the insertion-delay and skew script on the routed database
   * - R10
     - An SRAM clock tapped 0.4 ns early does not cover the input hold of
       A_DIN and A_BM, and it uses most of the skew target.
     - minor
     - SRAMs are clocked with the registers around them, and a delay cell on
       each SRAM input net meets hold.
     - sign-off hold at the fast and slow corners in every mode; the skew
       script
   * - C1
     - A shadowed antenna's Gardner loop runs on noise and slips a whole
       symbol, which the detector cannot see.  Paired by symbol count, the
       antenna then combines the wrong symbols and adaptation drives its
       weight to zero for good.
     - serious
     - Strobes are paired by their time in the bank, counted in 1/256
       sample, and a symbol's members are the strobes within one sample of
       the oldest.  Only the carrier keeps a symbol count.
     - test=shadow; the strobe-position assertion in gardner_timing
   * - C2
     - A replay with reconverged weights starts a quarter turn away when the
       carrier has turned during the outage (1 kHz over 400 symbols is 88
       degrees), and every replayed symbol lands in the wrong quadrant.
     - serious
     - The replay starts before the commit point, compares its decisions
       with committed ones and turns the four weights by the matching
       multiple of 90 degrees before any new symbol is written.  Only
       decisions committed in lock after the last restart of writing are
       compared (model check M4), and the loop integrator is frozen during
       an outage.
     - test=replay and test=outage
   * - C3
     - A fully blocked stretch raises a new outage inside its own replay and
       is rewound again and again, so the port stays silent for about 1000
       symbols longer than needed.
     - serious
     - Until the replay passes the point where lock returned, weights and
       loops hold while the error is high, symbols are committed, and no
       rewind is made.
     - test=outage and test=replay; model check M5
   * - C4
     - A capture restart resets the writer but not the carriers' pointers,
       so the pipeline replays 304 symbols of the previous lap as good ones.
     - serious
     - A restart resets the write address, empties the history, drops
       tentative symbols and moves both carriers' processing and rewind
       points to the new start.  A start clears the symbol count, commit
       point and reference point.
     - test=restart; model check M7, M8 and M9.  replay_ctrl clears a
       rewind that is not yet acknowledged at the restart (M9).  test=restart
       also plays the scene of test=rewind_restart, which writes the
       restart during carrier B's replay setup.
   * - M2
     - The lag test made at the first uncommitted symbol lets a replay that
       starts earlier (for the quarter comparison) read a slot that the
       writer has overwritten.
     - serious
     - The lag test uses the slot where the replay starts, with margin for
       the slots written during the rewind (model check M3).
     - model check; test=outage at and beyond the lag limit
   * - M10
     - Dropping stale results only by their slot number can deadlock the
       single result stream after a rewind.
     - serious
     - The rewind acknowledge follows the drain of results issued before it.
     - model check; test=outage and test=replay
   * - P1
     - Under one job per bank and slot, a pending sample write waits up to
       two windows, not one.
     - minor
     - Window reads are spread over the job at fixed cycles, so a write
       waits at most two cycles.
     - the history_bank assertion (fires at a bound of two), every run
   * - T1
     - The second-strobe test P + 131072 + adj reaches 135,167 and wrapped
       in 18 bits, giving a false strobe at NCO wraps.
     - serious
     - The sum is 19 bits wide, and adj is clamped in 14 bits.
     - test=offset; the strobe-position assertion
   * - K1
     - Registers on root gates, the SRAMs and the ungated registers arrive
       one leaf gate early (2.23 ns against 3.11 ns at the tree stage), which
       is 0.88 ns of skew before any delay cell.
     - serious
     - SRAM pins and ungated groups are units of the balance like every
       gate's registers, and the skew is measured after the delay cells,
       against the latest register.
     - the tree stage's stage report and make targets on the tree and on the
       routed database
   * - K2
     - With the kit's fitted Metal4 figures in place of the estimate, the
       trunk, distribution and leaf stages add 0.32 to 0.37 ns, which leaves
       3.43 to 3.48 ns against 3.5 ns.
     - serious
     - The tree is held to about 3.1 ns at the tree stage, and the routed,
       extracted database is measured against 3.5 ns.
     - make targets on the routed database (extracted parasitics)
   * - K3
     - Level-1 branches west and east of the centre run north and south over
       the west and east bank pairs, where Metal1 to Metal4 are blocked, and
       detour by 299 um and 420 um.
     - minor
     - The first level runs north and south from the centre and the second
       west and east, clear of every macro.
     - global route of the tree and the extracted tap arrivals
   * - K4
     - A driver's wire reaches 635 um rectilinear, not 450 um, so the
       distribution stage takes 0.40 to 0.60 ns against 0.50.
     - minor
     - The stage budget counts the rectilinear length.
     - the tree stage's stage report
   * - K5
     - Six registers spread over 40 um with their wire load a slgcp_1 with
       40 to 58 fF, which gives 0.16 to 0.24 ns of clock slew at the typical
       corner against 0.15 ns.
     - serious
     - A leaf cluster is bounded by its load, at most eight pins and 24 fF of
       pins and wire by the estimate, not by its span (28 fF left 11 pins of
       run 30 up to 154 ps).
     - signoff clocks (clock-pin slew at the typical corner)
   * - K6
     - More than 64 ungated registers in one square would overload their
       driver's fanout of eight cluster buffers.
     - minor
     - Ungated registers get one buffer and driver for each group of at most
       64 in a square, as root gates do.
     - signoff electrical (fanout)
   * - K7
     - The smallest delay cell adds 0.29 to 0.33 ns, so a unit 0.21 ns early
       ends after the latest register.
     - minor
     - The delay cell is the largest whose delay stays within the deficit,
       with a buf_4 (about 0.15 ns) below 0.33 ns.
     - the tree stage's stage report
   * - K8
     - Hung at register level, the sample domain's shift clock would arrive
       near 3.9 ns and need about 1 ns of hold padding on the chains.
     - minor
     - The sample domain's clock mux is an ungated load at a tap.
     - sign-off hold in shift mode; make scan-shift
   * - F1
     - The README and the records of runs 34 and 35 put the flow's
       -0.17 ns against the sign-off's +0.046 ns on run 35's routes down
       to 0.3 ns of uncertainty that only the flow carries.  Both read the
       common constraints with 0.3 ns.  The flow reads the kit's Liberty
       (revision 0.1.4), whose input pins carry capacitance ranges that the
       timer takes at their top on late paths, and the sign-off reads the
       flow platform's copy (revision 0.1.3) with single values: 0.217 ns
       on the worst path, 1 to 12 ps in every stage.
     - minor
     - The records and the README are corrected.  The flow keeps the
       kit's Liberty, so its timing stays about 0.2 ns pessimistic against
       the sign-off's; which Liberty it should read is open.
     - single-corner timing sessions on run 35's and run 34's final
       databases, one for each library (+0.046 and -0.171 ns; +0.185 and
       -0.029 ns)
   * - F2
     - The ECO's first round repaired with no parasitics source, so the
       resizer saw each net that it made as pins alone (EST-0027).  Run
       35's round ended its repair at +0.124 ns and read -2.71 ns (TNS
       -33 ns) once routed, and the same netlist with those nets estimated
       read -2.72 ns.  The worst path ran through three new buf_2 fanout
       buffers that drove 0.3 to 0.5 pF.
     - serious
     - At commit f4ea583 the resizer estimates every net that it makes or
       changes, setup repair sizes and swaps pins without buffering, and
       every clock net is held from repair (run 36's first round read
       -0.29 ns routed against -1.83 ns).  Those changes were made and
       tried only with the low-power distribution, whose ECO clock balance
       left 0.81 ns of skew, so the present flow keeps release 1.0's ECO,
       whose second round closes what the first leaves (run 35: +0.046 ns
       at sign-off).  The finding stays open for the flow.
     - repair-only trials of round 1 on run 35's routes with the
       sign-off's parasitics (-0.15 to -0.45 ns handed to the router,
       against +0.124 ns bare); runs 36 to 39 (runs/r36_clock_power.rst,
       runs/r37_eco_balance.rst), with probe sessions of the balance and
       of the routed clock latency
   * - F3
     - rtl/symbol_out.sv's comment on the output pins named a hold
       multicycle of 2 from core_clk, where the SDC has 3.
     - minor
     - The comment names 3 setup and 3 hold.
     - reading the SDC's symbol port section
   * - F4
     - The README's slot-time row named a commit where a run's record
       should stand.
     - minor
     - The row names run 35's make signoff, whose record
       (runs/signoff.csv, bench_slot_cycles) carries 60.48 cycles.
     - signoff record check
   * - F5
     - On runs 34 and 35 and on a rebuild of release 1.0, the first ECO
       round's detailed route ended without an error and left the H-tree
       net clk_htree_2_3_net without a Metal5 piece, so one delay cell's
       input hung on a stub.  The first antenna round's route then stopped
       with DRT-0206, its rerun left the net open, and the open-net stage
       took a route of about 590 s to close it.
     - minor
     - At commit f4ea583 each antenna round finds the routed nets whose
       wires do not join all of their pins and routes them again.  The
       present flow keeps release 1.0's antenna rounds, and its open-net
       stage closes such a net from the round's own extraction.
     - the antenna stage's open-net count; one antenna round on run 35's
       routed ECO database routed the net with no DRT-0206 and 0 router
       violations, and the open-net stage then found no open net
   * - F6
     - The sign-off's rtl check leaves 275 of 45,315 compare points
       unproved (the lanes' product bits), resting on 20,000 random
       cycles, and no document said so.
     - minor
     - The verification document's list of what is not checked names them
       and the tests that stand beside them.
     - signoff rtl check (its note), gatesim and equiv
   * - P1
     - The ECO loads the slow and the fast corner, and OpenSTA's early
       arrival at a pin is then the fast corner's (1.107 against 2.552 ns
       at the slow corner on one register).  Every unit read under the
       window, and a trial of the ECO's balance on run 36's tree added
       1,471 buf_2, about 4.3 mW.
     - serious
     - With several corners loaded, the slow corner's early arrival is
       taken as 0.905 of its late one less 0.085 ns, as measured on run
       36's tree.
     - the ECO's balance log in run 36 (cells added per round)
   * - P2
     - Early registers that share a net with other units took one buf_2
       for all of them, placed at the first register.  Five registers of
       the beamformer spread over 450 um of half perimeter read 198 to
       211 ps of clock slew at the typical corner, and three of the
       scheduler 170 to 179 ps, against 150 ps.
     - serious
     - A buf_2 goes at the centre of each nearest group of up to eight
       within 40 fF, and any delay cell that gives a load more than
       0.19 ns at the slow corner comes out.
     - a typical-corner slew session on run 36's tree (worst 146 ps on any
       tree-stage buffer's load); signoff clocks
   * - P3
     - Units over the window's top had no line in the skew budget: 45
       units were over the 99th percentile at the tree stage, which read
       0.57 ns against its 0.55, and the ECO left units up to 0.05 ns over
       the top with a 0.6 ns budget, which allows 0.65 ns before its own
       routes.
     - minor
     - The ECO's top is the latest unit after its late steps, at most
       0.05 ns over the percentile, with a 0.55 ns budget.  The tree
       stage's overshoot is stated in the clocking document.
     - make targets on run 36's final database
   * - P4
     - The skew budget gave 0.35 ns to the derates and the clock port,
       where the measured early arrival of 0.875 of the late one gives
       0.39 ns at 3.13 ns.
     - minor
     - The table gives 0.39 ns, and 0.16 ns to the units' spread.
     - the tree stage's clock latency report
   * - P5
     - The balance stopped when every cell of a round had come out again,
       so the smaller cell was never tried at those places.
     - minor
     - The balance goes on while any cell goes in.
     - the tree stage's balance log
   * - G1
     - Disabling the last enabled carrier stopped every root gate that
       followed the carrier enables in the cycle of the write, so STATUS
       kept both lock bits (0x0043), sym_valid stayed high with the Q data
       when the write fell between a Q beat and its idle beat, and the
       next enable started neither carrier.  A disable during a replay
       also kept the replay-active bit.
     - serious
     - The gates follow demod_run and symbol_out's busy (specification,
       Clock gating), and a disable clears replay-active.
     - test=bist (both carriers off and on again), test=replay (carrier B
       off during its replay); both fail on release 1.0
   * - G2
     - A carrier disabled while one of its symbols was in flight stopped
       its adaptation unit's clock before the combiner output arrived, so
       the beamformer's busy never fell and the carrier's next start
       waited for it for ever.
     - serious
     - Each adaptation gate also follows its carrier's beamformer busy,
       and a symbol that arrives while a start waits keeps the start
       pending.
     - test=offset (carrier B disabled 40 core cycles after a round end);
       fails on release 1.0
   * - G3
     - An enable sent one symbol of the carrier's previous run, fetched in
       the cycle between the commit address's clear and the read
       pointer's reset.
     - serious
     - The fetch of a carrier is masked in the cycle of its fifo_clear.
     - test=offset (no stale symbol within 32 slots of either enable);
       fails on release 1.0
   * - G4
     - A change of CTRL[7:4] while the carriers ran left gardner_timing's
       slot count short of or past the new antenna count, and a stream
       enabled again kept its old expected slot, so both carriers stopped
       while STATUS showed them locked.
     - serious
     - A change of the antenna set restarts every enabled carrier, as the
       end of a capture restart does (interface, Requests that meet).
     - test=resets (antenna 0 off for 8 slots, every antenna off for 20,
       then all on); fails on release 1.0
   * - G5
     - The SPI output timing of the interface (40 ns from an spi_sclk
       falling edge or spi_cs_n rising to spi_miso) was held by no
       constraint: the bounds allowed 49.1 ns with the three core edges.
     - serious
     - 2.4 ns from the SPI inputs to the first synchronizer stage and
       11.5 ns from core_clk to spi_miso, both with clock latency, beside
       the three edges' 26.085 ns (integration notes, SPI timing).
     - signoff slack in every mode and corner on runs 40 and 41 (run 41
       passes)
   * - G6
     - test_scan_en is held by case analysis in every mode, so its tree to
       the SE pins is timed in no mode, while two comments said otherwise.
     - minor
     - The comments are corrected, and make targets measures the settle
       time of test_scan_en and test_mode at the slow corner against the
       80 ns that the integration notes give after a change of either pin.
     - make targets on the final databases of runs 40 and 41
   * - H1
     - An antenna whose timing loop lies about one sample from the others
       (a shadowed antenna's loop on a weak signal, or a loop near the
       Gardner detector's unstable point after a start) moved the pairing
       window, which was anchored on the oldest head, and each symbol of
       the others was formed twice.  The protected replay committed the
       split symbols: in the fade scene carrier B sent 703 decisions for
       676 symbols, 26 of them wrong, with LOST_B at 0.
     - serious
     - Pairing on a per-carrier symbol grid that follows the members' mean
       time, with heads more than half a sample away dropped.  The grid
       is saved and restored with the checkpoints.
     - test=shadow, scenes fade and shadow_turns; the RTL against the
       model in every run
   * - H2
     - A start put the whole weight on the lowest enabled antenna, and
       the LMS left it there on a clean signal, so a shadow of antenna 0
       within a few symbols lost lock.  The weights that grew out of lock
       were a quarter turn off, and the replay committed 202 and 200
       turned decisions in the fast_shadow scene.
     - serious
     - A leak of ``2^-(mu_shift + 2)`` a symbol in the weight rotation,
       which the LMS refills along the combining direction, and a lock
       metric measured against a level that follows the combiner's
       amplitude between 160 and 256.
     - test=shadow, scenes fast_shadow and shadow_turns
   * - H3
     - The leak ran on every symbol, so the combiner output settled short
       of the decision by about ``2^18 / sum |z(a)|^2`` of its amplitude,
       and the lock reference stopped at its floor of 160.  A clean
       carrier on antenna 2 alone at 22.3 LSB settled at ``|y|`` of about 100
       with a metric near 30, and never locked; both carriers on two
       antennas at 18 LSB did not lock either.  Release 1.1 locked both.
     - serious
     - The leak runs only while the level is at least 5632, so a weak
       carrier's output settles at about that level (a reference of 176)
       and the metric measures the constellation's spread.  An antenna
       below a quarter of the carrier's strongest leaks four times as
       fast at any level, so a shadowed antenna still gives up its
       weight, and the strongest antenna never does.
     - test=shadow, scenes weak_one, weak_pair and fast_shadow
   * - H4
     - The grid followed the mean time of all members.  After a start on
       two antennas whose loops parted from the Gardner detector's
       unstable point, the grid lay between their strobes, which belonged
       to neighbouring transmitted symbols; when the antenna holding the
       weight left the window, the other antenna's earlier symbol took
       its place, and the replay committed 48 wrong decisions with LOST_B
       at 0.
     - serious
     - The grid step sums the deviations of the members whose weight is
       at least half the carrier's largest, or of every member when none
       leads, so the grid stays with the antenna that holds the weight.
     - test=shadow, scene parting
   * - H5
     - The Gardner error is the product of two interpolants, so the timing
       loop's gains fell with the square of the signal level.  At 10 to
       20 LSB per antenna an integrator wound up during acquisition took
       over a thousand symbols to return, the strobes left the symbol peak
       and lock was lost with a clean carrier present (111 of 528 model
       runs on one, two and four antennas).
     - serious
     - Each stream keeps an average of its strobes' size, saved with the
       checkpoints, and the loop's shifts are lowered by one for each of
       the levels 512, 362, 256 and 181 that it lies below, which holds
       the gain within a factor of two down to about 6.4 LSB.
     - test=held, scenes pair_10, one_10, four_20, pair_12, one_14,
       four_14, pair_18 and pair_14
   * - H6
     - The leak stopped for every antenna while the level was below 5632.
       A fast shadow of the antenna that held the weight took the level
       there, so that antenna kept its weight and its lead in the grid,
       and its return took the carrier out of lock.
     - serious
     - An antenna below a quarter of the carrier's strongest leaks four
       times as fast at any level.
     - test=shadow, scene fast_shadow; test=held, scene early_shadow
   * - H7
     - A protected replay committed every symbol that it formed.  After a
       loss of lock with the signal present it formed the same off-peak
       strobes again, and sent wrong decisions and a symbol twice with
       LOST at 0 (1,023 wrong decisions on one antenna at 10 LSB).
     - serious
     - A loss is replayed only when some antenna's strength falls below
       an eighth of its value at the restore point, and the withdrawn
       symbols are counted as lost otherwise.
     - model runs only (the verification document's known weaknesses);
       the bench sees the rule in the blocked stretches of test=outage,
       workload and replay, and in test=restart's scene rewind_restart
   * - H8
     - Soon after lock the weight still lies mostly on the antenna that a
       start gives it, and a fast shadow of that antenna took the
       combiner's output below the lock reference's floor of 160, so lock
       was lost as the antenna fell (7 of 48 model runs).
     - serious
     - While some enabled antenna is weak the level's floor is 3072, a
       reference of 96, so the reference follows the combiner's output
       down while the LMS grows the other weights.  A blocked carrier
       still reads about 45, above the outage threshold.
     - test=held, scene early_shadow
