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
`top_eco5_pass`): the PLL in the northwest corner, the four lanes along the
north edge and the eight SRAMs in two rows in the south half. The routed
lane, `rast_lane`, is shown in `runs/rast_lane_routed.png` (run
`lane_rebuild_pass`, the same lane as run `lane_eco3_pass`). Both pictures
were rendered by `scripts/render_layout.py` from the final databases of
those runs. Main's lane is shown routed in
`runs/rast_lane_cluster_routed.png` (run `lane_slew_limit`), and its top,
with the lanes in a 2 x 2 cluster and the SRAMs in two columns east of it,
finished after its ECO and clock pass in `runs/rast_top_columns_routed.png`
(run `top_clock_source`, `6_final.odb`) and placed in `runs/rast_top_placed.png` (run
`top_capture_route`, the command of `make pictures`), with the lane's
placement in `runs/rast_lane_placed.png`, all rendered by the same
script.

## Status

Release 1.0, commit 994cd56, is the project's signed-off state: both levels
give SIGNOFF PASS with `signoff run --release` (`doc/release.rst`,
`runs/release_1.0.rst`). Its own clock budgets, insertion 5.5 ns and skew
0.7 ns, are missed and stay open. Table 1 gives release 1.0's figures and
the commits that built them, and release 1.0 stays buildable from its
commit.

Main now carries the work of release 1.1, which moves both clock trees by
floorplan (the plan's section on release 1.1): the lanes in a 2 x 2 cluster
beside the PLL, the lane's signal pins on one edge and its clock pin facing
the vertical channel, a lane clock tree of five cells, new lane port
budgets from the window of 4.8 to 5.5 ns, and the top's trunks, leaves
and pclk tree rebuilt for the cluster, with the SRAMs in two columns east
of the cluster (a departure from the plan, not reviewed). The clock
budgets of release 1.1 were deferred while three faults were mended on
main, and stay open:

- DROPPED read short in a packet of more than 65,535 pieces (65,471 for
  66,001 dropped pieces, 0 for one), since it was the difference of two
  saturating 16-bit counters. The binner now counts the dropped pieces
  directly and saturates only the count (commits 0ca4732 and ad57fc6).
- One PLL_CTRL write could change the PLL's dividers and raise its
  enable on the same pclk edge, with no bound on their skew at the PLL.
  The enable pin now rises one pclk cycle after a write that sets EN
  (commit 0ca4732), and with EN when hardware sets it after presetn.
- The lane's constraints set no slew limit, so the lane was judged
  against the cells' 1.5 ns. They now set the specification's 0.75 ns
  (commit d21a182).

The bench tests `dropped_saturate`, `dropped_wrap` and `pll_dividers`, and
a divider monitor in every run, fail on the previous RTL and pass on
main's. Main's top was first signed off as run `top_drop_count` (commit
109a539: SIGNOFF PASS with `--record`, 30 checks, `runs/top_drop_count.rst`)
on the lane of run `lane_slew_limit` (commit 50f8fb4, 28 checks, worst
slew 0.683 ns at ss against 0.75 ns). Its 14 late tap groups left the
latest clk_pix sink at 5.720 ns and the skew at 0.868 ns.

Main now adds a clock pass after the ECO (stage `top-eco6`,
`flow/scripts/eco_clock_source.tcl`), which feeds the tap groups that
stay late from earlier feed buffers beside them, and sets aside a fifth
ECO pass whose routed result fails its check. Both levels were rebuilt
with `make final TREE_GATE=report` from an empty `build/` on a new
machine of the same kind, with the flow of commit d66675b up to the fourth
ECO pass and of commit d8316d9 from the fifth (`runs/top_clock_source.rst`):

- the lane (run `lane_clock_source`, commit 80c436d): **SIGNOFF PASS**
  with `--record`, 28 checks, every figure equal to run
  `lane_slew_limit`'s;
- the top (run `top_clock_source`, sign-off at commit d8316d9):
  **SIGNOFF PASS** with `--record`, 30 checks, estimated setup +0.068 ns
  and hold +0.048 ns at worst over its modes and corners, worst slew
  0.7058 ns at ss on u_seg_store3/u_macro/addr0[1] against 0.75 ns, DRC,
  LVS, IR (0.074%) and antenna clean, 339.2 mW.

The clock pass fed one feed cluster and seven taps again, and left two
taps late that no earlier feed reaches. On the own check of the clock
budgets, flat with extracted parasitics at both levels, the latest
clk_pix sink reads 5.565 ns against 5.5 ns (u_seg_store1's capture
registers, behind clk_pix_tap_109) and the skew 0.716 ns against 0.7 ns, from
5.720 ns and 0.868 ns in run `top_drop_count`. Both budgets stay open in
`signoff/pending`, with each lane's flop spread (0.319 ns against 0.3 ns)
and the lane's utilisation (58.6% against the 50% target with 8 points of
allowance, after its slew repair at 0.75 ns). The other own checks of
`make signoff` pass on these two runs (`runs/top_clock_source.rst`,
section 7): flat timing reads func setup +0.098 ns at ss and hold
+0.048 ns at ff (`runs/flat_timing_clock_source.txt`, estimates).

