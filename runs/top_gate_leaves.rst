.. ============================================================================
.. top_gate_leaves.rst    Top clock tree with leaves and light trunk wires at the gate
.. ============================================================================

Top clock tree with leaves and light trunk wires
================================================

Runs top_gate_leaves, top_gate_pclk and top_gate_arms built the top's
clock tree stage on the lane of run lane_tree_balance and ran the clock-tree check at the tree
stage (``make top-tree-gate``: flat, the routed lanes with their SPEF and
the top's placement estimates, ss with the late derate, clock pin slew
from a session at tt). All three failed the gate, so the top was not
routed. Run top_gate_leaves used the flow files of commit f222abf, run
top_gate_pclk those of commit 9c8bdb6 and run top_gate_arms those of
commit 4ae8746; the top's floorplan and placement are those of commit
cf3348b in all three.

1 Changes against run top_gate_branch
=====================================

Trials on the placed top, reading arrivals with the sign-off's clock
arrival procedures at ss on placement estimates, found where the time of
the top's latest sinks went in run top_gate_branch: 1.8 ns below the two
clock gates of 560 registers and 1.0 to 1.5 ns below the other taps in the
tree builder's levels, 0.68 to 0.79 ns for each trunk stage of 1.1 mm with
up to eight loads and 0.46 to 0.76 ns of slew, and feeds that went east of
the south-east SRAMs and back. ``flow/scripts/top_clock_trunk.tcl`` now
builds:

- leaves as in the lane's tree: a clkbuf_8 beside each cluster of at most
  twelve registers within 100 um, and each clock gate cloned as sdlclkp_4
  for each cluster of at most seven of its registers, with taps of at most
  ten leaves within 300 um; the tree builder no longer builds below the
  taps (617 leaf buffers, 344 clones, 152 taps);
- trunk nodes whose wire from the parent ends on the children's through
  buffers and one head, the head driving branch buffers that each carry a
  child's feeds and taps over a wire of their own, so that the through
  wires to the farthest nodes carry two or three loads;
- feeds through the gap between macros that makes them shortest, and the
  west strip's trunk straight down from the root;
- mux2_8 in place of mux2_4 at the clk_pix root (0.55 ns to its output
  at ss with 0.35 to 0.48 ns of slew as mux2_4);
- in run top_gate_pclk, a scripted pclk tree of the same kind (22 leaf
  buffers under six branch buffers on a root beside the pclk mux), since
  the tree builder had left pclk leaf buffers up to 1.2 mm from their
  registers.

