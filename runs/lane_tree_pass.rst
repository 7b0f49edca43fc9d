.. ============================================================================
.. lane_tree_pass.rst    Lane rebuilt with its planned clock tree
.. ============================================================================

Lane with a planned clock tree
==============================

Run lane_tree_pass rebuilt the lane from its placement with the lane files
of commit a5be3b7, with the scan ports chained through their port buffers and
the planned clock tree of ``lane_clock_tree.tcl``, and ran a whole sign-off
of the routed lane on commit 784677c. The command closed with::

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The two lane rows of the pending list, the port skew at ss and the clock pin
slew at tt, had been dropped from the list before the run (commit 784677c),
because the first whole run on the same database (``build/signoff/rast_lane``)
failed only on those rows: nothing failed under them any more.

1 Clock tree
============

In run lane_full_pass the SDC's buf_4 driver on clk_pix drove 0.11 pF of wire
to the tree's four roots, the builder balanced the 161 clock gates against
the ungated registers only coarsely, and a branch behind u_solver.stage_tile
reached 280 ps of slew at tt. The tree now starts at a buf_16 beside the pin,
the builder gets that net and every gate output as tree nets with leaves of up
to 24 registers within 80 um, late pins get their own leaf buffers, and the
early branches get delay cells towards the latest branch mean before timing
repair. Table 1 compares the sign-off figures.

.. table:: Table 1 Lane clock figures before and after

   =================================  ===============  ===============
   Figure                             lane_full_pass   lane_tree_pass
   =================================  ===============  ===============
   Port skew at ss (limit 0.3 ns)     0.337 ns         0.093 ns
   Clock pin slew at tt (150 ps)      280 ps           107 ps
   Clock skew at ss                   1.18 ns          0.31 ns
   Mean clock arrival at ss           n/a              3.50 ns
   Setup slack, func at ss            +0.192 ns        +0.251 ns
   Hold slack, func at ff             +0.028 ns        +0.022 ns
   Power at tt on the workload        33.8 mW          31.7 mW
   Placed cells                       31,676           31,115
   =================================  ===============  ===============

From the routed lane's pin with its slow SPEF and the late derate, the flops
are clocked 3.40 to 3.73 ns after the pin. That is over the lane's share of
the clock budget (2.0 ns, 2.5 ns through a gate), which the command does not
judge, and it is the main reason why the top's clock insertion misses 5.5 ns
(``runs/top_tree_pass.rst``). The longest branch passes eight cells: the root
buffer, three levels to the gates, the gate and three levels behind it.

2 Other checks
==============

Every other check passed as in run lane_full_pass: LVS, DRC, antenna, IR drop
(0.009%), crossings, equivalence, the testbench on RTL and netlist (64.0
cycles a pair), coverage (100% of lines, 99.3% of branches) and mutants (28 of
30, the same survivors 0 and 14). The ECO stage (``make lane-eco``) was not
part of this run.

3 Whole run on commit f65ff40
=============================

Run lane_final_pass repeated the whole sign-off of the same routed lane on
commit f65ff40, whose lane files equal those of a5be3b7, with the bench,
tests and configuration as they stand at that commit. It closed with the
same line, ``SIGNOFF PASS rast_lane: 28 passed``, and wrote the same 13
figures to ``runs/signoff.csv`` (setup +0.251 ns, hold +0.022 ns, 31.73 mW).