A whole `make -j2 signoff` from an empty `build/` at commit 4618a39 (run
`make_signoff_clean`, `runs/make_signoff_clean.rst`) took both levels
through lane-views, which waits for lane-abstract since that commit, and
the top through its tree-stage gate (missed, routed past it), routing
and three ECO passes, and stopped in the fourth ECO pass on a
segmentation fault of OpenROAD in the setup repair. Its cause:
`repair_timing` switches to detailed-routing parasitics and an
incremental global route whenever every net of the design has a wire,
and no global route runs in an ECO session. Every ECO session now keeps
the placement estimates that it sets (`flow/scripts/eco_estimates.tcl`,
commit 1c49653). `make -j2 signoff` on that build (run
`make_signoff_eco`, `runs/make_signoff_eco.rst`, stages up to the top's
route kept by their unchanged inputs) then ran all five ECO passes, the
clock pass and the top's finish stage, each pass's check passing. The
lane gave SIGNOFF PASS (29 checks, the figures of run `lane_slew_limit`),
and the top failed sign-off in electrical on 2 pins of one net at
0.7502 ns against the 0.75 ns transition limit at ss (u_seg_store0/_294_/A,
which the flow's extraction held at 0.7494 ns), so `make signoff` gives
no sign-off of the top on main now and fails. Two rules for nets near
the limit in the clock pass (commits c91552e and d31f7f9) left new slew
misses in its routed result and were withdrawn (commit d616114). The
figures of run `top_clock_source` above come from an earlier build.

The figures of release 1.0 come from runs `lane_resize_pass` and
`top_eco5_pass`, whole sign-offs with `--record` of both levels built by
`make final` on this machine from an empty `build/`: the lane and the top
up to its third ECO pass from commit 1fbf89c, the fourth pass from commit
236ac20 and the fifth pass and finish stage from commit fcc64c9, each of
whose flows differs from the one before only in the stages that it added
or changed (`runs/top_crossing_pass.rst`, `runs/top_eco5_pass.rst`). The
release runs `release_lane` and `release_top`, made by `RELEASE=1 make
signoff` from a clean tree at commit 994cd56 on that build, matched every
recorded figure, and the release's own checks repeated the figures of
Table 1. Figures that these runs did not give name their own run.

- `rast_lane`: SIGNOFF PASS, 28 checks passed with `--record` (run
  `lane_resize_pass`), 29 with `--release` (run `release_lane`).
- `rast_top`: SIGNOFF PASS with `--release`, 31 checks passed (run
  `release_top`): estimated setup +0.153 ns and hold +0.0997 ns at worst, every pin
  within its slew and load limits, DRC, LVS, IR and antenna clean. Its
  record run `top_eco5_pass` failed only on the pending row for the slew
  pin of run `top_crossing_pass`, which had nothing left to cover and was
  removed after the run.

Table 1 gives the targets against the results. Each figure names its run.
The SRAM's timing view is typical only, so every setup and hold figure of
the top in this README, flat timing included, is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 90 MHz (11.111 ns) at ss_100C_1v60 | lane: setup +0.251 ns at ss, hold +0.022 ns at ff. Top, estimated: setup +0.153 ns and hold +0.0997 ns, the worst over its modes and corners; +0.158 ns in run `top_crossing_pass`, -0.084 ns on 4 endpoints in func at ss in run `top_eco3_pass` | `lane_resize_pass`, `top_eco5_pass` |
| Flat timing, both levels | as above | estimated: func setup +0.153 ns at ss, hold +0.022 ns at ff; shift and capture setup +3.691 ns at ss, hold +0.022 ns at ff (`scripts/flat_timing.sh`, PASS; -0.084 ns in run `top_eco3_pass`) | `top_eco5_pass` |
| Throughput | at most 64.2 cycles a pair | 64.0, on a workload of pieces narrower than 16 pixels, whose pairs all resolve in one solver pass | bench `test=workload` in both runs |
| Frame | 1.04 M cycles (11.5 ms at 90 MHz) | 1,038,864 cycles, 1920 x 720 at three pieces a tile, all of them narrower than 16 pixels | `runs/frame_run.rst`, repeated in the own checks of `top_eco5_pass` |
| Lane cells | 37,000 planned | 27,079 at synthesis, 31,115 placed with taps and tree | `lane_eco3_pass` |
| Lane utilisation | 50% of standard cells in each lane; the floorplan check allows -2 to +8 points after repair | release 1.0: 56.2% (466,831 um2 of cells in a core of 830,717 um2); main: 58.6% (486,540 um2) after the slew repair at 0.75 ns, **missed** (`signoff/pending`) | `lane_resize_pass`, `lane_slew_limit` |
| Top cells | 28,000 planned | 29,077 at synthesis, 42,004 placed with the ECO and the taps, besides 13 macros | `top_eco5_pass` |
| Coverage | 90% of lines and branches | lane 100% and 99.3%, top 98.5% and 97.6% | `lane_eco3_pass`, `top_eco3_pass` |
| Mutants | 85% caught, 70% in control logic | lane 28 of 30, top 27 of 30; 20 of 20 each | `lane_eco3_pass`, `top_eco3_pass`, `runs/mutants.rst` |
| Clock insertion | PLL pin to every flop and SRAM at most 5.5 ns | latest sink 6.900 ns, earliest 5.909 ns at ss in func mode, flat with extracted parasitics (`scripts/flat_timing.sh --clock-tree`) | `top_eco5_pass` |
| Lane insertion (R11) | 2.0 ns, 2.5 ns through a gate | 3.40 to 3.73 ns from the lane's pin on the routed lane alone; top to lane pin 2.72 to 2.85 ns (lanes 3.43 to 3.77 ns in place) against 3.0 ns | `lane_tree_pass`, `top_eco5_pass` |
| Skew, clk_pix_out | 0.7 ns, 1.2 ns | skew 0.991 ns, clk_pix_out 1.112 ns | `top_eco5_pass` |
| Port skew, clock pin slew | 0.3 ns (lane), 0.5 ns (top) at ss; 150 ps at tt | lane 0.093 ns and 107 ps; top 0.357 ns and 140.3 ps | `lane_eco3_pass`, `top_eco5_pass` |
| Router, antenna, DRC, LVS | clean | clean at both levels | `lane_resize_pass`, `top_eco5_pass` |
| Slew, load | 0.75 ns, the cells' and macros' limits | top within the limits (0.7533 ns on one pin in run `top_crossing_pass`, 0.859 ns on one in run `top_eco4_pass`, 37 pins up to 1.103 ns in run `top_eco3_pass`); release 1.0's lane was judged against the cells' 1.5 ns, since its constraints set no limit; main's lane 0.683 ns at ss against 0.75 ns | `lane_resize_pass`, `top_eco5_pass`, `lane_slew_limit` |
| IR drop | VDD and VSS 3% over both levels (top 2%, lane 1%), VDDA 2% | summed over both levels (`scripts/ir_sum.py`): VDD 0.076%, VSS 0.079%, VDDA 0.029% (top 0.067%, 0.071% and 0.029%; lane 0.009% and 0.008%) | `lane_resize_pass`, `top_eco5_pass` |
| Scan | eight chains, lockup latch, shift simulation | eight chains through both levels, one lockup latch; random data shifted through all eight on the final netlists of both levels (`scripts/scan_shift.sh`) | `top_eco5_pass` |
| Power | none given | lane 31.7 mW, top 307.2 mW with the four lanes, at tt on the workload | `lane_resize_pass`, `top_eco5_pass` |

## Release 1.1 on main

Release 1.1 changes the floorplan and both clock trees and keeps the RTL,
the die, the SRAMs, the PLL's corner and halo, the VDDA straps and the top's
port edges. Table 2 gives where each part stands on main. Its runs were
made on this machine with `make`: the first from an empty `build/` with
the flow files of commit 015a554, the later ones from the stages that each
change reran. The lane figures come from commit 6760914 (run
`lane_tree_extremes`; later commits that changed the floorplan script's
top settings rebuilt the lane, whose figures at the top repeated within
3 ps), the top's clock tree figures
from commit e822603 (run `top_gate_east_pass`) on the floorplan and
placement of commit 2a9d7aa, the global routes from commits a852922,
e822603, 2a4b0de and f4ad72a (run `top_route_columns_c`), the detailed
route and first ECO passes from commits 6158c17 and a031b51 (run
`top_columns_route`), and main's tree-stage gate and global route from
commit 13b6441 (run `top_capture_route`), whose placed picture is
main's.

| Part | State | Figures | Run |
|---|---|---|---|
| Plan and review (`doc/plan.rst`, `doc/design_review.rst`) | window 4.8 to 5.5 ns, Table 6 derived again, rows D1 to D5 with the runs that cover them | records in 3.2 ns, pix_ready 4.4 ns, outputs 4.0 ns, rst_n 5.0 ns | |
| Lane pins and tree | signal pins on the north edge in R0, scan at its east end, clk_pix at the middle of the east edge; five cells from the pin to every flop, gates cloned to clusters of seven, ten feeds (a crowded eighth gets one for each sixteenth), middle buffers, branches (small gate clusters on their own) and leaves sized towards the latest feed within slew guards, then the cells above the extreme sinks moved | routed 2.059 to 2.320 ns at ss (spread 0.261 ns against 0.3), every clock pin within 150 ps at tt (140 ps) | `lane_tree_stage`, `lane_branch_pass`, `lane_tree_balance`, `lane_tree_extremes` |
| Lane sign-off | whole run with `--record`: **SIGNOFF PASS**, 28 checks, on the lane of commit 50f8fb4 with the 0.75 ns slew limit (`runs/lane_slew_limit.rst`), and before it, against the cells' 1.5 ns, on those of commits 6760914, cf3348b, 8991847 and 56fd138 | setup +0.278 ns, hold +0.038 ns, worst slew 0.683 ns at ss, 35.0 mW (+0.317 ns, +0.038 ns and 35.2 mW in run `lane_tree_extremes`) | `lane_slew_limit`, `lane_tree_extremes`, `lane_tree_balance`, `lane_branch_pass`, `lane_margin_pass`, `lane_cluster_pass` |
| Top floorplan | lanes in a 2 x 2 cluster (R0, MY, MX, R180) with 29.9 and 27.2 um channels, 40 um east and 17 um south of the PLL's halo; SRAM rows south of it; the north lanes' scan_out under the vertical channel; every floorplan and scan check passes on the placed top | | `top_tree_gate` |
| Unit fence | one fence for the binner and command processor by the tile-list SRAM, tried and not adopted | total setup -1,389 ns against -130 ns | `top_unit_fence` |
| Top clock tree | mux2_8 at the root; lane trunk to four equal arms at the cluster's centre; register trunk down the west strip and along the spine, each node's wire carrying only through buffers and one head for the branch buffers; leaf buffers and cloned clock gates as in the lane under taps of ten leaves; a pclk tree of the same kind; the tree builder no longer run; taps balanced by delay cells, driver sizes and the masters of their last two delay cells | SRAM columns (main): latest group 5.13 ns before any delay cell; sinks 4.954 to 5.244 ns, skew 0.290 ns, lane pins 0.029 ns apart at about 2.95 ns, clk_pix_out 1.198 ns, every clock pin within 150 ps at tt (140 ps) | `top_gate_leaves`, `top_gate_pclk`, `top_gate_arms`, `top_gate_pass`, `top_gate_east_pass`, `top_gate_columns` |
| Tree-stage gate | **passed** on the plan's rows (`runs/top_gate_pass.rst`) and on main's SRAM columns (runs `top_gate_columns` and `top_columns_route`, and `top_capture_route` with the capture registers beside the SRAMs, `runs/clock_tree_tree_stage.txt`); it failed seven times before on the centred rows, once on the east rows, once on columns 66.5 um apart and once with the tree's target raised to a late tap's 5.16 ns (latest sink 5.358 ns, `runs/top_capture_route.rst`) | main (commit 13b6441): sinks 4.938 to 5.269 ns, skew 0.330 ns, lane pins 0.032 ns apart, clk_pix_out 1.026 ns (1.198 ns before the port buffer was sized, commit 6158c17) against 4.9 to 5.3 ns | `top_tree_gate` to `top_gate_arms`, `top_gate_cluster`, `top_gate_pass`, `top_gate_east`, `top_gate_east_pass`, `top_route_columns_b`, `top_gate_columns`, `top_columns_route`, `top_capture_route` |
| Top route | with the plan's SRAM rows under the cluster, centred (band of 63.8 um) or flush east (98.3 um, commits 7a1616e and 2a9d7aa; the tree-stage gate passes there), global route overflowed by 31,000 to 39,000 tracks where the record broadcast leaves the band; with the SRAMs in two columns east of the cluster (on main, a departure from the plan not yet reviewed) it ended with 3,727 at 66.5 um between the SRAMs (commit 2a4b0de) and with **no overflow** at 120 um (run `top_route_columns_c`, global route by the flow's step run by hand, antenna repair to 22 violations). Main's floorplan routed in detail in 24.6 minutes with 4 violations left for the ECO (commit 6158c17, run `top_columns_route`); with the SRAMs' capture registers beside the macros (commit a660eda) and the tree's target held at 5.07 ns (commit 13b6441) the gate passed and global route converged again with no overflow (run `top_capture_route`) | columns at 120 um: overflow 0; routed before the ECO, setup -1.526 ns at ss | `top_route_cluster`, `top_gate_east`, `top_gate_east_pass`, `top_route_east`, `top_route_columns_a`, `top_route_columns_b`, `top_route_columns_c`, `top_columns_route`, `top_capture_route` |
| Routed tree and ECO | routed, the lane arms came out 0.25 to 0.35 ns faster than estimated and a few taps slower: lane pins 2.604 to 2.706 ns (0.10 ns apart), tap groups 4.659 to 5.498 ns; each ECO pass now balances the groups again on its input's extraction (`flow/scripts/eco_clock_balance.tcl`), which brought them to 4.965 to 5.272 ns routed after the first pass. The second pass failed its own check (setup -1.103 to -1.273 ns at ss): the tile-list SRAM's capture registers stood 3 mm from the macro on a half-cycle path, which commit a660eda moves beside the macros. With them there (run `top_capture_route`), detailed routing left setup at -1.106 ns and the first three ECO passes took it to -0.241, +0.022 and +0.077 ns routed (hold +0.088 ns at ff, slew misses 28); one tap group (clk_pix_tap_98, 69 registers) stays at 5.45 to 5.54 ns routed, since its feed net runs 3.1 mm round the SRAM column for 1.3 mm of distance | `top_columns_route` first pass: setup -1.526 to -1.103 ns; `top_capture_route` first pass: -1.106 to -0.241 ns at ss, hold +0.080 ns at ff, slew misses 2,063 to 70 | `top_columns_route`, `top_capture_route` |
| Top of main's RTL | rebuilt from an empty `build/` with the DROPPED and PLL enable mends and the lane of run `lane_slew_limit`: the tree-stage gate missed inside the lanes only and the top was routed past it (`TREE_GATE=report`), global route left 738 tracks of overflow by the segment store's pins, which detailed routing cleared (0 violations in 48 minutes); four ECO passes, the fourth in five tries (repeaters along the routed way of nets that the router took round the SRAM column, buffers beside lane outputs near their limit, timing repaired round them, no gate cloning), the fifth not needed | routed before the ECO: setup -2.166 ns at ss, hold -0.441 ns; after the passes -0.370, -0.142, +0.002 and +0.070 ns at ss, hold +0.085 to +0.100 ns at ff, 157, 21, 18 and 0 slew misses (estimates); tap groups late by up to 0.63 ns, from feeds routed round the SRAM column | `top_drop_count` |
| Top sign-off, main | whole run with `--record`: **SIGNOFF PASS**, 30 checks, on the top of run `top_drop_count` (clock budgets deferred, `signoff/pending`) | setup +0.065 ns, hold +0.100 ns, worst slew 0.7468 ns at ss, 339.4 mW | `top_drop_count` |
| Rebuild of main | both levels from an empty `build/` on a new machine of the same kind (flow of commit d66675b to the fourth ECO pass): the lane repeated every sign-off figure of run `lane_slew_limit`; the top's tree-stage gate (sinks 4.908 to 5.241 ns), global route (757 tracks of overflow) and detailed route (4 markers in 30.6 minutes, cleared by the first ECO pass) came out close to run `top_drop_count`'s; the fifth ECO pass failed its check (slew misses 1 to 2) and was set aside (commit 711411e) | after passes 1 to 4: setup -0.466, +0.068, +0.086 and +0.063 ns at ss, hold +0.078 to +0.100 ns at ff, 93, 21, 20 and 1 slew misses (estimates) | `lane_clock_source`, `top_clock_source` |
| Clock pass | after the last ECO pass (`eco_clock_source.tcl`, stage `top-eco6`): a feed cluster fed late beside an earlier feed moves onto a new buf_16 from that feed's output, a tap still late moves to the earliest feed within 600 um whose way clears the macros, the groups are balanced and timing and the input's slew misses repaired round the change; its first session failed its check on a rerouted trunk net (10 pins at 0.88 ns), the second passed, with taps 109 and 110 out of reach | routed: setup +0.068 ns at ss, hold +0.048 ns at ff, no slew miss; latest sink 5.565 ns, skew 0.716 ns flat (`runs/clock_tree_clock_source.txt`) | `top_clock_source` |
| Top sign-off after the clock pass | whole run with `--record` at commit d8316d9: **SIGNOFF PASS**, 30 checks, on the top of run `top_clock_source` (clock budgets open, `signoff/pending`) | setup +0.068 ns, hold +0.048 ns, worst slew 0.7058 ns at ss, 339.2 mW | `top_clock_source` |
| Whole `make signoff` | from an empty `build/` at commit 4618a39, two jobs: lane-views after lane-abstract, the tree-stage gate missed (earliest sink 4.900 ns, each lane's flop spread 0.319 ns) and routed past, global route 757 tracks of overflow, detailed route 25.8 minutes with 1 marker, three ECO passes that passed their checks; the fourth pass stopped three times on a segmentation fault of OpenROAD in its setup repair, so nothing after it ran | after passes 1 to 3: setup -0.436, +0.032 and +0.055 ns at ss, hold +0.065 to +0.100 ns at ff, 72, 19 and 17 slew misses (estimates); lane SIGNOFF PASS, 29 checks, apart from `make signoff` | `make_signoff_clean` |
| `make signoff` after the fault | on the build of run `make_signoff_clean` at commit 1c49653 (ECO sessions on placement estimates), stages up to the top's route kept: five ECO passes and the clock pass passed their checks, the fourth on the input where it had stopped; the lane signed off; the top failed electrical on 2 pins by 0.2 ps; two clock-pass rules for nets near the limit (commits c91552e, d31f7f9) failed the pass's check and were withdrawn | after passes 1 to 5: setup -0.436, +0.032, +0.055, +0.042 and +0.035 ns at ss, hold +0.053 to +0.100 ns at ff, 72, 19, 17, 8 and 0 slew misses; clock pass +0.053 ns and +0.101 ns, none (estimates); lane SIGNOFF PASS, 29 checks; top electrical: u_seg_store0/_294_/A 0.7502 ns against 0.75 ns | `make_signoff_eco` |

Each ECO pass extracts its routed result and fails where it is worse
than its input (`flow/scripts/eco_check.tcl`): on run `top_columns_route`
it passed the first pass and failed the second (FLW 890, setup -1.103 to
-1.273 ns at ss). Also on main and not yet run on a finished top: the ECO
no longer moves clock pins for slew and keeps its clock delay cells
inside the window (both run on main's top in run `top_drop_count`, which
did not judge the window), and the hand-off views no longer count the top's own
port nets at the reader's load and fail on any arc more than 0.010 ns
optimistic against flat timing.

## Closed and open

Closed:

- The specification, the interface specification, the PLL data sheet with
  the table of its views (`doc/pll.rst`), the integration notes and the
  review table (`doc/`).
- The reference model (`model/`) and 26 generated cases (`tests/cases/`), four
  of them long packets for DROPPED made by `tests/gen_dropped_cases.py`.
- The flow's stage order: every result that a stage's command names
  comes from one of its make prerequisites and reruns it
  (`scripts/stage_deps.py` in `make ci`), so lane-views runs after
  lane-abstract in a serial make too.
- The ECO passes' setup repair on a routed database: every ECO session
  times the nets that it changes by placement estimates
  (`flow/scripts/eco_estimates.tcl`), so OpenROAD's `repair_timing` no
  longer starts an incremental global route there, which stopped the top's
  fourth pass of run `make_signoff_clean` on a segmentation fault. On
  that pass's input the same session ran through (run `make_signoff_eco`).
- The RTL of both levels (`rtl/`), frozen at commit 24f8acb and changed
  since only in the binner's DROPPED count and the PLL enable (commits
  0ca4732 and ad57fc6), and the testbench (`tb/`), fourteen tests in
  twelve runs, with the whole-frame run (`make frame-run`). The test
  `dropped_path` (a path of 65,600 pieces east of the frame, then 257
  stored pieces of the same path, DROPPED 65,535) fails on a hand-made
  mutant that lets the binner's path count wrap (DROPPED 321), and a start
  check after every presetn in every run (the PLL's enable rising with
  EN, interface specification, section 10.1) fails every run on one that
  resets `pll_en_settled` to 0. Both pass on the RTL (`signoff run
  --only bench,coverage`, outside the runs of Table 1). The test
  `near_bound` (the diagonals of four one-tile bands, whose sub-curves
  span exactly 1023 after one solver pass on some rows) fails on a mutant
  of `rast_lane_decide.sv`, line 83, that takes a difference of -1023
  between two control points as not near. That mutant passes every other
  run, and the RTL passes all twelve (`signoff run --only design,bench`).
