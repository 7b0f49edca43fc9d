.. ============================================================================
.. plan.rst    Specification, floorplan and clocking of Mistassini-RAST
.. ============================================================================

==================================
Mistassini-RAST specification
==================================

1 Design
========

Mistassini-RAST is the analytic curve rasterizer of an automotive-cluster
vector GPU, built in sky130hd for a 90 MHz pixel clock. It takes y-monotone
quadratic and cubic Bezier pieces, clipped to 16-row bands, on a 64-bit
AXI4-Stream, bins them into 16 x 16 tiles, solves every pixel of a tile
against every piece listed for the tile, and sends RGBA8888 pixels, four a
beat, on a 128-bit AXI4-Stream to the display controller. The display PLL,
a black box ``disp_pll`` placed as ``u_pll``, makes the pixel clock from a
27 MHz reference.

The design has two levels. The top ``rast_top`` holds the command processor,
binner, dispatcher, packer, registers, eight SRAMs and the PLL. The lane
partition ``rast_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). Ports, stream formats, records, registers and
the lane's arithmetic are given in the Mistassini-RAST interface
specification.

This specification describes release 1.1. It keeps the RTL, the die, the
SRAMs, the PLL and its corner, the pin edges of the top's ports and every
limit of release 1.0. It places the lanes in a 2 x 2 cluster beside the PLL,
moves the lane's pins to suit, and rebuilds both clock trees (sections 6
to 8).

Table 1 lists the main sizes.

.. table:: Table 1 Main sizes

   ==========================  ===============================================
   Item                        Value
   ==========================  ===============================================
   Frame                       up to 1920 x 720 pixels, 120 x 45 tiles
   Band                        16 rows, up to 120 tiles, 256 pieces, 64 paths,
                               512 tile-list entries
   Segment record              160 bits (four control points and a header)
   Lanes                       4, lane k owns columns k, k+4, k+8, k+12
   Bisection stages            SUBDIV_STAGES = 6 a solver pass (6 to 10 allowed)
   Recirculations              at most 3 a pair
   Paint table                 16 RGBA8888 entries, each with a fill rule,
                               and the background, staged, pending and active
   Winding                     10-bit signed, within -256 to +256
   Distance                    13-bit signed, within -2,048 to +2,048
   SRAMs                       8 x sky130_sram_2kbyte_1rw1r_32x512_8
   ==========================  ===============================================

2 Operation
===========

The command processor accepts one band at a time, in painter's order. The
binner fills one half of the band storage while the dispatcher renders the
other, and the halves swap when both are done. For each tile the dispatcher
sends a SEG record for every listed piece and a PATH_END record for every
path with pieces in the tile or a nonzero backdrop. Each lane visits its 64
pixels once for every SEG, in one 64-cycle pass, solves the pixel-piece pair
by de Casteljau bisection in y, and adds a winding increment and a signed
distance to the pixel's accumulators. The resolve of a path (fill rule,
coverage and source-over blend of its paint) is folded into the pass that
follows its PATH_END, and a finished tile leaves during the first pass of the
next tile. The packer joins the four lanes' pixels into beats.

Software writes the paints, fill rules and background to a staged table.
The command processor captures it into a pending table when it accepts the
BAND beat of a frame's first band, and the dispatcher copies the pending
table to the active table, which every record reads, as it starts that band.
A frame is therefore drawn with the table that stood when its first band
arrived, even though bands of the previous frame are still queued in the
band storage.

2.1 Throughput
--------------

A tile of N pieces takes 64 N cycles when every pair resolves in one solver
pass, plus 64 cycles for each path resolved with no piece of its own in the
tile, and never less than 64 cycles. At six stages a pair resolves in one
pass when its sub-curve spans less than a quarter pixel in x after the pass
(case 3 of section 7.1 of the interface specification). When a piece's
control points are evenly spaced over the band's 16 rows, the sub-curve
after six bisections spans 1/64 of the piece's width, so the piece meets
this below about 16 pixels of width. On a wider piece the pairs near its
crossings recirculate, and each recirculation takes one issue slot of its
lane. Table 2 derives the frame figures.

