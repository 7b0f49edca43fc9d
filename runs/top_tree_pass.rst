.. ============================================================================
.. top_tree_pass.rst    Top rebuilt with its clk_pix trunk, first whole run
.. ============================================================================

Top with a planned clk_pix trunk
================================

Run top_tree_pass rebuilt the top from its placement with the flow of commit
46af537: the clk_pix trunk of ``top_clock_trunk.tcl`` placed from the clock
mux beside the PLL, the taps balanced by delay cells at the tree stage
(``top_clock_balance.tcl``), the pclk delay chain behind the pclk mux, the
ref_clk driver beside its port, the VDDA straps' ends inside the PLL's pin,
and the scan ports chained through their port buffers. The lanes are the
views of run lane_tree_pass. A whole sign-off run on commit 2b5aa46 took 115
minutes and closed with::

   SIGNOFF FAIL rast_top: failed antenna, slack; open clocks, electrical

Twenty-six checks passed, among them DRC (the 50 m5.1 and m5.2 markers of run
top_routed_pass are gone), LVS, IR drop, crossings, gate-level simulation,
the bench, coverage (98.5% of lines, 97.6% of branches), mutants (27 of 30)
and levels.

1 Failures
==========

.. table:: Table 1 Failed and open items of run top_tree_pass

   ===========================  ================================================
   Item                         Figure
   ===========================  ================================================
   antenna                      net5767 into u_pll/fbdiv[0], met4 side area
                                ratio 491.9 against 400
   func setup at ss             -1.544 ns, disp_read_half[1] to the
                                dispatcher's backdrop write data, 65 endpoints
   func output setup at ss      -0.237 ns, u_lane2/scan_out[0] to scan_out[4]
   func hold at ss / ff         -0.022 ns (SRAM din0) / -0.056 ns (s_seg_tdata,
                                36 endpoints)
   shift and capture hold       -1.550 ns at ss, -1.174 ns at tt, -0.796 ns at
                                ff, u_regs/bridge_rdata to u_apb/apb_prdata
   clk_pix port skew at ss      0.539 ns against 0.5 ns, packer lane 0's
                                m_pix registers at 6.50 ns, mean 5.965 ns
   test_clk port skew at ss     1.657 ns against 1.2 ns, the pclk registers
   clock pin slew at tt         183 ps against 150 ps on 21 of 7,026 pins
   slew at ss                   3.24 ns against 0.75 ns on 2,492 pins, worst on
                                the rec_data broadcast nets and their diodes
   capacitance at ss            39.3 fF against 27.6 fF on 25 SRAM dout1 pins
   ===========================  ================================================

The run had no ECO: the top's repair after global route is skipped, and the
ECO stage did not yet feed the finish stage. Every item of Table 1 but the
antenna net is the ECO's to repair; ``runs/top_eco_pass.rst`` records the
run that followed.

2 Clock figures
===============

Sign-off's mean clk_pix arrival at ss was 5.965 ns, pclk 9.297 ns and test_clk
7.692 ns; clock skew 2.62 ns as the command measures it (with the lanes as
views). The own clock check on the tree database (``make top-clock-tree``,
``build/flow/clock_tree/tree_stage``) read a skew of 0.497 ns and clk_pix_out
at 1.153 ns, both within their limits, and an insertion of 6.71 to 7.21 ns
against 5.5 ns: 3.32 to 3.45 ns from the PLL pin to the lane pins (against
3.0 ns) and 3.43 to 3.76 ns inside the lanes (against 2.0 ns, 2.5 ns
through a gate).

3 Flat timing against the command's figure
===========================================

In run top_routed_pass flat timing (``scripts/flat_timing.sh``) gave -2.78 ns
on the scan_in[1] path where the command gave -3.14 ns. Both report the same
path, scan_in[1] to u_clkrst/u_pix_source_sync/meta, with the same data
delays (0.198, 0.366 and 0.031 ns). The input delay counts from
``at_mean_arrival clk_pix``, whose reference pin differs: with the lanes as
views the command's mean falls on a top register (u_binner/u_cmd/buffer[0][20],
7.826 ns), while flat timing, which sees the lanes' flops, takes a lane
register (u_lane3/record_payload[94], 7.467 ns). The 0.359 ns between them is
the whole difference. The command's figure binds, since the port budgets are
written against the mean that integration sees at the top's pins; flat
timing is the check that the lanes' flops, hidden in the views, meet the
same budgets.