- In release 1.0 (commit 994cd56), both levels from RTL to GDS with
  `make final`: scan stitching through the
  port buffers, the lane's planned clock tree and its views at three
  corners each from a session of its own, the top's placed clk_pix trunk
  with its taps balanced at the tree stage, a placed repeater trunk from
  the clk_pix reset synchroniser to the lanes' rst_n pins and a reset
  tree by location for the top's registers (one of its own for the 49
  pins north of the lane row), repeaters along the channels between the
  lanes for nets with loads on both sides of the row, free met5
  tracks across the PLL's halo for its 22 pins, a tie cell beside each
  constant load, the pclk delay chain for the test modes, routing, antenna
  repair, and at the top five ECO passes on the routed database (clock
  trims, leaf splits by location, buffers beside SRAM outputs within 10%
  of their load limit, repeaters round a macro for nets whose driver
  stands beyond it, repair to a setup margin, electrical repair after
  timing repair, and in the last two passes clock delay cells for
  registers short on routed setup, driver sizing for nets left over a
  limit and repeaters across a macro for those still over one, then
  incremental routing with restarts, and a check that fails a pass whose
  routed result, extracted at ss and ff, is worse than its input in
  slack, limits or router markers), each on the routed result of the one
  before, whose last feeds the finish stage and GDS. On this
  machine `make final` from an empty `build/` (commit 1fbf89c, `make -j2`)
  reached the end of the top's third ECO pass in 4 hours 12 minutes; the
  lane was finished with its views in 67 minutes, and the top's route
  took 73 minutes and its ECO passes 37, 28 and 32, 24 for the fourth
  on commit 236ac20 (`runs/top_crossing_pass.rst`) and 22 for the fifth
  on commit fcc64c9 (`runs/top_eco5_pass.rst`).
