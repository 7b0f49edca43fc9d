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
It sized 28 steps on the drivers of 28 of the 32 nets (u_seg_store0/_292_
from nand2_4 to nand2_8, from 0.999 to 0.589 of its limit on the input's
extraction); four drivers stood at their largest size (sedfxbp_2,
sdfrbp_2, nor4_4, o21ai_4, nets at 0.991 to 0.997 of the limit). Before
routing the pass read no slew miss. Its routed result read 6 (setup
+0.044 ns at ss, hold +0.099 ns at ff), all on one net, which
u_dispatch/_2417_ drives at 0.7526 ns at ss, so the pass failed its check
again. That net feeds u_dispatch/_2418_, _2498_, _2509_, _2511_ and
_2513_; a larger cell on a net near the limit loads the net that drives
it, and the rule judged only the nets that it resized.

Commit d616114 sets the clock pass back to that of commit 230b371, whose
routed result passed its check and reached sign-off (section 2). The
near-limit nets stay open: a rule for them must also hold the nets that
feed the cells it resizes, and has not been tried.

4 State of main
===============

On main (the clock pass of commit 230b371), ``make signoff`` on this
build makes the clock pass and the top's finish stage from the inputs of
the first sign-off again. That sign-off signed off the lane and failed the
top's in electrical on the 2 pins of section 2 (0.7502 ns against
0.75 ns at ss), and ``scripts/signoff.sh`` fails then, since
signoff/pending does not list the top's sign-off. After commit d616114
``make top-final`` made that clock pass again, to leave this build as
main builds it; its check read the figures of section 2 again (setup
+0.0532 ns at ss, hold +0.1005 ns at ff, no slew or capacitance miss, no
router marker), and ``top-final`` was found up to date from it. No
sign-off was run on it again.

5 Not run
=========

The top's DRC, goals, levels, faults and record checks did not end in
the first sign-off, which was stopped after electrical had failed. No
sign-off ran on the clock pass of commit d31f7f9 or c91552e, whose stage
failed. The own checks of ``make signoff`` after the two sign-offs (the
summed IR drop, flat timing, the clock budgets and the scan shift
simulation) did not run in this build. The early ones, which run beside
the sign-offs, ended in the first: the top's floorplan, the four-state
reset check, the PLL views check and the whole-frame run (1,038,864
cycles) passed, and the lane's floorplan failed on its utilisation
(58.6%), a row of signoff/pending.
