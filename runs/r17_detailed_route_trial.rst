Run 17: first detailed route
============================

flow/detail_route.tcl on run 15's globally routed database (run 14's
placement, commit 2d0a4a9), at eight threads.  The full search (64
iterations) was started first beside run 16's, with the machine at a load of
20 to 30 on 15 cores, and had reached 80% of its first iteration after an
hour.  It was stopped, and the route was started again with DRT_ITERATIONS=1
so that a routed database would come sooner.  The first iteration ended
after 57 minutes::

   [INFO DRT-0199]   Number of violations = 71676.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  18493      0   3088      0    636      0    268
   Recheck            188      0   9428      0   5382      0   2637      0   1504
   Short                0    188  19677    208   7733     21   1636      7    567
   Total wire length = 7695118 um.
   Total number of vias = 842055.

Two thirds of the markers are on Metal2, the layer of the cells' pin access
and the SRAM pins, which global routing had at 29% of its derated capacity.
A first iteration of this size is usual for the router; the later
iterations repair most of it.  DRT_ITERATIONS=1 also runs the second
iteration, which was still running when the session's time for runs ended,
so no routed database was saved, and no GDS of the routed design, no
extraction and no whole sign-off run exist yet.

The next route should start on run 16's database (the committed flow),
alone on the machine, with the full search.  Run 15's setup of -6.16 ns at
global route also has to be brought back before routing, since the router
does not repair timing.

The picture of run 14's tree (runs/figures/7_cts.png) shows why the tree's
legalization moved cells so far: the logic sits in one block at the
centre, at the global placer's target density of 60%, and the core's
corners are empty.  A lower target density would leave room beside the
logic for the tree's cells and the repair buffers.
