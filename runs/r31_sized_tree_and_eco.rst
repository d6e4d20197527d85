Runs 31 and 32: the sized distribution, the lane gates and the ECO's new steps
==============================================================================

Both runs were ``make signoff THREADS=8`` in clean clones, side by side,
each from a copy of run 30's placement or from its own.  Neither reached
its sign-off: the machine they ran on was replaced during their first
ECO round, and their build folders went with it.  The figures below are
those read from their logs while they ran.  Run 33 (runs/r33_signoff.rst)
is run 32's inputs at one commit, rebuilt from nothing.

Trials on run 30's routes
-------------------------

Each ECO change was first tried on run 30's routed database against the
sign-off's parasitics of it (run 30's first round), in the ECO's own
session at eight threads:

.. list-table::
   :header-rows: 1

   * - trial
     - ECO of commit
     - setup after repair (ns)
     - note
   * - run 30's round 1
     - 0166b37
     - -0.847
     - entry -1.20 ns
   * - ecot1
     - 485b0c9 (chains removed and clock balanced before the incremental
       router starts)
     - -0.398
     - units 2.668 to 3.088 ns, after the balance 2.785 to 3.041 ns, with
       1,059 delay cells added and 12 trimmed; every edit routed, 0
       violations
   * - ecot3
     - 7fb3cbd (a buffer beside the driver of each net of a failing
       setup path with over 0.5 ns of slew on over 50 fF of wire)
     - +0.269 (against the repair margin of 0.3)
     - worst hold +0.10 ns

On run 30's routes the units reach their registers 0.146 ns earlier on
average than the tree stage's estimate (standard deviation 0.043 ns,
correlation 0.72), which is why the balance is done again on the
extracted wires.

Run 31: the new ECO on the old tree
-----------------------------------

Run 31 took run 30's synthesis and placement (RTL of commit c896915)
through the tree stage of commit 1dc9940 and the ECO of commit 7fb3cbd.
It is a test bed for the ECO, not a candidate.  The tree stage took
315 s.  Setup read -0.36 ns after the tree's repair and -1.85 ns at
global route.  Its first ECO round read -1.61 ns on entry against the
sign-off's parasitics and -1.55 ns once 11 rebuffer chains were joined;
the balance set its target at 2.958 ns and brought the units from 2.646
to 3.124 ns to 2.757 to 3.098 ns, with 989 delay cells added and 3
trimmed; 23 buffers went beside slow drivers; setup repair ended at
+0.094 ns (23 endpoints short of the margin of 0.3 ns), and hold repair
added 370 buffers.  4,197 nets were routed again.  The run stopped in
that round's detailed route.

Run 32: the sized distribution and the lane gates
-------------------------------------------------

Run 32 took the RTL of commit 80c6297 (a root gate per matched-filter
lane) from synthesis, with the tree stage of commit 2f26596.  Its tree
stage gave 4,914 leaf gate copies, 209 root gate copies, 212 drivers,
921 cluster buffers, 3 ungated buffers and 3,024 delay cells, with
3.15 ns of insertion delay and 0.57 ns of skew by the tree stage's
estimate.  Setup read -0.38 ns after the tree's repair, and global route
ended at -0.83 ns (TNS -50 ns) after its repair passes from -1.69 and
-1.36 ns.  The run stopped in its detailed route.

Run 33 rebuilt the same stages at the same thread count from a clean
clone, and read the same -0.83 ns at the end of global route: at a fixed
thread count the stages repeat.