- Sign-off of both levels: SIGNOFF PASS with `--release` (runs
  `release_lane` and `release_top`, commit 994cd56).
- Release 1.0 (`doc/release.rst`, `runs/release_1.0.rst`).
- `make handoff`, which writes the hand-off views of both levels; its
  manifest `runs/handoff_manifest.txt` is that of the release build at
  commit 994cd56 (runs `top_eco5_pass` and `lane_resize_pass`).
- The own checks of `make signoff` (`scripts/signoff.sh`) in the
  release's run on runs `release_lane` and `release_top`
  (`runs/release_1.0.rst`): both floorplans, the summed IR drop (VDD
  0.076%, VSS 0.079%, VDDA 0.029%), flat timing in every mode and corner
  (estimated func setup +0.153 ns at ss, hold +0.022 ns at ff; worst paths in
  `runs/flat_timing_release.txt`), the scan shift simulation, the
  four-state reset check, the PLL views check and the whole-frame run
  (1,038,864 cycles) pass; the clock budgets fail (Table 1,
  `runs/clock_tree_release.txt`, `signoff/pending`).

Open:

- `make signoff` on main: the top fails sign-off in electrical, on 2
  pins of net u_seg_store0/_124_ at 0.7502 ns against 0.75 ns at ss,
  which the flow's extraction reads at 0.7494 ns (run `make_signoff_eco`,
  sections 2 and 3); sign-off extracts with via resistances of its own.
  The top's DRC and the own checks that follow the sign-offs did not run
  in that build. A rule for nets within 2% of the limit in the clock pass
  has to hold the nets that feed the cells it resizes: sizing up the 28
  drivers alone put one such net at 0.7526 ns.
