.. ============================================================================
.. release.rst    Notes for release 1.0 of Mistassini-RAST
.. ============================================================================

==============================
Mistassini-RAST release 1.0
==============================

1 Status
========

Release 1.0 is commit 994cd56. It was made on this machine by one ``make
signoff`` with ``RELEASE=1`` from a clean tree at that commit, on the
build of runs lane_resize_pass and top_eco5_pass: every flow stage of
``make final`` was found up to date against the commit's files, so the
sign-off read the databases that those runs had judged. ``signoff run
--release`` gave:

- ``rast_lane``: SIGNOFF PASS, 29 checks passed, among them the release
  record, whose 15 figures matched ``runs/signoff.csv`` (run release_lane).
- ``rast_top``: SIGNOFF PASS, 31 checks passed, among them the release
  record, whose 16 figures matched ``runs/signoff.csv`` (run release_top).

``make handoff`` wrote the hand-off views from the same build at the same
commit (``runs/handoff_manifest.txt``). The record of the release is
``runs/release_1.0.rst``. The own checks of ``make signoff`` all pass but
the clock budgets, which stay open (section 4).

2 Deliverables
==============

.. table:: Table 1 Deliverables and where they are

   ===================================  ================================================================
   Deliverable                          Where
   ===================================  ================================================================
   RTL of both levels                   ``rtl/``, frozen at commit 24f8acb
   Testbench, model and cases           ``tb/``, ``model/``, ``tests/cases/``; ``make frame-run`` for the
                                        whole-frame run
   Constraints by mode                  ``constraints/``: func, shift and capture of each level, and the
                                        flow's own files
   Flow: synthesis, scan, floorplan,    ``flow/``, run by ``make final``; the top's ECO by ``make top-eco`` to
                                        ``make top-eco5``
   power grid, placement, clock tree,
   routing and ECO
   Sign-off configurations              ``signoff/``, with the locked limits and the pending items
   Own checks                           ``scripts/``, run by ``make signoff`` (``scripts/signoff.sh``)
   Hand-off views                       ``make handoff``: GDS, LEF, DEF, netlists, SPEF and Liberty at ss,
                                        tt and ff, SDC of each mode, the PLL's views, and a manifest;
                                        the manifest is committed as ``runs/handoff_manifest.txt``
   Specification and interface          ``doc/plan.rst``, ``doc/interface.rst``
   PLL data sheet and its views         ``doc/pll.rst``, ``views/``
   Integration notes, per-lane budgets  ``doc/integration.rst`` (section 8 is the lane owner's budget)
   Review table                         ``doc/design_review.rst``
   Run records                          ``runs/``: the run table, the records and the layout pictures
   ===================================  ================================================================

3 Figures
=========

Table 2 gives the specification's targets against the release's figures.
The sign-off figures are those of the release runs, which equal runs
lane_resize_pass and top_eco5_pass; the own checks' figures are those of
the release's ``make signoff`` (``build/signoff/own_release``). Table 1
of the README gives the rest, each with its run. The SRAM's timing view is
typical only, so the top's setup and hold, flat timing included, are
estimates.

.. table:: Table 2 Targets and release figures

   ==========================  ===========================  ============================================
   Target                      Specification                Release
   ==========================  ===========================  ============================================
   Pixel clock                 90 MHz at ss_100C_1v60       lane setup +0.251 ns, hold +0.022 ns; top
                                                            setup +0.153 ns, hold +0.0997 ns
                                                            (estimates), over func, shift and capture
                                                            at every corner
   Flat timing, both levels    as above                     estimated: func setup +0.153 ns at ss,
                                                            hold +0.022 ns at ff; shift and capture
                                                            setup +3.691 ns, hold +0.022 ns
                                                            (``runs/flat_timing_release.txt``)
   Throughput                  at most 64.2 cycles a pair   64.0 (bench, both levels)
   Frame                       1.04 M cycles                1,038,864 cycles, 11.54 ms at 90 MHz
   Slew, load, clock slew      0.75 ns; the cells' and      top within every limit; the lane's
                               macros' limits; 150 ps       constraints set no transition limit, so
                                                            it was judged against the cells' 1.5 ns
                                                            (open, section 4); clock pin slew
                                                            140.3 ps at tt at the top
   DRC, LVS, antenna, router   clean                        clean at both levels
   IR drop                     VDD and VSS 3% over both     VDD 0.076%, VSS 0.079%, VDDA 0.029%
                               levels, VDDA 2%
   Power at tt, workload       none given                   top 307.2 mW with the four lanes, lane
                                                            31.7 mW
   Clock insertion             at most 5.5 ns               5.909 to 6.900 ns (open, section 4)
   Skew, clk_pix_out           0.7 ns, 1.2 ns               0.991 ns (open), 1.112 ns
   ==========================  ===========================  ============================================

4 Open items
============

Each open item stands in the README's list of open items with its figure,
cause and run, and in ``signoff/pending`` where it has a row. In short:

- The clock insertion and skew budgets (the specification's 5.5 ns and
  0.7 ns): the latest clk_pix sink at 6.900 ns and a skew of 0.991 ns at
  ss in func mode, flat with extracted parasitics. The top reaches the
  lane pins within its 3.0 ns share (2.72 to 2.85 ns), and the lanes'
  trees add 3.43 to 3.77 ns against their 2.0 ns share. Three designed
  lane trees missed that share, and the farthest lane pin is 5 mm of
  route from the PLL. These are the project's own rows of
  ``signoff/pending``; the sign-off command does not judge them, so they
  do not bar its release run. clk_pix_out arrives at 1.112 ns, within
  1.2 ns.
- The lane's slew limit: its constraints set none, so its sign-off held
  it to the cells' 1.5 ns, not the specification's 0.75 ns. Main's lane
  sets the limit and meets it (0.683 ns at ss, run lane_slew_limit).
- DROPPED reads short in a packet of more than 65,535 pieces, and the
  PLL's dividers and enable change on the same pclk edge when one write
  sets both. Both are mended on main (interface specification,
  sections 3.2 and 10.1).
- Mutant survivors: top 4, 8 and 22 and lane 0 and 14, each argued in
  ``runs/mutants.rst``.
- The known weaknesses listed in the README.
