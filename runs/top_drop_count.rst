.. ============================================================================
.. top_drop_count.rst    Top rebuilt with the DROPPED and PLL enable mends
.. ============================================================================

Top rebuilt with the DROPPED and PLL enable mends
=================================================

Run top_drop_count is ``make final`` on this machine from an empty
``build/``, with the RTL of commit ad57fc6 (the binner's dropped count and
the PLL enable), the lane of run lane_slew_limit and the flow of commit
d5cd309. It was started with ``TREE_GATE=report`` after its tree-stage
gate failed (section 2).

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

   ======================  ==============  ============  ============  =================
   Figure                  Before the ECO  After pass 1  After pass 2  top_capture_route
                                                                       after pass 2
   ======================  ==============  ============  ============  =================
   Setup at ss             -2.166 ns       -0.370 ns     -0.142 ns     +0.022 ns
   Hold at ss              -0.441 ns       +0.339 ns     +0.421 ns     not recorded
   Hold at ff              -0.230 ns       +0.085 ns     +0.095 ns     +0.09 ns
   Slew violations         1,459           157           21            not recorded
   Capacitance violations  10              0             0             not recorded
   Router markers          0               0             0             0
   ======================  ==============  ============  ============  =================

The second pass read the routed clock groups at 4.540 to 5.697 ns on the
first pass's result, found 45 outside its tolerance, made 44 swaps, added 3 delay cells and left
the same 17 outside its tolerance; before routing it estimated setup
+0.140 ns at ss. Both passes passed their own checks (FLW 895).

The setup and hold figures rest on the SRAM's typical-only view and are
estimates. The routed clock groups spread much further than in run
top_capture_route (4.659 to 5.498 ns there): 17 tap groups stayed outside
the balance's tolerance, up to 6.025 ns predicted, which the deferred
clock budgets leave open. The cause was not examined in this run.

5 Not run
=========

The third ECO pass had started when this record was written; the later
passes, the finish stage, the top's sign-off with ``--record``, flat
timing, the own checks of ``make signoff`` and the routed picture after
the ECO were not reached. ``runs/rast_top_columns_routed.png`` shows the
routed top before its ECO (``5_route.odb``), rendered by
``scripts/render_layout.py``.
