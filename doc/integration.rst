.. ============================================================================
.. integration.rst    Notes for integrating rast_top into the GPU
.. ============================================================================

=============================
Mistassini-RAST integration
=============================

1 Block
=======

``rast_top`` is a hard block of 4,409.1 x 3,157.9 um for the GPU row. It
contains its own display PLL (``u_pll``, the analog team's black box), eight
SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8) and four placements of the
hardened lane ``rast_lane``. The segment stream enters on the west edge, the
pixel stream and the forwarded pixel clock leave on the north edge, and APB,
interrupt, resets and test ports are on the south edge. Ports, registers and
the access outcomes around resets are given in the Mistassini-RAST interface
specification. Sizes, budgets and the floorplan are given in the
Mistassini-RAST specification.

The block is release 1.0, signed off at both levels by ``signoff run
--release``; the own clock budgets of section 8.3 stay open. Its status and
open items are listed in the README and in section 10. Every table names the run of its figures. Most
come from runs lane_resize_pass and top_eco5_pass, the sign-off runs of
the layouts built from commit fcc64c9 (``runs/``). Tables 4 and 14 and
section 9 come from the hand-off run, in which ``scripts/handoff.sh`` wrote
the views from the final databases of those runs at commit 994cd56 and
listed them in ``runs/handoff_manifest.txt``. Figures of older runs are
named as such.

2 Supplies and IR drop
======================

Table 1 lists the supply pins of the block's abstract.

.. table:: Table 1 Supplies

   ======  =======  ==================================================================
   Pin     Voltage  Connection
   ======  =======  ==================================================================
   VDD     1.8 V    met5 straps, 1.6 um wide at a 27.2 um pitch, joined from above
   VSS     0 V      met5 straps, interleaved with VDD
   VDDA    1.8 V    PLL supply, 3 mA, on ten met5 straps of 3.2 um that end at the
                    west edge beside the PLL. The core supply must not share them.
   ======  =======  ==================================================================

Below met5 the block has met4 straps of 1.6 um at a 27.14 um pitch and met1
rails. The lanes' own met4 straps are joined by the top's met5 straps. Where
the met5 straps cross the band of the PLL's signal pins inside its halo, 35
um of each is cut out (six straps), so that each of the PLL's 22 pins meets
a free met5 track across the halo, where met1 to met3 are blocked.

The static IR drop limit of 3% on VDD and VSS is shared as 2.0% at the top
and 1.0% in each lane, because the drops of the two levels add. VDDA is held
to 2%. The top's analysis counts each SRAM as 10 mW, as the specification
asks. Table 2 gives the measured drops.

.. table:: Table 2 Static IR drop

   ======  =========  =========  =========  =========  ================================
   Net     Limit      Top        Lane       Sum        Runs
   ======  =========  =========  =========  =========  ================================
   VDD     3%         0.067%     0.009%     0.076%     top_eco5_pass, lane_resize_pass
   VSS     3%         0.071%     0.008%     0.079%     top_eco5_pass, lane_resize_pass
   VDDA    2%         0.029%     none       0.029%     top_eco5_pass
   ======  =========  =========  =========  =========  ================================

The block drew 307.2 mW at tt on the workload, the four lanes included
(run top_eco5_pass).

3 Clocks
========

Table 3 lists the clocks by their SDC names.

.. table:: Table 3 Clocks

   ===========  ==========================  ===========  ====================================
   Clock        Source                      Frequency    Use
   ===========  ==========================  ===========  ====================================
   ref_clk      port, west edge, from a     27 MHz       PLL reference
                pad
   clk_pix      PLL pin u_pll/clk_out       90 MHz       pixel domain, func
   clk_pix_out  port, north edge            90 MHz       clk_pix forwarded to the display
                                                         controller
   pclk         port, south edge            50 MHz       APB, asynchronous to clk_pix
   test_clk     port, south edge            25 MHz       scan, with test_mode 1 only
   ===========  ==========================  ===========  ====================================

