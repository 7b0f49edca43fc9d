.. ============================================================================
.. lane_full_pass.rst    Lane from RTL to GDS and its whole sign-off run
.. ============================================================================

Lane full pass
==============

Run lane_full_pass took the lane from the RTL of commit 2531ec4 (10-bit
windings) through synthesis, floorplan, placement with scan stitching, the
clock tree, routing, the GDS and its three timing views, with the flow of
commit b890009 at 6 threads. ``signoff run signoff/rast_lane.toml`` then ran
whole, in func, shift and capture at every corner.

Flow
----

Synthesis gave 27,079 cells with 9,033 scan flops, 641 more than before the
wider accumulators. The core came out at 909 x 914 um. Both chains were
stitched on the global placement, so the repair after placement buffered
scan_en::

   Chain 0: 4517 flops (clk_pix 4517), 42.9 mm between flops, longest hop 121 um, ends scan_out[0]
   Chain 1: 4516 flops (clk_pix 4516), 46.3 mm between flops, longest hop 284 um, ends scan_out[1]

Two earlier attempts on the previous RTL decided the settings of this run.
With the chains stitched after detailed placement, scan_en reached its
8,400 scan-enable pins unbuffered through the tree stage (-159 ns at its
repair), and with scan_en on a 5 ns input delay the repair at global route
chased it to -1.6 ns and cloned 225 cells. The diodes of that repair then
left one track of overflow in 78 gcells over the pixel colour registers,
and global routing stopped with GRT-0232. This run places at a density of
0.55, gives scan_en the whole period in the flow SDC, and lets antenna
repair end with the overflow, of which there was none::

   met1             70577         49686           70.40%             0 /  0 /  0
   met2            122829         74041           60.28%             0 /  0 /  0
   met3            131175         46303           35.30%             0 /  0 /  0
   met4             88046         27835           31.61%             0 /  0 /  0
   [INFO GRT-0012] Found 7 antenna violations.
   [INFO GRT-0015] Inserted 23 diodes.

Detailed routing converged to no violation in five iterations. The flow's
final report gave +0.41 ns of worst setup slack and no slew, capacitance or
fanout violation.

Sign-off
--------

.. table:: Table 1 Lane sign-off, run lane_full_pass

   ===================  ==========================================================
   Check                Result
   ===================  ==========================================================
   bench, coverage      15 of 15 runs; 100% of lines, 99.3% of branches
   mutants              28 of 30 caught (93.3%), control mutants 20 of 20
   equiv, lvs, drc      pass; LVS compared 104,160 instances and 34,762 nets
   routing, antenna     0 violations, 0 opens, 0 shorts, 0 antenna nets
   slack                setup +0.192 ns (ss), hold +0.028 ns (ff), all modes
   ir                   VDD 0.008%, VSS 0.009% (limit 1%)
   power                33.8 mW at tt on the workload
   structure            fail: 20 unread record header inputs not listed
   rtl                  fail: the design file gave rst_n as synchronous
   gatesim              fail: test=basic from seed 2 reads PAINT[0] as fb4a2bd8
   clocks               fail: port skew 0.337 ns at ss (limit 0.3), clock pin
                        slew 280 ps at tt on 5 of 9,033 pins (limit 150 ps)
   record               error: runs/signoff.csv had no row for the lane
   ===================  ==========================================================

The structure and rtl misses were configuration faults, mended in commit
df8e313. The gate-level fault lies in the top's register RTL, which the
lane's bench simulates around the lane netlist. The lane's own tree gives
2.08 to 3.26 ns of insertion at ss in its routed view, against the budget of
2.0 ns (2.5 ns through a clock gate), and 1.18 ns of skew.

Second sign-off run
-------------------

The same layout was judged again whole, with ``--record``, on the RTL of
commit 24f8acb, in which the top's paint, pending and active table clock
gates open while rst_n is low. Gate-level simulation now passes every run
from every start, and the verdict is OPEN with only the two clock figures,
which stand in signoff/pending::

   PASS  gatesim      passes from seed1, seed2, seed3, ones
   SIGNOFF OPEN rast_lane (not signed off): 26 passed; open: clocks

The other figures equal those of Table 1. The run took about 20 minutes at
6 threads.

.. image:: rast_lane_routed.png
   :alt: Routed lane
