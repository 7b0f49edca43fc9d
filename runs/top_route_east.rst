.. ============================================================================
.. top_route_east.rst    Global route with the SRAM rows flush east
.. ============================================================================

Global route with the SRAM rows flush east
==========================================

Run top_route_east ran ``make top-global-route`` with the flow files of
commit e822603: the SRAM rows flush with the east core edge (x 1,366 to
4,399 um), 60 um apart, the band between the north row and the south
lanes 98.3 um, the top placed at a density of 0.45, and the tree stage of
run top_gate_east_pass (gate passed, sinks 4.935 to 5.213 ns). The global
route was stopped in its fifteenth extra iteration, since its overflow did
not fall; nothing was routed in detail.

1 Global route
==============

.. table:: Table 1 Overflow by extra iteration (first 20,000 cells of each report)

   =========  ========  ================  =====================
   Iteration  Cells     Overflow, tracks  Cells of no capacity
   =========  ========  ================  =====================
   5          20,000    34,256            17,955
   10         18,596    30,918            16,300
   15         20,000    32,119            17,883
   =========  ========  ================  =====================

Against run top_route_cluster (39,128 tracks in iteration 15) the overflow
fell by a fifth and moved with the SRAMs: most of it now lies at x 1,500
to 2,100 um and y 600 to 1,200 um, over the south-east lane's south edge,
the band under it and the first segment-store SRAM (x 1,366 to 2,049 um),
where the band meets the cluster's south-east corner. The 1,782 nets with
overflow there are mostly the record broadcast: bits of the 160-bit
record on their way from the capture registers beside the segment store
to the broadcast registers of the south-east lane (u_bcast3/out_data) and
on through the repair buffers of the south-west lane's set (u_bcast2),
and to the north lanes' sets round the cluster's east side.

2 Cause
=======

The plan puts the SRAMs in two rows south of the cluster, the segment
store in the north row with its port 1 facing the dispatcher, and the
binner, the dispatcher and a broadcast register set beside each lane's
record pins between the SRAMs and the cluster. Two rows of four SRAMs
with 60 um channels are 2,912 um wide, and with the die of 4,409 um and
the cluster at x 300 to 2,170 um, at least some 700 um of them stand
under the cluster; with the cluster's south edge at y 1,051 um (its north
edge is held by the PLL's halo) the rows leave at most about 100 um
between the north row and the south lanes. Every record bit leaves the
segment store's capture registers in that band and runs through it to
the south lanes' sets and out of its east end to the north lanes' sets,
and the south lanes' pixels leave it the same way to the packer: 1,782
nets overflowed there, in a band that holds about 250 horizontal tracks. Neither the band of 63.8 um nor that of 98.3 um carries them.

3 What is open
==============

The top of release 1.1 cannot be routed on this floorplan. Routing it
needs the plan changed: a band of several hundred um between the segment
store and the south lanes, or the segment store and its capture
registers where the records reach all four lanes' sets without crossing
the band, for example the SRAMs east of the cluster with the dispatcher
beside them. Either moves the SRAMs out of the two rows under the cluster
that the plan asks for, so it is a change for the plan and its review.
