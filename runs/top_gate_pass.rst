.. ============================================================================
.. top_gate_pass.rst    The top's tree-stage gate with the lane of run lane_tree_extremes
.. ============================================================================

The top's tree-stage gate with the lane of run lane_tree_extremes
=================================================================

Runs top_gate_cluster and top_gate_pass built the top's clock tree stage
on the lane of run lane_tree_extremes and ran the clock-tree check at the
tree stage (``make top-tree-gate``: flat, the routed lanes with their
SPEF and the top's placement estimates, ss with the late derate, clock
pin slew from a session at tt). Run top_gate_cluster used the flow files
of commit 8425213 and failed on one row; run top_gate_pass used those of
commit a852922 and passed, so the top went on to routing. The top's
floorplan and placement were rebuilt by ``make`` on the new lane's
abstract (top-floorplan and top-place of commit 6760914, the floorplan
script unchanged since commit 7328541).

1 Changes against run top_gate_arms
===================================

- The lane of run lane_tree_extremes: its flops spread over 0.261 ns
  from its pin, routed (0.382 ns before), so the lanes have 0.14 ns of
  play in the window of 0.4 ns, against 17 ps.
- ``flow/scripts/top_clock_balance.tcl``: the driver ladder runs through
  buf_12, buf_8 and buf_6 between the clkbuf sizes; the finest steps
  choose the masters of a group's last two delay cells together, by
  their delays from the Liberty tables at ss, and a group short of what
  its cells can give takes a buf_16 first; each lane pin is held within
  8 ps of its target.
- The plan's budget for the top's share to each lane pin is now the
  window's top less the lane's share, 3.0 ns (the plan's section on the
  clock budgets): the first figure of 1.9 ns assumed the lanes to be the
  latest sinks, and the top's farthest registers come later.