.. table:: Table 2 Frame throughput

   ==========================================  ==========================
   Quantity                                    Value
   ==========================================  ==========================
   Tiles in a 1920 x 720 frame                 5,400
   Pairs at three pieces a tile                16,200
   Cycles at 64 a pair                         1,036,800 (11.5 ms)
   Cycles of one band of 120 tiles             23,040
   Binning of one band, worst case             under 2,000
   Panel frame, 2,000 x 750 at 60 Hz           1,500,000 cycles (16.7 ms)
   ==========================================  ==========================

The goal is 64.2 cycles a pair over a band, measured by the testbench's
workload, whose pieces are all narrower than 16 pixels. A scene fits the
60 Hz frame only while its passes, interior tiles of large paths included,
stay within 1.5 M cycles. A full-frame path behind three pieces a tile costs
5,310 more passes, 1.38 M cycles in all, which is why a background colour
register seeds every tile instead.

3 Clocks and modes
==================

Table 3 lists the clocks by their SDC names.

.. table:: Table 3 Clocks

   ==========  =========================  ====================  ===============
   Clock       Source                     Period                Modes
   ==========  =========================  ====================  ===============
   clk_pix     PLL output u_pll/clk_out   11.111 ns (90 MHz)    func
   pclk        port pclk                  20 ns, asynchronous   func
   ref_clk     port ref_clk               37.037 ns             func
   test_clk    port test_clk              40 ns                 shift, capture
   ==========  =========================  ====================  ===============

Setup uncertainty is 0.33 ns on every clock, which includes the PLL's
120 ps peak jitter, and hold uncertainty is 0.05 ns. Timing is signed off at
ss_100C_1v60 for setup and at ff_n40C_1v95 for hold, with 5% derates on cells
and nets, early and late, and 10% on the SRAMs, whose views are typical only.

The modes are ``func``, ``shift`` (test_mode 1, scan_en 1) and ``capture``
(test_mode 1, scan_en 0). In both test modes clock muxes put test_clk on the
clk_pix and pclk trees and the PLL is bypassed. clk_pix_out is forwarded on
the north edge by a short branch of the clk_pix tree.

4 Resets
========

presetn resets the pclk domain. The clk_pix domain is reset by rst_pix_n,
by PLL lock low, by CTRL.SOFT_RESET, and until the pclk side of the register
bridge has seen that reset. Each reset of one domain alone behaves as in
Table 4.

.. table:: Table 4 Reset of one domain

   =====================  =========================================================
   Reset                  Effect
   =====================  =========================================================
   presetn                pclk registers cleared. PLL enable cleared at once,
                          dividers reloaded with the 90 MHz setting and the enable
                          set two pclk cycles after release, so lock falls and the
                          clk_pix domain is reset through lock. An access in flight
                          to a clk_pix register is abandoned and never replayed.
   rst_pix_n              clk_pix domain cleared: band storage state, records in
                          flight, lanes, packer and clk_pix registers. pclk
                          registers and the PLL keep their state. An access in
                          flight to a clk_pix register ends with PSLVERR.
   Lock loss              As rst_pix_n, and IRQ_STATUS.LOCK_LOST is set if the
                          PLL was enabled.
   CTRL.SOFT_RESET        As rst_pix_n, held while the bit is 1.
   =====================  =========================================================

While the clk_pix domain is in reset, s_seg_tready and m_pix_tvalid are low
and an access to a clk_pix register completes with PSLVERR. The interface
specification gives the outcome of each access around a reset, including
the wait states of an access made just after a reset begins.

The segment source is not reset with the clk_pix domain and can resume in
the middle of a band. After every clk_pix reset the command processor
therefore accepts and discards segment beats until the stream reaches the
start of a frame, as the interface specification, section 3.3, defines.

5 Memories
==========

Every SRAM sits behind the wrapper ``rast_sram_512x32``, which captures the
read data beside the macro at the rising edge after they appear. Table 5
gives the instances.

.. table:: Table 5 SRAMs

   ================  =====  ====================================================
   Instance          Count  Holds, for each band half of 256 words
   ================  =====  ====================================================
   u_seg_store0..3   4      128 bits of control points for 256 pieces
   u_seg_header      1      32-bit header of each piece
   u_tile_list       1      512 tile-list entries, two a word
   u_backdrop0..1    2      running row windings and paint index of 64 paths,
                            one SRAM a band
   ================  =====  ====================================================