- The clock insertion budget (R11) and the skew budget: three designed
  attempts of release 1.0 (stock tree, planned lane tree, cloned lane
  gates) missed them; the best figures are in Table 1. Release 1.1's
  cluster and trees pass the top's tree-stage gate on placement estimates
  (`runs/top_gate_pass.rst`). Routed, main's top read 5.720 ns and
  0.868 ns (run `top_drop_count`), and after the clock pass 5.565 ns and
  0.716 ns (run `top_clock_source`), against 5.5 ns and 0.7 ns. The
  latest sinks, u_seg_store1's capture registers behind clk_pix_tap_109,
  and clk_pix_tap_110's group have no earlier feed within the pass's
  reach. Both budgets stay open in `signoff/pending`.
- The lane's utilisation: 58.6% on main (run `lane_slew_limit`) against
  the 50% target and its allowance of 8 points, listed in
  `signoff/pending` (row `floorplan_lane`). The slew repair at 0.75 ns
  added 12,400 um2 of cells to a lane whose cells were 46% over the plan's
  estimate from synthesis on (27,079 against 18,500, run
  `lane_slew_limit`). Meeting the target at
  0.75 ns in the same core needs about 4,700 um2 less cell area and a new
  layout of both levels, which has not been tried.
- No release has been made of main's top: the hand-off views and a
  release run with `--release` from a clean tree have not been run on
  run `top_clock_source` or on run `top_drop_count`.
