.. ============================================================================
.. lane_tree_extremes.rst    Lane tree with split feeds, light branches and an extremes pass
.. ============================================================================

Lane tree with split feeds, light branches and an extremes pass
===============================================================

Run lane_tree_extremes rebuilt the lane from its placement (that of commit
cf3348b, unchanged) with the tree of commit 6760914 and signed it off with
``--record`` (``-j 8``)::

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Trials on the placed lane, reading each tree cell's input arrival at ss on
placement estimates, found the lane's spread of run lane_tree_balance in
three places: the south-west eighth's feed drove six middle buffers and
took 0.59 ns to their inputs, against 0.45 to 0.55 ns for the other
feeds; gate clusters of one to three registers took 0.25 to 0.34 ns from
their gate's input against 0.42 to 0.46 ns for sdlclkp_4 gates of six or
seven, and shared branches with them; and the sizing balance brings each
cell's mean to the target, which leaves the extreme sinks below cells that
no further size can move. ``flow/scripts/lane_clock_tree.tcl`` now:

- gives an eighth whose sixteenths need more than four middle buffers a
  feed for each sixteenth (ten feeds in all);
- puts gate clusters of at most three registers on branches of their own
  where a sixteenth has at least three of them and three others;
- lets branches and leaf drivers go on from clkbuf_2 to clkdlybuf4s18_2
  and clkdlybuf4s15_2, which add 0.14 to 0.17 ns with the slew of
  clkbuf_2;
- after the levels, moves for every sink within 15 ps of either extreme
  the nearest tree cell above it that can move the right way (buf_16 above
  clkbuf_16 included), and takes back any move that brings a sink below it
  to the other extreme or a slew over its guard.

The cell count from pin to flop stays at five. Table 1 compares the run
with run lane_tree_balance. The routed clock figures come from the lane
alone, from its pin with the SPEF of its views, read by an OpenSTA session
of the lane's functional SDC with the late derate (slow and typical SPEF).

.. table:: Table 1 Lane figures before and after the changes to the tree

   ====================================  =================  ===================
   Figure                                lane_tree_balance  lane_tree_extremes
   ====================================  =================  ===================
   Insertion at ss, placement estimate   2.038 to 2.368 ns  2.100 to 2.355 ns
   Insertion at ss, routed               1.987 to 2.370 ns  2.059 to 2.320 ns
   Spread at ss, routed                  0.382 ns           0.261 ns
   Mean insertion at ss, routed          2.195 ns           2.198 ns
   Worst register clock pin slew at tt   131 ps             140 ps
   Worst gate clock pin slew at tt       113 ps             122 ps
   Clock pins over 150 ps at tt          0                  0
   Setup at ss                           +0.156 ns          +0.317 ns
   Hold at ff                            +0.050 ns          +0.038 ns
   Cell area                             473,801 um2        474,128 um2
   Power at tt on the workload           34.6 mW            35.2 mW
   ====================================  =================  ===================

The spread meets the lane's share of 0.3 ns for the first time. The
earliest routed flop is u_solver.g_stage[0].u_bisect/a_dist[7], the
latest u_pixels/g_pixel[57].wind_q[9], behind a gate. In the trials the steps gave, on
placement estimates at ss: 0.333 ns with the tree of commit cf3348b, 0.355
ns with split feeds alone (the balance moved the latest sinks to other
eighths), 0.328 ns with light branches alone, 0.306 ns with both and the
longer ladders, 0.281 ns with the extremes pass limited to clkbuf_16, and
0.255 ns with buf_16 allowed there. Two variants were tried and not
adopted: sizing every level to its latest sink instead of its mean
(0.336 ns), and free leaves counted as light (0.359 ns).

At the top, in run top_gate_cluster, the lanes' flops read 2.032 to
2.293 ns from their pins (the lane pin's slew there is sharper than the
views assume) and 4.934 to 5.210 ns from the PLL pin.
