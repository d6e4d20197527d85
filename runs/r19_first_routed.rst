Run 19: first complete detailed route, GDS and sign-off run
===========================================================

Run 18's database (run 16's placement and tree, global route with
adjustments of 0.5 on Metal2 and 0.4 on Metal3, repair ahead of the
antenna round) was routed by flow/detail_route.tcl at twelve threads with
the full search.  The router reached no violations after 13 iterations and
2 hours 5 minutes (7,481 s):

.. code-block:: text

   iteration      0       1       2      3     4    5 ... 12
   violations  55,883  14,978  14,014   915    94    7 ...  0
   Total wire length = 7903397 um.
   Total number of vias = 856765.

The first iteration took 33 minutes and left 55,883 markers, against 71,676
after 57 minutes in run 17 (eight threads, adjustments of 0.4 and 0.3, a
loaded machine).  check_antennas on the routed wires finds 43 nets over the
ratio of 200 (up to 684 on Metal4), which global routing's repair had left
clean.

``make finish`` wrote the final database, DEF and netlist, and ``make gds``
the GDS (stream 39 s, seal ring 5 s, fill 248 s).  The layout picture is
runs/figures/final.png.

Extracted with the platform's rules (flow/targets.tcl and flow/eco.tcl),
setup at the slow corner reads -11.70 ns (TNS -2,913 ns), against -8.43 ns
on the global routes.  The worst path is again u_sched.mf_stream to
u_sched.head_lane, where a nand2_1 takes 4.56 ns on the 344 um net that
run 18 found, and an o21ai_1 after it 2.53 ns.  The paths from -7.5 ns
down run through the same scheduler logic, which placement spreads over the
central column between the bank pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (run 18)
     - routed and extracted (run 19)
   * - setup WNS / TNS, slow corner
     - -8.43 / -1,383 ns
     - -11.70 / -2,913 ns
   * - core_clk insertion delay / skew
     - 4.64 / 1.02 ns (run 16, tree stage)
     - 4.62 / 1.35 ns
   * - utilization (with the banks)
     - 58%
     - 57.9%
   * - cells
     - 114,189
     - 114,778 (78,498 logic)

A first ECO on the routed database (flow/eco.tcl, four threads) was tried
beside the sign-off run.  On the extracted wires repair_design mended 186
nets (88 buffers, 31 resized cells), and repair_timing took setup from
-11.70 to -4.72 ns by resizing 790 cells and swapping pins on 408, while
every buffering move failed (RSZ-0075, makeBufferedNet).  Hold repair
added 27 buffers.  Legalization then moved cells by 0.8 um on average and
up to 150 um, so that 9,162 nets lost their wires, and the incremental
global route of those nets had not finished after 50 minutes, with the
router dropping the non-default rule of clock nets to reduce congestion.
The run was stopped.  The ECO is therefore not in the flow yet.  Its
legalization has to keep unchanged cells where they are, so that only the
new and resized cells' nets are routed again.

Sign-off run
------------

``signoff run signoff/cdm_chip.toml -j 11`` started on the routed
database and GDS at 20:38.  It ran beside the power-share script, the ECO
trial and a CI trial, and after 52 minutes the kernel's out-of-memory
killer stopped its main process (12 GB resident).  Its reports up to then:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, sdc, constrained, exceptions
     - pass
   * - structure, crossings, placement, grid, parasitics, corners, macros,
       power, ir, equiv
     - every item passes; each failed only on its old row in
       signoff/pending, which is now removed
   * - slack
     - setup -13.37 ns at the slow corner (3,122 of 31,847 endpoints),
       -3.88 ns at the typical one (11 endpoints); hold -0.30 ns (fast);
       sym_data output hold -0.76 ns
   * - electrical
     - 420 slew and 92 load misses at the slow corner (u_writer.sample_index
       drives 980 fF); 8 BIST clock buffers with a fanout of 16
   * - clocks
     - clock slew 208 ps against 150 ps at 13 capture flops (typical)
   * - antenna
     - 43 nets, up to a ratio of 684
   * - routing
     - the 46 signal ports stand on the bond pads' TopMetal2, above Metal5
   * - ir
     - 0.67% on VDD and 0.53% on VSS at the workload's power

The DRC deck, LVS, the gate-level runs, rtl, mutants, faults, goals and
record had not reported when the run was stopped.  The gate-level logs that
it left show every run passing on both netlists from every start.  The
deck's slowest part was still running after 1 hour 53 minutes.

