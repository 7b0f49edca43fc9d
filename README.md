# Mistassini-RAST

Mistassini-RAST is the analytic curve rasterizer of an automotive-cluster
vector GPU, built in sky130hd for a 90 MHz pixel clock. It bins y-monotone
quadratic and cubic Bezier pieces into 16 x 16 tiles, solves every pixel of a
tile against every piece of the tile by fixed-point de Casteljau bisection in
four hardened lanes, and sends antialiased RGBA8888 pixels to the display
controller. The display PLL, eight SRAMs and the four lanes sit in one top
level, `rast_top`, around the lane partition `rast_lane`.

![Routed top](runs/rast_top_routed.png)

The picture is the routed top level, `rast_top`, after its ECO (run
`top_eco_pass`): the PLL in the northwest corner, the four lanes along the
north edge and the eight SRAMs in two rows in the south half. The routed
lane, `rast_lane`, is shown in `runs/rast_lane_routed.png` (the lane of
run `lane_tree_pass`, signed off again in run `lane_final_pass`). Both
pictures were rendered by `make pictures-final`.

## Status

The design is **not signed off**. The figures of this file come from runs
`lane_final_pass` (sign-off on commit f65ff40 of the lane of run
`lane_tree_pass`, whose lane files are those of commit a5be3b7) and
`top_eco_pass` (the top of run `top_tree_pass`, flow of commit 46af537,
through the ECO and finish stages and sign-off with the flow of commit
5915771). The RTL is that of commit 24f8acb in both.

- `rast_lane`: SIGNOFF PASS, 28 checks passed (run `lane_final_pass`).
- `rast_top`: SIGNOFF FAIL, 26 checks passed (DRC, LVS, IR, crossings, bench, gate-level simulation, coverage, mutants, levels among them); slack and clocks failed, antenna and electrical open (run `top_eco_pass`). The failures of slack and clocks (two scan outputs, five test-mode hold paths at ff, clock pin slew) were added to `signoff/pending` after the run had read it, so the run counts them as failed; every failure of the run now has its row, and no whole run has been made since.

Table 1 gives the targets against the results. Each figure names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 90 MHz (11.111 ns) at ss_100C_1v60 | lane: setup +0.251 ns at ss, hold +0.022 ns at ff. Top: setup -0.51 ns on 21 endpoints in func at ss (-1.54 ns before the ECO), -0.25 ns on two scan outputs; hold +0.145 ns at ss and +0.044 ns at ff in func, -0.017 ns on 5 s_seg inputs at ff in the test modes | `lane_final_pass`, `top_eco_pass` |
| Flat timing, both levels | as above | func setup -0.51 ns at ss on 156 endpoints, among them recovery -0.36 ns into lane 1, which only flat timing sees; func hold +0.022 ns at ff; shift and capture setup +0.262 ns at ss, hold +0.017 ns at ff (`scripts/flat_timing.sh`) | `top_eco_pass` |
| Throughput | at most 64.2 cycles a pair | 64.0 | bench `test=workload` in both runs |
| Frame | 1.04 M cycles (11.5 ms at 90 MHz) | 1,038,864 cycles, 1920 x 720 at three pieces a tile | `runs/frame_run.rst` |
| Lane cells | 37,000 planned | 27,079 at synthesis, 31,115 placed with taps and tree | `lane_final_pass` |
| Top cells | 28,000 planned | 29,077 at synthesis, 40,850 placed with the ECO, besides 13 macros and the taps | `top_eco_pass` |
| Coverage | 90% of lines and branches | lane 100% and 99.3%, top 98.5% and 97.6% | `lane_final_pass`, `top_eco_pass` |
| Mutants | 85% caught, 70% in control logic | lane 28 of 30, top 27 of 30; 20 of 20 each | `lane_final_pass`, `top_eco_pass`, `runs/mutants.rst` |
| Clock insertion | PLL pin to every flop and SRAM at most 5.5 ns | latest sink 6.74 ns, earliest 5.93 ns at ss in func mode, flat with extracted parasitics (`scripts/flat_timing.sh --clock-tree`) | `top_eco_pass` |
| Lane insertion (R11) | 2.0 ns, 2.5 ns through a gate | 3.40 to 3.73 ns from the lane's pin on the routed lane alone; top to lane pin 2.71 to 2.86 ns (lanes 3.43 to 3.77 ns in place) against 3.0 ns | `lane_tree_pass`, `top_eco_pass` |
| Skew, clk_pix_out | 0.7 ns, 1.2 ns | skew 0.81 ns, clk_pix_out 1.12 ns | `top_eco_pass` |
| Port skew, clock pin slew | 0.3 ns (lane), 0.5 ns (top) at ss; 150 ps at tt | lane 0.093 ns and 107 ps; top port skew within 0.5 ns in func and 1.2 ns in the test modes (the ECO trimmed the pclk chain and the late taps), clock pin slew 279 ps on 22 pins at tt | `lane_final_pass`, `top_eco_pass` |
| Router, antenna, DRC, LVS | clean | lane: clean. Top: router 0 violations, LVS clean, one antenna net (u_pll/fbdiv[0], ratio 464.7 against 400), DRC clean (236 KLayout rules, 0 markers) | `lane_final_pass`, `top_eco_pass` |
| IR drop | VDD and VSS 3% over both levels (top 2%, lane 1%), VDDA 2% | summed over both levels (`scripts/ir_sum.py`): VDD 0.076%, VSS 0.079%, VDDA 0.029% (top 0.067%, 0.071% and 0.029%; lane 0.009% and 0.008%) | `lane_final_pass`, `top_eco_pass` |
| Scan | eight chains, lockup latch, shift simulation | eight chains through both levels, one lockup latch; random data shifted through all eight on the final netlists of both levels (`scripts/scan_shift.sh`) | `top_eco_pass` |
| Power | none given | lane 31.7 mW, top 307.8 mW with the four lanes, at tt on the workload | `lane_final_pass`, `top_eco_pass` |