6 Partitions and budgets
========================

Each lane is a hard macro routed on met1 to met4, with its supply straps on
met4, which the top joins from met5. Record and pixel ports are registered on
both sides of the boundary, and the ready paths across it are credits.
Every clock budget is stated at ss_100C_1v60 with the 5% late derate.
Insertion counts from the PLL pin ``u_pll/clk_out``, and the lane's own
share from its clk_pix pin. Table 6 gives the lane's budgets and the clock
budgets that they rest on.

.. table:: Table 6 Lane budgets

   =======================================================  ====================================
   Budget                                                   Value
   =======================================================  ====================================
   Insertion, PLL pin to every flop and SRAM clock pin      4.8 to 5.5 ns
   Skew over the same pins                                  at most 0.7 ns
   clk_pix_out arrival                                      at most 1.2 ns
   Top insertion, PLL pin to each lane clock pin            at most 3.0 ns, the root delay not
                                                            counted
   Lane clock pins against each other                       within 0.05 ns
   Lane insertion, clk_pix pin to every flop                at most 2.5 ns, through a clock gate
                                                            too
   Lane insertion spread, clk_pix pin to every flop         at most 0.3 ns
   Input delay of rec_valid, rec_data, scan_in, lane_index  at most 3.2 ns, at least 0
   Input delay of pix_ready                                 at most 4.4 ns, at least 0
   Output delay of pix_valid, pix_data, credits, scan_out   at most 4.0 ns, at least 0
   Input delay of rst_n                                     at most 5.0 ns, at least 0
   =======================================================  ====================================

The window of 4.8 to 5.5 ns is as wide as the required skew of 0.7 ns, and
the root delay of section 8.1 places the whole tree in it. The top's 3.0 ns and
the lane's 2.5 ns add up to the window's top of 5.5 ns. The plan first gave
the top 1.9 ns, so that the tree stood at most 4.4 ns before the root
delay; that figure assumed the lanes to be the latest sinks, and as built
the top's farthest registers come later than the lanes (section 8.1), so
the lanes take delay at their pins and the budget is the window's top
less the lane's share.

The port budgets follow from the window. Every register at both levels is
clocked 4.8 to 5.5 ns after the PLL pin, so a top register can launch up to
0.7 ns later, and capture up to 0.7 ns earlier, than a lane register. The
records take 1.8 ns of top wire, because a broadcast register set stands
beside each lane's record pins. The south row's pixels and pix_ready cross
the cluster to the packer, about 3.8 mm of route, so pix_ready and every
lane output take 3.0 ns of top wire. The lane keeps what is left of the
11.111 ns period after the 0.33 ns setup uncertainty and the budget. Table 7
adds up each budget.

.. table:: Table 7 Port budgets (ns)

   ========================================  =================  ========  ========  =====  ======  ========
   Ports                                     Window             Clock to  Top wire  Setup  Budget  Left to
                                                                output                             the lane
   ========================================  =================  ========  ========  =====  ======  ========
   rec_valid, rec_data, scan_in, lane_index  0.7 late launch    0.7       1.8       0      3.2     7.58
   pix_ready                                 0.7 late launch    0.7       3.0       0      4.4     6.38
   pix_valid, pix_data, credits, scan_out    0.7 early capture  0         3.0       0.3    4.0     6.78
   rst_n                                     0.7 late launch    0.7       3.6       0      5.0     5.78
   ========================================  =================  ========  ========  =====  ======  ========

At the fast corner, where hold is judged, the window shrinks to about
0.35 ns, which a register's clock to output covers, so the minimum delays
are 0.

Release 1.0 used a window of 5.0 to 5.5 ns, with 3.0 ns at the top and
2.0 ns in the lane (2.5 ns through a gate), and port budgets of 3.0 ns for
the records and pix_ready, 2.7 ns for the outputs and 5.0 ns for rst_n. Its
floor of 5.0 ns made the skew limit 0.5 ns in practice. It met neither the
cap nor the skew, with sinks at 5.909 to 6.900 ns (run top_eco5_pass).

