.. ============================================================================
.. top_eco3_pass.rst    Reset trunk to the lanes and a three-pass ECO
.. ============================================================================

Reset trunk to the lanes and a three-pass ECO
=============================================

Runs lane_eco3_pass and top_eco3_pass are whole ``signoff run`` sign-offs of
the lane and the top built by ``make final`` on commit 9510dcc. The lane's
stages reran because ``floorplan.py``, an input of both levels, had changed
(scan_en's pin group at the top); the top was rebuilt from its floorplan.

1 Lane
======

``signoff run signoff/rast_lane.toml -j 3`` closed with::

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Its 13 figures in ``runs/signoff.csv`` equal those of runs lane_rebuild_pass
and lane_final_pass (setup +0.251 ns at ss, hold +0.022 ns at ff, 31.73 mW,
55,473 timed endpoints).

2 Changes to the top's flow
===========================

.. table:: Table 1 Flow changes since run top_eco2_pass

   ==============================  ===============================================
   Change                          Cause
   ==============================  ===============================================
   reset trunk to the lanes        the release reached u_lane3/rst_n through 16
   (``top_reset_trunk.tcl``, at    buffers of placement's repair and 6.6 ns of wire
   the tree stage)                 at ss; recovery -0.33 ns (-0.81 ns flat)
   three ECO passes, a stage each  the nets that a pass changes are timed by
                                   placement estimates, which came out up to
                                   0.6 ns optimistic at ss once routed
   electrical repair after timing  hold repair left nets over their limits (a port
   repair in each pass             buffer resized to a delay cell: 0.87 ns by
                                   estimate, 1.04 ns routed)
   macro output buffers' nets      insert_buffer numbers the names that it is
   read from the buffer            given, so the new nets had been held during
                                   repair_design
   ==============================  ===============================================

The reset trunk takes the four lane rst_n pins off placement's reset net
and drives them through five buf_16 repeaters, 1,000 um apart, west of the
SRAM rows and along the clock spine, with a drop buffer under each lane
pin: 3.0 ns from the synchroniser's mux to u_lane3/rst_n on placement
estimates.

3 ECO passes
============

The figures are the ECO's log lines of each pass (``5_4_eco.log``,
``5_5_eco.log``, ``5_6_eco.log``) with the flow's SDC and each corner's SPEF
of the pass's routed input. "Before routing" is timed with placement
estimates of the nets that the pass changed.

.. table:: Table 2 ECO passes on the routed top

   ============================  ====================  ====================  ====================
   Figure                        pass 1                pass 2                pass 3
   ============================  ====================  ====================  ====================
   routed input, setup at ss     -2.105 ns             -0.221 ns             -0.187 ns
   routed input, hold ss / ff    -1.480 / -0.772 ns    +0.110 / +0.034 ns    +0.141 / +0.100 ns
   routed input, slew / cap      2,078 / 25            159 / 3               89 / 0
   clock leaves split            38                    13                    0
   SRAM output buffers           22                    3                     0
   repair_design                 218 buffers, 295      16 buffers, 20        8 buffers, 9
                                 resized               resized               resized
   hold buffers                  9                     18                    0
   nets over a limit after       13                    5                     3
   timing repair
   before routing, setup at ss   +0.048 ns             +0.156 ns             +0.155 ns
   before routing, hold at ff    +0.101 ns             +0.101 ns             +0.100 ns
   before routing, slew / cap    0 / 9                 7 / 0                 7 / 0
   cells changed, nets rerouted  836, 1,241            136, 205              69, 148
   antenna nets after routing    0                     1                     0
   ============================  ====================  ====================  ====================

The route stage ended with 13 markers, shorts of PLL pin nets against the
core's VSS and VDD straps at the PLL's east edge inside its halo; the
first pass's routing, which cuts those straps over the pin band, ended with
none. Each pass's routing finished in one session.

Each pass took the routed setup miss down, and each routed result came out
0.3 to 0.35 ns slower than the pass's estimate on the nets that it had
changed. The worst path on the input of the third pass was recovery from
the clk_pix reset synchroniser to u_packer's lane 3 FIFO, through 19
buffers of placement's reset repair and 9.8 ns from the synchroniser's
mux: the chain that the lane pins had left.

