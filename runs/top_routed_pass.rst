.. ============================================================================
.. top_routed_pass.rst    Top from RTL to GDS and its sign-off runs
.. ============================================================================

Top routed pass
===============

Run top_routed_pass took the top from the RTL of commit 24f8acb through
synthesis, floorplan, placement with scan stitching, the clock tree,
routing and the GDS, on the lane of run lane_full_pass, with the flow of
commit 2c4366b at 6 threads (``make top-final``). The lane's layout and
views were unchanged, since the RTL change lies in the top's registers.

Clock tree and hold
-------------------

Run top_full_pass left -6.4 ns of hold in the test modes, because test_clk
reaches the pclk mux beside its pin on the south edge at once, and the
clk_pix mux beside the PLL only after crossing the die. The new
top_clock_balance.tcl adds clock delay buffers behind the pclk mux after
the tree until the mean test_clk arrivals of the two register sets meet at
ss, and then runs the usual repair::

   [INFO FLW-0942] test_clk mean arrival at slow: pclk registers 1.735 ns, clk_pix registers 10.451 ns
   [INFO FLW-0943] 10 clock delay buffers behind the pclk mux: pclk registers 10.324 ns, clk_pix registers 10.451 ns

The repair then met hold everywhere, with 636 hold buffers, and left setup
at -0.104 ns on 4 endpoints in the command processor's packet groups.

The branch roots of top_clock_trunk.tcl were also to be moved beside the
clk_pix mux. A trial on the placement of top_full_pass showed that the
script places them there, but that the tree builder moves the driver of
each net that it is given back to the centre of the net's sinks, so the
mean clk_pix arrival stayed at 7.61 ns. Larger sink clusters (30 sinks,
100 um) gave the same 7.61 ns, and fewer, larger buffers with 300 um
between them 9.17 ns. The move was therefore left out. The register branch
stays 2.8 ns of repair buffers away from the PLL and ten clkbuf_16 levels
deep, and the clock budgets of the specification are missed (see below).

Routing
-------

Global routing ended with the known overflow over the PLL's east pins, and
its antenna repair placed 3,232 diodes in five rounds. Detailed routing
reached no violation in each of its six runs. The five rounds of antenna
repair between them placed 646, 135, 14, 1 and 1 diodes and left one net,
ref_clk, over the limit: it runs on met4 from its port to the PLL's pin,
and the one diode that the repair can place beside the pin does not cover
its side area ratio of 719 against 400. Routing took 71 minutes.

Sign-off
--------

``signoff run signoff/rast_top.toml --record`` then ran whole, in func,
shift and capture at every corner, at 8 threads with patience 3, on the
lane's whole run of the same RTL. It took 97 minutes, and the KLayout deck
ran for about 80 of them beside the other checks. Table 1 gives its result.

.. table:: Table 1 Top sign-off, run top_routed_pass

   ===================  ==========================================================
   Check                Result
   ===================  ==========================================================
   bench, coverage      17 of 17 runs; 98.3% of lines, 97.1% of branches
   gatesim              24 of 24 runs on the synthesised and final netlists
   mutants              27 of 30 caught; survivors 4, 8 and 22 as before
   lvs, routing         pass; the lanes, the SRAMs and the PLL as black boxes
   crossings, sdc       pass in every mode
   grid, ir, power      pass; VDD 0.067%, VSS 0.071%, VDDA 0.030% (limit 2%);
                        315.3 mW at tt on the workload with the four lanes
   drc                  fail: 40 markers of m5.1 and 10 of m5.2, all at the
                        east ends of the ten VDDA met5 straps over the PLL
   electrical           fail: slew up to 3.46 ns on 2,295 pins at ss, SRAM
                        dout1 load up to 46.1 fF against 27.6 fF on 28 pins,
                        nine scan ports without a port buffer
   levels               open: the lane's run is OPEN
   structure            fail: the lockup latch and apb_penable were not listed
   equiv, rtl           fail: the lanes' stitched scan_in pins against the
                        RTL's ties; in rtl also the arrays that synthesis packs
                        into wider words (170 of 6,970 registers)
   antenna              fail: ref_clk at the PLL pin, ratio 719 against 400
   slack                fail: func setup -3.14 ns (scan_in[1]) and -0.90 ns
                        (55 paths) at ss; func hold -0.024 ns at ff; shift and
                        capture hold -0.54 ns at ss, -0.39 ns at ff
   clocks               fail: port skew 1.32 ns at ss (limit 0.5), clock pin
                        slew 560 ps at tt on 7 of 7,026 pins
   ===================  ==========================================================

The structure, equiv and rtl misses were faults of the configuration. With
the latch and the unread input listed, the lanes' scan_in pins held at the
RTL's 0 in the functional comparison, and the packed arrays under
``[[retimed]]``, all three pass in a partial run (``--only
structure,equiv,rtl``, out folder top_config)::

   PASS  structure    7 of 7 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 69 s

The other misses are listed in signoff/pending for the next whole run.
The worst functional setup paths run from piece_valid to the segment
stores' write enables through 22 buffers, and from disp_read_half to the
dispatcher's backdrop write data, both of which grew after global route,
where the top skips its repair. In the test modes the pclk registers are
now clocked up to 0.5 ns after the clk_pix registers, the other way round
from top_full_pass::

   3.27 ^ u_regs/bridge_rdata[1]$_DFFE_PP_/CLK (clk_pix branch, ff)
   3.61 ^ u_apb/apb_prdata[1]$_DFF_PN0_/D
   3.65 ^ u_clkrst/u_clk_apb_mux/pclk_delay_06119/X (tenth delay buffer)
   4.01 ^ u_apb/apb_prdata[1]$_DFF_PN0_/CLK
  -0.39   slack (VIOLATED)

Own checks
----------

scripts/signoff.sh's checks ran on the final databases, the netlists of
both whole runs and every corner's SPEF of both levels:

.. table:: Table 2 Own checks, run top_routed_pass

   ====================  =======  ==================================================
   Check                 Result   Figures
   ====================  =======  ==================================================
   floorplan, lane       pass     outline, channels and utilisation
   floorplan, top        pass     SRAM rows, 99.8 um channels, lanes 29.9 um apart
   flat timing           fail     func setup -2.78 ns at ss (153 endpoints), func
                                  hold -0.16 ns at ff, shift and capture hold
                                  -0.47 ns at ff
   clock tree            fail     insertion 6.42 to 9.26 ns (limit 5.5), skew
                                  2.83 ns (0.7), clk_pix_out 8.44 ns (1.2)
   scan shift            pass     eight chains of 5,394 to 5,396 flops, random data
   reset check           pass     control outputs known 400 cycles after reset
   summed IR drop        pass     VDD 0.075%, VSS 0.080% (limit 3%), VDDA 0.030% (2%)
   ====================  =======  ==================================================

Flat timing reads the lanes as netlists with their own SPEF, where the
command reads their timing views; the difference between the two setup
figures was not traced. clk_pix_out arrives at 8.44 ns because top_clock_trunk.tcl sent its
output buffer (u_clkrst/_16_) to the register branch with the registers, so
it is driven from a leaf at the west edge. The buffer belongs on the root:
the script now keeps it there, which a trial of the tree stage on this
placement showed (FLW-0939, the mux driving the two branch roots and the
clk_pix_out buffer), but no routed pass has run with the change.

.. image:: rast_top_routed.png
   :alt: Routed top level
