.. ============================================================================
.. mutants.rst    Mutant runs and the survivors that remain
.. ============================================================================

===========================
Mutant runs and survivors
===========================

1 Results
=========

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic at each level. A mutant's rank comes from the text of its
own expression and its target, so the same mutants are drawn in every run
until that text changes, and ``--seed`` gives another draw. Table 1 gives
the runs of each level. The first two rows are on the RTL of commit 2531ec4
(10-bit windings, stream resynchronisation and the staged paint table) with
the cases of commit 7ff76ed. The whole runs lane_full_pass (second run) and
top_routed_pass on the RTL of commit 24f8acb drew the same mutants and gave
the same counts and survivors. The last two rows are the runs of
``--only lock,design,bench,coverage,mutants`` with the cases of section 4,
on the same RTL.

.. table:: Table 1 Mutant runs

   =========  =================  ==================  ================  ==========
   Level      Cases              All modules         Control logic     Survivors
   =========  =================  ==================  ================  ==========
   rast_top   commit 7ff76ed     27 of 30 (90.0%)    20 of 20          4, 8, 22
   rast_lane  commit 7ff76ed     28 of 30 (93.3%)    20 of 20          0, 14
   rast_top   section 4          27 of 30 (90.0%)    20 of 20          4, 8, 22
   rast_lane  section 4          28 of 30 (93.3%)    20 of 20          0, 14
   =========  =================  ==================  ================  ==========

The runs with the cases of section 4 drew the same mutants and gave the
same verdicts, and the top's coverage rose from 98.3% to 98.5% of lines and
from 97.1% to 97.6% of branches.

The bars are 85% and 70%, so both levels pass. Earlier survivors were
answered with tests. A write to DROPPED also landing in PAINT[4] (top 105)
is caught by reading back every paint entry after the register set-up. A
wholly-west first piece of a new path marking the previous path nonzero
(top 106) adds own passes that change no pixel, and is caught by the
workload's bound of 64 cycles a pair. A one-bit error in the last bisection's
midpoint (lane 9) is caught by thin lenses in the recirculation case, which
make three pixels of lane 0 differ.

2 Survivors
===========

Each of the top's survivors was run through all twelve runs of the bench
with the cases of section 4, with every segment beat, pixel beat and edge
of s_seg_tready traced, and compared with the same build and no mutant on
(Table 2). All runs passed on all three. The lane's survivors rest on the
arguments alone. None can be caught at the ports, for the reason given.

.. table:: Table 2 Port differences of the top's survivors over the twelve runs

   =======  ======================  ======================  =============================
   Mutant   Pixel beats moved       s_seg_tready edges      Segment beats moved
                                    moved
   =======  ======================  ======================  =============================
   4        0                       first a rise at a band  only after a moved edge, where
                                    swap, one clk_pix       the source's random gaps then
                                    cycle early             fall differently
   8        0                       0                       0
   22       0, where the source's   each release after a    as for mutant 4
            random gaps fall as     reset that spans a
            before                  pclk edge, 11 to 29 ns
                                    early
   =======  ======================  ======================  =============================

* Top 4 (``rast_dispatch.sv``, line 347). The inverted condition drives only
  wind_start in the SEGMENT state, and the change of state to END_WIND is
  left as it was. SEGMENT lasts at least two cycles, because the piece that
  DECIDE chose still matches in the first one. The mutant therefore raises
  wind_start in every SEGMENT cycle but the last, and none in the last, in
  which the original raises it. Each start restarts the backdrop read at
  word 4 for path_q, which holds from DECIDE on, so the read that counts
  begins one cycle before the original's and reads the same words. The
  repeated reads of word 4 only reload windings_high with the same word. No
  winding word arrives and nothing is written back in SEGMENT, because the
  previous PATH_END's write-back ends by the cycle in which its PE_WIND
  leaves. The last SEG's rows are added to the row sums at least three
  cycles before the first winding word arrives. The write-back, done and the
  nonzero mask therefore follow one cycle early with the same values, and
  PE_WIND leaves one cycle early when its credit and the tile descriptor
  space are already there. The records are the same and in the same order.
  Table 2 shows that no pixel beat moves in any run, the workload included
  (cycles_per_pair 64.00 both), and that the band swap, and so s_seg_tready,
  comes one clk_pix cycle earlier where the band ends with such a PATH_END.
  The specification sets no lower bound on when s_seg_tready rises, so no
  check at the ports can fail on it.