4 Sign-off of the top
=====================

Run top_eco3_pass is ``signoff run signoff/rast_top.toml -j 6`` on the
finished top of commit 9510dcc, read against the pending rows of that
commit, which were those of run top_eco2_pass. It took 52 minutes and
closed with::

   SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: antenna, slack, clocks; open: electrical

Antenna and clocks failed only because their pending rows had nothing
under them any more, and slack on the two test-mode hold rows for the same
reason and on setup in func at ss. Table 3 gives each miss with run
top_eco2_pass beside it.

.. table:: Table 3 Misses of the top, before and after

   ===========================  ==============================  ==============================
   Check                        top_eco2_pass                   top_eco3_pass
   ===========================  ==============================  ==============================
   setup, func, ss              -0.443 ns, 11 endpoints         -0.084 ns, 4 endpoints
                                                                (disp_read_half[1] to
                                                                u_dispatch/u_wind/bd_wdata0)
   recovery to u_lane3/rst_n    -0.33 ns                        passes
   hold, shift and capture      -0.027 ns at ff, -0.007 ns at   +0.102 ns at ff, +0.163 ns at
                                tt                              tt
   hold, func                   +0.046 ns at ff                 +0.099 ns at ff
   slew                         221 pins, up to 1.457 ns        37 pins, up to 1.103 ns
   capacitance                  4 SRAM pins, up to 33.4 fF      1 SRAM pin, 28.11 fF
   clock pin slew at tt         157.0 ps on 16 pins             125.6 ps, passes
   antenna                      one net at a split buffer       none
   ===========================  ==============================  ==============================

Every other check passed: DRC (0 markers), LVS, IR (top 0.071%), routing
(0 router violations), crossings, equivalence, bench, coverage (98.5% of
lines, 97.6% of branches), gate-level simulation, mutants (27 of 30),
placement (40,593 cells, 46.1% utilisation), power (307.2 mW at tt on the
workload), grid, macros, exceptions, SDC, constrained and levels. The
port skew is 0.345 ns against 0.5 ns, and the command's clock skew figure
0.867 ns.

Setup. The four endpoints are the dispatcher's backdrop write data, from
disp_read_half[1]. The third ECO pass had them at +0.155 ns on placement
estimates of the nets that it changed.

Slew. The worst net, net7121, runs 1 mm on met5 from a wire buffer
(wire7123, buf_12) at the lanes' south edge over lane 1 to u_packer, with
22 antenna diodes, at 1.103 ns; scan_en reaches u_packer over lane 0 at
0.974 ns. Both are wire buffers of placement's repair that cross the lane
row. The rest are SRAM din0 and addr0 pins up to 0.972 ns and dispatcher
nets up to 0.78 ns, on nets that the last pass rerouted.

5 Own checks
============

``scripts/signoff.sh`` with ``OWN_ONLY=1`` on runs lane_eco3_pass and
top_eco3_pass (``build/signoff/own_eco3_pass``); ``ir_sum`` was run again
once the top's report stood, since the script reached it first.

.. table:: Table 4 Own checks

   ===============  ======  ====================================================================
   Check            Result  Figures
   ===============  ======  ====================================================================
   floorplan_lane   pass
   floorplan_top    pass    scan_en back on the south edge
   ir_sum           pass    VDD 0.076%, VSS 0.079%, VDDA 0.029% over both levels (in the
                            script's run it failed, the top's report.json not yet written)
   flat_timing      fail    func at ss -0.084 ns on 4 endpoints, those of the command; the
                            recovery into lane 3 (-0.808 ns before) passes; shift and capture
                            setup +0.716 ns at ss, hold +0.022 ns at ff in every mode
   clock_tree       fail    latest sink 6.806 ns (u_tile_list/rdata1[28], on a leaf split
                            buffer of the ECO), earliest 5.895 ns, skew 0.910 ns, clk_pix_out
                            1.101 ns (pass), top to lane pins 2.64 to 2.85 ns (pass), lanes
                            3.43 to 3.77 ns in place
   scan_shift       pass    random data through all eight chains on both final netlists
   reset_check      pass
   pll_views        pass
   frame_run        pass    1,038,864 cycles, 11.54 ms at 90 MHz
   ===============  ======  ====================================================================

