Run 15: first global route without overflow
===========================================

flow/global_route.tcl on the tree of run 14's placement, with the east pair
and the FIFO pair 60 um back from the core's east edge.  Adjustments are
0.4 on Metal2, 0.3 on Metal3 and 0.15 on Metal4 and Metal5.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1027687        300753           29.27%             0 /  0 /  0
   Metal3         1357131        401810           29.61%             0 /  0 /  0
   Metal4         1401099        184199           13.15%             0 /  0 /  0
   Metal5         1688829        169701           10.05%             0 /  0 /  0
   Total          5474746       1056463           19.30%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:06:23
   [INFO GRT-0015] Inserted 528 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 196998 filler instances.

The route converged with no overflow in six minutes, where runs 10 and 12
had not converged in 20 to 30.  Setup, however, fell from -2.27 ns after the
tree to -6.16 ns (TNS -1,566 ns) with the routes' parasitics.  The worst
net::

   Net _034447_
    Wire capacitance: 0.324-0.324
   Driver pins
    _099558_/X output (sg13g2_xor2_1) (2427, 1888)
   Load pins
    _099564_/A_N input (sg13g2_nand2b_1) 0.002-0.002 (2453, 1609)

The driver sits just above bank 6 and its loads in the channel between
banks 2 and 6, 280 um apart in a straight line.  No vertical track crosses
a bank, so the route goes round it, and 0.32 pF is about 1.6 mm of wire.
Placement does not see the banks as obstructions to routing, so it puts
connected cells on both sides of a bank.  A repair with the routes' own
parasitics (incremental routing around repair_design and repair_timing,
both corners) was tried on run 16's placement and stopped after 35 minutes
without finishing its first pass.  This database went on to detailed
routing as it stands (run 17).  The cure belongs in placement: the pair
channels should hold the banks' own logic and little else.