The checks that had not reported were run again on their own
(``signoff run signoff/cdm_chip.toml --only
lvs,gatesim,rtl,mutants,faults,goals,record -j 10``), with nothing else
large on the machine:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - every one of the 12 runs passes on the synthesized and the final
       netlist, from three random starts and from all ones (BIST through
       the TAP, with and without memory faults, included)
   * - mutants
     - pass; four survivors (mf_sched.sv:60, gardner_timing.sv:492,
       symbol_ram.sv:45, mf_lane.sv:180 in lane 3)

LVS (its extraction), rtl and faults had not reported when the session's
time for runs ended, and the DRC deck was not run again, so neither has a
result for the routed design.  A check of the routing with the signal ports
moved to Metal5 (finish.tcl) was also still running.

That check ended afterwards: on the routed database written by the current
finish.tcl (signal ports on Metal5), the routing check passes 6 of 6 items
(``signoff run --only routing`` on a copy of the configuration that names
that database; 2,712 s).

Second sign-off run
-------------------

``make finish`` and ``make gds`` were run again on the routed database, so
that the GDS carries the signal ports on Metal5, and the whole
``signoff run signoff/cdm_chip.toml -j 6`` was started at 00:33 beside run
20's flow.  The constraints were corrected during the run (the sym_*
outputs' hold multicycle), which made its exceptions check read moved line
numbers; that check has to be run again.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, mutants, gatesim,
       crossings, placement, grid, parasitics, corners, power, ir, macros,
       sdc, constrained
     - pass
   * - slack
     - setup -13.37 ns at the slow corner (3,122 endpoints: u_timing 1,316,
       u_beam 913, u_sched 548, u_adapt_a 191, u_adapt_b 92); hold -0.30 ns
       at the fast corner on scan data pins, -0.30 ns at bank 7's BIST
       address at the slow corner, -1.39 ns on smp_sync and smp_data in
       shift mode; the sym_* output hold of the first run is gone
   * - electrical, clocks, antenna
     - as in the first run
   * - equiv
     - 12 macro clock inputs differ: six clock-gate copies clock banks 2,
       5, 6, 7 and the FIFOs and have no partner in the synthesized netlist
   * - rtl
     - 2 outputs (sts_lock), 1,305 registers and 124 macro inputs differ;
       101 RTL registers have no partner, most of them output registers of
       units that synthesis names inside the unit (u_core.u_symbol_out.sent_a
       against the RTL's u_core.sent_a)
   * - exceptions
     - fails on the moved line numbers (see above)
   * - drc
     - the pad part of the deck reports 853 markers of the recommended rule
       Pad.fR (metal leaving a bond pad must run 7 um; the bond pads'
       stacks run 3 um into the pad cells, at all 66 pads); the front,
       wells, density and four of the six extra parts report nothing; the
       extra0 part had not ended after more than four hours
   * - lvs, faults
     - no result when the session's time for runs ended; the extraction
       took 1 h 27 min

The shift-mode hold misses come from the sample inputs, which the shift
constraints let change with the clock edge at the pad, while the capture
registers see that edge through the 4.6 ns tree.  The flow repairs hold in
func mode only, where those registers run on smp_clk.  Moving the inputs
later in the shift cycle was tried, and the sdc check rejects it: an input
budget must keep its minimum at 0 ns.  The repair has to see the shift
mode.  The clock
slew miss is an inv_1 that clocks eight falling-edge capture registers,
which the tree stage and the ECO now upsize.  The power shares show where
partial load goes: the tree's 6,568 buffers are all buf_16 and take 26.0 of
the 41.7 mW of cells at partial load (38.6 of 79.8 mW at full load), 26.7
mW of it internal power.

Pad exit rule
-------------

The pad part of the deck flags metal that leaves a bond pad's pad window
for less than 7 um (Pad.fR, a recommended rule that the sign-off deck
runs).  The bond pads abutted their pad cells, whose Metal3 to TopMetal2
reach the bond pad only through a 3 um strip, and in sg13g2_IOPadIn,
IOPadVss and IOPadIOVss the Metal2 under the bond pad starts 3.91 um into
the cell, 1.09 um beside the bond pad's edge.  On one pad of each kind with
the kit's deck, an overlap of 3 um cleared every layer but that Metal2, and
4 um broke the via rules.  finish.tcl now moves each bond pad, and the
supply ports on it, 3 um onto its pad cell, and stream.py adds a Metal2
patch from 2 um outside those cells to the start of their Metal2.  On four
cut-outs of the pad ring of run 19's database (west, east, north and the
southwest corner) the kit's deck found 246 Pad.fR markers before and 5
after, all on TopMetal2, where the supply ports still stood at the bond
pads' old place; finish.tcl now moves them with the bond pads.  The other
markers on the cut-outs lie along the cut edges.