- Main's floorplan, with the SRAMs in two columns east of the cluster
  120 um apart, departs from the plan, whose SRAM rows under the cluster
  cannot be routed (`runs/top_route_cluster.rst`,
  `runs/top_route_east.rst`), and has not been reviewed. Its tree-stage
  gate passed on the lane of run `lane_tree_extremes` (run
  `top_capture_route`) and misses inside the lanes on the lane of run
  `lane_slew_limit` (section on known weaknesses). The feeds of the taps
  in the SRAM column's channels are routed round the column's ends
  (`runs/top_drop_count.rst`, section 6), which the clock pass works
  round on the routed top rather than in the tree.
- Mutant survivors: top 4, 8 and 22, lane 0 and 14, each argued in
  `runs/mutants.rst`. The draws of runs `top_clock_source` and
  `lane_clock_source` in control logic hold two survivors that the draws
  of `runs/mutants.rst` did not, which no test catches yet and which have
  not been argued: top 94 (`rast_cmd.sv`, line
  261, `in_packet` stuck at 1 in `keep & in_packet`, the logic of
  `group_start`) and lane 90 (`rast_lane_pixels.sv`, line 42,
  `acc_write` stuck at 1 in `acc_write & (acc_pixel == i)`). Both levels
  pass the bars with 19 of 20 in control logic.