The static IR drop limit of 3% on VDD and VSS is shared as 2.0% at the top
and 1.0% in each lane, because the drops of the two levels add. VDDA has 2%.

7 Floorplan
===========

The outline is a rectangle of 1.4:1, set by the GPU row. Utilisation is
instance area over core area: 44% at the top, counting the top's cells, the
SRAMs, the PLL and the four lane outlines, and 50% of standard cells in each
lane. The plan's estimate of a lane is 250,000 um2 after repair and clock
tree, a lane of about 707 x 707 um, and the top core at 44% is then about
3,770 x 2,695 um. The outlines are derived again from the area measured at
the first placement, as Table 8 shows.

.. table:: Table 8 Outlines from the measured area

   ============  =============================  ==================================
   Level         Plan estimate                  Measured at placement
   ============  =============================  ==================================
   rast_lane     707 x 707 um at 50%            core 888 x 900 um, 400,000 um2 of
                                                cells placed, 50.0%
   rast_top      core 3,770 x 2,695 um at 44%   core 4,329 x 3,093 um (1.40:1),
                                                44.5%
   ============  =============================  ==================================

The lane holds about 8,400 scan flops, twice the plan's 4,400, because the
solver carries two register stages for each of its six bisections and every
pixel keeps its colour, winding and distance in flops. The top grows with
the lanes. The figures are those of the placement runs lane_abc_speed and
top_elevation_register.

The layout follows the data from the west edge to the north edge. The PLL is
at the northwest corner with a 25 um halo that holds no cells and no met1 to
met3 routing, and VDDA comes on its own straps from the west edge.

The four lanes stand in a 2 x 2 cluster, 30 um apart in both directions,
with its north-west corner just outside the PLL's halo. A lane is placed
only in R0, MX, MY or R180, because its rows and met4 straps must stay
parallel to the top's. Over a lane the top has only met5, which runs
east-west, so nothing crosses the cluster north-south except in the
vertical channel between its columns. Every signal pin of the lane therefore
stands on one edge, which faces out of the cluster in every orientation, and
its clk_pix pin faces the vertical channel. Table 9 gives the lane's pins in
R0, 206 signal pins on its 920 um north edge.

.. table:: Table 9 Lane pin plan in R0

   ===================================================  =====  =======================================
   Ports                                                Edge   Position
   ===================================================  =====  =======================================
   pix_ready, pix_valid, pix_data                       north  2% to 36% of the edge from its west end
   rec_valid, rec_data, rec_seg_credit, rec_end_credit  north  36% to 84%
   rst_n, test_mode, lane_index                         north  84% to 88%
   scan_en, scan_in, scan_out                           north  88% to 98%, the end that faces the
                                                               vertical channel
   clk_pix                                              east   middle of the edge, on met3
   ===================================================  =====  =======================================

Table 10 gives the seat of each lane in the cluster.

.. table:: Table 10 Lane seats

   =======  ==========  ===========  ================  =============
   Lane     Seat        Orientation  Signal pins face  clk_pix faces
   =======  ==========  ===========  ================  =============
   u_lane0  north-west  R0           north             east
   u_lane1  north-east  MY           north             west
   u_lane2  south-west  MX           south             east
   u_lane3  south-east  R180         south             west
   =======  ==========  ===========  ================  =============

The command processor stays beside the s_seg pins on the west edge, south of
the cluster. The SRAMs stand in two rows of four south of the cluster, all in
R0, with channels of at least 60 um, the segment stores in the north row so
that their read ports face the dispatcher. The binner and the dispatcher sit
between the SRAM rows and the cluster, and a broadcast register set stands
beside each lane's record pins. The north row's records go round the
cluster's east side, about 4 to 5.5 mm from the segment-store capture
registers to their broadcast registers. That route takes 2.2 to 4.4 ns at ss
when buffered, and the path closes in one cycle, because a record must reach
every lane within 6 cycles of its tile-list read. The south row's pixels go
the same way to the packer, which sits in the north strip under the m_pix
pins, east of the PLL. clk_pix_out is on the north edge within about 300 um
of the PLL's clock pin. APB, PLL control, clock and reset control and the
test ports are at the south edge.

