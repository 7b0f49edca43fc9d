.. ============================================================================
.. frame_run.rst    Whole-frame cycle count on the testbench
.. ============================================================================

Whole-frame run
===============

``scripts/frame_run.py`` renders a 1920 x 720 frame on the top's testbench:
45 bands of 120 tiles, built from the workload's two-band pattern, with
16,200 tile-piece pairs (3.000 a tile), 42,435 stream beats and 345,600
pixel beats, every one of which the testbench's sink checks against the
model. Run frame_run on the RTL and testbench of commit 7e06f4d printed::

   frame: 1038864 cycles, 11.54 ms at 90 MHz, 64.13 a pair, -0.11% against 1.04 M
   FIGURE cycles_per_frame 1038864

Table 1 gives the figure against the specification's.

.. table:: Table 1 Whole-frame cycle count

   ========================  ==================  ==================
   Figure                    Specification       frame_run
   ========================  ==================  ==================
   Cycles a frame            1.04 M (11.5 ms)    1,038,864 (11.54 ms)
   Cycles a pair             64.2                64.13
   ========================  ==================  ==================

The count runs from the first stream beat to the last pixel beat. The run
took about ten minutes, of which the Verilator build was 547 s and the
simulation 62 s. It used seed 1 with no gaps or stalls at either stream, on
the RTL only, so neither gate-level timing nor back-pressure is in the
figure.
