.. ============================================================================
.. top_capture_route.rst    SRAM read capture beside the macros, and the tree's target
.. ============================================================================

SRAM read capture beside the macros, and the tree's target
==========================================================

Run top_capture_route is ``make top-final`` on this machine, going on from
run top_columns_route (``runs/top_columns_route.rst``), with the lane and
the top's floorplan up to date. It makes the top from its placement with
two changes:

- commit a660eda: after global placement each SRAM output's cone to its
  capture register moves to just outside the macro's edge beside its pin
  (``flow/scripts/top_global_place.tcl``, FLW 929: 774 cells beside 512
  pins), since the read data have half a cycle and the tile-list capture
  registers had stood 3 mm from their macro;
- commit 13b6441: the tree's groups go to TOP_CLOCK_TARGET (5.07 ns), and
  only a group more than 0.15 ns later before any delay cell raises the
  target (``flow/scripts/top_clock_balance.tcl``).

1 The tree's target
===================

The first start of the run, at commit a660eda, failed its tree-stage gate.
With the capture registers beside the macros, two taps under the south
ends of the SRAM columns (clk_pix_tap_84, 14 registers at x 4,134 um, and
clk_pix_tap_126, 2 registers at x 3,270 um, both at y 41 to 44 um) had
their middles at 5.14 to 5.16 ns before any delay cell. The balance then
raised its target to the latest middle, 5.160 ns (FLW 946), and the gate
read::

   clk_pix insertion, latest sink               5.358  <= 5.300    FAIL  u_lane2/u_pixels/g_pixel[57].wind_q[9]$_DFF_P_/CLK
   clk_pix insertion, earliest sink             5.002  >= 4.900    PASS
   clk_pix skew                                 0.356  <= 0.700    PASS
   lane clock pin spread                        0.024  <= 0.050    PASS

Setup after the tree's repair was -0.538 ns on 22 endpoints
(u_binner/u_cmd/packet_groups), against -0.543 ns on 42 tile-list capture
registers in run top_columns_route. Commit 13b6441 keeps the target at
5.07 ns, the same target that the ECO's routed balance takes, and leaves
those taps up to 0.15 ns later than it.

2 Tree-stage gate
=================

From commit 13b6441 the balance's target was 5.070 ns, with sinks at
4.926 to 5.180 ns at ss on its own estimate (FLW 946), and the gate
passed (``runs/clock_tree_tree_stage.txt``)::

   clk_pix insertion, latest sink               5.269  <= 5.300    PASS  u_lane1/u_pixels/g_pixel[57].wind_q[9]$_DFF_P_/CLK
   clk_pix insertion, earliest sink             4.938  >= 4.900    PASS  u_regs/bridge_rdata[7]$_DFFE_PP_/CLK
   clk_pix skew                                 0.330  <= 0.700    PASS
   clk_pix_out arrival                          1.026  <= 1.200    PASS
   lane clock pin spread                        0.032  <= 0.050    PASS  u_lane3 to u_lane1
   clock pin slew at tt_025C_1v80               0.140  <= 0.150    PASS  (0 of 50041 pins over)

The lanes' pins were reached at 2.910 to 2.941 ns, the top's registers
at 4.938 to 5.192 ns and the SRAM clock pins at 5.039 to 5.116 ns. The
tree stage's repair left setup at -0.583 ns on 23 endpoints (scan_out[2]
the worst), hold at +0.051 ns.

3 Global route
==============

Global route converged with no overflow; 5,811,249 um of global routes
(5,404,839 um in run top_columns_route), and antenna repair left 5 nets.

In the placed top (``3_place.odb``), the 258 capture registers that a
trace from their macro pins through the enable's gates reaches (the
others are behind repair buffers that the trace does not follow) stand a
median 17.3 um and at most 34.7 um (Manhattan) from their pins; the trace
was run by a script kept outside the repository.

4 Detailed route
================

Detailed routing took 31 minutes (05:30 to 06:01) and left 1 violation
for the ECO: 4,962,154 um of wire and 345,974 vias (4,591,635 um and
340,554 in run top_columns_route). On its own extraction at ss, before
the ECO, setup stood at -1.106 ns (total -125.5 ns), against -1.526 ns
(total -279.7 ns) in run top_columns_route, hold at -0.086 ns at ss and
-0.140 ns at ff, with 2,063 slew and 9 capacitance misses
(``5_4_eco_input_figures.txt``).

