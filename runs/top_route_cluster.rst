.. ============================================================================
.. top_route_cluster.rst    First global route of the cluster floorplan
.. ============================================================================

First global route of the cluster floorplan
===========================================

Run top_route_cluster started ``make top-final`` on the top of run
top_gate_pass (flow files of commit a852922), the first time that the
cluster floorplan went past its clock tree stage. Its global route was
stopped in its twenty-first extra iteration, 19 minutes in, since its
overflow did not fall; nothing was routed in detail.

1 Floorplan
===========

The die is 4,409 x 3,158 um. The lanes stand at x 300 to 2,170 um and y
1,051 to 2,928 um, the PLL at the north-west corner. The SRAMs stood in
two rows centred under the cluster's vertical channel, x 502 to 3,534 um,
the north row's top edge at y 987.5 um: the band between it and the
south lanes, where the plan puts the binner, the dispatcher and the
south lanes' broadcast registers, was 63.8 um, the floorplan script's
minimum of 60 um. At a placement density of 0.55 the placer packed those
units into the band and the SRAM channels, and left the east half of the
die, some 2,200 x 2,100 um, nearly empty (``runs/rast_top_placed.png`` of
commit 873ff53).

2 Global route
==============

The congestion reports of the global router (``congestion-N.rpt`` beside
the top's reports, each listing its first 20,000 overflowing grid cells)
gave:

.. table:: Table 1 Overflow by extra iteration (first 20,000 cells)

   =========  ========  =====================
   Iteration  Cells     Overflow, tracks
   =========  ========  =====================
   5          20,000    39,918
   10         20,000    41,060
   15         20,000    39,128
   20         20,000    39,208
   =========  ========  =====================

In iteration 15, 17,788 of the 20,000 cells had no capacity at all: routes
forced over the south-east lane (12,600 tracks, most within 300 um of its
south edge), over the SRAM under it (9,700) and over their neighbours.
The 63 um band itself overflowed by 3,100 tracks. Of the nets listed,
6,936 were the top's own (the dispatcher, the third broadcast register
set, the APB block, the register file, the binner, the packer) and only 7
reached a lane pin, so the lanes' signal edge facing the band was not the
cause: the band could not carry the traffic of the logic packed into it.

3 Change
========

Commits 7a1616e and 2a9d7aa move the SRAM rows flush with the east core
edge, 60 um apart (the plan's least channel), with a band of 98.3 um under
the south-east lane, so that the area under the south-west lane is free
from the south edge to the cluster, and lower the top's placement density
to 0.45. The floorplan check passes on the new floorplan (SRAMs 98.3 um
below the cluster, narrowest SRAM channel 66.5 um).