``flow/scripts/top_clock_balance.tcl`` adds the root delay first, towards
TOP_CLOCK_TARGET (5.10 ns, the tree-stage window's middle) without passing
it, then brings every group's middle to that target with the delay cell
nearest to what is missing, then in finer steps by making the group's
driver smaller within a slew guard (0.18 ns at ss where it drives clock
pins, 0.30 ns where it drives buffers), and in run top_gate_pclk by
swapping a group's last delay cell for its single-drive version.

Before any delay cell, the latest group of run top_gate_leaves was clocked
at 5.008 to 5.079 ns, against 6.385 to 6.447 ns in run top_gate_branch, so
no root delay was needed.

2 Result of run top_gate_leaves
===============================

The check closed with (``build/flow/clock_tree/tree_stage/clock_tree.rpt``)::

   clk_pix insertion, latest sink               5.264  <= 5.300    PASS  u_seg_store1/rdata1[17]$_DFFE_PN0P_/CLK
   clk_pix insertion, earliest sink             4.770  >= 4.900    FAIL  u_lane1/u_solver.stage_wind[0]$_DFF_P_/CLK
   clk_pix skew                                 0.494  <= 0.700    PASS
   clk_pix_out arrival                          1.162  <= 1.200    PASS
   u_lane0 top insertion to lane pin            2.816  <= 1.900    FAIL  clk_pix_delay_1679073/X
   u_lane0 insertion, lane pin to flops         2.343  <= 2.500    PASS  (shortest 1.960)
   u_lane0 flop spread                          0.382  <= 0.300    FAIL
   lane clock pin spread                        0.011  <= 0.050    PASS  u_lane1 to u_lane2
   clock pin slew at tt_025C_1v80               0.353  <= 0.150    FAIL  u_apb/pll_refdiv[3]$_SDFFE_PN0P_/CLK (88 of 50025 pins over)

(the rows of u_lane1 to u_lane3 equal those of u_lane0 within 11 ps).
Table 1 gives the arrivals by sink group against run top_gate_branch.

.. table:: Table 1 clk_pix arrival by sink group at ss, tree stage (ns)

   ===============  ======  =====================  =====================
   Group            Sinks   top_gate_branch        top_gate_leaves
   ===============  ======  =====================  =====================
   Lane flops       36,132  6.193 to 6.660         4.770 to 5.166
   Top registers    6,910   6.280 to 6.654         4.874 to 5.264
   SRAM clock pins  16      6.292 to 6.534         4.978 to 5.188
   Lane pins        4       4.267 to 4.272         2.811 to 2.822
   clk_pix_out      1       1.159                  1.162
   Skew                     0.467                  0.494
   ===============  ======  =====================  =====================

The latest sink now meets 5.3 ns and the skew 0.7 ns. Four kinds of row
fail:

- The lanes' flops spread over 0.382 ns from their pin (run
  lane_tree_balance), against the lane's share of 0.3 ns and a tree-stage
  window of 0.4 ns, so the lanes fit that window only with their pins
  between 2.940 and 2.957 ns. The balance, in delay cells of 0.3 to
  1.1 ns, left them at 2.81 to 2.82 ns, and the lanes' earliest flops at
  4.770 ns.
- The top reaches the lane pins at 2.2 ns before any delay cell, and the
  balance adds 0.6 ns at each lane pin, so the top's share to the lane
  pins reads 2.81 ns against 1.9 ns. The plan's root delay, which the row
  leaves out, was not needed, since the top's latest group comes later
  than the lanes.
- The top's earliest registers stood at 4.874 ns, groups that the finer
  steps could not lift within their slew guard.
- 88 pclk clock pins were over 150 ps at tt, behind leaf buffers that the
  tree builder had placed up to 1.2 mm from their registers (fixed for
  run top_gate_pclk).

3 Result of run top_gate_pclk
=============================

With the scripted pclk tree, the balance's swap to single-drive delay
cells and TOP_LANE_INSERTION at 2.15 ns, the check closed with::

   clk_pix insertion, latest sink               5.264  <= 5.300    PASS  u_seg_store1/rdata1[17]$_DFFE_PN0P_/CLK
   clk_pix insertion, earliest sink             4.853  >= 4.900    FAIL  u_lane1/u_solver.stage_wind[0]$_DFF_P_/CLK
   clk_pix skew                                 0.411  <= 0.700    PASS
   clk_pix_out arrival                          1.162  <= 1.200    PASS
   u_lane0 top insertion to lane pin            2.858  <= 1.900    FAIL  clk_pix_delay_1679073/X
   u_lane0 insertion, lane pin to flops         2.386  <= 2.500    PASS  (shortest 2.004)
   u_lane0 flop spread                          0.382  <= 0.300    FAIL
   lane clock pin spread                        0.015  <= 0.050    PASS  u_lane1 to u_lane2
   clock pin slew at tt_025C_1v80               0.172  <= 0.150    FAIL  u_pll/ref_clk (1 of 50025 pins over)

Every pclk clock pin now meets 150 ps at tt (pclk skew 0.201 ns); the one
pin over is the PLL's ref_clk input, behind the clkbuf_4 that the
placement stage puts beside the ref_clk port for the antenna rule. The
lanes' flops stood at 4.853 to 5.255 ns and the top's registers at 4.854
to 5.264 ns: the lanes' arms could not be made smaller, since the balance
kept the lane pin's slew guard for them after a delay cell had come
between the arm and the pin, and a few taps whose leaves spread over up
to 0.22 ns stayed with their earliest registers at 4.85 to 4.89 ns.
Sizing the leaves under each tap towards its latest leaf, as in the
lane's tree, was tried on the placed top and widened those taps instead
(the earliest group reached 4.792 ns), and was not adopted.