Every clk_pix budget of section 4 counts from the mean arrival of clk_pix
at the block's own registers, not from clk_pix_out. The segment source and
the display controller must therefore be clocked through their own trees
from clk_pix_out, so that their registers see the edge at that mean
arrival, within the skew that their budgets leave. Their tree latency from
clk_pix_out is the mean register arrival less the clk_pix_out arrival, at
each corner, as Table 4 gives it. A source clocked straight from
clk_pix_out launches early by that latency, which eats the hold margin at
the block's inputs, and a display controller clocked so captures early and
loses setup.

.. table:: Table 4 Clock arrivals from the PLL pin, hand-off run

   ==============  =================  =============  =========================
   Corner          Mean register      clk_pix_out    Latency of the outside
                   arrival (ns)       arrival (ns)   trees (ns)
   ==============  =================  =============  =========================
   ss_100C_1v60    5.990              1.058          4.932
   tt_025C_1v80    3.324              0.557          2.767
   ff_n40C_1v95    2.195              0.366          1.829
   ==============  =================  =============  =========================

The arrivals are taken midway between early and late with the SDC's 5%
derates, as the budgets count them, and the lanes' registers, which sit
behind their timing views, are not counted. clk_pix_out is read at the
output of its port buffer (output314). clk_pix_out has its own short
branch from the clock mux beside the PLL, so it arrives well before the
mean register arrival at every corner, and the outside trees take the
latencies of Table 4. The flat clock-tree check of run top_eco5_pass, with
late derates only, gave 1.112 ns for clk_pix_out at ss, within the
specification's 1.2 ns.

4 Port budgets
==============

Table 5 gives the input and output delays that the block's SDC states for
the outside logic. Each counts from the rising edge of its clock at the
mean arrival at the block's own registers (the reference pin that the SDC
picks from the layout at each corner). The minimum delays are 0, so every
outside register must hold its data at least until that edge. Inputs are
driven by sky130_fd_sc_hd__buf_4 and outputs load 10 fF.

.. table:: Table 5 Port budgets in functional mode

   =================================================  ======  =====  =======  ========  =========
   Ports                                              Edge    Layer  Clock    Input ns  Output ns
   =================================================  ======  =====  =======  ========  =========
   s_seg_tdata, s_seg_tvalid, s_seg_tlast,            west    met3   clk_pix  5.0       5.0
   s_seg_tready
   m_pix_tready, m_pix_tdata, m_pix_tvalid,           north   met2   clk_pix  4.4       4.4
   m_pix_tlast, m_pix_tuser
   apb_paddr, apb_psel, apb_penable, apb_pwrite,      south   met2   pclk     10.0      10.0
   apb_pwdata, apb_pstrb, apb_prdata, apb_pready,
   apb_pslverr, irq
   scan_out                                           south   met2   clk_pix            5.0
   =================================================  ======  =====  =======  ========  =========

scan_in must be tied low in functional mode, where the SDC holds it low by
case analysis and leaves it untimed. presetn and rst_pix_n are asynchronous.
Each is bounded to one clk_pix period (11.111 ns) from its port, with no
hold check, and its release is taken up by the block's reset synchronisers.
lock from the PLL is bounded the same way. In shift and capture every budget
of Table 5 counts from the mean test_clk arrival instead, and scan_in and
scan_out take 10.0 ns. scan_en and test_mode are held constant in each mode.
The block's own flow times the stream and APB ports against both clocks at
once, so that it repairs hold in the test modes as well.

scan_in, scan_en, test_mode and test_clk stand with APB in the west third of
the south edge. scan_out[i] stands on the south edge under lane i/2, where
chain i ends (section 7).

5 Start-up
==========

The block starts itself from presetn. Table 6 gives the sequence.

