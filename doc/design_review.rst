.. ============================================================================
.. design_review.rst    Design review findings and their coverage
.. ============================================================================

==========================
Design review of the plan
==========================

1 Findings
==========

The plan was reviewed before design work against the requirements alone.
Each finding below came with a failing case worked through the plan. Table 1 gives the case, the severity,
the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (for example ``test=workload``).

.. table:: Table 1 Review findings

   =====  ============================================  ========  ==============================================  =============================================
   No.    Failing case                                  Severity  Fix                                             Covered by
   =====  ============================================  ========  ==============================================  =============================================
   R1     40 empty tiles at a band's start gave no      serious   Every record carries tile column, band and a    Bench ``test=basic`` (empty tiles, a piece
          output, a piece over three tiles could not              first-of-tile flag. A TILE record for a tile    over three tiles, frame end) against the
          be placed, and a frame's last tile waited               with no other, FLUSH after a frame's last       model beat by beat
          for the next frame                                      tile
   R2     PATH_END held a SEG slot, idling the lanes    serious   Two PATH_END registers apart from two SEG       ``FIGURE cycles_per_pair`` of
          6 to 12 cycles a tile (65 to 68 a pair)                 slots, each kind with its credit, tile list     ``test=workload``, and ``test=basic`` (case ``two_paths``)
                                                                  read ahead
   R3     One cycle of m_pix_tready low overwrote two   serious   Packer FIFO of 8 pixels a lane, pix_ready as    ``test=wide`` (case ``recirc``) with random backpressure on
          beats, and recirculation in one lane mixed              a credit, lanes stall alone and realign at      both streams and forced recirculation
          columns                                                 each record
   R4     The dispatcher could not write the running    serious   Backdrop SRAMs swap by instance, the            ``test=wide`` (shapes wider than several
          windings, so tiles 3 to 11 of a rectangle               dispatcher owns both ports of its band's        tiles, path first in an interior tile)
          stayed unpainted                                        SRAM, a PATH_END read waits for a pending
                                                                  write
   R5     A full-frame path plus three pieces a tile    minor     Background colour register seeds every tile,    ``test=basic`` (empty tiles show the
          needs 1.38 M of the 1.5 M cycles a frame                and the frame-time rule is stated               background colour)
   R6     The software reset bit replayed a held        serious   Reset bit in pclk, the bridge is one reset      ``test=soft_reset``, ``test=presetn``,      
          request, and presetn alone invented an                  domain, PSLVERR for an access in flight,        ``test=rst_pix_n`` (each with an access in 
          access                                                  clk_pix reset held until the pclk side saw it   the first cycle after the reset)
   R7     A disc's left arc was kept and its right      serious   Band cut back to its last complete path,        ``test=overflow`` (piece, list-entry and
          arc dropped at the piece limit, painting a              rest dropped to TLAST, status bit and           path limits in mid-path, each followed by a
          bar to the frame's east edge                            interrupt                                       normal band)
   R8     In shift, the clk_pix reset and the PLL       serious   PLL enable forced low and every domain reset    Scan shift simulation through all eight
          enable followed shifted data                            from its pin through a mux in test_mode         chains, and the crossings check in shift and
                                                                                                                  capture
   R9     presetn alone changed the dividers while      serious   presetn clears the enable at once, the          ``test=presetn`` with a non-default      
          the PLL was enabled                                     dividers reload, the enable returns two pclk    divider locked beforehand
                                                                  cycles later
   R10    One bisection needs 12.3 ns at the slow       serious   Carry-save compare beside the averaging adds,   Placed timing of the lane at ss_100C_1v60
          corner against 11.111 ns                                adders mapped for delay, two register stages    with scan flops
                                                                  a bisection
   R11    A 1.5 ns lane clock budget is below a lane    serious   Lane insertion 2.0 ns (2.5 through a gate),     Flat clock-tree check at the tree stage and
          tree at ss                                              top to lane pins 3.0 ns, in release 1.0.        at sign-off, missed in release 1.0 and
                                                                  Release 1.1 replaces the split (D1)             planned again for release 1.1 (D1)
   R12    18,500 cells at 12 um2 cannot hold the        serious   Lane sized from its contents, outline derived   First synthesis and placement of both
          lane's flops                                            from the measured area                          levels
   R13    128 nested contours wrapped a 7-bit winding   minor     PATH_END takes two record beats; since R22      ``test=nested`` under both fill rules, with
          to 0                                                    the windings are 10-bit and never saturate      windings of up to 256 reached
   =====  ============================================  ========  ==============================================  =============================================

The scan shift simulation of R8 shifted random data through all eight chains
of the final netlists of both levels, with the PLL enable held low (runs
top_routed_pass and top_eco3_pass). The flat insertion, skew and exit-port
script of R11 runs on the tree database of the top with placement-estimated
parasitics and the routed lanes (``make top-clock-tree``), and on the final
netlists with extracted parasitics. The figures that follow are release
1.0's, against its split of 3.0 ns at the top and 2.0 ns in the lane. In run
top_tree_pass, with the top's placed trunk and the lane's planned tree, skew
is 0.50 ns and clk_pix_out 1.15 ns at the tree stage, but insertion reaches
7.21 ns. On the routed top after its ECO (run top_eco3_pass), flat with
extracted parasitics, the top reaches the lane pins at 2.64 to 2.85 ns, the
lanes add 3.43 to 3.77 ns against 2.0 ns (2.5 ns through a gate), the latest
sink is clocked at 6.81 ns against 5.5 ns, skew is 0.91 ns against 0.7 ns
and clk_pix_out 1.10 ns. Release 1.0 ended at 5.909 to 6.900 ns with 0.991
ns of skew (run top_eco5_pass), so R11 stayed open. Release 1.1 takes it up
again with the clock floorplan of section 4. R10 is covered by run
lane_abc_speed (placed WNS -0.32 ns, 0.00 ns after the lane's tree) and R12
by the sizing record and runs lane_abc_speed and top_elevation_register.

2 Later findings
================

Table 2 gives the faults found after the plan, in the same form.

.. table:: Table 2 Later findings

   =====  ============================================  ========  ==============================================  =============================================
   No.    Failing case                                  Severity  Fix                                             Covered by
   =====  ============================================  ========  ==============================================  =============================================
   R14    A piece with y from 0 to 5/16 crosses no row  serious   Rows limited to the band before the empty       ``test=wide`` and the model's unit tests
          centre, but rows clamped to 0..15 stored it             test, so such a piece is discarded
          as row 0, so the dispatcher added its
          direction to later tiles and a bar leaked
   R15    The first SEG of a path takes 7 cycles from   minor     None: the lanes hold one SEG prefetched, so     ``FIGURE cycles_per_pair`` of
          its tile-list read to the lanes, against the            the extra cycle is hidden while passes last     ``test=workload`` (64.0)
          plan's six                                              64 cycles
   R16    A run of own-pass PATH_ENDs costs 75 to 80    minor     None yet: a third PATH_END register would       Not covered; listed as a weakness
          cycles a pass, because each holds its                   hide the credit round trip
          register through the next pass
   =====  ============================================  ========  ==============================================  =============================================

3 Second review
===============

A second reading of the plan against the requirements gave six more cases,
each worked through the plan without a run. Table 3 gives them in the same
form. Three held and are fixed in the specification, the RTL and the model.
The other three were already settled by the specification and are now
covered by a directed case or a timing report.

.. table:: Table 3 Second review findings

   =====  ============================================  ========  ==============================================  =============================================
   No.    Failing case                                  Severity  Resolution                                      Covered by
   =====  ============================================  ========  ==============================================  =============================================
   R17    A pair whose control points sit within a      serious   Already bounded: a pair ends when its x         ``test=wide`` (case ``recirc_bound``: pairs
          few LSBs of the pixel and row centre keeps              extent is under a quarter pixel or after three  that must end in one pass, within a cycle
          the same half at every bisection and could              recirculations, with the crossing at the        limit) and the model's unit tests
          recirculate for ever, stopping all lanes                midpoint of the sub-curve's x extent
   R18    After a clk_pix reset alone the source        serious   After every clk_pix reset the command           ``test=presetn``, ``test=rst_pix_n`` and
          resumes in mid-band, and the rest of the                processor discards beats to the first TLAST,    ``test=soft_reset`` (cases ``resync_*``: a
          band is read as headers and later frames                then packets until a frame's first band. A      reset in mid-band with the source running)
          stay shifted                                            source reset with the block sends one lead-in
                                                                  packet first
   R19    A paint written for the next frame            serious   Staged, pending and active tables: the          ``test=basic`` (case ``paint_table``: writes
          recolours the bands of the current frame                pending table is captured at a first band's     after the last band of a frame, while it
          that are still queued                                   BAND beat and made active when that band        still renders)
                                                                  starts
   R20    The stream budgets assume a source that       serious   Already referenced: every port budget counts    Top timing report after the clock tree, with
          launches at the PLL pin, so hold repair                 from the mean register arrival, and the         the s_seg and m_pix paths' reference
          delays the inputs and silicon misses setup              integration notes give the outside trees'       arrival (run ``top_first_tree``)
                                                                  latency from clk_pix_out
   R21    A piece ending on a row centre could be       minor     Already one rule: a piece crosses row r only    ``test=wide`` (case ``row_centres``: apexes
          counted by the binner and not by the lanes,             if ymin <= 16r + 8 < ymax, whatever its         and endpoints on row centres, with
          leaving a streak to the frame's edge                    direction, in the binner, lanes and model       backdrops) against the model
   R22    Windings saturated at 8 bits give the wrong   serious   10-bit windings in the backdrop, the records    ``test=nested`` (cases ``nested``,
          fill for more than 127 crossings of a row,              and the lanes, 13-bit distance sums, and        ``windings`` and ``windings_wide``), and the
          which the 256-piece limit allows                        pieces wholly west of the frame counted         model's unit tests of the limit and the
                                                                  toward the piece limit                          widths
   =====  ============================================  ========  ==============================================  =============================================

R22 replaces the fix of R13, whose 8-bit windings saturated by design.

4 Release 1.1 clock floorplan
=============================

The clock floorplan of release 1.1 (the specification, sections 6 to 8) was
reviewed in the same way, against the requirements, the rest of the
specification and the release 1.0 runs. Table 4 gives the findings in the
same form, each with the fix now in the specification. None of the runs that
cover them has been made yet, so their coverage is planned.

.. table:: Table 4 Release 1.1 clock floorplan findings

   =====  ============================================  ========  ==============================================  =============================================
   No.    Failing case                                  Severity  Fix                                             Covered by
   =====  ============================================  ========  ==============================================  =============================================
   D1     A window of 5.0 to 5.5 ns leaves 0.5 ns of    serious   Window 4.8 to 5.5 ns, as wide as the required   Planned: the clock-tree check at the tree
          skew, of which the lanes take 0.35 ns. A                skew. Port budgets derived again from 0.7 ns    stage (``make top-clock-tree``) and at
          tree-stage gate of 5.3 ns and 0.6 ns of skew            of late launch. The tree-stage gate asks for    sign-off
          passes a tree whose earliest sink is at 4.7             the latest sink at most 5.3 ns and the
          ns, which no root delay can fit. Release 1.0            earliest at least 4.9 ns. ECO clock delay
          moved from 6.71 to 7.21 ns at its tree stage            cells stay inside the window
          to 5.909 to 6.900 ns at sign-off (runs
          top_tree_pass and top_eco5_pass)
   D2     A fallback register stage on the north row's  minor     No fallback stage. The route of 4 to 5.5 mm     Planned: placed timing of the record path
          record path gives 7 cycles (8 for a path's              takes 2.2 to 4.4 ns at ss and closes in one     from the segment-store capture registers to
          first SEG, R15) against the required 6, and             cycle                                           each broadcast register
          the RTL is frozen
   D3     The south row's pixel outputs and pix_ready   minor     pix_* and pix_ready budgets derived for 3.0 ns  Planned: the lane's sign-off with the new
          cross the cluster, 2.8 to 3.8 mm of route               of top wire (4.0 ns out, 4.4 ns in). The lane   budgets, and flat timing across both levels
          (1.6 to 3.0 ns), which 1.9 ns of top wire               keeps 6.38 ns from pix_ready and 6.78 ns to an
          does not cover                                          output
   D4     With the north lanes' signal pins facing      minor     Scan pins at the channel end of the lane's      Planned: flat timing in func, shift and
          north, their scan_out routes to the south               signal edge, and the north lanes' scan_out      capture
          edge run 3 to 3.9 mm, as long as the route              ports under the vertical channel
          that missed its functional output budget by
          0.16 ns (run top_eco_pass)
   D5     The tree-stage gate did not check clock pin   minor     The gate also asks for every clock pin within   Planned: the clock-tree check at the tree
          slew, and release 1.0 had 21 pins at 183 ps             150 ps at tt_025C_1v80, measured in a session   stage
          against 150 ps at its tree stage (run                   of its own at that corner
          top_tree_pass)
   =====  ============================================  ========  ==============================================  =============================================

The clock-tree check at the tree stage has since run on main (runs
top_tree_gate to top_gate_arms, ``runs/top_gate_leaves.rst``). Its slew
row of D5 failed on 96 and 88 pclk clock pins and on the PLL's ref_clk
pin, and passes from run top_gate_arms on. Its window of D1 failed
until the lane's spread fell to 0.261 ns (run lane_tree_extremes) and
passed in run top_gate_pass (sinks at 4.934 to 5.255 ns,
``runs/top_gate_pass.rst``), with the top's share to the lane pins
budgeted at 3.0 ns in place of the 1.9 ns first planned. The top's
global route then failed on the floorplan itself (runs top_route_cluster
and top_route_east, the plan's section on the floorplan): the band that
two SRAM rows under the cluster leave for the binner, the dispatcher and
the records is at most about 100 um. The review did not weigh that band;
it is listed here as found by those runs. The floorplan on main now has
the SRAMs in two columns east of the cluster, 120 um apart (runs
top_route_columns_c and top_gate_columns: no overflow at global route,
against 31,000 to 39,000 tracks with the rows, and the tree-stage gate
passed), a departure from the plan that has not been reviewed, and the
rows above stay planned. Routed in detail (run top_columns_route), two
further weaknesses showed that the review had not weighed: the routed
clock tree stood 0.25 to 0.35 ns earlier at the lane pins than its
placement estimates, which the ECO now balances again on routed
parasitics (plan section 8.3), and the SRAMs' half-cycle read paths
failed where the placer had put their capture registers by their far
loads, which the placement now moves beside the macros (run
top_capture_route).

The same review found sound the 206 lane signal pins on one 920 um edge, the
fit of the cluster, the SRAM rows and the top logic in the die at 44.5%, the
clearance of the halo, the VDDA straps and clk_pix_out, the four lane
orientations, the root delay under path-based common-path pessimism removal,
test_clk entering ahead of the root delay, and the SEG credit loop.
