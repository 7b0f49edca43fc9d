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