.. table:: Table 6 Start-up sequence

   ====  ======================================  ==========================================
   Step  Event                                   Time or condition
   ====  ======================================  ==========================================
   1     presetn rises, ref_clk and pclk run     the pclk domain leaves reset
   2     PLL_CTRL.EN is set with REFDIV 3,       two pclk cycles after presetn rises
         FBDIV 40 and OUTDIV 4 (90 MHz)
   3     the PLL raises lock                     on the 64th ref_clk rising edge after
                                                 EN, 2.37 us at 27 MHz
   4     lock is synchronised and the clk_pix    two-flop synchronisers, release
         domain leaves reset                     synchronous to clk_pix
   5     software programs TILES_X, BACKGROUND,  PLL_STATUS.CLK_PIX_RESET reads 0
         PAINT and FILL_RULE
   6     the source sends one lead-in packet,    s_seg_tready high
         then its first frame
   ====  ======================================  ==========================================

The dividers may be changed only while PLL_CTRL.EN is clear, and a write
that changes them while EN is set is refused with PSLVERR. presetn alone
restarts the PLL at 90 MHz. A fall of lock while EN is set resets the
clk_pix domain and sets IRQ_STATUS.LOCK_LOST.

After every reset of the pixel domain the block discards segment beats up to
the first s_seg_tlast, and then whole packets until the first band of a
frame. A source that keeps running through that reset can therefore resume
in the middle of a band. The reset also returns TILES_X and the paint table
to their reset values, so such a source must hold the first BAND beat of
its next frame until software has written them again.

A source that is reset with the block, or that starts its stream after the
block's reset, must send one packet of its choice before its first frame,
for example a lone BAND beat with s_seg_tlast set. Without that packet the
block discards the whole first frame.

The block resynchronises only after a reset of its own. A reset of the
source alone must therefore be followed by a pixel domain reset
(CTRL.SOFT_RESET) before the source sends its packet and first frame.
Otherwise a packet cut short by the source's reset runs into the next one,
and a lead-in packet sent to a block that is not resynchronising is drawn
as a band.

6 Paint table updates
=====================

BACKGROUND, PAINT and FILL_RULE take effect at frame boundaries. Software
writes them between the acceptance of the s_seg_tlast beat of a frame's last
band and the acceptance of the BAND beat of the next frame's first band.
Every write in that interval reaches the next frame and none reaches the
frame before it, even while that frame's bands are still being rendered.
The source must therefore hold the next frame's first BAND beat until the
writes for that frame have completed on the APB.

7 Test
======

test_mode is static and set to 1 for scan. It puts test_clk on the clk_pix
and pclk trees through clock muxes, opens every clock gate, holds the PLL
enable low and takes every domain reset straight from its pin (rst_pix_n
for the clk_pix domain and the lanes, presetn for pclk), so that shifted
data never resets a chain. scan_en is 1 in shift and 0 in capture, and
test_clk runs at 25 MHz. Every scan flop captures on the rising edge.

Top chain i runs from scan_in[i] through its share of the top's flops into
chain (i mod 2) of lane i/2, and from that lane's scan_out to scan_out[i].
Chain 1 holds the 115 pclk flops first, then the lockup latch scan_lockup_1,
then its clk_pix flops. The order of the flops within each part is written
by the stitcher to ``build/flow/rast_top/scan_stitch.rpt`` and
``build/flow/rast_lane/scan_stitch.rpt``. Table 7 gives the lengths of the
layout of runs top_eco3_pass and lane_eco3_pass.

.. table:: Table 7 Scan chains

   =====  =========  =====================  ==============  ==========  ======
   Chain  Top flops  Top clocks             Lane chain      Lane flops  Length
   =====  =========  =====================  ==============  ==========  ======
   0      879        clk_pix                lane 0 chain 0  4,517       5,396
   1      878        115 pclk, 763 clk_pix  lane 0 chain 1  4,516       5,394
   2      878        clk_pix                lane 1 chain 0  4,517       5,395
   3      878        clk_pix                lane 1 chain 1  4,516       5,394
   4      878        clk_pix                lane 2 chain 0  4,517       5,395
   5      878        clk_pix                lane 2 chain 1  4,516       5,394
   6      878        clk_pix                lane 3 chain 0  4,517       5,395
   7      878        clk_pix                lane 3 chain 1  4,516       5,394
   =====  =========  =====================  ==============  ==========  ======

Random data was shifted through all eight chains of the final netlists of
both levels (scripts/scan_shift.sh, run top_eco5_pass).

