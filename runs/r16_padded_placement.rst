Run 16: a site of padding in placement
======================================

On run 14's placement the tree stage read -3.52 ns before repair.  The
worst path (u_sched.mf_stream[1] to u_timing.g_context[1].time_b_value[12])
had 0.39 ns of slack at placement.  Its cells beside bank 4 had been moved
by legalization, _124152_ from (1170, 1780) to (1117, 1637), so that xor2_1
and nand3_1 cells drove 0.06 pF each and took up to 0.98 ns.  The tree
stage's legalizations moved cells by up to 216 um, and half-perimeter
wirelength grew by 20% across the stage.  Repair then reached -1.07 ns with
rebuffer cells, -1.82 ns once they were taken out, and -2.27 ns after hold
repair (2,481 buffers at both corners).

Global and detailed placement now pad every cell by a site on each side,
and the tree stage keeps repair's rebuffer cells.

.. list-table::
   :header-rows: 1

   * - stage
     - run 14 (no padding)
     - run 16 (padding)
   * - placement WNS / TNS
     - -0.83 / -5.15
     - -0.81 / -7.77
   * - tree, balanced skew
     - 0.76 ns (3.30 to 4.06)
     - 0.80 ns (3.41 to 4.21)
   * - tree stage, setup after setup repair
     - -1.07, then -1.82 with rebuffers removed
     - -0.68
   * - after hold repair (both corners)
     - -2.27 / -226 ns, 2,481 hold buffers
     - -1.69 / -150 ns, 2,495 hold buffers
   * - global route, before antennas
     - -6.20 / -1,621 ns, hold -0.72
     - -3.12 / -844 ns, hold -0.65
   * - global route, after antennas
     - -6.16 / -1,566 ns (528 diodes)
     - -7.85 / -1,796 ns (794 diodes, 11 nets left)

The padding did not lower the tree stage's displacement (171 and 216 um
again), because the clock cells of one gate are stacked at its location.
It still left setup a good deal better at the tree and at global route.
On this database the antenna repair took five rounds and cost 4.7 ns of
setup, which was not diagnosed.  Detailed routing of this database was
started beside run 17's and stopped, so that run 17 could finish in this
session.
