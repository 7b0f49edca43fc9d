.. ============================================================================
.. top_eco_pass.rst    Top finished from its ECO, whole sign-off
.. ============================================================================

Top finished from its ECO
=========================

Run top_eco_pass took the routed top of run top_tree_pass through the ECO
stage (``make top-eco``: ``eco_extract.tcl`` at each corner, ``eco.tcl``,
``eco_route.tcl``) and the finish stage, which now reads the ECO's database,
with the flow of commit 5915771 at NUM_CORES = 6. The ECO took 51 minutes,
the finish stage and GDS 10. The figures of section 1 are the ECO's log
lines; those of section 2 come from ``eco_report.tcl`` on fresh extractions
of the ECO's result in the flow's SDC; section 3 is the whole sign-off run.

1 ECO
=====

.. table:: Table 1 What the ECO changed

   ==========================  ===================================================
   Step                        Result
   ==========================  ===================================================
   pclk chain (test modes)     test_clk gap, clk_pix registers after pclk
                               registers: -1.672 ns at ss and -0.745 ns at ff
                               routed; 5 of the 24 clkdlybuf4s18 cells removed,
                               expected gap -0.004 and -0.103 ns
   clk_pix taps                mean 5.962 ns at ss over 6,910 pins; one delay
                               cell each off the taps of packer lane 0 (6.490 ns)
                               and of a 139-pin group (6.302 ns)
   clock pin slew              21 pins over 0.24 ns at ss on three leaves already
                               driven by clkbuf_16, moved to a clkbuf_8 each
   PLL antenna                 a buf_2 outside the halo in front of
                               u_pll/fbdiv[0]
   repair_design               394 violating nets: 286 cells resized, 284
                               buffers in 383 nets
   setup repair                14 buffers, 34 cells resized, no buffer removed
   hold repair                 103 hold buffers for 132 endpoints
   legalisation and routing    714 cells new, resized or moved, 1,755 nets
                               routed again, 0 router violations, keep-out of
                               the PLL halo clean
   ==========================  ===================================================

2 Figures before and after
==========================

.. table:: Table 2 Routed top before and after the ECO, flow SDC

   ===========================  =======================  =======================
   Figure                       before                   after
   ===========================  =======================  =======================
   func setup at ss             -1.541 ns                -0.507 ns (23 ends)
   func hold at ss / ff         -1.553 / -0.798 ns       +0.142 / +0.043 ns
                                (test_clk paths
                                included)
   shift hold at ss / ff        n/a                      +0.142 / -0.021 ns
                                                         (5 ends)
   slew / capacitance misses    2,492 / 25               476 / 2
   antenna nets                 1 (fbdiv[0], 491.9)      1 (fbdiv[0], 464.7)
   ===========================  =======================  =======================

The setup repair ended at -0.256 ns on placement estimates of the nets it
changed, and the routed nets came out 0.25 ns slower: the worst paths run
from disp_read_half[1] to the dispatcher's backdrop write data and to
u_seg_store0's web0. The slew misses left are the rec_data[128] to [135]
broadcast nets, 2,700 um each from one buf_4 in u_dispatch to the four
broadcast register sets, with up to 30 diodes; repair_design sees 2.36 ns of
slew on them with placement estimates and repairs nothing, also when every
other net is held, for a reason not found. The PLL pin's route descends on
met4 inside the halo for 53 um to the nearest free met5 track, which the
driver outside the halo cannot protect.

3 Sign-off
==========

The whole sign-off run on commit 5915771 (``build/signoff/top_eco_pass``)
took 112 minutes and closed with::

   SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: slack, clocks; open: antenna, electrical

DRC (0 markers), LVS, routing, IR drop (VDD 0.067%, VSS 0.071%, VDDA
0.029%), crossings, the bench, gate-level simulation, coverage (98.5% and
97.6%), mutants (27 of 30), power (307.8 mW at tt) and levels passed. The
clk_pix port skew at ss and the test_clk port skew, which failed in run
top_tree_pass, pass. Table 3 lists what did not.

.. table:: Table 3 Failures of run top_eco_pass

   ===============================  ==============================================
   Item                             Figure
   ===============================  ==============================================
   setup/func/ss                    -0.510 ns, disp_read_half[1] to
                                    u_dispatch/u_wind/bd_wdata0[8], 21 endpoints
   output_setup/func/ss             -0.251 ns, u_lane2/scan_out[1] to
                                    scan_out[5], 2 endpoints
   hold/shift and capture/ff        -0.017 ns, s_seg_tvalid to
                                    u_binner/u_cmd/s_seg_tready, 5 endpoints
   clocks slew/tt                   278.8 ps on 22 of 7,026 pins
   electrical slew                  476 pins at ss, worst 3.248 ns on the
                                    rec_data broadcast nets' diodes
   electrical capacitance           2 SRAM dout1 pins, worst 30.93 fF
   antenna                          u_pll/fbdiv[0], met4 side area 464.7
   ===============================  ==============================================

The output setup, test-mode hold and clock slew rows were written into
``signoff/pending`` after the run had read it, so the run counts slack and
clocks as failed rather than open.

4 Own checks
============

``OWN_ONLY=1 LANE_RUN=build/signoff/lane_final_pass
TOP_RUN=build/signoff/top_eco_pass`` ran the own checks into
``build/signoff/own_eco_pass``. Floorplan (both levels), scan shift (all eight
chains), the reset check, the PLL views and the summed IR drop (VDD 0.076%,
VSS 0.079%, VDDA 0.029%) pass. Flat timing fails in func at ss with -0.510 ns
on 156 endpoints, among them recovery of -0.36 ns from the top's clk_pix reset
synchroniser to lane 1's control flops, which the command cannot see with
the lanes as views; shift and capture pass at every corner (setup +0.262 ns at
ss, hold +0.017 ns at ff). The clock check fails insertion (latest sink 6.740
ns against 5.5 ns) and skew (0.809 ns against 0.7 ns); clk_pix_out (1.120 ns)
and the top's share to the lane pins (2.71 to 2.86 ns against 3.0 ns) pass.