8 Lane budgets
==============

A lane owner can close ``rast_lane`` against this section alone. Every
clock figure is stated at ss_100C_1v60 with the 5% late derate.

8.1 Outline and pins
--------------------

The lane's outline is fixed at RTL freeze, and Table 8 gives it.

.. table:: Table 8 Lane outline

   ===================  ====================================================
   Item                 Value
   ===================  ====================================================
   Die                  920.0 x 924.8 um
   Core                 5.52 um to 914.48 um in x, 5.44 um to 919.36 um in y
   Routing              met1 to met4. met5 belongs to the top.
   Supply grid          met1 rails, met4 straps of 1.6 um at a 27.14 um
                        pitch and 13.57 um offset to the boundary, which are
                        the VDD and VSS pins. The top joins them from met5.
   Spacing at the top   lanes 29.9 um apart in one row across the north half
                        (run top_eco3_pass)
   ===================  ====================================================

Table 9 gives the pin sides. Every signal pin is on met2.

.. table:: Table 9 Lane pins

   ==========================================================  ======  =====
   Pins                                                        Edge    Count
   ==========================================================  ======  =====
   clk_pix, at x = 460.0 um, the middle of the edge            south   1
   rec_valid, rec_data, rec_seg_credit, rec_end_credit         south   163
   rst_n, test_mode, scan_en, scan_in, scan_out, lane_index    south   9
   pix_valid, pix_data, pix_ready                              north   34
   ==========================================================  ======  =====

8.2 Port budgets
----------------

Both sides of the boundary are registers, and the ready paths across it are
credits. Each budget of Table 10 counts from the rising edge of clk_pix (of
test_clk in the test modes) at the mean arrival at the lane's own
registers, at each corner. The minimum delays are 0.

.. table:: Table 10 Lane port budgets

   ==================================================  =========  ==========  ===================================
   Ports                                               Direction  Delay ns    Derivation
   ==================================================  =========  ==========  ===================================
   rec_valid, rec_data, pix_ready (credit in),         in         3.0         0.5 late launch + 0.7 clock to
   scan_in, lane_index                                                        output + 1.8 top wire
   rec_seg_credit, rec_end_credit, pix_valid,          out        2.7         0.5 early capture + 1.9 top wire +
   pix_data, scan_out                                                         0.3 setup
   rst_n                                               in         5.0         0.5 late launch + 0.7 clock to
                                                                              output + 3.8 top route
   scan_en, test_mode                                  in         0 (flow)    held by case analysis in sign-off
   ==================================================  =========  ==========  ===================================

The 0.5 ns follows from the clock split of section 8.3. Every register at
both levels is clocked 5.0 to 5.5 ns after the PLL pin, so a top register
runs within 0.5 ns of the lane's mean register. The lane then keeps
11.111 - 0.33 - 3.0 = 7.78 ns from pin to register and 8.08 ns from register
to pin. At the fast corner, where hold is judged, the window shrinks to about
0.25 ns, which a register's clock to output covers. The lane's SDC gives
the same budgets with a buf_4 driver, 10 fF loads, 0.33 ns of setup and
0.05 ns of hold uncertainty.

8.3 Clock tree
--------------

.. note::

   The plan's split (3.0 ns to the lane pin, 2.0 ns or 2.5 ns through a gate
   inside the lane) stands. Neither share is met, and the total of 5.5 ns
   is not met either (section 10).

Table 11 gives the lane's share of the clock budgets beside the figures
measured on the layouts of this release candidate.

