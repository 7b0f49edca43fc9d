.. ============================================================================
.. top_columns_route.rst    The first detailed route of main's top floorplan
.. ============================================================================

The first detailed route of main's top floorplan
================================================

Run top_columns_route is ``make top-final`` on this machine, on the build
of run top_gate_columns (``runs/top_route_columns.rst``), with the SRAMs
in two columns east of the lane cluster. It began at commit 6158c17, whose
only change to the flow was the clk_pix_out port buffer (section 1), so
the top's floorplan, placement, tree, tree-stage gate, global route and
detailed route ran from that commit in one make, with the lane up to date
from run lane_tree_extremes. The ECO passes ran from commit a031b51
(section 4), after two earlier starts of the first pass (section 3).

.. table:: Table 1 Stages of the run, on twelve threads

   ======================  ===========  ==========================================
   Stage                   Finished     Result
   ======================  ===========  ==========================================
   top-floorplan           00:20
   top-place               00:38
   top-cts                 00:50        setup -0.543 ns on 42 endpoints after the
                                        stage's repair, hold +0.050 ns
   top-tree-gate           00:53        passed (section 1)
   top-global-route        00:56        no overflow, antenna repair to 5 nets
   top-route               01:21        24.6 minutes of detailed routing,
                                        4,591,635 um of wire, 340,554 vias,
                                        4 violations left for the ECO
   ======================  ===========  ==========================================

1 Tree-stage gate and clk_pix_out
=================================

Every port buffer that the placer adds is a clkdlybuf4s15_1, the one on
clk_pix_out too. In run top_gate_columns it took 0.41 ns of the 1.198 ns
that the gate read for clk_pix_out against 1.2 ns (trial on that run's
tree database: the root mux 0.40 ns, the exit buffer u_clkrst/_16_
0.24 ns, the port buffer output314 0.41 ns, at ss on placement estimates
without the derate). Commit 6158c17 makes ``top_clock_trunk.tcl`` size
any clock delay cell of the exit branch as clkbuf_4 (FLW 938). The gate
then passed with the same sinks as run top_gate_columns and clk_pix_out at
1.013 ns (``runs/clock_tree_tree_stage.txt``)::

   clk_pix insertion, latest sink               5.244  <= 5.300    PASS
   clk_pix insertion, earliest sink             4.954  >= 4.900    PASS
   clk_pix skew                                 0.290  <= 0.700    PASS
   clk_pix_out arrival                          1.013  <= 1.200    PASS
   lane clock pin spread                        0.029  <= 0.050    PASS
   clock pin slew at tt_025C_1v80               0.140  <= 0.150    PASS

2 The routed tree before the ECO
================================