Top chain i ends in lane i/2, at the channel end of the lane's signal edge.
The north lanes' scan_out ports therefore stand on the south edge under the
vertical channel, and the south lanes' under their own lane, so that no scan
route exceeds about 3 mm.

As built on main (``flow/scripts/floorplan.py``, ``floorplan_top.py``),
the top cannot be routed on this floorplan (runs top_route_cluster and
top_route_east). Two rows of four SRAMs with 60 um channels are 2,912 um
wide, so on the die of 4,409 um at least some 700 um of them stand under
the cluster, and with the cluster's south edge held at y 1,051 um by the
PLL's halo the rows leave at most about 100 um between the segment store
and the south lanes. The records leave the segment store's capture
registers in that band for all four broadcast sets, and the south lanes'
pixels for the packer: centred under the cluster (a band of 63.8 um) the
global route overflowed by some 39,000 tracks, and flush with the east
core edge (98.3 um) by some 31,000, at the cluster's south-east corner
where that traffic leaves the band. The floorplan on main therefore
departs from this section: the SRAMs stand in two columns of four flush
with the east core edge, the segment store in the west column 762 um from
the cluster, and the area south of the cluster and between the cluster
and the SRAMs holds the binner, the dispatcher and the capture and
broadcast registers. With 66.5 um between the SRAMs of a column its
global route ended with 3,727 tracks of overflow there (run
top_route_columns_b); with 120 um it converged with none, and the
tree-stage gate passed (runs top_route_columns_c and top_gate_columns,
sinks 4.954 to 5.244 ns). Setup after the tree was -0.543 ns there, on
the tile-list SRAM's capture registers: the SRAMs' read data appear after
the falling edge and have half a cycle to their capture registers, which
the placer had put by their loads about 3 mm away, and the ECO could not
repair the path (run top_columns_route). Each SRAM output's cone to its
capture register is therefore moved beside its pin after global
placement (``flow/scripts/top_global_place.tcl``), and the far loads of
the capture registers take the whole cycle (run top_capture_route). This
departure has not been reviewed.

In release 1.0 the lanes stood in one row across the north half, with their
record pins on the south edge and their pixel pins on the north edge.

8 Clock tree
============

8.1 Top
-------

The clk_pix tree starts at the PLL pin and the clock mux beside it, where
test_clk enters in the test modes. clk_pix_out leaves first, on a short
branch of its own to the north edge. A root delay follows, and then the
trunk of placed and fixed clkbuf_16. The trunk runs from the PLL along the
north strip to the vertical channel, down the channel to the cluster's
centre, and out in four equal arms of about 460 um to the lane clock pins,
so that each lane pin is about 2.5 mm of route from the PLL. The top's
registers and the SRAM clock pins hang from taps of the trunk and are
balanced to the lanes' mean arrival. The flow's tree builder is given only
the leaf nets behind each tap, because it places a branch's driver at the
centre of its sinks and so cannot build the trunk.

As built on main (``flow/scripts/top_clock_trunk.tcl``, runs
top_gate_leaves to top_gate_arms), the top's tree follows the lane's below
the taps instead: a leaf buffer beside each cluster of at most twelve
registers and each clock gate cloned for each cluster of at most seven,
under taps of at most ten leaves, and pclk gets a tree of the same kind;
the tree builder is no longer run. Each trunk node's wire carries only its
children's through buffers and one head for the branch buffers that
carry the next node's feeds on wires of their own. The top's farthest
registers, by the south-east SRAMs about 6.3 mm of route from the PLL,
are then reached at about 5.1 ns before any delay cell, later than the
lanes' flops (about 4.35 ns), so no root delay is added and the lanes
take their delay at their pins: the top then reaches the lane pins at
about 2.9 ns, against the 1.9 ns first planned, which assumed the lanes to
be the latest sinks; Table 6 now gives the top 3.0 ns, the window's top
less the lane's 2.5 ns.

The root delay lifts the whole tree into the window of Table 6. It is
common to every launch and capture, so it costs nothing on internal paths.
Clock delay cells that an ECO adds must keep every sink inside the window.

