.. ============================================================================
.. lane_tree_balance.rst    Lane tree with middle buffers and branches sized
.. ============================================================================

Lane tree with middle buffers and branches sized
================================================

Run lane_tree_balance rebuilt the lane from its placement with the tree of
commit cf3348b. Its sizing balance now takes in the middle buffers and
the branches as well as the feeds and leaves, a cell being made smaller
only while the slew at the pins that it drives stays within 0.30 ns at ss
where they are buffer inputs (feeds, middle buffers) and 0.18 ns where they
are clock pins (branches, leaves). Commit cf3348b moved the tree's cell,
net and cluster procedures to ``flow/scripts/clock_tree_procs.tcl`` for
the top, with the placed tree unchanged. The lane was built by ``make``
on this machine and signed off with ``--record`` (``-j 8``)::

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Table 1 compares it with run lane_branch_pass. The clock figures come
from the lane alone, from its pin with its SPEF, read by an OpenSTA
session of the lane's functional SDC with the late derate (slow and
typical SPEF of the lane's views).

.. table:: Table 1 Lane figures before and after the sizing of middle buffers and branches

   ====================================  =================  =================
   Figure                                lane_branch_pass   lane_tree_balance
   ====================================  =================  =================
   Insertion at ss, placement estimate   1.949 to 2.369 ns  2.038 to 2.368 ns
   Insertion at ss, routed               1.896 to 2.352 ns  1.987 to 2.370 ns
   Spread at ss, routed                  0.456 ns           0.382 ns
   Mean insertion at ss, routed          not taken          2.195 ns
   1st to 99th percentile, routed        not taken          2.047 to 2.342 ns
   Worst register clock pin slew at tt   147 ps             131 ps
   Worst gate clock pin slew at tt       109 ps             113 ps
   Clock pins over 150 ps at tt          0                  0
   Setup at ss                           +0.202 ns          +0.156 ns
   Hold at ff                            +0.043 ns          +0.050 ns
   Cell area                             473,730 um2        473,801 um2
   Power at tt on the workload           34.7 mW            34.6 mW
   ====================================  =================  =================

The spread fell by 74 ps and still misses the lane's share of 0.3 ns. The
1st to 99th percentile span 0.295 ns; the tails are few leaves. The
earliest registers (1.987 to 2.05 ns) hang on leaves under the branches
of the sixteenth at column 2, row 0 and on gates of one to three
registers; their leaves and gates are at the smallest size that the
0.18 ns guard allows, and their branches drive gates as well as leaves, so
they stay at clkbuf_16. The latest (2.34 to 2.37 ns) are sdlclkp_4 gates of
six to eight registers behind clkbuf_16 at every level.

Two further changes were tried on the placed lane and not adopted: a
guard of 0.30 ns for branches that drive no gate changed nothing, since
the early branches drive gates too; and buf_16 above clkbuf_16 in the
ladder of feeds, middle buffers and branches gave 2.055 to 2.421 ns, a
spread of 0.366 ns against 0.333 ns, as its larger input slowed the
stages above.