- ``flow/rast_top/route.mk``: TOP_LANE_INSERTION 2.21 ns in run
  top_gate_cluster (the lane alone, 2.190 ns, and the 0.016 ns by which
  the top's pin slew had made the lanes of run top_gate_arms later);
  2.17 ns and TOP_CLOCK_TARGET 5.07 ns in run top_gate_pass, from what
  the check read in run top_gate_cluster.

2 Result of run top_gate_cluster
================================

The balance put every group at 4.967 to 5.272 ns on its own estimate.
The check closed with one failure::

   clk_pix insertion, latest sink               5.347  <= 5.300    FAIL  u_seg_store1/rdata1[17]$_DFFE_PN0P_/CLK
   clk_pix insertion, earliest sink             4.934  >= 4.900    PASS  u_lane1/u_solver.g_stage[0].u_bisect/a_dist[7]$_DFF_P_/CLK
   clk_pix skew                                 0.413  <= 0.700    PASS
   clk_pix_out arrival                          1.162  <= 1.200    PASS

and every lane row, the lane pin spread (0.014 ns) and the clock pin slew
at tt (0.140 ns, none over 150 ps) passing. The lanes' flops read 2.032
to 2.293 ns from their pins at the top, 0.027 ns earlier than alone: the
lane pin's slew behind the buf_6 arms is sharper than the views assume.
The top's registers read 4.994 to 5.347 ns, 0.027 ns later at the early
end and 0.075 ns later at the late end than the balance's estimate, and
two taps stayed 0.10 ns over their target where the finest steps ran out
of rounds.

3 Result of run top_gate_pass
=============================

With sixteen rounds of finest steps, the lanes counted at 2.17 ns and the
target at 5.07 ns (the latest group's middle, 5.079 ns before any delay
cell, was then the target), the check closed with
(``build/flow/clock_tree/tree_stage/clock_tree.rpt``)::

   clk_pix insertion, latest sink               5.255  <= 5.300    PASS  u_dispatch/active_paint[256]$_DFF_PN0_/CLK
   clk_pix insertion, earliest sink             4.934  >= 4.900    PASS  u_lane1/u_solver.g_stage[0].u_bisect/a_dist[7]$_DFF_P_/CLK
   clk_pix skew                                 0.322  <= 0.700    PASS
   clk_pix_out arrival                          1.162  <= 1.200    PASS
   u_lane0 top insertion to lane pin            2.906  <= 3.000    PASS  clk_pix_delay_1669072/X
   u_lane0 insertion, lane pin to flops         2.293  <= 2.500    PASS  (shortest 2.032)
   u_lane0 flop spread                          0.261  <= 0.300    PASS
   lane clock pin spread                        0.014  <= 0.050    PASS  u_lane1 to u_lane2
   clock pin slew at tt_025C_1v80               0.140  <= 0.150    PASS  (0 of 50025 pins over)
   clock tree: PASS

(the rows of u_lane1 to u_lane3 equal those of u_lane0 within 14 ps).
Table 1 gives the arrivals by sink group against run top_gate_arms.

.. table:: Table 1 clk_pix arrival by sink group at ss, tree stage (ns)

   ===============  ======  ===============  ================  ===============
   Group            Sinks   top_gate_arms    top_gate_cluster  top_gate_pass
   ===============  ======  ===============  ================  ===============
   Lane flops       36,132  4.948 to 5.352   4.934 to 5.210    4.934 to 5.210
   Top registers    6,910   4.854 to 5.264   4.994 to 5.347    4.957 to 5.255
   SRAM clock pins  16      4.953 to 5.200   5.094 to 5.160    5.065 to 5.137
   Lane pins        4       2.946 to 2.962   2.902 to 2.916    2.902 to 2.916
   clk_pix_out      1       1.162            1.162             1.162
   Skew                     0.498            0.413             0.322
   Pins over 150 ps at tt   0                0                 0
   Result                   FAIL             FAIL              PASS
   ===============  ======  ===============  ================  ===============

The figures are placement estimates at the top. Release 1.0 lost
0.49 ns of skew from its tree stage to sign-off (run top_eco5_pass), which
the tree-stage window's 0.3 ns of margin against the specification's
0.7 ns is meant to absorb; routing will show how much of it this tree
keeps.

4 What is open
==============

- The balance's estimate read the top's latest registers about 0.075 ns
  earlier than the check: its new cells were timed before the stage's
  legalisation had moved them (a session with both corners, on the stage's
  result, read the check's figures within 12 ps). The balance now
  legalises after each round (section 5).
- Eleven taps ended 0.04 to 0.115 ns off their target
  (``4_1_cts.log``, FLW-0976): the finest steps, chosen by table delays,
  do not converge on every tap in sixteen rounds.

5 The gate on the east SRAM floorplan
=====================================

The first global route of the floorplan of runs top_gate_cluster and
top_gate_pass overflowed (run top_route_cluster), and commits 7a1616e and
2a9d7aa moved the SRAM rows flush with the east core edge. The top was
placed again and its tree stage rebuilt:

- Run top_gate_east (flow files of commit 1216f31, the balance now
  legalising after each round of new cells) failed on its earliest sink,
  4.852 ns in u_regs: the top's latest group before any delay cell came
  at 4.878 ns (5.079 ns before), so every group took delay cells, and
  three taps ended 0.12 to 0.18 ns off their target, the table-chosen
  finest steps swinging them about it from round to round. The balance's
  own estimate now matched the check within 12 ps (4.840 to 5.275 ns).
- Run top_gate_east_pass (commit e822603), in which each group ends with
  the masters of its round nearest the target (five groups set back),
  passed (``runs/clock_tree_tree_stage.txt``)::

     clk_pix insertion, latest sink               5.213  <= 5.300    PASS  u_lane2/u_pixels/g_pixel[57].wind_q[9]$_DFF_P_/CLK
     clk_pix insertion, earliest sink             4.935  >= 4.900    PASS  u_lane1/u_solver.g_stage[0].u_bisect/a_dist[7]$_DFF_P_/CLK
     clk_pix skew                                 0.278  <= 0.700    PASS
     clk_pix_out arrival                          1.163  <= 1.200    PASS
     u_lane0 top insertion to lane pin            2.909  <= 3.000    PASS  clk_pix_delay_1639069/X
     u_lane0 flop spread                          0.261  <= 0.300    PASS
     lane clock pin spread                        0.014  <= 0.050    PASS  u_lane1 to u_lane2
     clock pin slew at tt_025C_1v80               0.143  <= 0.150    PASS  clk_gate_clone_277/CLK (0 of 50040 pins over)

The stage's own repair after the tree left setup at -0.597 ns on 25
endpoints of the binner (total -19.3 ns), which now stands in the free
area under the south-west lane, far from its SRAMs in the east rows; on
the centred rows it had closed at +0.008 ns.

.. table:: Table 2 clk_pix arrival by sink group at ss, tree stage, east SRAM floorplan (ns)

   ===============  ======  ===============  ==================
   Group            Sinks   top_gate_east    top_gate_east_pass
   ===============  ======  ===============  ==================
   Lane flops       36,132  4.935 to 5.213   4.935 to 5.213
   Top registers    6,910   4.852 to 5.287   4.942 to 5.210
   SRAM clock pins  16      5.052 to 5.106   5.052 to 5.106
   Lane pins        4       2.904 to 2.918   2.904 to 2.918
   clk_pix_out      1       1.163            1.163
   Skew                     0.435            0.278
   Result                   FAIL             PASS
   ===============  ======  ===============  ==================
