.. ============================================================================
.. top_drop_count.rst    Top rebuilt with the DROPPED and PLL enable mends
.. ============================================================================

Top rebuilt with the DROPPED and PLL enable mends
=================================================

Run top_drop_count is ``make final`` on this machine from an empty
``build/``, with the RTL of commit ad57fc6 (the binner's dropped count and
the PLL enable), the lane of run lane_slew_limit and the flow of commit
d5cd309 up to its third ECO pass, of commit 5bb22b7 from its fourth (which
changed only ``flow/scripts/eco_last.tcl``). It was started with
``TREE_GATE=report`` after its tree-stage gate failed (section 2).

1 RTL timing
============

The first placement, with the RTL of commit 0ca4732, timed the binner's
``received`` counter at -6.35 ns at ss on placement estimates
(``flow/scripts/placed_timing.tcl``)::

   Startpoint: u_binner/u_cmd/product_kind[1]$_DFFE_PN_
   Endpoint: u_binner/received[15]$_DFFE_PN0P_
    10    0.11    0.45    0.39   11.11 ^ u_binner/u_cmd/_5108_/Y (sky130_fd_sc_hd__inv_4)
     ...  a chain of nand2 and nor2, the counter's carry
                                 16.45   data arrival time
                                 -6.35   slack (VIOLATED)

Synthesis had taken the counter's enable, ``decide``, which arrives at
11.1 ns from the command processor, as the carry-in of its incrementer.
Commit ad57fc6 gives the binner's counts their increments from registers
a cycle late, and the bench still reads DROPPED 65,535 and 1 in cases A
and B. The run was stopped in its tree stage and started again. With
commit ad57fc6 the repair after the tree started at -2.991 ns
(u_binner/u_cmd/packet_groups[9], whose enable comes from s_seg_tvalid)
and ended at -0.039 ns on one endpoint (scan_out[3]), hold +0.050 ns;
run top_capture_route had ended that repair at -0.583 ns on 23.

2 Tree-stage gate
=================

The tree is built as in run top_capture_route: 149 taps of leaves and 16
SRAM taps, 621 leaf buffers, 356 gate clones, 8 trunk nodes, 343 feed
repeaters. The gate's report is ``runs/clock_tree_tree_stage.txt``::

   clk_pix insertion, latest sink               5.240  <= 5.300    PASS
   clk_pix insertion, earliest sink             4.904  >= 4.900    PASS
   clk_pix skew                                 0.336  <= 0.700    PASS
   clk_pix_out arrival                          0.996  <= 1.200    PASS
   u_lane0 flop spread                          0.319  <= 0.300    FAIL
   lane clock pin spread                        0.014  <= 0.050    PASS
   clock pin slew at tt_025C_1v80               0.152  <= 0.150    FAIL  u_lane1/clk_gate_clone_431/CLK (28 of 49914 pins over)

Both misses lie inside the lanes. The lane's slew repair after its tree
changed 834 masters, 165 of them flops on the tree (sdfxtp_1 to sdfxtp_2,
sdfxtp_2 to sdfxtp_4; compared between the lane's 4_cts.odb and
6_final.odb by a session kept outside the repository), so its flops spread
over 0.319 ns (0.261 ns in run lane_tree_extremes) and 7 clock pins of
each lane stand over 150 ps at tt. The top's own sinks and the lane pins
are within the window. The clock budgets are deferred for this run, so
the top was routed past the gate with ``TREE_GATE=report`` (commit
d5cd309).

3 Routing
=========

Global route ended with 738 tracks of overflow (met4 538, met3 174, met1
10, met2 4, met5 12), against none in run top_capture_route, in a patch
about 50 um wide and 140 um high at x 2,898 to 2,946 um, y 462 to
600 um, beside the segment store's and the header SRAM's pins (nets
seg_wdata0, hdr_wdata0, list_wdata0, access_piece). Detailed routing
cleared it: 0 violations after its first run, then the antenna repairs,
48.3 minutes in all. Before the ECO, on the ECO's own extraction::

   Routed, slow: setup -2.166 ns (TNS -69.095 ns), hold -0.441 ns (TNS -4.415 ns)
   Routed, fast: setup 3.744 ns (TNS 0.000 ns), hold -0.230 ns (TNS -7.159 ns)
   Routed: 1459 slew and 10 capacitance violations

4 ECO passes
============

The first pass (``make top-eco``) balanced the routed clock groups to
TOP_CLOCK_TARGET on its input's extraction, repaired and rerouted, and
passed its own check (FLW 895)::

   Routed clock balance: 169 groups, 151 outside their tolerance of target 5.070 ns, 260 swaps,
   39 delay cells added; group middles 4.675 to 6.186 ns before, 5.023 to 6.025 ns after;
   17 left outside: clk_pix_tap_103 clk_pix_tap_104 clk_pix_tap_76 clk_pix_tap_107 ...
   Repaired, before routing, slow: setup 0.246 ns (TNS 0.000 ns), hold 0.372 ns (TNS 0.000 ns)
   Repaired, before routing, fast: setup 3.877 ns (TNS 0.000 ns), hold 0.100 ns (TNS 0.000 ns)

