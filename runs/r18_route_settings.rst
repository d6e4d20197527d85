Run 18: global-route settings and a lower placement density
===========================================================

Three changes were tried on run 16's tree-stage database (commit 11e8e46)
ahead of the second detailed route.

Metal2 and Metal3 adjustments.  Run 17's first routing iteration left two
thirds of its 71,676 markers on Metal2, which global routing had used at
29% of its derated capacity.  With adjustments of 0.65 on Metal2 and 0.5
on Metal3 the global router still had overflow after 24 of its 30 extra
iterations, and the run was stopped.  With 0.5 and 0.4 it converged with
no overflow in 11 minutes (8.8 minutes in a second run), against 5.5
minutes with 0.4 and 0.3:

.. code-block:: text

   Metal2          809854        265174           32.74%             0 /  0 /  0
   Metal3         1204630        385132           31.97%             0 /  0 /  0
   Metal4         1401099        231622           16.53%             0 /  0 /  0
   Metal5         1688829        213244           12.63%             0 /  0 /  0
   Total          5104412       1095172           21.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10147233 um

Setup on the global routes read -4.71 ns (TNS -1,227 ns), against -3.12 ns
with run 16's adjustments.

Repair after antennas.  Run 16 lost 4.7 ns of setup in the antenna
repair's rerouting.  repair_design placed after repair_antennas stopped
twice with an inconsistent parasitics state (EST-0104), once on
``global_route -start_incremental`` and once on ``repair_design`` itself,
so each attempt cost a whole global route.  It now runs ahead of the
antenna repair, with the new buffers legalized and routed incrementally,
and took setup from -4.71 to -4.50 ns (TNS -1,227 to -913 ns).  The worst
path then runs through a nor2_1 with 3.07 ns of delay on a routed net,
which repair_design does not see as a slew or load violation.

Placement density.  Global placement at a target density of 0.5 in place
of 0.6 (trial only, ``GPL_DENSITY``) read -0.31 ns at placement against
-0.81 ns, and -1.56 ns (TNS -30.6 ns) after the tree and hold repair
against -1.69 ns (TNS -150 ns).  The tree's largest legalization move fell
from 216 to 60 um.  Global routing of that database did not converge: it
disabled the non-default rule on clock nets and began its extra iterations
again twice, and was stopped after 95 of them.  The layout picture of its
tree stage shows the logic still in one block between the bank pairs,
only somewhat wider, so the congestion lies in the same central column.
The database that goes on to detailed routing is therefore run 16's
placement with the new global-route settings.

The antenna repair cost setup again.  On the database that goes on, it
took five rounds (452, 67 and fewer diodes) and left no violation, and
setup went from -4.50 to -8.43 ns (TNS -1,383 ns).  The worst path again
ends in u_sched.head_lane through a nand2_1 (_120441_) with 3.45 ns of
delay.  The nand2_1 at (1283.5, 1515.8) drives an o21ai_1 at
(939.4, 1512.0), 344 um away, and the rerouted net is longer still,
because the repair reroutes some 7,500 nets in its first round through a
congested centre.  The tree stage's estimate saw the same 344 um net.
Repair after the antenna round stops with EST-0104, so the fix is left to
an ECO on the routed database.
