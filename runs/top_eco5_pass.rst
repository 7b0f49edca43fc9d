.. ============================================================================
.. top_eco5_pass.rst    A fifth ECO pass at the top, on the fourth's routed result
.. ============================================================================

A fifth ECO pass at the top, on the fourth's routed result
==========================================================

Run top_eco5_pass is ``signoff run signoff/rast_top.toml --record -j 12``
on the top built by ``make final`` from commit fcc64c9. That commit adds a
fifth ECO pass (``make top-eco5``) on the routed result of the fourth, the
same as the fourth (``eco_last.tcl`` with ``ECO_USEFUL_SKEW=1``), and the
finish stage reads its database ``5_8_eco.odb``. Every earlier stage of
both levels was up to date from the build of runs lane_resize_pass and
top_crossing_pass (``runs/top_crossing_pass.rst``), so only the fifth pass
(22 minutes, 21:37 to 21:59) and the finish stage (9 minutes) ran.

1 The slew pin of run top_crossing_pass
=======================================

Run top_crossing_pass left one pin over its slew limit,
u_seg_store3/u_macro/addr0[0] at 0.7533 ns against 0.75 ns at ss, on
net3596, which the fourth pass had not changed and judged only by its
input's extraction. The fifth pass's own extraction of that result saw the
same net over its limit (FLW 978, one net) and reached the address inputs
of the channel's two macros round their ends (FLW 832): u_seg_store3's
addr0[0] with 4 repeaters over 1,292 um, and u_seg_store2's with one over
509 um. repair_design then buffered the net once more.

.. table:: Table 1 The fifth ECO pass (``5_8_eco.log`` and ``5_8_eco_route.log``)

   ============================  ==============================
   Figure                        pass 5
   ============================  ==============================
   routed input, setup at ss     +0.163 ns
   routed input, hold ss / ff    +0.305 / +0.101 ns
   routed input, slew / cap      1 / 0
   SRAM output buffers           0
   repeaters round a macro       5 on 2 pins
   setup repair                  11 endpoints under the 0.3 ns
                                 margin; 2 buffers, 9 cells
                                 sized up, 4 pin swaps
   nets repaired after timing    0
   repair
   clock delay cells             none (no register under
                                 0.15 ns)
   driver size steps             none
   repeaters across a macro      none
   before routing, setup at ss   +0.169 ns
   before routing, hold at ff    +0.101 ns
   before routing, slew / cap    0 / 0
   cells changed, nets rerouted  16, 27
   antenna nets after routing    0
   ============================  ==============================

2 Sign-off
==========

The run took 95 minutes (22:09 to 23:44), DRC the last of them, and
closed with::

   SIGNOFF FAIL rast_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Electrical failed on one item only: ``fail pending/slew/*: nothing fails
under the pending row rast_top:electrical:slew/*: remove the row``. Every
pin is within its slew and load limits, so the row that the run was started
with, for the pin of run top_crossing_pass, no longer had anything to cover;
it was removed from ``signoff/pending`` after the run. Every other check
passed, DRC, LVS, antenna and IR among them.

.. table:: Table 2 Figures of the top against run top_crossing_pass

   ===========================  ==============================  ==============================
   Figure                       top_crossing_pass               top_eco5_pass
   ===========================  ==============================  ==============================
   setup, worst                 +0.158 ns                       +0.153 ns (func, ss)
   hold, worst                  +0.0997 ns                      +0.0997 ns (ff)
   slew                         1 pin, 0.7533 ns                none over the limit
                                (u_seg_store3/u_macro/addr0[0])
   power at tt on the workload  307.18 mW                       307.18 mW
   cell area                    520,868 um2                     521,030 um2
   placed cells                                                 42,004, besides the macros
   wire                         3.715 m                         3.716 m
   clock slew at tt                                             140.3 ps (limit 150 ps)
   port skew at ss                                              0.357 ns (limit 0.5 ns)
   IR drop, worst net                                           0.071% (1.28 mV)
   ===========================  ==============================  ==============================

The worst setup path is 5 ps shorter of margin than in run
top_crossing_pass, from the fifth pass's routes, and stays above the ECO's
0.15 ns target for clock delay cells, so the pass added none.

3 Own checks
============

``scripts/signoff.sh`` with ``OWN_ONLY=1`` on runs lane_resize_pass and
top_eco5_pass (``build/signoff/own_eco5_pass``), started once the top's run
had written its layout and parasitics. The script now starts the checks
that read neither level's run (both floorplans, the reset check, the PLL
views check and the whole-frame run) in the background at its start, and
judges each by its exit status once the rest are done. ``ir_sum`` failed
in the script's run, as the top's report.json was not yet written, and
passed when run again once it stood.

.. table:: Table 3 Own checks

   ===============  ======  ====================================================================
   Check            Result  Figures
   ===============  ======  ====================================================================
   floorplan_lane   pass
   floorplan_top    pass
   ir_sum           pass    VDD 0.076%, VSS 0.079%, VDDA 0.029% over both levels (lane 0.009%
                            and 0.008%; top 0.067%, 0.071% and 0.029%)
   flat_timing      pass    func setup +0.153 ns at ss, hold +0.022 ns at ff; shift and
                            capture setup +3.691 ns at ss, hold +0.022 ns at ff
   clock_tree       fail    latest sink 6.900 ns (u_tile_list/rdata1[28]), earliest 5.909 ns,
                            skew 0.991 ns, clk_pix_out 1.112 ns (pass), top to lane pins 2.72
                            to 2.85 ns (pass), lanes 3.43 to 3.77 ns in place
   scan_shift       pass    random data through all eight chains on both final netlists
   reset_check      pass
   pll_views        pass
   frame_run        pass    1,038,864 cycles, 11.54 ms at 90 MHz, 64.13 cycles a pair
   ===============  ======  ====================================================================
