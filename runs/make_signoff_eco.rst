.. ============================================================================
.. make_signoff_eco.rst    make signoff with the ECO sessions on placement
..                         estimates
.. ============================================================================

make signoff with the ECO sessions on placement estimates
=========================================================

Run make_signoff_eco is ``SIGNOFF_JOBS=12 make -j2 signoff`` on the build
of run make_signoff_clean (``runs/make_signoff_clean.rst``), on the same
machine, made three times as the flow changed:

- at commit 1c49653, with ``eco_last.tcl`` of commit 230b371 read by the
  fourth pass (the comment change of that commit was made before the pass
  began): every ECO session sources ``flow/scripts/eco_estimates.tcl``;
- at commit c91552e, from the clock pass on: the clock pass also repairs
  nets within 2% of the transition limit;
- at commit d31f7f9, from the clock pass on: the clock pass sizes up the
  drivers of those nets instead.

The stages up to ``top-route`` are those of run make_signoff_clean, made
from an empty ``build/`` at commit 4618a39: no input of theirs changed
since, so ``run_stage.py`` found each up to date by its inputs' content.
Every ECO stage reran, since ``eco_estimates.tcl`` is a new input of each.

1 ECO passes
============

The first three passes gave the figures of run make_signoff_clean to the
last digit (Table 1), so their repairs had run on placement estimates
there too. The fourth pass, which stopped on its first resize in run
make_signoff_clean, ran through and passed its check, and the fifth
passed its check with no slew miss left.

.. table:: Table 1 ECO passes, figures of each pass's check on its routed result (estimates)

   ==================  ===========  ==========  ===========  ============  ==================================
   Database            Setup at ss  Hold at ff  Slew misses  DRC markers   Cells new, resized or moved
   ==================  ===========  ==========  ===========  ============  ==================================
   5_4_eco (pass 1)    -0.436 ns    +0.065 ns   72           0             1,511
   5_5_eco (pass 2)    +0.032 ns    +0.091 ns   19           0             145
   5_6_eco (pass 3)    +0.055 ns    +0.100 ns   17           0             50
   5_7_eco (pass 4)    +0.042 ns    +0.053 ns   8            0             21, then 22 crossing repeaters
                                                                           and 20 round them
   5_8_eco (pass 5)    +0.035 ns    +0.068 ns   0            0             7, then 25 crossing repeaters
                                                                           and 31 round them
   ==================  ===========  ==========  ===========  ============  ==================================

The fourth pass's log reads FLW-0849 (placement estimates) and then the
same 15 setup endpoints at the start of its repair at which run
make_signoff_clean stopped.

2 First sign-off
================

The clock pass of commit 230b371 (``top-eco6``) passed its check: setup
+0.053 ns at ss, hold +0.101 ns at ff, no slew or capacitance miss and no
router marker on its routed result, extracted by the flow. ``top-final``
followed, and ``scripts/signoff.sh`` began:

- ``signoff run signoff/rast_lane.toml``: SIGNOFF PASS rast_lane, 29
  checks, setup +0.27796 ns and hold +0.038162 ns, 486,540 um2, 35.04 mW,
  the figures of run lane_slew_limit.
- ``signoff run signoff/rast_top.toml``: electrical failed in the func,
  shift and capture modes at ss, on 2 pins over the transition limit:

  .. code-block:: text

     fail slew/func/ss_100C_1v60: 2 pins over; worst u_seg_store0/_294_/A 0.7502 ns (at most 0.75),
     ANTENNA_385/DIODE 0.7502 ns (at most 0.75)

  The 26 other checks that had ended passed, among them slack (66 items),
  corners, lvs, ir, antenna, routing and clocks. The run was stopped in
  its DRC, since the top could not pass.

Both pins are loads of net u_seg_store0/_124_, which a nand2_4 drives over
about 490 um. The flow's extraction read the pin at 0.74961 ns on the
clock pass's input and at 0.74942 ns on its routed result. Sign-off
extracts with via resistances of its own (mcon 9.3, via 4.5, via2 and via3
3.41, via4 0.38 ohm a cut), which the flow's extraction does not set.

3 The clock pass near the limit
===============================

Commit c91552e made the clock pass find the nets within 2% of the
design's transition limit on its input's extraction (over 0.735 ns at the
SDC's 0.75 ns) and repair them with the violating nets by
``repair_design``. It found 32 such nets. Their repair buffers were timed
by placement estimates, and the pass's routed result read 8 slew misses
against none on its input (setup +0.045 ns at ss, hold +0.098 ns at ff),
so the pass failed its check and ``make signoff`` stopped there.

Commit d31f7f9 sizes up the driver of each such net instead, in place and
ahead of the pass's timing repair, one drive strength of its own function
at a time until the net's worst pin is within 90% of its limit.