6 Reset tree of the top's registers
===================================

After this run, ``top_reset_trunk.tcl`` also replaces the 115 buffers of
placement's reset repair with a tree by location (commit 94466ad): leaves
of at most 32 pins within 150 um on a buf_8, nodes of four children on a
buf_16, and repeater chains a span apart for children beyond 300 um. On the
placed top of commit 9510dcc, by hand, with placement estimates and ideal
clocks, it built 801 nodes (581 leaves) and 176 repeaters for 2,881 pins;
the worst recovery from the synchroniser was +3.10 ns at ss, and no reset
pin was over the slew limit. Two earlier forms were tried the same way and
dropped: split by count alone, a leaf of 11 pins drove 0.48 pF (1.16 ns of
slew); with a repeater every 400 um, the farthest pin took 19 stages and
+1.55 ns.

7 Trial of the reset tree
=========================

``make final`` on commit 94466ad rebuilt the top from its tree stage with
the reset tree of section 6 (the lane and the top's placement were those
of run top_eco3_pass). Commits 1ea69ae and 169aaae after it change only
message numbers. Table 5 gives the ECO's log lines of that build beside
those of run top_eco3_pass.

.. table:: Table 5 ECO passes with the reset tree

   ===============================  ====================  ====================
   Figure                           top_eco3_pass         reset tree
   ===============================  ====================  ====================
   pass 1, routed input setup, ss   -2.105 ns             -2.107 ns
   pass 1, routed input hold, ss    -1.480 ns             -1.543 ns
   pass 2, routed input setup, ss   -0.221 ns             -0.359 ns
   pass 2, routed input slew / cap  159 / 3               96 / 1
   pass 3, routed input setup, ss   -0.187 ns             -0.162 ns
   pass 3, routed input hold ss/ff  +0.141 / +0.100 ns    +0.294 / +0.100 ns
   pass 3, routed input slew / cap  89 / 0                8 / 1
   pass 3, before routing, setup    +0.155 ns             +0.185 ns
   antenna nets after pass 3        0                     0
   ===============================  ====================  ====================

``signoff run signoff/rast_top.toml -j 12 --only slack,electrical,clocks,antenna``
on that build, with the pending rows of commit 1ea69ae, is no sign-off
(SIGNOFF PARTIAL); its folder is ``build/signoff/top_reset_trial``.
It closed with::

   SIGNOFF PARTIAL rast_top (not signed off): 2 passed; open: slack, electrical

.. table:: Table 6 Trial of the reset tree against run top_eco3_pass

   ===========================  ==============================  ==============================
   Check                        top_eco3_pass                   reset tree (partial run)
   ===========================  ==============================  ==============================
   setup, func, ss              -0.084 ns, 4 endpoints          -0.042 ns, 2 endpoints (the same
                                                                path, to bd_wdata0[11])
   hold, worst                  +0.099 ns                       +0.102 ns
   slew                         37 pins, up to 1.103 ns         13 pins, up to 0.990 ns
   capacitance                  1 SRAM pin, 28.11 fF            1 SRAM pin (u_backdrop0
                                                                dout1[1]), 28.36 fF
   clocks, antenna              pass                            pass
   ===========================  ==============================  ==============================

Of the 13 slew pins, scan_en into u_packer over lane 0 (0.990 ns) is as
before; two are reset tree nodes whose nets reach u_packer, north of the
lane row, over the lanes on met5 (0.984 and 0.976 ns), since the tree's
repeater chains run straight and no repeater can stand on a lane; the rest
are u_seg_store2's din0[27..29] (up to 0.917 ns) and dispatcher nets at
0.752 ns. The wire buffer over lane 1 of run top_eco3_pass is gone with
the old reset chain. The remaining checks of a whole sign-off were not
run on this build.