## Known weaknesses

- The lane's slew repair after its clock tree upsized 165 flops of the
  balanced tree (run `lane_slew_limit`), so at the top's tree stage each
  lane spreads its flops over 0.319 ns against its 0.3 ns share, and 28
  lane clock pins stand at up to 152 ps at tt against 150 ps
  (`runs/clock_tree_tree_stage.txt`). Repairing slew with its margin at
  placement, ahead of the tree, would keep the tree's loads; it reruns
  both levels and has not been tried.
- The bench's start check after presetn and its divider monitor work at
  the ports. The start check takes the first clk_pix_out edge within half
  a pclk cycle after the second pclk edge after presetn as the enable
  rising with EN, and the monitor takes a clk_pix_out edge within a pclk
  cycle of a divider-changing PLL_CTRL write as the enable rising with
  the dividers. Both rely on the PLL model starting its output as its
  enable rises.
- The sign-off takes at most twelve bench runs, so the tests
  `pll_dividers` and `near_bound` run after `lock_loss` and `soft_reset`
  (plusarg `+then`), and a failure of the first test of a run hides the
  result of the second.
- The bench's runs take 70 to 75 s in all on this machine with a layout
  build running beside them, over the sign-off's aim of 40 s, which slows
  its gate-level and mutant runs. The three long DROPPED packets take 13
  to 20 s each there, against the bench's limit of 20 s a run.
- Release 1.0's clock insertion budget cannot be met with its floorplan
  and lane: the farthest lane pin is 5 mm of route from the PLL (3.3 to
  3.4 ns at ss through the trunk) and its lane tree takes 3.4 to 3.8 ns.
  Release 1.1's cluster brings the lanes' flops to about 4.35 ns before
  any delay cell, and the top's farthest registers, by the south-east
  SRAMs about 6.3 mm of route from the PLL, to about 5.1 ns (6.45 ns with
  the tree builder below the taps), so the lanes are delayed at their pins
  and the top reaches them at about 2.9 ns. The plan's first budget of
  1.9 ns for that share assumed the lanes to be the latest sinks; it is
  now the window's top less the lane's share, 3.0 ns
  (`runs/top_gate_pass.rst`).
- The top's clock balance estimates with both corners loaded and reads
  the top's latest registers about 0.075 ns earlier than the clock-tree
  check, which loads the slow corner alone; its target is set 0.03 ns
  below the window's middle for it, and eleven taps end 0.04 to 0.115 ns
  off their target (run `top_gate_pass`).
- The lane's tree still spreads its flops over 0.261 ns (run
  `lane_tree_extremes`); its extremes are set by cells that no size can
  move within the slew guards: sdlclkp_4 gates of six or seven registers
  behind buf_16 or clkbuf_16 at every level late, and small clusters at
  the guard's smallest size early (`runs/lane_tree_extremes.rst`).
