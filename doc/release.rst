.. ============================================================================
.. release.rst    Notes for release 1.0 of Mistassini-RAST
.. ============================================================================

==============================
Mistassini-RAST release 1.0
==============================

1 Status
========

Release 1.0 has not been made. ``signoff run --release`` applies the
release bars, under which an open item fails. The lane passes sign-off
(run lane_resize_pass). The top's run top_eco5_pass failed only on a
pending row that had nothing left to cover, since every check of the
layout passed; the row was removed after the run (section 4). These notes
list what the release will hand over and where each part stands; the
figures against the targets, each with its run, are those of Table 1 of
the README, which names the commit they come from.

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
   Flow: synthesis, scan, floorplan,    ``flow/``, run by ``make final``; the top's ECO by ``make top-eco``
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

Table 1 of the README gives every target against its measured figure and
run. The hand-off manifest names the runs whose databases it holds and the
commit they were built from.

4 Open items
============

Each open item stands in the README's list of open items with its figure,
cause and run, and in ``signoff/pending`` where it has a row. In short:

- A sign-off run of the top with that pending row removed.
- The clock insertion and skew budgets of the own clock check (run
  top_eco5_pass), in ``signoff/pending`` as the project's own rows.
