.. ============================================================================
.. make_signoff_clean.rst    Whole make signoff from an empty build
.. ============================================================================

Whole make signoff from an empty build
======================================

Run make_signoff_clean is ``make -j2 signoff`` (``SIGNOFF_JOBS=12``) from an
empty ``build/`` on a new machine of the same kind, at commit 4618a39. The
commits after it up to this record change no stage input: they add the
stage dependency check to ``make ci``, the bench's case near_bound and
documents. The run stopped in the top's fourth ECO pass, on a segmentation
fault of OpenROAD, so neither level was signed off by it. The lane of this
build was signed off by a separate ``signoff run`` (section 3).

1 Stage order
=============

``make signoff`` builds ``final``, whose prerequisites are lane-final,
lane-views and top-final in that order. lane-views compares the routed
lane's LEF with the abstract that lane-abstract writes, and now lists
lane-abstract as a prerequisite and its stamp as an input. In a serial
make, lane-abstract then runs before lane-views. ``make -n -j1 final``
gives that order, and ``scripts/stage_deps.py`` (run by ``make ci``)
fails on a Makefile without that prerequisite:

.. code-block:: text

   stage_deps: lane-views reads .../rast_lane/base/rast_lane.lef, a result of lane-abstract,
   but lane-abstract is not among its make prerequisites
   stage_deps: FAIL, 2 reads without a dependency, over 24 stages

In this run (two jobs) lane-abstract finished at 16:44 and lane-views at
17:11, and the LEFs agreed in all but their obstructions.

The top's tree-stage gate keeps the clock-tree check's exit status in
``build/flow/clock_tree/tree_stage/status``, and the gate is judged ahead
of global routing. ``make signoff`` routes a top that misses it. Here the
check read status 1 (a miss) and the top was routed past it.

2 Stages
========

Table 1 gives the stages that ran, with the time at which each finished.

.. table:: Table 1 Stages of run make_signoff_clean

   =====================  ========  =====================================================
   Stage                  Finished  Result
   =====================  ========  =====================================================
   lane-synth to final    17:09     lane routed, started 16:30
   lane-views             17:11     views at ss, tt and ff; LEF agrees with the abstract
   top-place              17:14
   top-cts                17:22
   top-tree-gate          17:25     miss: earliest clk_pix sink 4.900 ns against 4.9 ns
                                    (u_lane1/u_output.credits[3]), each lane's flop
                                    spread 0.319 ns against 0.3 ns; latest sink 5.244 ns,
                                    skew 0.344 ns, clk_pix_out 0.996 ns
   top-global-route       17:31     757 tracks of overflow
   top-route              17:57     detailed route 25.8 minutes, 1 marker
   top-eco                18:38     pass 1 passed its check
   top-eco2               18:57     pass 2 passed its check
   top-eco3               19:14     pass 3 passed its check
   top-eco4               failed    segmentation fault in the setup repair (section 4)
   =====================  ========  =====================================================

Table 2 gives the figures that each pass's check read on its routed result
(``5_N_eco_input_figures.txt`` of the next pass; estimates).

.. table:: Table 2 ECO passes of run make_signoff_clean

   ==================  ===========  ==========  ===========  ============
   Database            Setup at ss  Hold at ff  Slew misses  DRC markers
   ==================  ===========  ==========  ===========  ============
   5_3_fillcell        -1.403 ns    -0.163 ns   1,629        1
   5_4_eco (pass 1)    -0.436 ns    +0.065 ns   72           0
   5_5_eco (pass 2)    +0.032 ns    +0.091 ns   19           0
   5_6_eco (pass 3)    +0.055 ns    +0.100 ns   17           0
   ==================  ===========  ==========  ===========  ============

Run top_clock_source, the previous rebuild of the same flow, read
-0.466, +0.068 and +0.086 ns after its first three passes with 93, 21
and 20 slew misses, so the two builds of the top are close but not equal.

3 The lane
==========

``signoff run signoff/rast_lane.toml -j 3 --out build/signoff/lane_early``
on this build's lane gave:

.. code-block:: text

   figures: ... cell_area_um2=4.8654e+05 ... power_mw=35.04 period_ns=11.111
   setup_slack_ns=0.27796 hold_slack_ns=0.038162 ...
   SIGNOFF PASS rast_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

These are the figures of runs lane_slew_limit and lane_clock_source. The
run was made without ``--record`` and is not the run that ``make signoff``
makes.

4 Fourth ECO pass
=================

The fourth pass (``eco_last.tcl``) stopped in the first iteration of its
setup repair, on the third pass's result:

.. code-block:: text

   repair_timing -setup_margin 0.3 -hold_margin 0.05 -repair_tns 100 -skip_pin_swap
     -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -setup -skip_buffering -verbose
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
          1* |  ... |    0.055 |      -17.3 |        0.0 |     15 | u_binner/u_cmd/packet_groups\[9\]...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

The pass was run three times on the same input and stopped at the same
line each time: as built, once more by make, and once with the pass
estimating changed nets by placement from its start. Six more sessions
on the same input, outside make and with their own result names, gave
Table 3.

.. table:: Table 3 Sessions on the third pass's result

   ===========================================  ======================================================
   Session                                      Result
   ===========================================  ======================================================
   eco_last.tcl, band rule's remove_buffers     same fault, same line: the removal of a repair buffer
   left out                                     ahead of the repair is not the cause
   eco_last.tcl without ECO_USEFUL_SKEW         same fault, same line
   eco.tcl, the first three passes' script      fault in the first iteration of the same repair, in a
   (pin swaps, buffering and cloning allowed)   rebuffer (grt::GlobalRouter::getPinGridPositions from
                                                rsz::Resizer::makeBufferedNetGroute)
   eco_last.tcl with every net's guides         same fault, same line; grt::have_routes read 0 after
   cleared after read_db (40,581 nets)          the guides were cleared
   eco_last.tcl without route_setup.tcl's       same fault, same line
   global-routing layer adjustments
   eco_last.tcl with eco_estimates.tcl          the setup repair found the same 15 endpoints and ran
   (commit 1c49653)                             through; the session ended with its unrouted result
                                                written (exit 0)
   ===========================================  ======================================================

The fault follows the third pass's routed database, not the path or
the move. OpenROAD's ``repair_timing`` sets its parasitics source to
detailed routing whenever ``design_is_routed`` finds every signal net
with a wire, and then follows each change by an incremental global route.
No global route runs in an ECO session, and the first resize stopped in
the router's callback for the resized cell's nets, in
``GlobalRouter::addDirtyNet``. ``design_is_routed`` reads 1 on the
third pass's result. The fourth pass had added no cell ahead of its
repair (six delay-cell swaps and eight nets repaired without new cells),
so its design still read as routed; a pass that adds a cell first leaves
that cell's nets without a wire, and its repair keeps the placement
source that the ECO sets. Since commit 1c49653 every ECO session sources
``flow/scripts/eco_estimates.tcl``, in which ``design_is_routed`` answers
0, so that the nets that a repair changes are timed by placement
estimates in every pass. The last row of Table 3 is that session on the
same input. The sessions of Table 3 were scripts outside the repository
or, in its last row, ``eco_last.tcl`` run by hand on a copy of the input,
and none of them changed a committed file.

5 Not run
=========

The fourth and fifth ECO passes, the clock pass, the top's finish stage,
the top's sign-off and the own checks of ``make signoff`` were not run in
this build. The lane's sign-off was run outside ``make signoff`` only.