In release 1.0 the trunk ran along a spine to a row of lanes, about 5 mm of
route to the farthest lane pin, and reached the lane pins at 2.72 to
2.85 ns (run top_eco5_pass).

8.2 Lane
--------

The lane's tree runs from its clk_pix pin in four or five stages, one of
them a clock gate where the flops are gated. At about 0.45 ns a stage at ss
it takes 1.9 to 2.4 ns, within the lane's 2.5 ns. The release 1.0 tree was
eight cells deep and took 3.43 to 3.77 ns (run top_eco5_pass).

As built on main (``flow/scripts/lane_clock_tree.tcl``, run
lane_tree_extremes), every flop is five cells from the pin: the root, one
of ten feeds at the core's middle (a crowded eighth has one for each of
its sixteenths), a middle buffer, a branch (gate clusters of at most three
registers on branches of their own) and a leaf buffer or cloned gate. The
routed lane takes 2.059 to 2.320 ns, a spread of 0.261 ns.

8.3 Tree-stage gate
-------------------

The lane is built first, with its pin plan and its tree, and is judged
alone at the tree stage and after routing. The top's tree is then judged by
the flat clock-tree check on the top's tree database, with parasitics
estimated from placement at the top and extracted in the routed lanes. The
top goes on to routing only when the limits of Table 11 hold. A whole
``make signoff`` routes a tree that misses them, with the gate's report
kept, because its own clock-tree check judges the budgets of Table 6 again
on the routed top and a miss there stands in signoff/pending with its
figure.

.. table:: Table 11 Tree-stage gate

   ========================================  ===============
   Check at the tree stage                   Limit
   ========================================  ===============
   Latest clk_pix sink, at ss_100C_1v60      at most 5.3 ns
   Earliest clk_pix sink, at ss_100C_1v60    at least 4.9 ns
   Slew at every clock pin, at tt_025C_1v80  at most 150 ps
   Every other clock budget of Table 6       as in Table 6
   ========================================  ===============

The window of the gate is narrower than that of Table 6, because routing
moves the sinks. In release 1.0 the skew grew by 0.49 ns from the tree stage
to sign-off (runs top_tree_pass and top_eco5_pass), about 0.2 ns of it from
sinks that were moved to new buffers for clock pin slew. Clock pin slew is
therefore met by the tree builders at the tree stage, and is not repaired
later by moving sinks.

As built on main, routing moved the tree more than the gate's margins
allow for. The routed top of commit 6158c17, extracted before its ECO,
reached the lane pins at 2.60 to 2.71 ns at ss with the late derate
(2.92 to 2.95 ns at its tree-stage gate), a spread of 0.10 ns against
0.05 ns, and the top's tap groups at 4.66 to 5.53 ns (4.95 to 5.24 ns at
the gate): the long arms to the lanes came out faster than their placement
estimates, and a few taps slower. Each ECO pass therefore first brings
every group's middle back to the target of the tree stage (5.07 ns) on the
extraction of its input (``flow/scripts/eco_clock_balance.tcl``): it swaps
the masters of the delay cells ahead of a tap or a lane pin, each choice
timed in place, and adds one delay cell beside the tap or the lane pin of
a group that its cells cannot make late enough, within the tree's slew
guards. The lanes are tuned to within 0.012 ns of the target, the top's
groups to within 0.05 ns. In trials on that routed top the group middles
went from 4.659 to 5.498 ns to 5.020 to 5.290 ns, and the lanes' from
4.774 to 4.906 ns to 5.051 to 5.076 ns.

9 Test
======

Full scan has eight chains. Each lane has two chains, stitched at the lane
level. Top chain i runs from scan_in[i] through one eighth of the top's flops
to chain (i mod 2) of lane i/2 and on to scan_out[i]. A lockup latch
separates the pclk part of a chain from the clk_pix part. Clock gates
(``rast_clk_gate``, sky130_fd_sc_hd__sdlclkp) have their test enable driven by
test_mode. In test_mode the PLL enable is forced low, and every domain reset
comes from its pin through a mux after its synchroniser, so shifted data never
resets a chain.
