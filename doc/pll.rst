.. ============================================================================
.. pll.rst    Data sheet of the display PLL
.. ============================================================================

==========================
Display PLL data sheet
==========================

1 Description
=============

The display PLL ``disp_pll`` makes the 90 MHz pixel clock of Mistassini-RAST
from a 27 MHz reference. A reference divider REFDIV feeds the phase detector,
a feedback divider FBDIV sets the VCO frequency, and an output divider OUTDIV
gives the output clock::

   f_out = f_ref * FBDIV / (REFDIV * OUTDIV)

At REFDIV 3, FBDIV 40 and OUTDIV 4 the phase detector runs at 9 MHz, the VCO
at 360 MHz and the output at 90 MHz. The block is a hard macro with its own
analog supply VDDA and is integrated as a black box, instance ``u_pll`` of
``rast_top``.

2 Pins
======

Table 1 lists the pins. Every signal pin is on the east edge.

.. table:: Table 1 Pins

   ===========  ======  =====  ====================================================
   Pin          Dir     Width  Function
   ===========  ======  =====  ====================================================
   ref_clk      in      1      Reference clock, 27 MHz
   enable       in      1      1 runs the PLL, 0 stops it and clears lock
   refdiv       in      6      Reference divider
   fbdiv        in      8      Feedback divider
   outdiv       in      4      Output divider
   clk_out      out     1      Output clock
   lock         out     1      1 while the loop is locked, asynchronous
   VDDA         supply  1      Analog supply, 1.8 V
   VSS          supply  1      Ground
   ===========  ======  =====  ====================================================

3 Operation
===========

While enable is 1, clk_out runs at the frequency set by the dividers. The
lock detector counts reference cycles from the rising edge of enable and
raises lock on the 64th rising edge of ref_clk (2.37 us at 27 MHz). lock
therefore changes just after a reference edge, which is asynchronous to
every other clock of the design, and must be synchronised before use.

The dividers must be static while enable is 1. They may change together with
the rising edge of enable, or at any time while enable is 0. A change while
the PLL runs is not allowed, and the behavioural model reports it as an
error.

When enable falls, clk_out stops at once and stays low, and lock falls at
once. A divider of zero keeps clk_out low and lock low while enable is 1.

4 Characteristics
=================

Table 2 gives the operating figures. The output figures hold for the setting
of Section 1. Other settings are outside this data sheet.

.. table:: Table 2 Operating figures

   ==================================  =========================================
   Parameter                           Value
   ==================================  =========================================
   Reference frequency                 27 MHz
   Output frequency                    90 MHz (period 11.111 ns)
   Output jitter                       120 ps peak
   Lock time                           64 reference cycles after enable rises
   VDDA                                1.8 V nominal, 1.60 V to 1.95 V
   VDDA current                        3 mA
   ==================================  =========================================

The timing views hold the figures of Table 3 at the three corners of the
standard cells. The inputs carry no setup or hold arc, because they are
static while the PLL runs. The clock is defined on clk_out, and its arc from
ref_clk gives only the output drive. lock has one arc, from the rising edge
of ref_clk. Its clear by enable is left out of the views, so that the timer
never takes lock for data of the enable's clock.

.. table:: Table 3 Pin timing

   ==========================================  ============  ============  ============
   Parameter                                   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ==========================================  ============  ============  ============
   ref_clk capacitance                         2.5 fF        2.5 fF        2.5 fF
   Other input capacitance                     2.0 fF        2.0 fF        2.0 fF
   Largest transition on ref_clk               0.5 ns        0.5 ns        0.5 ns
   clk_out rise transition, 40 fF load         0.161 ns      0.102 ns      0.076 ns
   clk_out fall transition, 40 fF load         0.127 ns      0.082 ns      0.062 ns
   lock after a ref_clk edge, 40 fF load       1.440 ns      0.864 ns      0.648 ns
   Largest load on clk_out                     400 fF        400 fF        400 fF
   Largest load on lock                        100 fF        100 fF        100 fF
   ==========================================  ============  ============  ============

5 Physical data
===============

The macro is 200 x 150 um. Table 4 gives its layout figures, which the
abstract encodes.

.. table:: Table 4 Layout

   ==================================  =========================================
   Item                                Value
   ==================================  =========================================
   Size                                200.000 x 150.000 um
   Signal pins                         east edge, met4, 1.6 x 1.2 um, on the
                                       met5 track pitch of 3.4 um
   Pin order, north to south           clk_out, lock, enable, outdiv[3:0],
                                       fbdiv[7:0], refdiv[5:0], ref_clk
   VDDA                                met4 strap, 3 um wide, 5 um from the
                                       west edge
   VSS                                 met4 straps, 3 um wide, 11 um from the
                                       west edge and 11 um from the east edge
   Obstructions                        li1 to met3 over the whole macro, met4
                                       except the straps and a 5 um strip along
                                       the east edge
   Halo                                25 um, free of cells and of met1 to
                                       met3 routing
   Antenna gate area                   0.2 um2 on each input
   Antenna diffusion area              0.9 um2 on clk_out, 0.35 um2 on lock
   ==================================  =========================================

