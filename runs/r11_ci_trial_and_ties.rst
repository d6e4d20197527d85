Run 11: CI trial on a clean clone, and the shared tie net
=========================================================

.ci/run was run on a clean clone of main (commit d26de90) with an empty
home folder, as CI runs it::

   === make signoff-function passed in 752 s
   === make place passed in 964 s
   === make check-flow FAILED in 16 s
   endpoints_flow     FAIL  14050 unconstrained endpoints
       u_core.bist_run_sync$_DFF_PN0_/SCE ...

The flow's own constraints false-path test_scan_en on purpose, so that hold
repair sees the shift paths, and every SE pin then counted as unconstrained.
check-flow now judges unconstrained endpoints in func, mbist and shift,
which leave none, and notes the flow's constraints as not judged.

Global routing of run 10's database met one net of 10,846 pins::

   [WARNING GRT-0281] Net _000000_ has a large fanout of 10846 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

Synthesis shares one tie cell of each kind, and repair_design leaves a
constant net alone, so the shared tiehi drove every reset pin of the flops
without a reset across the core.  The placement stage again puts a tie
beside every pin.  On the stitched database of run 09 that gives::

   [INFO RSZ-0042] Inserted 10853 tie sg13g2_tiehi instances.
   wns -0.00  tns -0.00
   Design area 2936155 um^2 50% utilization.

The global route of run 10's database was still removing overflow after 30
minutes when it was stopped, with the tie net in it; it has not been run
on a database with the ties placed per pin.
