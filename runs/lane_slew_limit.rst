.. ============================================================================
.. lane_slew_limit.rst    Lane held to the 0.75 ns slew limit
.. ============================================================================

Lane held to the 0.75 ns slew limit
===================================

The lane's constraints set no transition limit before commit d21a182, so
the lane was judged against the cells' own 1.5 ns while the specification
and the top hold 0.75 ns. ``constraints/rast_lane_common.sdc`` now sets
``set_max_transition 0.75`` on the design, and run lane_slew_limit rebuilt
the lane with ``make`` from an empty ``build/`` (commits d21a182 to
50f8fb4; the lane's RTL is that of commit 24f8acb, and its bench runs on
the top's RTL of commit ad57fc6) and signed it off with ``--record``
(``-j 8``)::

   SIGNOFF PASS rast_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

1 Repair margin
===============

The lane's repair after global route read its slew margin from the old
limit (45% of 1.5 ns). At the top's 50% of 0.75 ns (a target of
0.375 ns) the repair after global route, which times each repeater
through an incremental global route and pin access update, stood at its
first thousand drivers after 20 minutes and was stopped. Counted on the
placed lane at ss by placement estimates (a session kept outside the
repository), the pins over each target were:

.. table:: Table 1 Pins of the placed lane over a slew target at ss

   ==============  =============  ============
   Target          Margin on 0.75 Pins over
   ==============  =============  ============
   0.75 ns         0%             7
   0.60 ns         20%            354
   0.525 ns        30%            1,332
   0.45 ns         40%            11,075
   0.375 ns        50%            24,058
   ==============  =============  ============

The lane now repairs with a margin of 30% (``flow/rast_lane/route.mk``),
first on placement estimates just ahead of global route
(``flow/scripts/route_setup.tcl``: 303 resized, 21 buffers, 10 s), then
after global route as before (512 resized, 49 buffers, 64 s). Global
route with its repair and the antenna repair took 8.1 minutes, detailed
routing 20.0 minutes.

2 Figures
=========

Table 2 compares the run with run lane_tree_extremes, the lane's last
whole sign-off. The figures are the sign-off's own.

.. table:: Table 2 Lane sign-off figures before and after the limit

   ============================  ==================  ==================
   Figure                        lane_tree_extremes  lane_slew_limit
   ============================  ==================  ==================
   Slew limit judged             1.5 ns (cells')     0.75 ns
   Worst slew at ss              not recorded        0.683 ns
   Setup at ss                   +0.317 ns           +0.278 ns
   Hold at ff                    +0.038 ns           +0.038 ns
   Cell area                     474,128 um2         486,540 um2
   Wire length                   1.405 m             1.388 m
   Power at tt on the workload   35.2 mW             35.0 mW
   Mutants caught                not recorded        28 of 30, 19 of 20
   ============================  ==================  ==================

The worst slew pins are antenna diodes (ANTENNA_549/DIODE, 0.683 ns at
ss, 0.402 ns at tt); no pin is over 0.75 ns in any mode or corner, and
the worst capacitance is 2.1 fF against 15.6 fF. The clock check reads a
mean arrival of 2.096 ns at ss without derate, port skew 0.179 ns
against 0.3 ns and clock pin slew 136 ps at tt against 150 ps; its
clock skew figure, 0.304 ns, was not recorded for run
lane_tree_extremes, so the two are not compared. The lane's tree was not
changed, and the top's flat clock-tree check has not been run on this
lane.

``runs/rast_lane_cluster_routed.png`` is this run's routed lane, rendered
by ``scripts/render_layout.py``.