* Top 8 (``rast_cmd.sv``, line 568). The mutant clears slot_cubic when the y
  values of a piece's first points are written, so the cubic bit of every
  piece header, bit 6 of the ``u_seg_header`` word, is written as 0. The
  header is read in two places: the binner's sort reads bits 22:16 and 30:24
  of port 0, and the dispatcher reads bits 5:0, 7, 11:8, 15:12 and 30:24 of
  port 1. No other logic takes either read word, and slot_cubic and
  piece_cubic feed nothing but that write data. The formal proof cannot see
  this, because it cuts out the SRAM macro and takes its read data as free
  inputs. Table 2 shows no difference at all.
* Top 22 (``rast_reset_sync.sv``, line 17). The first stage of the clk_pix
  reset source synchroniser in the pclk domain loses its reset, so it holds
  1 from its first clock on. The second stage still clears at once when the
  source falls, so every reset asserts as before, but the source's release
  reaches pix_reset_seen one pclk cycle (20 ns) sooner. pix_reset_seen still
  sets only once the pclk side has seen the reset, so after a pulse that
  falls between two pclk edges the release waits for that and is unchanged.
  After a reset that spans a pclk edge the clk_pix domain leaves reset one
  pclk cycle early (in test=rst_pix_n, s_seg_tready rises 56 ns after
  rst_pix_n instead of 78 ns, and 65 ns instead of 88 ns after the pulse of
  one clk_pix cycle). The interface specification gives no release cycle
  count and allows the first access after a reset to be served or refused,
  so no bound at the ports can tell the two apart. The single stage that
  remains is a metastability hazard, which simulation does not show.
* Lane 0 (``rast_lane_bisect.sv``, line 257). Bit 1 of the recirculation
  count is inverted between the fifth and the sixth stage, so the decision
  sees the count XOR 2, and a recirculating pair re-enters with the count it
  saw plus one. From a count of 0 the decision therefore sees 2, 1, 0 and 3
  on the first four passes, where the original sees 0, 1, 2 and 3. The count
  is read only by the forced decision at 3 and by the count of the next
  pass, so both force the decision on the fourth pass and agree on every
  pass before it, whatever the coordinates. The argument does not need the
  fourth pass to be out of reach.
* Lane 14 (``rast_lane_resolve.sv``, line 238). The clamp constant changes
  from 255 to 239. The clamp acts only when bit 8 of a channel sum is set.
  For a colour channel the sum is scale(P, sa) + scale(D, 255 - sa), whose
  weights sa + (sa >> 7) and (255 - sa) + ((255 - sa) >> 7) add to exactly
  256, so it never exceeds 255. For alpha it is sa + scale(D, 255 - sa),
  which is at most 255 in the same way. The three stage-5 registers are
  loaded together, for every pixel that resolves or is sent, so the sum is
  always formed from one pixel's values. The RTL's products, written out in
  a scratch script, were evaluated for all 256 values each of alpha4, paint
  and destination, and the largest sum is 255 for every channel.

Since the windings became 10-bit, no winding inside the band limits can
reach the saturation of the dispatcher's write-back, so a mutant that makes
it wrap instead of saturate would survive. None was drawn in these runs.

3 Repeating a mutant
====================

The mutants folder of a run holds the mutated design, in which every drawn
mutant sits behind a selector, and the bench built on it. Each run of that
bench takes ``+signoff_mutant=N`` to switch mutant N on, and
``mutants/runs/N.log.cmd`` repeats the last run that a mutant was given. A
survivor was repeated through all twelve runs by running each script of
``mutants/bench0`` with the plusargs of its run and ``+signoff_mutant=N``.
A number past the drawn ones (150 at the top) switches none on.

4 Cases against hand-made faults
================================

Three cases were added for the weaknesses of the bench. Each was run on a
scratch copy of the RTL with one fault switched on, as Table 3 gives.