Met5 is open over the macro, so the top's straps can cross it. VDDA must
come on straps of its own from the west edge of the die, and the core supply
must not share them.

6 Views
=======

Table 5 lists the views, which encode the figures above.

.. table:: Table 5 Views

   =============================  ===============================================
   File                           Content
   =============================  ===============================================
   views/disp_pll.lef             Abstract: size, pins, supplies, obstructions
   views/disp_pll_ss.lib          Timing and power at ss_100C_1v60
   views/disp_pll_tt.lib          Timing and power at tt_025C_1v80
   views/disp_pll_ff.lib          Timing and power at ff_n40C_1v95
   views/disp_pll_model.sv        Behavioural model for simulation
   =============================  ===============================================

7 Figures in the views
======================

Table 6 names, for each figure that the integration relies on, the file and
line that carry it. A LEF, a Liberty file or a behavioural model has no place
for the reference frequency, the jitter or the halo, so the top's constraints
and floorplan scripts carry those. The model takes its output period from the
measured ref_clk period and the dividers, and its frequency is therefore
checked at the 27 MHz reference with the dividers that presetn loads. A file
named with ``*`` stands for all three Liberty views, which hold the figure on
the same lines.

.. table:: Table 6 Figures in the views

   ===================  ====================  ===============================  ==================  ==============================
   Figure               Value                 File                             Line                Content
   ===================  ====================  ===============================  ==================  ==============================
   Reference frequency  27 MHz                constraints/rast_top_func.sdc    14                  ref_clk clock of 37.037 ns
   Output frequency     90 MHz                constraints/rast_top_func.sdc    12                  clk_pix clock of 11.111 ns on
                                                                                                   u_pll/clk_out
   Output frequency     90 MHz                views/disp_pll_model.sv          64                  half period from the measured
                                                                                                   reference period and the
                                                                                                   dividers
   Output frequency     90 MHz                rtl/rast_pkg.sv                  72 to 74            dividers after presetn (3, 40
                                                                                                   and 4)
   Output jitter        120 ps peak           constraints/rast_top_common.sdc  10                  setup uncertainty of 0.33 ns,
                                                                                                   which includes the jitter
   VDDA nominal         1.8 V                 views/disp_pll_tt.lib            33, 38, 44          nom_voltage, operating
                                                                                                   conditions and voltage_map
   VDDA lowest          1.60 V                views/disp_pll_ss.lib            33, 38, 44          as for the nominal VDDA
   VDDA highest         1.95 V                views/disp_pll_ff.lib            33, 38, 44          as for the nominal VDDA
   VDDA current         3 mA                  views/disp_pll_*.lib             99, 102             cell and VDDA leakage power, 3
                                                                                                   mA at the corner's VDDA
   VDDA pin             met4 strap, 3 um      views/disp_pll.lef               250 to 257          PIN VDDA, USE POWER
                        wide, 5 um from the
                        west edge
   VDDA pin             primary power         views/disp_pll_*.lib             89                  pg_pin (VDDA)
   Halo                 25 um                 flow/scripts/floorplan.py        32                  PLL_HALO, the keep-out placed
                                                                                                   around the PLL
   Halo                 25 um                 scripts/check_floorplan.py       49                  PLL_HALO, held on the placed
                                                                                                   design
   Halo content         no cells and no met1  flow/scripts/top_macros.tcl      18 to 20            placement blockage and met1 to
                        to met3 routing                                                            met3 obstructions over the
                                                                                                   keep-out
   Size                 200 x 150 um          views/disp_pll.lef               17                  SIZE 200.000 BY 150.000
   Size                 200 x 150 um          views/disp_pll_*.lib             83                  area of 30,000 um2
   Signal pins          east edge, met4       views/disp_pll.lef               24 to 242           every signal pin ends at the
                                                                                                   east edge, and the pins are
                                                                                                   the model's ports
   Lock output          asynchronous          views/disp_pll_*.lib             191, 192            one arc, from the rising edge
                                                                                                   of ref_clk
   Lock output          asynchronous          views/disp_pll_model.sv          81, 97              set by the lock counter on
                                                                                                   ref_clk, cleared by enable
   Lock output          asynchronous          constraints/rast_top_func.sdc    109, 110            bounded as a crossing, with no
                                                                                                   hold check
   Divider inputs       static while enabled  views/disp_pll_*.lib             121, 128, 136, 144  enable and the dividers, with
                                                                                                   no setup or hold arc
   Divider inputs       static while enabled  views/disp_pll_model.sv          106, 108            error on a divider change
                                                                                                   while enabled
   ===================  ====================  ===============================  ==================  ==============================

``scripts/pll_views_check.py`` reads Table 6 and the files that it names, and
fails on a row whose file disagrees with the value or holds the figure on
other lines than those given, so the table must be edited with the views.
Frequencies must agree within 0.1% and currents within 0.5%, and the setup
uncertainty must be at least the jitter. The check also requires the LEF's
signal pins to be the model's ports. The pin timing of Table 3 and the
antenna figures of Table 4 are not checked.