4 Result of run top_gate_arms
=============================

With the ref_clk buffer at clkbuf_16 and the balance judging each
driver's slew guard on what it drives at the time (0.40 ns where that is
only its own delay cells, so that a lane's arm can be made smaller behind
its delay cell), the check closed with::

   clk_pix insertion, latest sink               5.352  <= 5.300    FAIL  u_lane2/u_pixels/g_pixel[57].wind_q[9]$_DFF_P_/CLK
   clk_pix insertion, earliest sink             4.854  >= 4.900    FAIL  u_binner/u_cmd/point_y[2][7]$_DFFE_PP_/CLK
   clk_pix skew                                 0.498  <= 0.700    PASS
   clk_pix_out arrival                          1.162  <= 1.200    PASS
   u_lane0 top insertion to lane pin            2.952  <= 1.900    FAIL  clk_pix_delay_1679073/X
   u_lane0 insertion, lane pin to flops         2.386  <= 2.500    PASS  (shortest 2.004)
   u_lane0 flop spread                          0.382  <= 0.300    FAIL
   lane clock pin spread                        0.017  <= 0.050    PASS  u_lane1 to u_lane2
   clock pin slew at tt_025C_1v80               0.139  <= 0.150    PASS  clk_gate_clone_39/CLK (0 of 50025 pins over)

.. table:: Table 2 clk_pix arrival by sink group at ss, tree stage, the three runs (ns)

   ===============  ======  ===============  ===============  ===============
   Group            Sinks   top_gate_leaves  top_gate_pclk    top_gate_arms
   ===============  ======  ===============  ===============  ===============
   Lane flops       36,132  4.770 to 5.166   4.853 to 5.255   4.948 to 5.352
   Top registers    6,910   4.874 to 5.264   4.854 to 5.264   4.854 to 5.264
   SRAM clock pins  16      4.978 to 5.188   4.953 to 5.200   4.953 to 5.200
   Lane pins        4       2.811 to 2.822   2.851 to 2.866   2.946 to 2.962
   Skew                     0.494            0.411            0.498
   Pins over 150 ps at tt   88               1                0
   ===============  ======  ===============  ===============  ===============

Every clock pin now meets 150 ps at tt. The lanes moved 0.1 ns later and
overshot: from a delay cell behind a smaller arm, the lane pin's slew
changed and the lanes' own trees read 2.004 to 2.386 ns, against the
2.15 ns middle that the balance counts for them (TOP_LANE_INSERTION, from
run top_gate_pclk). The top's earliest registers stay at 4.854 ns.

5 Cause and what is open
========================

The top's own tree now meets the window in most of its groups, and its
latest sink (5.264 ns) and skew meet their tree-stage limits. What keeps
the gate shut:

- The lanes' spread of 0.382 ns leaves them 17 ps of play in the 0.4 ns
  window, less than the balance's steps (delay cells of 0.3 ns and more,
  sizes of a driver, single-drive swaps of 0.06 to 0.11 ns) and than the
  0.045 ns by which the lanes' own insertion follows their pin's slew.
  The lane's share of 0.3 ns has to be met first; then the lanes have
  0.1 ns of play.
- The top reaches the lane pins at 2.2 ns before any delay cell and its
  latest registers at 5.08 ns, so the lanes take about 0.75 ns of delay at
  their pins and the top's share to the lane pins reads 2.95 ns against
  the plan's 1.9 ns, which assumed the lanes to be the latest sinks (the
  plan's section on the top clock tree, as built). Meeting it needs the
  top's farthest registers, by the south-east SRAMs about 6.3 mm of route
  from the PLL, about 0.75 ns earlier, or the budget derived again.
- A few taps whose leaves spread over up to 0.22 ns (gate clones and leaf
  buffers of unlike loads under one tap) keep their earliest registers at
  4.85 to 4.89 ns.