* resync_stream (test=lock_loss and test=rst_pix_n). A clk_pix reset comes
  at a random beat of the first half of a stream of five frames while the
  source streams on and keeps its beat on offer through the reset. The
  bench applies the rule of section 3.3 of the interface specification
  from that beat, holds the source at the frame where the block must
  resume, and checks the output from that frame's first pixel beat on. In
  test=lock_loss the reset is a loss of lock with EN set, which the PLL
  model gives while ``disp_pll_control::hold_unlocked`` is 1. That run checks
  PLL_STATUS, LOCK_LOST and irq, a write to PAINT[8] cut by the loss of lock
  and never replayed, refused accesses in reset and in the first cycle after
  the lock detector is released, and LOCK_LOST held until it is written.
* paint_window (test=basic). A one-band frame waits behind the long last
  band of the frame before it, and the paint table is written after the
  one-band frame's TLAST. The writes must reach only the frame after it.
* near_bound (test=soft_reset, then near_bound). The diagonals of four
  one-tile bands, quadratic and cubic in both slants, span exactly 1023
  after the first solver pass on some rows, one short of the resolved
  span. A decision that takes a difference of -1023 between two control
  points as not near sends such a pair round once more, and its crossing
  offset then comes from the finer sub-curve. It shows only where the
  least x comes ahead of the greatest in the lane's point order, which is
  reversed after a stage that keeps the right half. None of the 21 earlier
  generated cases has such a pair. A random search of 3,000 pieces in the
  model (a scratch script, not kept) found 15 and 11 of them change the
  pixel. The case's check requires one in every band, and requires its
  pixel to change when the model renders the case again with the bound
  lowered by one.

.. table:: Table 3 Hand-made faults

   ====================================  ========================  ========================================
   Fault                                 Caught by                 Failure
   ====================================  ========================  ========================================
   LOCK_LOST never set                   test=lock_loss,           irq not 1 within 16 pclk cycles
                                         resync_stream             (LOCK_LOST enabled)
   Lock loss does not reset the          test=lock_loss, the EN    PLL_STATUS stayed 00000000, never 10
   clk_pix domain                        cleared part before it
   Pending table follows the staged      test=basic,               m_pix beat 512 (tile 8, beat 0) of
   table (no pending copy)               paint_window (not         paint_window
                                         paint_table)
   Any packet after the first TLAST      test=lock_loss,           STATUS reads 00000002 after the
   taken after a reset                   resync_stream             dropped beats
   Paint, pending and active table       test=basic, start-up      0x140 reads fb4a2bd8 from seed 2 and
   gates closed in reset (RTL before     check                     513d7472 from seed 6
   commit 24f8acb)
   Near test takes -1023 as not near     test=soft_reset,          m_pix beat 4 (tile 0, beat 4) of
   (rast_lane_decide.sv, line 83, bits   near_bound                near_bound, pixel at row 1, column 1:
   9:1 for 9:0)                                                    ff1e416c for ff203b5f
   ====================================  ========================  ========================================

Before these cases the branches that set and clear LOCK_LOST
(``rast_apb.sv``, lines 251 and 253) were never reached, so no run could
catch the first fault.

The last fault shows only from a start in which the clk_pix reset is
already low at time zero with no clock on the gated flops. Of random starts
1 to 16 of the RTL (``+verilator+rand+reset+2``), seeds 2 and 6 showed it
and the start-up check caught both. From the other starts the faulty RTL
behaved as the correct one, which clears the tables there or, from seeds 4,
8, 10, 12 and 16, fails at start-up for the reason below. A start with the
clk_pix reset high at time zero must see that reset fall, which clears the
tables in the faulty RTL too, so no case at the ports can catch this fault
from every start. The pending and active tables are loaded by each frame's
first band before they are used, so their reset values cannot be seen at
the ports at all.

The correct RTL fails every run of the bench at start-up from random starts
4, 8, 10, 12 and 16 (unexpected m_pix beat after 0 beats), with the bench
before the cases of section 4 and after them alike. In these starts the
synchronised clk_pix reset starts high and its source is low from time
zero, so it falls only at the first clk_pix edge after presetn, and the
packer's random valid reaches the sink at that edge. Gate-level simulation
uses seeds 1 to 3 and all ones of the netlists, which passed in the last
whole runs. Other seeds of the netlists were not run.
