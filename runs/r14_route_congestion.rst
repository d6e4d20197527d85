Run 14: global route congestion beside the east banks
=====================================================

Global routing of runs 10 and 12 was still removing overflow after 20 to
30 minutes.  This time the router was stopped after three rounds with
-allow_congestion, on the tree of run 13 with buffers every 100 um, so that
the overflow and its places could be read::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1029657        277656           26.97%             0 /  1 / 268
   Metal3         1357330        376815           27.76%             2 /  0 / 184
   Metal4         1403649        156729           11.17%             0 /  4 / 1689
   Metal5         1688514        111702            6.62%             1 /  0 / 75
   Total          5479150        922902           16.84%             3 /  5 / 2216

The layers are a sixth full, so the overflow is local.  Of 1,787 congested
places in the report, all but 79 lie between x = 2000 and 3000 um and
y = 1200 and 2000 um: over banks 2 and 6 of the east pair, along the
pair's west edge, and over the east pads.  The nets there are bank 2's read
data on its way north across bank 6, and the output pads' nets (sym_valid
from y = 1994 to its pad at y = 1054, for example).  The banks obstruct
Metal1 to Metal4, so no vertical track crosses them, and the pair stood flush
with the core's east edge, so the only way past them on that side was the
core ring's margin and the pads.

::

   trial                                         total overflow
   adjustments 0.4, 0.3, 0.15, 0.15              2216
   adjustments 0.3, 0.2, 0, 0.05                 2206
   CUGR (global_route -use_cugr)                 4483

Lower adjustments made no difference, which also points to a blocked place
rather than a full layer.  The east pair and the FIFO pair now stand 60 um
back from the core's east edge (flow/floorplan.tcl, doc/floorplan.rst), and
check-floorplan holds them there.  The global route figures after that
change are in run 15.
