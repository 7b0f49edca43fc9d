.. ============================================================================
.. eco_top_two_session.rst    ECO of the routed top in two sessions
.. ============================================================================

ECO of the routed top
=====================

Run eco_top_two_session ran the ECO stage (``eco.tcl``, ``eco_route.tcl``)
on copies of the routed top of run top_routed_pass, timed with the lane views
of run lane_tree_pass, at NUM_CORES = 4. The first trial had resized 4,282
cells and cleared 10,635 nets. Its detailed route stopped with DRT-1231 at
u_dispatch/active_background[7]$_DFF_PN0_/RESET_B, a pin that the ECO had
not touched, and the retry in the same session held at exactly 4,201
violations for 60 passes, the count at which the stopped route had ended.

The repair now works only on the 405 nets that miss slew or capacitance,
with every other net held, and routing runs in a session of its own that
restarts from the cleared nets after such a stop. The first route session
stopped again with DRT-1231 on the same pin after 6,845 to 1,419
violations. The second went from 6,924 to 0 in eight passes, and two
antenna rounds added 140 and 23 diodes, each routed to 0. The whole ECO
took 58 minutes. Table 1 gives the figures from fresh extractions.

.. table:: Table 1 Routed top before and after the ECO

   ===========================  =======================  =======================
   Figure                       before                   after
   ===========================  =======================  =======================
   func setup at ss             -3.586 ns (60 ends)      -0.590 ns (20 ends)
   func hold at ss / ff         +0.101 / -0.023 ns       +0.111 / +0.052 ns
   shift hold at ss / ff        -0.541 / -0.404 ns       -0.211 / -0.225 ns
   slew / capacitance misses    2,287 / 28               332 / 3
   Router violations            n/a                      0
   Antenna nets                 1 (ref_clk)              1 (net7945)
   Keep-out check               n/a                      pass
   ===========================  =======================  =======================

Still open: net7945 into u_seg_store3/u_macro/addr1[2] breaks the met3 side
area ratio (7,820 against 6,599), because the antenna loop compares counts
and not net names; rec_data[128] behind u_dispatch/_5013_ keeps 3.46 ns of
slew, which repair_design left alone for a reason not found; the test_clk
hold misses in u_apb are not seen by the hold repair through the flow SDC;
and setup repair removed 358 buffers. The worst func setup endpoint is
u_dispatch/u_wind/bd_wdata0[11]. No sign-off run was made on the result,
and the stage does not yet feed the finish stage.