.. table:: Table 1 The top's routed figures on the ECO's own extraction

   ======================  ==============  ============  ============  ============  ============
   Figure                  Before the ECO  After pass 1  After pass 2  After pass 3  After pass 4
   ======================  ==============  ============  ============  ============  ============
   Setup at ss             -2.166 ns       -0.370 ns     -0.142 ns     +0.002 ns     +0.070 ns
   Hold at ss              -0.441 ns       +0.339 ns     +0.421 ns     +0.421 ns     +0.421 ns
   Hold at ff              -0.230 ns       +0.085 ns     +0.095 ns     +0.100 ns     +0.100 ns
   Slew violations         1,459           157           21            18            0
   Capacitance violations  10              0             0             0             0
   Router markers          0               0             0             0             0
   ======================  ==============  ============  ============  ============  ============

Run top_capture_route read +0.022 ns of setup and +0.09 ns of hold at ff
after its second pass. The second pass read the routed clock groups at
4.540 to 5.697 ns on the first pass's result, found 45 outside its
tolerance, made 44 swaps, added 3 delay cells and left the same 17
outside its tolerance; before routing it estimated setup +0.140 ns at ss.
The third pass found 19 groups outside, made 9 swaps, added 2 delay cells
and left 14 (middles 5.021 to 5.702 ns). Passes 1 to 3 ran the flow of
commit d5cd309 and passed their own checks (FLW 895).

The setup and hold figures rest on the SRAM's typical-only view and are
estimates.

5 The fourth pass
=================

The fourth pass (``make top-eco4``, ``flow/scripts/eco_last.tcl``) ran five
times on the third pass's result, each time from the same input, with the
changes below; the first four failed the pass's own check (FLW 890), which
holds each figure of the routed result to the input's.

.. table:: Table 2 The tries of the fourth pass, routed on their own extraction

   =====  ========  ==============================================  =========  =========  =====
   Try    Commit    Change                                          Setup ss   Hold ff    Slew
   =====  ========  ==============================================  =========  =========  =====
   1      d5cd309   as the flow stood                               +0.016 ns  +0.100 ns  24
   2      b13b3f4   repeaters along the routed way of detoured      -0.029 ns  -0.060 ns  9
                    nets; a buffer beside a lane output over a
                    limit
   3      76649ee   clock groups balanced again, setup and hold     -0.125 ns  +0.097 ns  11
                    repaired round the repeaters; lane outputs
                    over 95% of a limit buffered
   4      1d1ce32   one repeater for each 1,600 um of a clock       -0.037 ns  +0.100 ns  0
                    net; setup repaired to 0.05 ns round them
   5      5bb22b7   no gate cloning in the pass's setup repair      +0.070 ns  +0.100 ns  0
   =====  ========  ==============================================  =========  =========  =====

In the first try 16 pins stayed over 0.75 ns at ss on nets that the router
had taken round the SRAM column, each driven by a buf_16 already, which
the pass's repair judges by straight estimates: the eight feed repeaters
of clk_pix_trunk_4_2 (its net 3,073 um for 1,101 um of half perimeter, at
1.05 ns), two reset-tree nets and four nets to the SRAMs' capture logic
(1,877 to 2,352 um routed for 525 to 701 um), and the reroutes brought
u_lane1/pix_data[0] and its eight loads to 0.7502 ns. The pass now reads
each such net's routed wire and puts repeaters along the way from its
driver to its farthest load (FLW 845): in the fifth try 7 nets and 8
repeaters, one buf_16 on the trunk's net, and buf_8 beside 9 lane output
pins (FLW 847). Each repeater on the trunk's net delays its taps: with
two (second and third tries) the latest group middle rose from 5.699 to
5.878 ns; with one (fifth try) the eight taps behind it moved from 5.16 to
5.35 ns to 5.29 to 5.48 ns, estimated before routing, and clk_pix_tap_88
stayed the latest at 5.699 ns.

The setup misses of the third and fourth tries were one endpoint,
u_bcast0/out_valid, at -0.125 and -0.037 ns against +0.150 ns estimated:
the pass's setup repair had cloned 4 gates, and band_repeater_2569496's
net, left with 8 of its 13 loads, rerouted from 631 to 1,284 um. Without
cloning (fifth try) the pass passed its check: setup +0.070 ns at ss, hold
+0.100 ns at ff, no slew, capacitance or router miss. The fifth pass
(``make top-eco5``) then took its input as it stood (``eco_clean.py``), and
the finish stage read 5_8_eco.odb.

6 Late clock groups
===================

Fourteen tap groups stay late after every pass, at up to 5.70 ns against
the balance's target of 5.07 ns, since no swap makes them earlier. Their
routed feeds were read from 5_5_eco.odb by a session kept outside the
repository: the router took them round the ends of the SRAM column past
the crowded mouths of its channels, the same mouths where global route
overflowed (section 3).

