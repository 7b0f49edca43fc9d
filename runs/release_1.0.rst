.. ============================================================================
.. release_1.0.rst    Record of release 1.0: sign-off with --release and hand-off
.. ============================================================================

Release 1.0
===========

Release 1.0 is commit 994cd56. Its sign-off is one ``make signoff`` run on
this machine from a clean tree at that commit::

   RELEASE=1 SIGNOFF_JOBS=12 LANE_RUN=build/signoff/release_lane \
     TOP_RUN=build/signoff/release_top OWN_OUT=build/signoff/own_release make signoff

and its hand-off views were written from the same build at the same
commit by::

   make handoff RUN="top_eco5_pass with lane_resize_pass"

1 Build
=======

``make signoff`` first runs ``make final``. Every stage of both levels,
from synthesis to the top's fifth ECO pass and finish stage, reported
``run_stage: ... is up to date``: the content of each stage's inputs at
commit 994cd56 equalled that of the build of runs lane_resize_pass and
top_eco5_pass (``runs/top_crossing_pass.rst``, ``runs/top_eco5_pass.rst``),
so the release judges exactly the databases that those runs recorded. The
hand-off manifest gives the sha256 of both final databases.

2 Sign-off
==========

``scripts/signoff.sh`` ran ``signoff run --release`` on the lane and then
on the top, each at ``-j 12``. The release bars fail any open item and
compare each figure with ``runs/signoff.csv``, which the record runs had
written.

Run release_lane took 22 minutes (23:45 to 00:07) and closed with::

   SIGNOFF PASS rast_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Run release_top took 89 minutes (00:07 to 01:36), DRC the last check to
end, and closed with::

   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed with 15 of 15 figures at the lane and 16 of 16 at
the top: setup +0.15324 ns and hold +0.099737 ns at the top, +0.25078 ns
and +0.02189 ns at the lane, 307.18 mW and 31.73 mW at tt on the workload,
521,030 um2 and 466,831 um2 of cells, 3.7164 m and 1.378 m of wire. A
10-minute CI run on the same commit, made beside the top's run, passed
(8 of 8 steps).

3 Own checks
============

The script then ran the own checks on the release runs
(``build/signoff/own_release``); the checks that read neither run had run
beside the sign-off from the start. Every figure equals that of the own
checks of runs lane_resize_pass and top_eco5_pass (``runs/top_eco5_pass.rst``,
Table 3), and the script ended with ``signoff.sh: 1 steps failed:
clock_tree``.

.. table:: Table 1 Own checks of the release

   ===============  ======  ====================================================================
   Check            Result  Figures
   ===============  ======  ====================================================================
   floorplan_lane   pass
   floorplan_top    pass
   ir_sum           pass    VDD 0.076%, VSS 0.079%, VDDA 0.029% over both levels
   flat_timing      pass    func setup +0.153 ns at ss, hold +0.022 ns at ff; shift and
                            capture setup +3.691 ns at ss, hold +0.022 ns at ff
   clock_tree       fail    latest sink 6.900 ns against 5.5 ns, earliest 5.909 ns, skew
                            0.991 ns against 0.7 ns; clk_pix_out 1.112 ns and the top to the
                            lane pins 2.72 to 2.85 ns pass
   scan_shift       pass    random data through all eight chains on both final netlists
   reset_check      pass
   pll_views        pass
   frame_run        pass    FIGURE cycles_per_frame 1038864 (11.54 ms at 90 MHz)
   ===============  ======  ====================================================================

Two excerpts of these reports are committed:

- ``runs/flat_timing_release.txt``, the summary of flat timing across both
  levels and the worst path of each group in each mode and corner,
  written by ``python3 scripts/flat_timing_excerpt.py
  build/signoff/own_release/flat_timing --out runs/flat_timing_release.txt``.
  ``scripts/signoff.sh`` now writes the same excerpt after its flat timing
  step (``flat_timing_excerpt.txt``); the script failed, as it should, on
  a folder without the mode reports and on reports whose slack lines were
  altered.
- ``runs/clock_tree_release.txt``, the clock tree by sink group (lane
  registers by lane, top registers by unit, SRAM clock pins, clk_pix_out)
  at ss in func mode with the late derate, and the pclk tree, cut from
  ``clock_tree.rpt`` by ``sed -n '1,/^u_lane3: top driver/p'`` under a
  header line.

4 Hand-off
==========

``make handoff`` took 18 minutes beside the lane's release run and wrote
50 files in ``build/handoff/``; ``runs/handoff_manifest.txt`` is its
manifest (commit 994cd56, tree clean). The KLayout check of the top's GDS
found the rast_lane cell placed four times with the lane's own 408,352
instances and 280,135 shapes on 9 layers (920.000 x 924.800 um), the SRAM
placed eight times, and the PLL cell empty, as the analog team's layout is
merged by the integrator. The top's Liberty, compared with flat timing of
both levels, differs by at most 0.113 ns over 135 port arcs (Table 14 of
the integration notes); the clock arrivals are Table 4 there.

5 Open items
============

The clock insertion and skew budgets (the project's own rows in
``signoff/pending``), the mutant survivors argued in ``runs/mutants.rst``,
and the README's known weaknesses (section 4 of the release notes).