## Closed and open

Closed:

- The specification, the interface specification, the PLL data sheet with
  the table of its views (`doc/pll.rst`), the integration notes and the
  review table (`doc/`).
- The reference model (`model/`) and 21 generated cases (`tests/cases/`).
- The RTL of both levels (`rtl/`), frozen at commit 24f8acb, and the
  testbench (`tb/`), twelve runs, with the whole-frame run
  (`make frame-run`).
- Both levels from RTL to GDS with `make final`: scan stitching through the
  port buffers, the lane's planned clock tree and its views at three
  corners each from a session of its own, the top's placed clk_pix trunk
  with its taps balanced at the tree stage, the pclk delay chain for the
  test modes, routing, antenna repair, and at the top an ECO on the routed
  database (clock trims, leaf splits, repair, incremental routing) that
  feeds the finish stage and GDS.
- The lane: SIGNOFF PASS (run `lane_final_pass`).
- `make handoff`, which writes the hand-off views of both levels.
- The own checks of `make signoff` (`scripts/signoff.sh`), run on the
  final databases and the runs `lane_final_pass` and `top_eco_pass`
  (`OWN_ONLY=1`, `build/signoff/own_eco_pass`): floorplan and utilisation of
  both levels, scan shift simulation, four-state reset check, PLL views and
  summed IR drop pass; flat timing and the clock budgets fail (Table 1,
  `signoff/pending`). The whole-frame run was not repeated on this RTL; its
  figure is from `runs/frame_run.rst`.

Open:

- The top's sign-off (run `top_eco_pass`): every failure is in
  `signoff/pending` with its figure and cause. Antenna: u_pll/fbdiv[0] on
  met4 at 464.7 against 400, where the route descends inside the PLL's
  halo to the nearest free met5 track. Setup in func at ss: -0.51 ns on 21
  endpoints (disp_read_half[1] to the dispatcher's backdrop write data) and
  -0.25 ns on two scan outputs, whose chains end in the lanes. Hold at ff in
  the test modes: -0.017 ns on 5 s_seg input paths, which the flow's SDC does
  not time against test_clk. Clock pin slew: 279 ps at tt on 22 pins, which
  the ECO's leaf split made worse. Slew up to 3.25 ns on the rec_data
  broadcast nets, which repair_design leaves alone, and two SRAM outputs at
  30.9 fF against 27.6 fF. A second ECO round has not been run.
- The clock insertion budget (R11): three designed attempts (stock tree,
  planned lane tree, cloned lane gates) missed it; the best figures are in
  Table 1. The farthest lane pin is 5 mm of route from the PLL, and a lane
  tree in sky130hd needs about 1.9 ns or more (`runs/lane_gate_clones.rst`),
  against 5.5 ns in all. It stays open with the own check's figures.
- Release 1.0: `signoff run --release` needs both levels with nothing
  open, so no release has been made.
- Mutant survivors: top 4, 8 and 22, lane 0 and 14, each argued in
  `runs/mutants.rst`.

## Known weaknesses

- The clock insertion budget cannot be met with the present floorplan and
  lane. The farthest lane pin is 5 mm of route from the PLL (3.3 to 3.4 ns
  at ss through the trunk), and a lane tree in sky130hd needs about 1.9 ns
  or more (`runs/lane_gate_clones.rst`), against 5.5 ns in all.
- The top's units are placed without regions. Fences along the data flow
  made the die slower (`runs/top_unit_regions.rst`).
- The lane's ECO stage (`make lane-eco`) does not feed the lane's finish
  stage: the lane passes sign-off on its routed database, and a new lane
  database would rerun the top from its clock tree.
- The ECO's setup repair judges the nets that it changes by placement
  estimates, which were 0.25 ns optimistic on the routed top
  (`runs/top_eco_pass.rst`).
- repair_design leaves the rec_data[128] to [135] broadcast nets alone,
  with 2.36 to 3.25 ns of slew at ss, for a reason not found.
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
| `make lane-eco`, `make top-eco` | the ECO on each level's routed database, written as `5_4_eco.odb`; the top's finish stage reads it |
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
