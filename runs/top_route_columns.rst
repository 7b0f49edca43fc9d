.. ============================================================================
.. top_route_columns.rst    Global route with the SRAMs in two columns east
.. ============================================================================

Global route with the SRAMs in two columns east of the cluster
==============================================================

Runs top_route_east and top_route_cluster showed that two SRAM rows under
the cluster leave too narrow a band for the records and pixels that leave
it. Runs top_route_columns_a, top_route_columns_b and top_route_columns_c
tried the SRAMs in two columns of four flush with the east core edge
instead, the segment
store in the west column facing the cluster across 762 um
(``SRAM_ARRANGEMENT = "east_columns"`` in ``flow/scripts/floorplan_top.py``,
commit 2a4b0de; 120 um between the SRAMs in run top_route_columns_c,
commit f4ad72a). They were built by ``make top-cts`` and judged at global
route by the flow's own global-route step (``do-5_1_grt``), run by hand
since the tree-stage gate failed on this floorplan (section 2); nothing
was routed in detail, and both are trials of the plan's floorplan, not
results of the flow.

1 Floorplan
===========

The columns stand at x 2,932 to 3,616 um and 3,716 to 4,399 um, the four
SRAMs of each column 66.5 um apart on the SRAMs' track grid from y 53 to
1,919 um, 100 um between the columns. The floorplan check passes
(``scripts/check_floorplan.py``, which now takes two columns east of the
cluster with the segment store in the west one as well as two rows south
of it; on a plan with the segment store in the east column it fails).
The area south of the cluster and the 762 um between the cluster and the
SRAMs are free: the placer put the dispatcher, the binner and the
broadcast and capture registers there (``runs/rast_top_placed.png``).

2 Tree stage
============

The top's latest group before any delay cell came at 5.155 ns (4.878 ns
with the rows flush east), so the balance's target was that group's
middle, 5.122 ns, and the lanes' latest flop reached 5.313 ns::

   clk_pix insertion, latest sink               5.313  <= 5.300    FAIL  u_lane3/u_pixels/g_pixel[57].wind_q[9]$_DFF_P_/CLK
   clk_pix insertion, earliest sink             4.956  >= 4.900    PASS  u_binner/u_cmd/band_first$_DFFE_PN0P_/CLK
   clk_pix skew                                 0.358  <= 0.700    PASS
   clk_pix_out arrival                          1.198  <= 1.200    PASS
   lane clock pin spread                        0.036  <= 0.050    PASS  u_lane0 to u_lane3
   clock pin slew at tt_025C_1v80               0.140  <= 0.150    PASS  (0 of 50043 pins over)

The stage's own repair left setup at -0.58 ns on 105 endpoints, the
tile-list SRAM's read data (u_tile_list/rdata1) the worst, 2 to 3 mm from
the binner that reads it.

3 Global route
==============

.. table:: Table 1 Overflow by extra iteration, in tracks (cells with overflow)

   =========  ================  ================
   Iteration  columns_a         columns_b
   =========  ================  ================
   5          9,557 (9,007)     3,615 (3,295)
   10         5,153 (4,974)     1,409 (1,300)
   15         4,641 (4,486)     1,407 (1,369)
   20         not reached       715 (644)
   25         not reached       3,045 (2,977)
   30, final  not reached       3,727
   =========  ================  ================

Run top_route_columns_a was stopped after its fifteenth iteration.
Run top_route_columns_b ended its thirty iterations with 3,727 tracks of
overflow (met4 2,352, met3 681, met2 313, met5 290, met1 91; at most 5
horizontal and 9 vertical in one cell), against 31,000 to 39,000 tracks
with the rows under the cluster; its antenna repair was stopped. In run top_route_columns_a it stood over the
south lanes beside the vertical channel: about a hundred clk_pix feeds
took the 20 um between the lanes, with the lane trunk, the north lanes'
scan routes and the band repeaters. Commit 2a4b0de keeps feeds out of
that channel (``flow/scripts/top_clock_trunk.tcl``), and in run
top_route_columns_b the rest stood in and over the SRAM columns (x 2,700
to 3,600 um, y 900 to 1,800 um): the SRAMs' clock feeds and the backdrop
SRAMs' write data and addresses, in the 66.5 um between the SRAMs of a
column, where each channel takes one SRAM's north face and the next one's
south face.

4 Run top_route_columns_c
=========================

With 120 um between the SRAMs of a column and between the columns
(``flow/scripts/floorplan_top.py``; the columns then stand at x 2,913 to
4,399 um and y 53 to 2,085 um, 742 um from the cluster, and the floorplan
check passes on the plan and on the placed top), the global route
converged in its twelfth extra iteration with no overflow on any layer
(5,404,839 um of wire), and the flow's antenna repair in the same step
brought 75 violations down to 22 before the detailed route, which was not
run. The stage's repair after the tree left setup at -0.543 ns on 42
endpoints (the tile-list SRAM's read data again, u_tile_list/rdata1).

On the same tree stage the clock-tree check passed (run top_gate_columns,
``make top-tree-gate``, ``runs/clock_tree_tree_stage.txt``)::

   clk_pix insertion, latest sink               5.244  <= 5.300    PASS  u_lane0/u_pixels/g_pixel[57].wind_q[9]$_DFF_P_/CLK
   clk_pix insertion, earliest sink             4.954  >= 4.900    PASS  u_lane2/u_solver.g_stage[0].u_bisect/a_dist[7]$_DFF_P_/CLK
   clk_pix skew                                 0.290  <= 0.700    PASS
   clk_pix_out arrival                          1.198  <= 1.200    PASS
   u_lane0 top insertion to lane pin            2.950  <= 3.000    PASS  clk_pix_delay_1569281/X
   lane clock pin spread                        0.029  <= 0.050    PASS  u_lane2 to u_lane0
   clock pin slew at tt_025C_1v80               0.140  <= 0.150    PASS  (0 of 50038 pins over)

The top's latest group before any delay cell came at 5.129 ns, and the
balance's target was 5.080 ns.

5 What is open
==============

- The overflow at the SRAM columns is gone with channels of 120 um (run
  top_route_columns_c); detailed routing has not been run.
- The tree stage passes with channels of 120 um (run top_gate_columns)
  and missed by 13 ps with 66.5 um (run top_route_columns_b), where the
  top's latest group set a later target; clk_pix_out stands at 1.198 ns
  against 1.2 ns in both.
- Setup after the tree, -0.58 ns (-0.543 ns in run top_route_columns_c)
  on the SRAM read paths that now cross the free area.
- The plan asks for the SRAMs in two rows south of the cluster; this
  floorplan departs from it, and the plan, its review and the issue's
  description of the floorplan have not been brought to it.