.. table:: Table 11 Lane clock budgets

   ==============================  ===================  ==========================  ===============
   Budget                          Share                Measured                    Run
   ==============================  ===================  ==========================  ===============
   Top, PLL pin to lane clock pin  3.0 ns               2.72 to 2.85 ns routed,     top_eco5_pass
                                                        flat at ss
   Lane, clk_pix pin to flop       2.0 ns, 2.5 ns       3.40 to 3.73 ns on its own  lane_tree_pass
                                   through a clock      with its slow SPEF
                                   gate
   Insertion, PLL pin to every     5.0 to 5.5 ns        5.91 to 6.90 ns routed,     top_eco5_pass
   flop and SRAM                                        flat at ss
   Skew, whole tree                0.7 ns               0.99 ns routed, flat at ss  top_eco5_pass
   Skew, lane's own tree           not split from the   0.31 ns                     lane_tree_pass
                                   0.7 ns
   Lane port registers             0.3 ns from the      0.093 ns                    lane_tree_pass
                                   lane's mean, the
                                   sign-off limit
   Clock pin slew at tt            150 ps, the sign-    107 ps                      lane_tree_pass
                                   off limit
   ==============================  ===================  ==========================  ===============

The tree-stage figures come from ``make top-clock-tree``: the top's netlist
from its tree database with placement-estimated parasitics, and the routed
lanes' netlists with their slow SPEF, counted from the PLL pin at ss with
the late derate.

8.4 IR drop, power and timing
-----------------------------

Table 12 gives the rest of the lane's budgets. The specification sets no
power limit for a lane. The summed drop of Table 2 adds the lane's own drop
of run lane_resize_pass to the top's, so a lane that draws more must be judged
again in that sum.

.. table:: Table 12 Lane IR drop, power and timing

   ==========================  =================  ===========================  ================
   Budget                      Share              Measured                     Run
   ==========================  =================  ===========================  ================
   Static IR drop, VDD         1.0% of 1.8 V      0.009%                       lane_resize_pass
   Static IR drop, VSS         1.0%               0.008%                       lane_resize_pass
   Power at tt, workload       none given         31.7 mW                      lane_resize_pass
   Setup at ss_100C_1v60       at least 0         +0.251 ns                    lane_resize_pass
   Hold at ff_n40C_1v95        at least 0         +0.022 ns                    lane_resize_pass
   Cells                       at most 37,000     31,115 placed                lane_resize_pass
   ==========================  =================  ===========================  ================

8.5 Release 1.1
---------------

Sections 8.1 to 8.4 describe the lane of release 1.0. Release 1.1, on the
project's main line and not yet released, places the lanes in a 2 x 2
cluster and changes the lane's pins, budgets and tree as Table 12a gives
them. Its lane passes sign-off on its own (run lane_tree_extremes, SIGNOFF
PASS with 28 checks).

.. table:: Table 12a Lane of release 1.1

   ===================================  ===============================================
   Item                                 Value
   ===================================  ===============================================
   Signal pins, in R0                   north edge, met2: pix_* from 2% to 36% of the
                                        edge from its west end, rec_* from 36% to 84%,
                                        rst_n, test_mode and lane_index to 88%, scan_*
                                        to 98%
   clk_pix                              middle of the east edge, met3
   Orientations at the top              R0, MY, MX and R180, signal pins out of the
                                        cluster, clk_pix facing the vertical channel
   Record inputs, scan_in, lane_index   3.2 ns (0.7 late launch, 0.7 clock to output,
                                        1.8 top wire)
   pix_ready                            4.4 ns (0.7, 0.7, 3.0 top wire)
   Outputs (credits, pixels, scan_out)  4.0 ns (0.7 early capture, 3.0 top wire,
                                        0.3 setup)
   rst_n                                5.0 ns (0.7, 0.7, 3.6 top route)
   Lane share of the clock              2.5 ns from the pin, spread 0.3 ns
   Measured, routed, ss, late derate    2.059 to 2.320 ns, spread 0.261 ns
                                        (run lane_tree_extremes); 2.032 to
                                        2.293 ns with the slew that its pin
                                        sees at the top (run top_gate_pass)
   Top share to the lane pin            3.0 ns budget; 2.902 to 2.916 ns at
                                        the tree stage (run top_gate_pass)
   Clock pin slew at tt                 140 ps, gates 122 ps
   ===================================  ===============================================

9 Hand-off views
================

``make handoff`` runs ``scripts/handoff.sh`` on the final databases of both
levels and writes ``build/handoff/`` with a folder for each level and one
for the PLL. It rebuilds nothing and stops at the first step that fails or
the first view that is missing or empty. Table 13 lists the files of a
level, with LEVEL for rast_lane or rast_top.

