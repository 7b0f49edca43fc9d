# Mistassini-RAST

Mistassini-RAST is the analytic curve rasterizer of an automotive-cluster
vector GPU, built in sky130hd for a 90 MHz pixel clock. It bins y-monotone
quadratic and cubic Bezier pieces into 16 x 16 tiles, solves every pixel of a
tile against every piece of the tile by fixed-point de Casteljau bisection in
four hardened lanes, and sends antialiased RGBA8888 pixels to the display
controller. The display PLL, eight SRAMs and the four lanes sit in one top
level, `rast_top`, around the lane partition `rast_lane`.

![Routed top](runs/rast_top_routed.png)

The picture is the routed top level, `rast_top`, from run
`top_routed_pass`: the PLL in the northwest corner, the four lanes along the
north edge and the eight SRAMs in two rows in the south half. The routed
lane, `rast_lane`, is shown in `runs/rast_lane_routed.png` (run
`lane_full_pass`).

## Status

Run top_tree_pass (flow of commit 46af537, sign-off on commit 2b5aa46) ended SIGNOFF FAIL: antenna (one PLL divider net) and slack (test-mode hold up to -1.55 ns, func hold -0.056 ns at ff) fail; clocks and electrical stay open; DRC, LVS, IR, levels and 22 other checks pass. Run lane_tree_pass gave SIGNOFF PASS for rast_lane. The figures below are older where they name run top_routed_pass.

The design is **not signed off**. Both levels have been taken from the RTL
to GDS and through a whole sign-off run in func, shift and capture at every
corner. The figures below come from the RTL of commit 24f8acb with the flow
of commit 2c4366b (top) and b890009 (lane), in runs `lane_full_pass` and
`top_routed_pass` (`runs/`). The lane's layout was built from commit
2531ec4, whose lane files equal those of 24f8acb, and its second whole run
was made on 24f8acb.

- `rast_lane`: SIGNOFF OPEN. Every check passes but two clock figures, the
  port skew at ss and the clock pin slew at tt, which stand in
  `signoff/pending`.
- `rast_top`: SIGNOFF FAIL. Three checks (structure, equiv, rtl) failed on
  faults of the sign-off configuration, which were mended after the run and
  pass in a partial run of those three checks (`top_config`). The rest that
  failed are antenna (one net), drc (50 markers at the VDDA straps' ends),
  slack, clocks and electrical, listed with their figures in
  `signoff/pending` for the next whole run, which has not been made. The
  levels check is open only because the lane's run is OPEN.

The RTL is ready to freeze: the last change (commit 24f8acb) opens three
clock gates in reset, for the gate-level fault of run `lane_full_pass`, and
no run since has called for another. The outlines that the utilisation
targets give from the measured area (R12) are:

| Level | Die | Core | Utilisation |
|---|---|---|---|
| `rast_lane` | 920.0 x 924.8 um, 850,816 um2 | 909.0 x 913.9 um, 830,717 um2 | 50% of standard cells at floorplan, 59.1% at sign-off (taps, repair and tree) |
| `rast_top` | 4,409.1 x 3,157.9 um (1.40:1), 13.92 mm2 | 4,388.9 x 3,136.2 um | 44% at floorplan, counting the SRAMs, the PLL and the four lane outlines; 46% routed |

Table 1 gives the targets against the results. Each figure names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 90 MHz (11.111 ns) at ss_100C_1v60 | lane: setup +0.192 ns at ss, hold +0.028 ns at ff. Top: setup -0.90 ns on 55 paths and -3.14 ns from scan_in[1] in func at ss; hold -0.024 ns in func at ff and -0.54 ns in the test modes | `lane_full_pass`, `top_routed_pass` |
| Flat timing, both levels | as above | func setup -2.78 ns at ss (153 endpoints), func hold -0.16 ns at ff, test-mode hold -0.86 ns at ss and -0.47 ns at ff (`scripts/flat_timing.sh`) | `top_routed_pass` |
| Throughput | at most 64.2 cycles a pair | 64.0 | bench `test=workload` |
| Lane cells | 37,000 planned | 27,079 at synthesis, 31,676 placed with taps and tree | `lane_full_pass` |
| Top cells | 28,000 planned | 40,617 routed (4,029 of them diodes), besides 13 macros and 105,767 taps | `top_routed_pass` |
| Coverage | 90% of lines and branches | lane 100% and 99.3%, top 98.3% and 97.1% | `lane_full_pass`, `top_routed_pass` |
| Mutants | 85% caught, 70% in control logic | lane 28 of 30, top 27 of 30; 20 of 20 each | `runs/mutants.rst`, `top_routed_pass` |
| Clock insertion | PLL pin to every flop and SRAM at most 5.5 ns | latest sink 9.26 ns, earliest 6.42 ns at ss, flat with extracted parasitics (`scripts/flat_timing.sh --clock-tree`) | `top_routed_pass` |
| Lane insertion (R11) | 2.0 ns, 2.5 ns through a gate | 3.65 to 3.86 ns ungated, 3.77 to 3.99 ns gated, counted from the top's last clock buffer; top to lane pin 3.90 to 4.27 ns against 3.0 ns | `top_routed_pass` |
| Skew, clk_pix_out | 0.7 ns, 1.2 ns | skew 2.83 ns, clk_pix_out 8.44 ns | `top_routed_pass` |
| Router, antenna, DRC, LVS | clean | lane: clean. Top: router 0 violations, LVS clean, one antenna net (ref_clk, ratio 719 against 400), 50 markers of m5.1 and m5.2 at the east ends of the VDDA met5 straps over the PLL | `lane_full_pass`, `top_routed_pass` |
| IR drop | VDD and VSS 3% over both levels (top 2%, lane 1%), VDDA 2% | summed over both levels: VDD 0.075%, VSS 0.080%, VDDA 0.030% (top 0.067%, 0.071% and 0.030%; lane 0.008% and 0.009%) | `lane_full_pass`, `top_routed_pass` |
| Scan | eight chains, lockup latch, shift simulation | eight chains of 5,394 to 5,396 flops through both levels, one lockup latch; random data shifted through all eight on the final netlists of both levels | `top_routed_pass` |
| Power | none given | lane 33.8 mW, top 315.3 mW with the four lanes, at tt on the workload | `lane_full_pass`, `top_routed_pass` |

## Closed and open

Closed:

- The specification, the interface specification, the PLL data sheet, the
  integration notes and the review table (`doc/`), with the six cases of the
  second review (R17 to R22).
- The reference model (`model/`) and 19 generated cases (`tests/cases/`).
- The RTL of both levels (`rtl/`), ready to freeze, and the testbench
  (`tb/`), twelve runs with the directed cases of the second review inside
  them.
- Both levels from RTL to GDS with `make final`: scan stitching on the
  global placement, the lane's views at three corners each from a session
  of its own, the top's clock mux beside the PLL, its split clk_pix root and
  the pclk delay that matches the two trees in the test modes, routing,
  antenna repair and GDS.
- A whole sign-off run of each level (`runs/lane_full_pass.rst`,
  `runs/top_routed_pass.rst`).
- The own checks in `make signoff` (`scripts/signoff.sh`), each run on the
  final databases and netlists of both levels: floorplan and utilisation
  (pass at both levels), flat timing with every corner's SPEF (fail, see
  Table 1), the clock budgets (fail, see Table 1), the scan shift
  simulation (pass), the four-state reset check (pass) and the summed IR
  drop (`scripts/ir_sum.py`, pass).

