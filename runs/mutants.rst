.. ============================================================================
.. mutants.rst    Mutant runs and the survivors that remain
.. ============================================================================

===========================
Mutant runs and survivors
===========================

1 Results
=========

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic at each level. Table 1 gives the last runs of each level,
on the RTL of commit 2531ec4 (10-bit windings, stream resynchronisation and
the staged paint table) with the cases of commit 7ff76ed. The whole runs
lane_full_pass (second run) and top_routed_pass on the RTL of commit
24f8acb drew the same mutants and gave the same counts and survivors.

.. table:: Table 1 Mutant runs

   =========  ==================  ================  ========================
   Level      All modules         Control logic     Survivors
   =========  ==================  ================  ========================
   rast_top   27 of 30 (90.0%)    20 of 20          4, 8, 22
   rast_lane  28 of 30 (93.3%)    20 of 20          0, 14
   =========  ==================  ================  ========================

The bars are 85% and 70%, so both levels pass. Earlier survivors were
answered with tests. A write to DROPPED also landing in PAINT[4] (top 105)
is caught by reading back every paint entry after the register set-up. A
wholly-west first piece of a new path marking the previous path nonzero
(top 106) adds own passes that change no pixel, and is caught by the
workload's bound of 64 cycles a pair. A one-bit error in the last bisection's midpoint
(lane 9) is caught by thin lenses in the recirculation case, which make
three pixels of lane 0 differ.

2 Survivors
===========

Each survivor below is listed as a miss. None can be caught at the ports, for
the reason given.

* Top 4 (``rast_dispatch.sv``, line 347): the mutant inverts the condition
  ``head_known && !head_match`` that starts the winding unit. From the RTL it
  restarts the read of backdrop word 4 during a SEG pass one cycle early, so
  only the timing of the read changes and no pixel. This was read from the
  RTL and not shown in simulation.
* Top 8 (``rast_cmd.sv``): the mutant changes the cubic bit of the piece
  header, bit 6 of the header SRAM word. No unit reads that bit, because every
  piece is elevated to a cubic before it is stored.
* Top 22 (``rast_reset_sync.sv``): the first stage of the clk_pix reset source
  synchroniser loses its reset, so the pixel domain leaves reset one pclk
  cycle (20 ns) early. The interface specification gives no release cycle
  count and allows the first access after a reset to be served or refused.
* Lane 0 (``rast_lane_bisect.sv``): bit 1 of the recirculation count is
  inverted in the fifth stage. The forced decision at a count of 3 still
  falls on the fourth pass, and with 16-bit coordinates a pair recirculates
  at most twice at six stages, so the fourth pass is never reached.
* Lane 14 (``rast_lane_resolve.sv``): the blend's clamp constant changes from
  255 to 239. The clamp is never selected, because the two blend weights add
  to exactly 256, so no channel sum exceeds 255. All 256 cubed values of
  alpha, paint and destination were enumerated to confirm it.

Since the windings became 10-bit, no winding inside the band limits can
reach the saturation of the dispatcher's write-back, so a mutant that makes
it wrap instead of saturate would survive. None was drawn in these runs.