- The top's units are placed without regions. Fences along the data flow
  made the die slower (`runs/top_unit_regions.rst`), and so did one fence
  for the binner and command processor on the cluster floorplan
  (`runs/top_unit_fence.rst`).
- The lane's ECO stage (`make lane-eco`) does not feed the lane's finish
  stage: the lane passes sign-off on its routed database, and a new lane
  database would rerun the top from its clock tree.
- The ECO's repair judges the nets that it changes by placement
  estimates, which the passes found 0.2 to 0.35 ns optimistic at ss on the
  repaired paths once routed (`runs/top_eco3_pass.rst`,
  `runs/top_eco4_pass.rst`). The top needs five passes, the last two with
  clock delay cells on the registers still short (useful skew), and each
  reroute can leave a net over the slew limit that the pass judged only
  by its input's extraction, as the fourth did (`runs/top_eco5_pass.rst`).
  Each pass now checks its routed result against its input
  (`eco_check.tcl`); on run `top_drop_count` it failed the fourth pass
  four times, on slew and then on setup or hold, before the last passes
  were changed (`runs/top_drop_count.rst`, section 5).
- `eco_last.tcl` repeats the legalisation and rewire blocks of `eco.tcl`
  for its own repeaters and the repair round after them, and
  `eco_clock_source.tcl` repeats `eco.tcl`'s set-up, its tap search and
  its search for nets over a limit. They were kept apart so that the
  earlier passes' inputs stayed unchanged.
- The clock pass leaves cells that it strips of their loads on their input
  nets with no output net, so that those nets keep their routes: eight
  delay cells and two feed buffers in run `top_clock_source`. They draw
  clock power and drive nothing.
- The clock pass chooses its feeds by arrival and distance and times the
  nets that it changes by placement estimates. In run `top_clock_source`
  its first session rerouted a trunk net that had crossed a channel's
  mouth on met5, whose far pins then read 0.88 ns at ss, and its second
  fed six taps from feeds 26 to 474 um away, while hold at ff fell from
  +0.100 to +0.048 ns.
- A fifth ECO pass that fails its check is set aside and its input
  stands. In run `top_clock_source` it failed because `eco.tcl`'s band
  rule took out a repair buffer of an earlier pass, whose two loads then
  routed at 0.790 ns on a net of 23. The rule still runs in every pass.
- The last passes' routed-way repeaters delay a clock net's taps: one
  buf_16 on clk_pix_trunk_4_2's net moved its eight taps from 5.16 to
  5.35 ns to 5.29 to 5.48 ns at ss, estimated before routing, where a feed
  along the channel's own mouth would make them earlier. The fourth pass
  took five tries on run `top_drop_count`; each failed try is in its
  record (Table 2).
- Nets whose loads lie across the lane cluster get buf_8 repeaters round
  it or through its channels (`band_repeaters.tcl`) before global route
  and in each ECO pass. On the placement of commit 63cee6a the 17 um
  corridor under the PLL's halo took 31 chains against room for 7, which
  the 40 um corridor east of the halo since then is meant to relieve;
  this has not been routed. rec_valid crosses the cluster twice in one
  cycle, from the packer's tile FIFO in the north strip to the dispatcher
  and back to the north lanes' broadcast registers.
- The ECO's detailed route stops on DRT-1231 in its first session on the
  routed top, and the stage runs it again; a marker on a net that the
  router ripped up near the PLL's pins came back in each session until the
  core's met4 straps in the PLL's halo were cut.
- The floorplan check of the plan (`check_floorplan.py` on
  `floorplan.json`) sees only the plan's pin groups, so it passed a plan
  that left scan_en out of every group; the check of the final layout
  caught it.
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
and scan targets, runs the four-state reset check, checks the PLL views
against the data sheet's table, and checks that every result a flow stage's
command names comes from one of that stage's make prerequisites and reruns
it (`scripts/stage_deps.py`, which must also fail on a copy of the Makefile
in which lane-views does not wait for lane-abstract).

Other targets:

| Target | Result |
|---|---|
| `make place` | both levels through detailed placement in `build/` |
| `make lane-final` | the lane routed, with its final report and GDS |
| `make final` | both levels to GDS, with the lane's views at ss, tt and ff; it stops ahead of the top's global route when the tree misses the tree-stage gate, unless `TREE_GATE=report` |
| `make signoff` | `make final` with `TREE_GATE=report`, then `signoff run` on both levels and the own checks (`scripts/signoff.sh`); it exits 0 when every check that failed is listed in `signoff/pending`, and says so |
| `make check-floorplan` | floorplan and scan targets on the placed databases |
| `make pictures` | placed layout pictures of both levels |
| `make pictures-final` | routed layout pictures of both levels |
| `make placed-timing` | placed timing of both levels at ss |
| `make top-clock-tree` | the clock budgets on the top's tree database with placement-estimated parasitics and the routed lanes |
| `make lane-eco`, `make top-eco` ... `top-eco6` | the ECO on each level's routed database: one pass at the lane (`5_4_eco.odb`), five at the top and the clock pass, each later one on the routed result of the one before (`5_4_eco.odb` to `5_9_eco.odb`, which the top's finish stage reads) |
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
