.. ============================================================================
.. lane_gate_clones.rst    Lane tree with cloned clock gates
.. ============================================================================

Lane tree with cloned clock gates
=================================

Run lane_gate_clones tried to bring the lane's insertion towards the 1.9 ns
that the top's trunk leaves it (``runs/top_tree_pass.rst``). On the
placement of run lane_tree_pass, every clock gate with more than 14
registers was cloned, one copy a cluster with the same CLK, GATE and SCE
nets, each clone placed at its cluster's centre and driving it without a
buffer, under 70 placed clkbuf_16 taps, 9 branches and the buf_16 root at
the pin. Table 1 compares it with the planned tree, both at the tree stage
with placement-estimated parasitics and the late derate at ss.

.. table:: Table 1 Planned tree and cloned gates

   ===================================  ================  ================
   Figure                               lane_tree_pass    lane_gate_clones
   ===================================  ================  ================
   Insertion, ungated flops             3.66 to 3.87 ns   4.15 to 4.64 ns
   Insertion, gated flops               3.58 to 3.90 ns   4.10 to 4.78 ns
   Port registers, worst from the mean  0.105 ns          0.337 ns
   Worst clock pin slew at tt           105 ps            153 ps
   Clock gates                          161               666
   Delay cells from the balance         282               5,481
   Setup at ss after repair             -0.042 ns         -0.524 ns
   ===================================  ================  ================

The root drove nine branches (0.58 pF, 0.78 ns, 0.88 ns slew), each branch
took 0.84 ns, and clusters of 14 registers broke the slew limit with real
wire, so 2,688 leaf buffers were added behind the clones and the balance
padded every branch to the latest. The trial was not adopted. By the stage
delays at ss (root 0.45 ns, branch 0.45 ns, tap 0.40 ns, gate 0.45 ns) a
lane tree in sky130hd cannot come below about 1.9 ns, with the root driving
two or three buffers beside the pin and clones of 8 to 10 registers; that
tree was not built. The placement estimate read about 0.2 ns (6%) above
the routed SPEF on the earlier lane, so the figures above are close to what
routing would give. Equivalence with cloned gates was not run.