.. table:: Table 13 Hand-off files of a level

   ===============================  ==================================================================
   File                             Content
   ===============================  ==================================================================
   LEVEL.gds                        layout. The top's holds the lanes and the SRAMs (section 9.2)
   LEVEL.lef                        abstract
   LEVEL.def                        placed and routed design
   LEVEL.v, LEVEL.pg.v              final netlist without and with supply pins. Taps and fill,
                                    which have no signal pin, are left out.
   LEVEL_CORNER.spef                parasitics of ss_100C_1v60 (max RC), tt_025C_1v80 (nominal)
                                    and ff_n40C_1v95 (min), from the PDK's calibre rules
   LEVEL_CORNER.lib                 timing view at each of the three corners
   LEVEL_MODE.sdc                   constraints of func, shift and capture
   rast_top_clock_arrivals.txt      the arrivals of Table 4
   rast_top_port_arcs.rpt           the comparison of section 9.1
   ===============================  ==================================================================

Each corner's SPEF and Liberty come from a session of their own, because
with several corners loaded a view takes another corner's arcs. The lane's
LEF, Liberty and SPEF are those of the lane-views stage of ``make final``,
with the output arcs of its Liberty treated as the top's are (section 9.1).
Each SDC is the mode's file of ``constraints/`` as the tool read it on the
final layout with the ss parasitics, written by ``write_sdc``, so it needs
no other file. Its reference pins are the registers nearest the mean clock
arrival at ss. The written files keep no comments, and the reason for each
exception is in the committed files. The folder ``disp_pll/`` holds the
PLL's views (LEF, Liberty at the three corners and behavioural model) as
the PLL data sheet gives them. ``manifest.txt`` names the commit, whether the
tree was clean, the run and the two final databases, and gives the sha256 and
size of every file. The script copies it to ``runs/handoff_manifest.txt``,
which is the only hand-off file committed.

9.1 Timing views
----------------

The lane's views carry setup and hold arcs to clk_pix at every input and
clock-to-output arcs at every output. The top's views are written from the
flow's SDC without its input driver (``constraints/rast_top_view.sdc``),
with the test inputs free, so that they serve every mode. They carry arcs
only for clocks that enter at a port: pclk at the APB ports,
test_clk at the stream, APB and scan ports, and clock tree paths at ref_clk,
pclk and test_clk. clk_pix starts at the PLL's output pin inside the
block, so the segment and pixel stream ports have no clk_pix arc. The
integrator times them with the budgets of Table 5 and the latencies of
Table 4. write_timing_model also gives clk_pix_out an arc from the port to
itself, which other readers refuse, so the script removes it. The views
hold no derates and no input driver, so every arc starts at its port and
the integrator's own driver comes in front of it. An output arc is given
over the load outside the block: the script folds the block's own port
net into the arc's table, and every output pin has zero capacitance. A
clocked output has its late delay only, also in the ff view.

The top's views are compared with flat timing of both levels (the lanes
as netlists with their own SPEF, loaded as by ``scripts/flat_timing.sh``)
in functional mode, setup and clock to output at ss and hold at ff, with
the input drivers left out as in the views. Each arc's value is set against
the same margin measured flat, once without derates, as the view was
written, and once with the SDC's 5% derates, as sign-off times the block.
A larger margin or a later output asks more of the outside, so an arc may
lie above flat timing. An arc more than 0.010 ns below it stops the
hand-off. Table 14 gives the result of the hand-off of release 1.0, which
had neither that check nor the fixes below.