- clk_pix_trunk_4_2 at (2175, 1564) um drives eight feed repeaters at x
  3,236 to 3,259 um in the channel between u_seg_store2 and u_seg_store3.
  Its net runs east at y 1,571 um, north at x 2,880 um above
  u_seg_store3, east to x 3,630 um, south past the column's east end and
  west into the channel: 3,073 um for 1,101 um of half perimeter. Its
  sibling clk_pix_trunk_4_1 reaches the same channel straight, hopping
  the mouth on met5. The taps behind it (clk_pix_tap_103 to _110) stood at
  5.16 to 5.35 ns on the third pass's result, 5.29 to 5.48 ns with the
  fourth pass's repeater (estimated before routing).
- clk_pix_tap_88 (5.70 ns), in the channel between u_seg_store0 and
  u_seg_store1, is fed from x 2,898 um at the column's west edge; the feed
  runs south to y 20 um under u_seg_store0, east to x 3,650 um and back
  west into the channel: 2,415 um for 495 um of distance.
- clk_pix_tap_109's feed stands in the channel above u_seg_store2 and
  reaches its tap in the channel below it round the macro: 1,307 um for
  595 um.

The tree puts feed repeaters for taps in one channel in another, and the
channels' west mouths are full of the SRAMs' own nets (seg_wdata0,
hdr_wdata0, list_wdata0 and the capture logic's). Feeding each channel's
taps from a node at its own mouth, or over the column on met5, was not
tried: the clock budgets are deferred on main.

7 Finish and sign-off
=====================

The finish stage read 5_8_eco.odb, the fourth pass's result. The top's
whole sign-off, ``signoff run signoff/rast_top.toml --record -j 8`` at
commit 109a539, gave **SIGNOFF PASS rast_top: 30 passed** (not applicable:
frozen, rebuilt, faults, record) in 4,463 s, with the lane's run
lane_slew_limit as its levels check::

   PASS  slack        66 of 66 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: synth_cells=29806 cell_area_um2=5.5605e+05 wire_length_um=4.873e+06
     power_mw=339.4 setup_slack_ns=0.065033 hold_slack_ns=0.10016
     timed_endpoints=65782 excepted_endpoints=15268

   slew/func/ss_100C_1v60: 0 pins over; worst u_seg_store3/u_macro/addr0[4] 0.7468 ns (at most 0.75)
   capacitance/func/ss_100C_1v60: 0 pins over; worst u_dispatch/u_wind/_5178_/Y 7.101 fF (at most 18.32)
   clock slew/func/tt_025C_1v80: 133.9 ps (at most 150); 0 of 7031 pins over
   port_skew/func/ss_100C_1v60/clk_pix: 0.15391 ns (at most 0.5)
   ir: 0.0747% (1.344 mV)

runs/signoff.csv takes its 14 figures. The setup and hold figures rest on
the SRAM's typical-only view and are estimates. The worst slew stands
3.2 ps inside the limit on an SRAM address pin.

``runs/rast_top_columns_routed.png`` shows the finished top
(``6_final.odb``), rendered by ``scripts/render_layout.py``.

8 Own checks
============

The own checks of ``make signoff`` ran on this run and lane_slew_limit::

   OWN_ONLY=1 LANE_RUN=build/signoff/lane_slew_limit TOP_RUN=build/signoff/top_drop_count \
     OWN_OUT=build/signoff/own_drop_count bash scripts/signoff.sh
   cp build/signoff/own_drop_count/flat_timing_excerpt.txt runs/flat_timing_drop_count.txt
   (header line; cat build/signoff/own_drop_count/clock_tree/clock_tree.rpt) > runs/clock_tree_drop_count.txt

``signoff.sh: 2 steps failed: clock_tree floorplan_lane``. Passed: the
summed IR drop (VDD 0.083%, VSS 0.090%, VDDA 0.029%), flat timing
(``runs/flat_timing_drop_count.txt``: func setup +0.096 ns at ss, hold
+0.082 ns at ff, shift and capture setup +4.044 ns at ss, hold +0.082 ns
at ff, estimates), the scan shift simulation, the top's floorplan, the
four-state reset check, the PLL views check and the whole-frame run
(1,038,864 cycles, 64.13 a pair).

Failed:

- clock_tree (``runs/clock_tree_drop_count.txt``), the deferred clock
  budgets listed in ``signoff/pending``: latest clk_pix sink 5.720 ns
  against 5.5 ns (u_seg_store0/rdata1[20], behind clk_pix_tap_88), skew
  0.868 ns against 0.7 ns, each lane's flop spread 0.319 ns against
  0.3 ns. The lane pins stand at 2.893 to 2.910 ns (within 3.0 ns), the
  lanes' trees add 2.276 to 2.337 ns (within 2.5 ns), clk_pix_out 0.972 ns.
- floorplan_lane: the lane's utilisation is 58.6% against the plan's 50%
  target, which allows -2 to +8 points after repair. The lane's slew
  repair at 0.75 ns grew its cell area from 474,128 um2 (run
  lane_tree_extremes) to 486,540 um2 (run lane_slew_limit); its own
  sign-off does not judge this target.