Open:

- A whole sign-off run of the top with the mended configuration and the
  pending rows; the last whole run predates both.
- The top's setup and hold after routing. The repair after global route is
  skipped at the top, so 55 paths (50 between registers, 5 from the s_seg
  and m_pix ports) miss setup by up to 0.90 ns in func at ss, and the functional-mode budget of the scan inputs is not in
  the flow's SDC (scan_in[1], -3.14 ns). The pclk tree's delay buffers were
  matched at ss with placement parasitics and are up to 0.5 ns late on the
  routed top, which leaves hold misses of up to -0.54 ns in the test modes.
  All of them are for an ECO stage on the routed top, which does not exist
  yet.
- The clock budgets (R11). The tree builder moves each branch root back to
  the centre of its sinks, so the register branch starts 2.8 ns of repair
  buffers from the PLL and then runs ten clkbuf_16 levels; the lanes' own
  trees add 3.7 to 4.0 ns; clk_pix_out is driven from a leaf of the
  register branch, because top_clock_trunk.tcl moved its buffer there with
  the registers. The register branch wants a trunk of its own placed from
  the PLL. The flow after commit af62fae keeps the clk_pix_out buffers on
  the root (mux, buf_4 and port buffer within 50 um of each other in a
  trial of the tree stage on this placement), but no routed pass has run
  with it yet.
- The top's clock port skew (1.32 ns at ss against 0.5 ns, the dispatcher's
  gated paint table) and clock pin slew (560 ps at tt on 7 pins), and the
  lane's (0.337 ns against 0.3 ns; 280 ps on 5 pins).
- The ref_clk antenna violation at the PLL pin, and the m5.1 and m5.2
  markers where the VDDA straps end over the PLL's VDDA pin.
- Slew (up to 3.46 ns on 2,295 pins at ss) and SRAM output load (up to
  46 fF against 27.6 fF on 28 pins) after routing, for the same ECO's
  repair, and nine scan ports without a port buffer.
- Mutant survivors: top 4, 8 and 22, lane 0 and 14 (`runs/mutants.rst`).

## Known weaknesses

- The clock insertion budget cannot be met with the present floorplan and
  lane. The farthest lane pin is 5 mm of route from the PLL (3.3 to 3.4 ns
  at ss through the trunk), and a lane tree in sky130hd needs about 1.9 ns
  or more (`runs/lane_gate_clones.rst`), against 5.5 ns in all.
- The top's units are placed without regions. Fences along the data flow
  made the die slower (`runs/top_unit_regions.rst`).