.. table:: Table 14 Top Liberty against flat timing, hand-off of release 1.0

   ==============  =====  ============  =======  ===========  ==============  ===========
   Ports           Check  Corner        Liberty  Flat, no     Largest         Flat with
                                        (ns)     derate (ns)  difference      derates (ns)
   ==============  =====  ============  =======  ===========  ==============  ===========
   apb_paddr       setup  ss_100C_1v60  -0.042   -0.042       0.000           0.715
   apb_pwdata      setup  ss_100C_1v60  -2.297   -2.297       0.000           -1.644
   apb_psel        setup  ss_100C_1v60  -3.140   -3.140       0.000           -2.542
   apb_pwrite      setup  ss_100C_1v60  -3.220   -3.220       0.000           -2.623
   apb_pstrb       setup  ss_100C_1v60  -2.190   -2.190       0.000           -1.531
   apb_paddr       hold   ff_n40C_1v95  2.376    2.376        0.000           2.552
   apb_pwdata      hold   ff_n40C_1v95  2.378    2.378        0.000           2.552
   apb_psel        hold   ff_n40C_1v95  2.224    2.224        0.000           2.408
   apb_pwrite      hold   ff_n40C_1v95  2.296    2.296        0.000           2.472
   apb_pstrb       hold   ff_n40C_1v95  2.080    2.080        0.000           2.271
   apb_prdata      clock  ss_100C_1v60  9.331    9.312        -0.113          9.777
   apb_pready      clock  ss_100C_1v60  9.329    9.245        +0.084          9.707
   apb_pslverr     clock  ss_100C_1v60  9.206    9.120        +0.086          9.576
   irq             clock  ss_100C_1v60  9.277    9.262        +0.015          9.725
   ==============  =====  ============  =======  ===========  ==============  ===========

A setup or hold value is the margin that the outside must leave at the
input, counted from the pclk edge at the port, and a clock value is the
delay from that edge to the output. Each row gives the worst bit of its
bus, and the largest difference is that of any one bit. Without derates
every input arc equals flat timing. The output arcs, read at the SDC's
10 fF, lay from 0.113 ns below flat timing (one bit of apb_prdata, on the
unsafe side) to 0.086 ns above it. Two faults in the writing of the views
caused this. The load axis of an output arc counted the block's own port
net, which the view gave as the pin's capacitance and which the
comparison, like any reader that adds no output pin capacitance, left out,
so a bit with a long port net came out low. And the timer had reduced each
port net with the SDC's 10 fF before write_timing_model set that load
aside, so every output arc held it twice, and a bit with a short port net
came out high. The views session now reads the SPEF again before it writes
the view, and the script folds the port net into the arcs. The input
driver, which the release's views still held, added its delay to every arc
at a clock port. The 5% derates add up to 0.76 ns to a setup margin,
0.19 ns to a hold margin and 0.47 ns to an output delay, mostly on the pclk
tree, whose test-mode delay buffers put the pclk registers 7.835 ns after
the port at ss on average. An integrator that times the view must therefore
add its own on-chip variation on the block's arcs. The view's setup arcs of
presetn and rst_pix_n, and its pclk arcs of scan_en, scan_in[1] and
test_mode, have no path in functional mode, where the SDC bounds the resets
by a maximum delay and holds the test inputs, so they were not compared.
The test_clk arcs were not compared either.

9.2 Layout
----------

The top's GDS is the flow's merged stream, which holds the lanes' and the
SRAMs' layout (ADDITIONAL_GDS). The hand-off run checked with KLayout that
the rast_lane cell inside it is placed four times and has the same 280,135
shapes of its own on 9 layers, 408,352 instances and 920.0 x 924.8 um extent
as the lane's own GDS, and that the SRAM cell is placed eight times with its
layout. The PLL cell ``disp_pll`` is empty, because the analog team's
layout is not part of this flow, so the integrator must merge the PLL's GDS
in its place.

10 Open items
=============

The integrator should expect these items to change in a later hand-off.
Their figures, causes and runs are in the README and in
``signoff/pending``.

- The clock budgets of section 8.3 are missed (latest sink 6.900 ns
  against 5.5 ns, skew 0.991 ns against 0.7 ns; clk_pix_out at 1.112 ns,
  within 1.2 ns), as the own check read them in run top_eco5_pass. Setup
  (+0.153 ns) and hold (+0.0997 ns) pass in every mode and corner there,
  and flat timing across both levels passes (func setup +0.153 ns at ss,
  hold +0.022 ns at ff). These timing figures are estimates, because the
  SRAM's timing view is typical only.