5 ECO, first pass
=================

The first pass's routed balance (FLW 852) found 130 of the 164 groups
outside their tolerance, their middles at 4.623 to 5.497 ns on the
routed extraction, and brought them to 5.021 to 5.497 ns with 219 swaps
and 23 added delay cells; the lanes' groups went from 4.796 to 4.832 ns
to 5.068 to 5.077 ns. Repair then reached setup +0.058 ns and hold
+0.100 ns at ff on its own estimates before routing, with 1,599 cells
new, resized or moved and 2,215 nets to route again. The pass ended at
06:38, 37 minutes after the route stage.

.. table:: Table 1 ECO passes (``5_N_eco_check.rpt``)

   ======  ==================  ====================  ================  =========
   Pass    Setup at ss,        Hold at ss / ff,      Routed clk_pix    Slew
           input -> routed     routed (ns)           group middles     misses
   ======  ==================  ====================  ================  =========
   1       -1.106 -> -0.241    +0.403 / +0.080       5.004 to 5.496    70
   2       -0.241 -> +0.022    +0.424 / +0.088       5.020 to 5.489    51
   3       +0.022 -> +0.077    +0.424 / +0.088                         28
   ======  ==================  ====================  ================  =========

The group middles of a pass are those that the next pass's balance read
on its input's extraction (FLW 852). The second pass ended at 06:54 and
the third at 07:06; each swapped fewer masters (19 and 9 swaps, one added
delay cell each) and rerouted fewer nets (314 in the second). Every pass
passed its own check (FLW 895). In every pass the balance left
clk_pix_tap_98 at 5.49 to 5.50 ns (section 6); the lanes' groups stood
within 0.016 ns of 5.07 ns after the first pass.

6 A late tap: a feed net round the SRAM column
==============================================

One group stayed late: clk_pix_tap_98 (69 registers at 4.936 to 5.024 ns
on the tree stage's estimate, FLW 947) read 5.497 ns routed, its
registers 5.45 to 5.54 ns, over the 5.5 ns cap, and no swap could make it
earlier, since it has no delay cell. Its feed from the spine (clk_pix_feed_2727713, buf_16 at x
3,246 um, y 1,578 um, in the channel between the west column's SRAMs) to
the next feed west of the column (x 2,773 um, y 743 um) is 1.3 mm apart
by Manhattan distance and was routed with 3,085 um of wire (1,823 um on
met4, 1,190 um on met3) round the SRAMs. The buf_16 driving it gave
0.836 ns of slew and 0.75 ns of delay, and the net 0.30 ns more (read on
the routed top's extraction at ss by a script kept outside the
repository). The tree stage estimated that net by its straight length.
The feed path that enters the SRAM column's channel for registers west of
the column is the cause; the tree's feed geometry has to keep such paths
out of the columns, or the estimate has to count the detour. This is not
yet changed.

7 Fourth pass
=============

The fourth pass (``eco_last.tcl`` with ``ECO_USEFUL_SKEW=1``) stopped at
07:14 with a segmentation fault inside the setup repair, in a pin swap
(``rsz::SwapPinsMove::swapPins``, ``dbITerm::disconnect``,
``grt::GlobalRouter::addDirtyNet``) during the incremental global route.
OpenROAD issue 10031 reports a crash of the same move, which
``-skip_pin_swap`` avoids. The last passes now repair setup without pin
swaps (``SKIP_PIN_SWAP``, set in ``eco_last.tcl``), which leaves the first
three passes as they ran; the fourth pass was started again from the
third's result at 07:15. It crashed again at 07:35, in the first
iteration of the same setup repair (setup +0.077 ns against the repair's
margin of 0.3 ns, u_binner/u_cmd/packet_groups[13] the worst endpoint),
this time in a rebuffer (``rsz::Rebuffer::rebufferPin``,
``rsz::Resizer::makeBufferedNetGroute``,
``grt::GlobalRouter::getPinGridPositions``), a stack that OpenROAD issue
8188 also shows. The pass's clock balance had made 3 swaps and its
useful skew no change. The first three passes ran the same repair
without a crash; what differs in the fourth is not yet found, and the
fourth and fifth passes, the finish stage and the sign-off of this build
are open.