The routed top (``5_3_fillcell.odb``), timed on its own extraction at ss
with the late derate (the ECO's input SPEF), no longer stood where the
gate had put it:

.. table:: Table 2 clk_pix on placement estimates and routed

   ===============================  ==================  ==================
   Figure (ns)                      Tree-stage gate     Routed, before ECO
   ===============================  ==================  ==================
   lane pins from the PLL pin       2.921 to 2.950      2.604 to 2.706
   top tap groups, middles          about 4.95 to 5.24  4.659 to 5.498
   top registers, all               4.955 to 5.238      4.659 to 5.530
   clk_pix_out                      1.013               0.985
   ===============================  ==================  ==================

The long arms to the lanes came out faster than their placement
estimates, by 0.25 to 0.35 ns, and unevenly, so that the lane pins stood
0.10 ns apart against 0.05 ns; a few taps came out slower, up to 5.53 ns
against the 5.5 ns cap. On the routed lanes' own spread of 0.261 ns the
lanes' flops would have stood at about 4.63 to 5.00 ns and the skew at
about 0.9 ns. The routed lane pins and tap groups were read by scripts
kept outside the repository (the ECO's own figures, FLW 852 below, give
the same groups' middles).

3 Routed clock balance in the ECO
=================================

Each ECO pass now first brings every group's middle back to the tree
stage's target of 5.07 ns on its input's extraction
(``flow/scripts/eco_clock_balance.tcl``, plan section 8.3): delay-cell
master swaps timed in place on the routed parasitics, one delay cell added
beside a tap or lane pin that its cells cannot make late enough, the
lanes tuned by pairs of cells to within 0.012 ns. In trials on the routed
top its lanes' groups went from 4.774 to 4.906 ns to 5.051 to 5.076 ns.

The first pass was started three times:

- With the flow of commit 6158c17 (no routed balance), the first pass
  took setup at ss from -1.526 to -1.020 ns and slew misses from 1,451 to
  100, and the second pass was stopped when its script changed under it.
- With the routed balance of commit 6728241, the balance ran at the
  script's top level, where its loop variable ``masters`` replaced
  eco.tcl's record of every cell's master: the pass then counted 152,675
  cells as changed and routed all 39,254 nets again, with 1,922 new
  antenna diodes. The second pass found the tree moved again (group
  middles 4.725 to 5.722 ns): one 1.1 mm feed net had taken 23 diodes and
  a new route, and reached its tap 0.49 ns later. The run was stopped.
- Commit a031b51 runs the balance inside a procedure. The first pass
  (FLW 852) brought the 127 of 164 groups outside their tolerance from
  4.659 to 5.498 ns to 5.020 to 5.290 ns with 215 swaps and 22 added
  delay cells, and rerouted 2,737 nets of 2,078 new, resized or moved
  cells.

4 ECO passes
============

.. table:: Table 3 ECO passes of commit a031b51 (``5_N_eco_check.rpt``, ``5_N_eco.log``)

   ======  =================  ===================  ===============  ================  =========
   Pass    Group middles in   Groups outside,      Setup at ss,     Hold at ss / ff,  Slew
           (ns)               swaps, cells added   input -> routed  routed (ns)       misses
   ======  =================  ===================  ===============  ================  =========
   1       4.659 to 5.498     127, 215, 22         -1.526 -> -1.103 +0.373 / +0.077   123
   2       4.965 to 5.272     31, 26, 0            -1.103 -> -1.273 +0.401 / +0.073   63
   ======  =================  ===================  ===============  ================  =========

The first pass took 31 minutes, 17 of them in the routed balance. The
second pass's input showed that the balance held once routed: the group
middles stood at 4.965 to 5.272 ns against 5.020 to 5.290 ns predicted,
the lanes' at 5.088 to 5.099 ns against 5.051 to 5.076 ns, and the second
pass swapped 26 masters in 31 groups and added no cell. Its own ECO check
(``eco_check.tcl``) then failed it (FLW 890): setup at ss came out at
-1.273 ns against -1.103 ns in its input, and the stage stopped there.

5 The tile-list read path
=========================

Every one of the 25 failing endpoints of the second pass's routed result
(total -14.57 ns) is a capture register of the tile-list SRAM's second
read port, u_tile_list/rdata1. The macro's read data appear after the
falling edge of its clock (the Liberty's falling_edge arc of dout1), and
the register captures them at the next rising edge, so the path has half
a cycle. The placer put the registers by their loads in the binner, about
3 mm west of the SRAM columns, and the worst path ran from the macro's
clock pin at 10.458 ns (falling edge) through dout1[21] (0.460 ns) and 15
repeaters of about 0.25 ns each to the register's D at 16.050 ns, against
14.777 ns required. No repair of the ECO can shorten that wire; the
setup of -0.543 ns after the tree on 42 endpoints of the same registers
had already shown it. The wrapper's own comment asks for the capture
beside the macro.

Commit a660eda moves each macro output's cone up to its capture register
(774 cells beside 512 pins on the top's eight SRAMs) to just outside the
macro's edge beside the pin, after global placement and ahead of scan
stitching and legalisation (``top_global_place.tcl``, FLW 929), and the
run goes on from the top's placement as run top_capture_route.
