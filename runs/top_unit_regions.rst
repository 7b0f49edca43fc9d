.. ============================================================================
.. top_unit_regions.rst    Top units fenced along the data flow
.. ============================================================================

Top units in fenced regions
===========================

Run top_unit_regions placed the top with one exclusive region for each unit
along the data flow: the command processor by the s_seg pins, the binner
between it and the SRAMs' port-0 faces, the dispatcher between the port-1
faces and the lanes' record pins, a broadcast register set at each lane,
the packer and its lane FIFOs under the m_pix pins, and APB and registers by
the south pins. Each fence was sized from its unit's cell area at 40% fill
with 20 um channels, from the macro positions of the floorplan. The clock
and reset control, the SRAM wrappers and the top-level cells stayed free.
The run went from the floorplan of the RTL of commit 24f8acb through
scan stitching and detailed placement (NUM_CORES = 4), and was timed at ss
with ideal clocks and placement parasitics.

The global placer counted every placement blockage against each fence's free
area and stopped with GPL-0304, so the trial held the eight blockages as
empty regions during global placement and restored them afterwards.

The units became compact, and the paths that had been named in run
top_routed_pass met, but the die as a whole got worse. Table 1 compares it
with the unfenced placement of run top_routed_pass.

.. table:: Table 1 Placement without and with unit fences (ss, ideal clocks)

   =========================================  ==============  ==============
   Figure                                     unfenced        fenced
   =========================================  ==============  ==============
   piece_valid to the segment stores' web0    +0.12 ns        +6.40 ns
   disp_read_half to backdrop write data      +0.33 ns        +3.02 ns
   s_seg inputs to the command processor      -0.83 ns        +0.13 ns
   Worst setup (u_lane3/rst_n)                -2.79 ns        -5.67 ns
   Total negative setup                       -376 ns         -992 ns
   Failing setup endpoints                    1,118           1,479
   Worst hold, fast corner                    -0.82 ns        -1.01 ns
   Buffers added by repair                    5,748           11,572
   Wirelength after detailed placement        2.81e6 um       4.56e6 um
   Congestion estimate after global place     1.126           1.316
   Command processor registers, box           4,177 x 1,602   102 x 898
   Dispatcher registers, box                  2,628 x 1,928   575 x 288
   =========================================  ==============  ==============

With the units held apart, the nets between them and the reset tree crossed
the die, and the sorter landed at the west edge away from the tile-list
SRAM. The fences were therefore not adopted, and the top is placed without
them. A next trial should keep the command processor and binner in one
fence by the tile-list SRAM and give the reset its own buffered spine before
the regions are tightened. Neither clock tree nor routing was run with the
fences.