- The ECO stages (`make lane-eco`, `make top-eco`) do not yet feed the
  finish stage, so the routed top keeps the slew, load and setup misses
  that the repair after global route would have caught
  (`runs/eco_top_two_session.rst`).
- The lane is 46% over its cell estimate and the top more than twice its own
  (`runs/sizing.rst`), so the top's die is 4.4 x 3.2 mm against the plan's
  3.8 x 2.7 mm core. 9,033 scan flops a lane (twice the plan's 4,400) follow
  from the two register stages a bisection and the 10-bit and 13-bit pixel
  accumulators.
- A run of own-pass PATH_ENDs costs 75 to 80 cycles a pass instead of 64,
  and each PATH_END now reads six backdrop words; runs of own passes were not
  measured again. The workload has none.
- The lane's limit of three recirculations is never reached at six stages:
  the review's pair at (-1, -1, 0, +1) LSB spans 512 of 1,024 and ends in its
  first pass. Only the model's test at two stages reaches the limit.
- The PLL model loses lock with EN set only on the testbench's request
  (`disp_pll_control::hold_unlocked` in `views/disp_pll_model.sv`), and it
  keeps clk_out running while unlocked, which the PLL data sheet does not
  specify. No case checks clk_pix during a loss of lock.
- The gate-level fault of the paint tables mended in commit 24f8acb shows
  only from a start in which the clk_pix reset is already low at time zero
  with no clock on the gated flops. From any other start the faulty RTL
  clears the tables too, so no case at the ports can catch it from every
  start. The start-up check caught it from both of the 16 random starts
  that showed it (`runs/mutants.rst`, section 4). The pending and active
  tables are loaded by each frame's first band before use, so their reset
  values cannot be seen at the ports.
- From random starts 4, 8, 10, 12 and 16 of the RTL every run of the bench
  fails at start-up, because the synchronised clk_pix reset starts high
  with its source low from time zero and falls only at the first clk_pix
  edge. Gate-level simulation uses seeds 1 to 3 and all ones, which pass.
- The cubic bit of the piece header (bit 6 of the `u_seg_header` word) is
  written and never read, which leaves mutant top 8 uncaught.
- Since the windings are 10-bit, the dispatcher's write-back saturation can
  no longer act, so a mutant that makes it wrap would survive.
- Synthesis packs the binner's winding array and the sorter's queues into
  wider memory words, so the rtl check compares those registers only by its
  random runs (`[[retimed]]` in `signoff/rast_top.toml`). Packed arrays in
  the RTL would keep their names.
- The lanes' scan_in pins are held at the RTL's 0 in the functional
  comparison, and the scan inputs are held low by case analysis in func
  mode, so integration must tie them low in functional mode.
- The scan shift simulation takes about 7 minutes, mostly Verilator's
  build, and Verilator is two-state: contention shows only in the script's
  netlist walk and in its slower Icarus option.
- `scripts/pll_views_check.py` cites the views by line number, so an edit
  of a cited file fails it until the table in `doc/pll.rst` is updated.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, which judges every level.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog and KLayout.
- The sky130A PDK in `$PDK_ROOT` with sky130_fd_sc_hd and the sky130 SRAM
  macros.
- Python 3 with pytest.

## Use

The test command is:

    make ci

It runs the model's unit tests, checks that the committed cases equal a
fresh generation, runs `signoff` with `lock,design,bench,coverage,mutants`
at both levels, takes the lane through global placement, runs `signoff --early` on
both levels, holds the placed lane and the flow's settings to the floorplan
and scan targets, runs the four-state reset check and checks the PLL views
against the data sheet's table.

Other targets:

| Target | Result |
|---|---|
| `make place` | both levels through detailed placement in `build/` |
| `make lane-final` | the lane routed, with its final report and GDS |
| `make final` | both levels to GDS, with the lane's views at ss, tt and ff |
| `make signoff` | `make final`, then `signoff run` on both levels and the own checks |
| `make check-floorplan` | floorplan and scan targets on the placed databases |
| `make pictures` | placed layout pictures of both levels |
| `make pictures-final` | routed layout pictures of both levels |
| `make placed-timing` | placed timing of both levels at ss |
| `make top-clock-tree` | the clock budgets on the top's tree database with placement-estimated parasitics and the routed lanes |
| `make lane-eco`, `make top-eco` | the ECO on each level's routed database, written as `5_4_eco.odb` |
| `make handoff RUN=name` | hand-off views of both levels in `build/handoff/` and `runs/handoff_manifest.txt` |
| `make frame-run` | a whole 1920 x 720 frame on the testbench, `FIGURE cycles_per_frame` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, PLL data sheet, integration notes, review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator and its tests |
| `tests/cases/` | generated test cases |
| `views/` | PLL views and the SRAM's cycle model for simulation |
| `constraints/` | SDC of both levels by mode |
| `flow/`, `scripts/` | flow settings, hooks, floorplan generator and checks |
| `designs/`, `signoff/` | design files and sign-off configurations |
| `runs/` | run table, run records and layout pictures |
