# ==============================================================================
# Makefile    Builds both levels from the committed files into build/
# ==============================================================================

include flow/sources.mk

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

# ORFS runs the stages named on its command line in order, so it gets no
# share of a parallel make.
ORFS            = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME)
LANE_ORFS       = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/rast_lane/config.mk
LANE_ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/rast_lane/route.mk
TOP_ORFS        = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/rast_top/config.mk
OR_PYTHON       = $(OPENROAD) -no_init -exit -python
STAGE           = $(PYTHON_EXE) $(FLOW_DIR)/scripts/run_stage.py
STAMPS          = $(FLOW_BUILD)/stamps
TOP_RESULTS = $(ORFS_WORK)/results/sky130hd/rast_top/base

FLOW_CONFIG = $(FLOW_DIR)/sources.mk $(FLOW_DIR)/common.mk
HOOKS       = $(FLOW_DIR)/scripts

.PHONY: all place ci-place views sdc pictures pictures-final check-floorplan placed-timing clean \
        lane-synth lane-floorplan lane-place lane-cts lane-abstract \
        lane-global-route lane-route lane-final \
        lane-views top-synth top-floorplan top-place \
        top-cts top-tree-gate top-clock-tree top-global-route top-route lane-eco top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-eco6 top-final final handoff signoff \
        ci ci-model ci-bench-lane ci-bench-top ci-early-lane ci-early-top ci-stage-deps \
        ci-lane-view ci-top-plan ci-floorplan ci-reset ci-pll-views frame-run

all: place pictures check-floorplan

place: lane-place top-place

# ------------------------------------------------------------------------------
# Run-time views and constraints
# ------------------------------------------------------------------------------

views:
	$(STAGE) $(STAMPS)/views --inputs $(SRAM_KIT_LEF) $(SRAM_KIT_LIB) $(HOOKS)/macro_views.py \
	  --results $(SRAM_LEF) $(SRAM_LIB) \
	  --run '$(PYTHON_EXE) $(HOOKS)/macro_views.py --lef $(SRAM_KIT_LEF) --lib $(SRAM_KIT_LIB) \
	         --out-dir $(FLOW_BUILD)/views'

sdc:
	@mkdir -p $(FLOW_BUILD)/sdc
	@echo 'source $(LANE_SDC)' > $(LANE_FLOW_SDC)
	@echo 'source $(TOP_SDC)' > $(TOP_FLOW_SDC)

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

LANE_CONFIG = $(FLOW_CONFIG) $(FLOW_DIR)/rast_lane/config.mk

lane-synth: sdc
	$(STAGE) $(STAMPS)/lane-synth --inputs $(LANE_CONFIG) $(LANE_RTL) $(LANE_SDC_FILES) \
	  --results $(LANE_RESULTS)/1_synth.odb \
	  --run '$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth'

lane-floorplan: lane-synth
	$(STAGE) $(STAMPS)/lane-floorplan --inputs $(STAMPS)/lane-synth \
	  $(HOOKS)/floorplan.py $(HOOKS)/scan_replace.tcl $(HOOKS)/lane_pins.tcl $(HOOKS)/lane_pdn.tcl \
	  --results $(LANE_RESULTS)/2_floorplan.odb \
	  --run '$(OR_PYTHON) $(HOOKS)/floorplan.py rast_lane --odb $(LANE_RESULTS)/1_synth.odb \
	           --out-dir $(FLOW_BUILD)/rast_lane \
	         && $(LANE_ORFS) do-floorplan'

# CI stops the lane after global placement.
ci-place: lane-floorplan
	$(STAGE) $(STAMPS)/lane-global-place --inputs $(STAMPS)/lane-floorplan $(HOOKS)/supply_connect.tcl \
	  --results $(LANE_RESULTS)/3_3_place_gp.odb \
	  --run '$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp'

# The chains are stitched by location on the global placement and walked at
# once, so that the repair after placement buffers scan_en and the long scan
# hops and detailed placement legalises the lockup latches. Stitched after
# detailed placement, scan_en reached the top's 5,800 flops and the lanes
# unbuffered, 82 ns after its pin.
PLACE_STEPS  = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
LEGAL_STEPS  = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
STITCH_HOOKS = $(HOOKS)/scan_stitch.py $(HOOKS)/scan_check.py

lane-place: lane-floorplan
	$(STAGE) $(STAMPS)/lane-place --inputs $(STAMPS)/lane-floorplan $(HOOKS)/tie_padding.tcl \
	  $(HOOKS)/supply_connect.tcl $(STITCH_HOOKS) \
	  --results $(LANE_RESULTS)/3_place.odb \
	  --run '$(LANE_ORFS) $(PLACE_STEPS) \
	         && mv $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/3_3_place_unstitched.odb \
	         && $(OR_PYTHON) $(HOOKS)/scan_stitch.py --level lane --global-placement \
	              --input $(LANE_RESULTS)/3_3_place_unstitched.odb --output $(LANE_RESULTS)/3_3_place_gp.odb \
	              --report $(FLOW_BUILD)/rast_lane/scan_stitch.rpt \
	         && $(OR_PYTHON) $(HOOKS)/scan_check.py --db $(LANE_RESULTS)/3_3_place_gp.odb \
	         && $(LANE_ORFS) $(LEGAL_STEPS)'

# The tree's settings stand in route.mk, so that they rerun nothing before it.
LANE_ROUTE_CONFIG = $(FLOW_DIR)/rast_lane/route.mk

lane-cts: lane-place
	$(STAGE) $(STAMPS)/lane-cts --inputs $(STAMPS)/lane-place $(LANE_ROUTE_CONFIG) \
	  $(HOOKS)/lane_clock_tree.tcl $(HOOKS)/clock_tree_procs.tcl $(HOOKS)/cts_repair.tcl \
	  --results $(LANE_RESULTS)/4_cts.odb \
	  --run '$(LANE_ROUTE_ORFS) do-cts'

# One session a corner: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
lane-abstract: lane-cts
	$(STAGE) $(STAMPS)/lane-abstract --inputs $(STAMPS)/lane-cts \
	  --results $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) \
	  --run '$(LANE_ORFS) do-generate_abstract CORNERS=slow \
	         && $(LANE_ORFS) do-generate_abstract CORNERS=fast'

# Global route is a stage of its own, so that its congestion report can be
# read before detailed routing starts.
lane-global-route: lane-cts
	$(STAGE) $(STAMPS)/lane-global-route --inputs $(STAMPS)/lane-cts $(LANE_ROUTE_CONFIG) \
	  $(HOOKS)/route_setup.tcl $(HOOKS)/antenna_repair.tcl \
	  --results $(LANE_RESULTS)/5_1_grt.odb \
	  --run '$(LANE_ROUTE_ORFS) do-5_1_grt'

lane-route: lane-global-route
	$(STAGE) $(STAMPS)/lane-route --inputs $(STAMPS)/lane-global-route \
	  --results $(LANE_RESULTS)/5_route.odb \
	  --run '$(LANE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

lane-final: lane-route
	$(STAGE) $(STAMPS)/lane-final --inputs $(STAMPS)/lane-route \
	  --results $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds \
	  --run '$(LANE_ROUTE_ORFS) do-finish && $(LANE_ROUTE_ORFS) do-gds'

# The top reads these views from its clock tree on. Each corner is written in
# a session of its own, with its own extraction. The routed lane's
# obstructions reach 0.3 um further east than those of the abstract that the
# top was placed with, which the top blocks itself (top_route_setup.tcl), so
# the two LEFs must agree in all but their obstructions.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
LANE_VIEW    = VIEW_DATABASE=$(LANE_RESULTS)/6_final.odb VIEW_SDC=$(CONSTRAINTS_DIR)/rast_lane_view.sdc \
               $(OPENROAD) -no_init -exit $(HOOKS)/lane_views.tcl

lane-views: lane-final lane-abstract
	$(STAGE) $(STAMPS)/lane-views --inputs $(STAMPS)/lane-final $(STAMPS)/lane-abstract $(HOOKS)/lane_views.tcl \
	  $(CONSTRAINTS_DIR)/rast_lane_view.sdc $(LANE_SDC_FILES) \
	  --results $(LANE_VIEW_LEF) $(LANE_VIEW_SLOW_LIB) $(LANE_VIEW_TYPICAL_LIB) $(LANE_VIEW_FAST_LIB) \
	  --run 'mkdir -p $(LANE_VIEWS) \
	         && VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	            VIEW_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	            VIEW_SPEF=$(LANE_VIEWS)/rast_lane_slow.spef VIEW_LIB=$(LANE_VIEW_SLOW_LIB) \
	            VIEW_LEF=$(LANE_VIEW_LEF) $(LANE_VIEW) > $(LANE_VIEWS)/slow.log \
	         && VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	            VIEW_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
	            VIEW_SPEF=$(LANE_VIEWS)/rast_lane_typical.spef VIEW_LIB=$(LANE_VIEW_TYPICAL_LIB) \
	            $(LANE_VIEW) > $(LANE_VIEWS)/typical.log \
	         && VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	            VIEW_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
	            VIEW_SPEF=$(LANE_VIEWS)/rast_lane_fast.spef VIEW_LIB=$(LANE_VIEW_FAST_LIB) \
	            $(LANE_VIEW) > $(LANE_VIEWS)/fast.log \
	         && diff <(sed "/^  OBS/,/^  END$$/d" $(LANE_LEF)) <(sed "/^  OBS/,/^  END$$/d" $(LANE_VIEW_LEF))'

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_CONFIG = $(FLOW_CONFIG) $(FLOW_DIR)/rast_top/config.mk

top-synth: sdc views
	$(STAGE) $(STAMPS)/top-synth --inputs $(TOP_CONFIG) $(TOP_RTL) $(TOP_SDC_FILES) \
	  $(STAMPS)/views $(PLL_SLOW_LIB) \
	  --results $(TOP_RESULTS)/1_2_yosys.v \
	  --run '$(TOP_ORFS) do-yosys-canonicalize do-yosys'

top-floorplan: top-synth lane-abstract
	$(STAGE) $(STAMPS)/top-floorplan --inputs $(STAMPS)/top-synth $(STAMPS)/lane-abstract \
	  $(PLL_LEF) $(PLL_FAST_LIB) $(HOOKS)/floorplan.py $(HOOKS)/floorplan_top.py $(HOOKS)/scan_replace.tcl \
	  $(HOOKS)/top_post_floorplan.tcl \
	  $(HOOKS)/top_macros.tcl $(HOOKS)/top_pins.tcl $(HOOKS)/top_pdn.tcl $(HOOKS)/top_vdda.tcl $(HOOKS)/top_pll_tracks.tcl \
	  --results $(TOP_RESULTS)/2_floorplan.odb \
	  --run '$(TOP_ORFS) do-1_synth \
	         && $(OR_PYTHON) $(HOOKS)/floorplan.py rast_top --odb $(TOP_RESULTS)/1_synth.odb \
	              --out-dir $(FLOW_BUILD)/rast_top \
	         && $(TOP_ORFS) do-floorplan'

top-place: top-floorplan
	$(STAGE) $(STAMPS)/top-place --inputs $(STAMPS)/top-floorplan $(HOOKS)/tie_padding.tcl \
	  $(HOOKS)/supply_connect.tcl $(HOOKS)/top_global_place.tcl $(HOOKS)/top_antenna.tcl \
	  $(STITCH_HOOKS) $(STAMPS)/lane-place \
	  --results $(TOP_RESULTS)/3_place.odb \
	  --run '$(TOP_ORFS) $(PLACE_STEPS) \
	         && mv $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_3_place_unstitched.odb \
	         && $(OR_PYTHON) $(HOOKS)/scan_stitch.py --level top --global-placement \
	              --input $(TOP_RESULTS)/3_3_place_unstitched.odb --output $(TOP_RESULTS)/3_3_place_gp.odb \
	              --report $(FLOW_BUILD)/rast_top/scan_stitch.rpt \
	         && $(OR_PYTHON) $(HOOKS)/scan_check.py --db $(TOP_RESULTS)/3_3_place_gp.odb \
	              --lane-db $(LANE_RESULTS)/3_place.odb \
	         && $(TOP_ORFS) $(LEGAL_STEPS)'

TOP_ROUTE_CONFIG = $(FLOW_DIR)/rast_top/route.mk
TOP_ROUTE_ORFS   = $(ORFS) DESIGN_CONFIG=$(TOP_ROUTE_CONFIG)

top-cts: top-place lane-views
	$(STAGE) $(STAMPS)/top-cts --inputs $(STAMPS)/top-place $(STAMPS)/lane-views $(TOP_ROUTE_CONFIG) \
	  $(HOOKS)/cts_repair.tcl $(HOOKS)/top_clock_trunk.tcl $(HOOKS)/top_reset_trunk.tcl $(HOOKS)/trunk_geometry.tcl $(HOOKS)/clock_tree_procs.tcl \
	  $(HOOKS)/top_clock_balance.tcl $(HOOKS)/tie_padding.tcl \
	  --results $(TOP_RESULTS)/4_cts.odb \
	  --run '$(TOP_ROUTE_ORFS) do-cts'

# The top is routed only when its tree passes the clock-tree check at the
# tree stage, flat with the routed lanes and the top's placement estimates:
# every sink 4.9 to 5.3 ns after the PLL pin at ss and every clock pin
# within 150 ps of slew at tt. The stage keeps the check's report and exit
# status, and fails only where the check could not run (status 2, or no
# report). The gate reads that status ahead of global routing, outside any
# stage's command, so that TREE_GATE reruns no stage.
# TREE_GATE=report routes a top whose tree misses the check. make signoff
# sets it, because its clock-tree step judges the same budgets on the routed
# top, where a miss stands in signoff/pending with its figure.
TREE_CHECK  = scripts/clock_tree_check.sh scripts/clock_tree_check.tcl scripts/flat_timing.sh scripts/flat_load.tcl
TREE_STAGE  = $(FLOW_BUILD)/clock_tree/tree_stage
TREE_STATUS = $(TREE_STAGE)/status
TREE_GATE  ?= stop
signoff: TREE_GATE = report

top-tree-gate: top-cts lane-views
	$(STAGE) $(STAMPS)/top-tree-gate --inputs $(STAMPS)/top-cts $(STAMPS)/lane-views $(TREE_CHECK) \
	  --results $(TREE_STAGE)/clock_tree.rpt $(TREE_STATUS) \
	  --run 'rm -f $(TREE_STAGE)/clock_tree.rpt $(TREE_STATUS) && status=0 \
	         && { bash scripts/clock_tree_check.sh --tree-db $(TOP_RESULTS)/4_cts.odb \
	                --out $(TREE_STAGE) || status=$$?; } \
	         && echo $$status > $(TREE_STATUS) && [ $$status -le 1 ]'

top-global-route: top-tree-gate
	@if [ "$$(cat $(TREE_STATUS))" != 0 ] && [ "$(TREE_GATE)" != report ]; then \
	  echo "top-global-route: the tree misses the clock-tree check ($(TREE_STAGE)/clock_tree.rpt);" \
	       "TREE_GATE=report routes it"; \
	  exit 1; \
	fi
	$(STAGE) $(STAMPS)/top-global-route --inputs $(STAMPS)/top-cts $(STAMPS)/top-tree-gate $(HOOKS)/route_setup.tcl \
	  $(HOOKS)/top_route_setup.tcl $(HOOKS)/band_repeaters.tcl $(HOOKS)/trunk_geometry.tcl \
	  $(HOOKS)/antenna_repair.tcl \
	  --results $(TOP_RESULTS)/5_1_grt.odb \
	  --run '$(TOP_ROUTE_ORFS) do-5_1_grt'

top-route: top-global-route
	$(STAGE) $(STAMPS)/top-route --inputs $(STAMPS)/top-global-route \
	  --results $(TOP_RESULTS)/5_route.odb \
	  --run '$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# The top finishes from the last pass of its ECO: 5_9_eco.odb takes the
# place of 5_route.odb, which the finish stage reads. The first pass reads
# 5_3_fillcell.odb, so a rerun starts from the routed database again.
top-final: top-eco6
	$(STAGE) $(STAMPS)/top-final --inputs $(STAMPS)/top-eco6 \
	  --results $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
	  --run 'cp $(TOP_RESULTS)/5_9_eco.odb $(TOP_RESULTS)/5_route.odb \
	         && $(TOP_ROUTE_ORFS) do-finish && $(TOP_ROUTE_ORFS) do-gds'

# ECO on the routed database of each level: clock trims, repair against each
# corner's extracted parasitics, then the change routed. Extraction moves the
# wires that it reads, so each corner is extracted in a session of its own
# ahead of the ECO. A pass reads database $(4) and writes $(5).odb beside the
# route stage's result. The top runs three passes, a stage each: the first
# repairs the routed nets and times the nets that it changes by placement
# estimates, which came out up to 0.6 ns optimistic at ss once routed (run
# top_eco2_pass); each later pass repairs the one before's routed result on
# its own extraction. On a copy of that run's routed top the second pass
# took setup at ss from -0.479 to -0.125 ns and slew misses from 234 to 64
# pins, each on nets that the pass before had changed, so a third pass
# follows. In the trial build of commit 94466ad the passes' routed results
# stood at setup -2.107, -0.359 and -0.162 ns at ss, and sign-off read
# -0.042 ns after the third, each pass's estimate some 0.2 ns optimistic on
# the nets that it changed. A fourth pass on a copy of that build's routed
# top made setup worse (-0.119 ns), the repaired path's nets rerouted round
# the SRAMs that the estimates cross, so the fourth pass gives a register
# still short on its routed timing a clock delay cell on its own clock pin
# (ECO_USEFUL_SKEW, eco.tcl); the same pass sizes up the driver of a net
# that repair leaves over a limit, and takes a net still over one whose
# driver and load stand across a macro round the macro with repeaters
# (eco_last.tcl, which runs eco.tcl first; one slew pin at 0.859 ns in run
# top_eco4_pass, on a nand2_8 already). That pass left one pin 3.3 ps over
# its slew limit at sign-off (u_seg_store3/u_macro/addr0[0], 0.7533 ns
# against 0.75 ns at ss, run top_crossing_pass), on net3596, which the pass
# had not changed: it judges unchanged nets by its input's extraction, on
# which the net was within its limit, while 33 nets rerouted beside it. A
# fifth pass, the same as the fourth, repairs that result on its own
# extraction, and the clock pass follows it (top-eco6). The last passes
# also put repeaters along the routed way of a net left over a limit that
# the router took far round its straight way, give a lane output over 95%
# of a limit a buffer beside its pin, balance and repair timing again round
# those cells, and repair setup without gate cloning (run top_drop_count).
# Every pass first brings each clk_pix group's middle back to
# TOP_CLOCK_TARGET on its input's extraction (eco_clock_balance.tcl): the
# routed top of commit 6158c17 had its lane pins at 2.60 to 2.71 ns against
# 2.92 to 2.95 ns at the tree-stage gate, and its tap groups at 4.66 to
# 5.53 ns.
# The lane's does not:
# the lane passes sign-off on its routed database, and a new lane database
# would rerun the top from its clock tree.
ECO_HOOKS   = $(HOOKS)/eco.tcl $(HOOKS)/eco_clock_balance.tcl $(HOOKS)/eco_route.tcl $(HOOKS)/eco_extract.tcl $(HOOKS)/eco_check.tcl \
              $(HOOKS)/tie_padding.tcl $(HOOKS)/eco_keepout.tcl $(HOOKS)/route_setup.tcl \
              $(HOOKS)/band_repeaters.tcl $(HOOKS)/trunk_geometry.tcl $(HOOKS)/eco_estimates.tcl
ECO_RUN     = run RUN_SCRIPT=$(HOOKS)/eco.tcl
ECO_LAST    = run RUN_SCRIPT=$(HOOKS)/eco_last.tcl
ECO_CLOCK   = run RUN_SCRIPT=$(HOOKS)/eco_clock_source.tcl
ECO_ROUTE   = run RUN_SCRIPT=$(HOOKS)/eco_route.tcl
ECO_EXTRACT = run RUN_SCRIPT=$(HOOKS)/eco_extract.tcl
ECO_CHECK   = run RUN_SCRIPT=$(HOOKS)/eco_check.tcl
LANE_LOGS   = $(ORFS_WORK)/logs/sky130hd/rast_lane/base
TOP_LOGS    = $(ORFS_WORK)/logs/sky130hd/rast_top/base

# eco_route.tcl stops with FLW-0992 after a DRT-1231 or a marker left on a
# signal net, and leaves the failing nets cleared in $(5)_unrouted.odb, so
# exactly that stop is run again, up to three times. The routed result is
# then extracted, one corner a session, and eco_check.tcl holds its slack at
# both corners, its slew and capacitance violations and its router markers
# to those of the input, measured on the input's own extraction ahead of the
# repair. The pass fails with FLW-0890 where the result is worse, and
# $(5)_check.rpt gives both sets of figures.
ECO_STEPS   = EXTRACT_DATABASE=$(1)/$(4) EXTRACT_CORNER=slow \
                EXTRACT_SPEF=$(1)/$(5)_input_slow.spef \
                $(2) $(ECO_EXTRACT) RUN_LOG_NAME_STEM=$(5)_extract_slow \
              && EXTRACT_DATABASE=$(1)/$(4) EXTRACT_CORNER=fast \
                EXTRACT_SPEF=$(1)/$(5)_input_fast.spef \
                $(2) $(ECO_EXTRACT) RUN_LOG_NAME_STEM=$(5)_extract_fast \
              && ECO_FIGURES=input ECO_INPUT=$(4) ECO_STEM=$(5) \
                $(2) $(ECO_CHECK) RUN_LOG_NAME_STEM=$(5)_check_input \
              && ECO_INPUT=$(4) ECO_STEM=$(5) $(2) $(if $(6),$(6),$(ECO_RUN)) RUN_LOG_NAME_STEM=$(5) \
              && { ECO_STEM=$(5) $(2) $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(5)_route \
                   || { grep -q FLW-0992 $(3)/$(5)_route.log && ECO_STEM=$(5) $(2) $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(5)_route; } \
                   || { grep -q FLW-0992 $(3)/$(5)_route.log && ECO_STEM=$(5) $(2) $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(5)_route; } \
                   || { grep -q FLW-0992 $(3)/$(5)_route.log && ECO_STEM=$(5) $(2) $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(5)_route; }; } \
              && EXTRACT_DATABASE=$(1)/$(5).odb EXTRACT_CORNER=slow \
                EXTRACT_SPEF=$(1)/$(5)_routed_slow.spef \
                $(2) $(ECO_EXTRACT) RUN_LOG_NAME_STEM=$(5)_extract_routed_slow \
              && EXTRACT_DATABASE=$(1)/$(5).odb EXTRACT_CORNER=fast \
                EXTRACT_SPEF=$(1)/$(5)_routed_fast.spef \
                $(2) $(ECO_EXTRACT) RUN_LOG_NAME_STEM=$(5)_extract_routed_fast \
              && ECO_FIGURES=routed ECO_INPUT=$(4) ECO_STEM=$(5) \
                $(2) $(ECO_CHECK) RUN_LOG_NAME_STEM=$(5)_check

lane-eco: lane-route
	$(STAGE) $(STAMPS)/lane-eco --inputs $(STAMPS)/lane-route $(LANE_ROUTE_CONFIG) $(ECO_HOOKS) \
	  $(LANE_SDC_FILES) \
	  --results $(LANE_RESULTS)/5_4_eco.odb \
	  --run '$(call ECO_STEPS,$(LANE_RESULTS),$(LANE_ROUTE_ORFS),$(LANE_LOGS),5_3_fillcell.odb,5_4_eco)'

top-eco: top-route
	$(STAGE) $(STAMPS)/top-eco --inputs $(STAMPS)/top-route $(TOP_ROUTE_CONFIG) $(ECO_HOOKS) \
	  $(TOP_SDC_FILES) \
	  --results $(TOP_RESULTS)/5_4_eco.odb \
	  --run '$(call ECO_STEPS,$(TOP_RESULTS),$(TOP_ROUTE_ORFS),$(TOP_LOGS),5_3_fillcell.odb,5_4_eco)'

top-eco2: top-eco
	$(STAGE) $(STAMPS)/top-eco2 --inputs $(STAMPS)/top-eco \
	  --results $(TOP_RESULTS)/5_5_eco.odb \
	  --run '$(call ECO_STEPS,$(TOP_RESULTS),$(TOP_ROUTE_ORFS),$(TOP_LOGS),5_4_eco.odb,5_5_eco)'

top-eco3: top-eco2
	$(STAGE) $(STAMPS)/top-eco3 --inputs $(STAMPS)/top-eco2 \
	  --results $(TOP_RESULTS)/5_6_eco.odb \
	  --run '$(call ECO_STEPS,$(TOP_RESULTS),$(TOP_ROUTE_ORFS),$(TOP_LOGS),5_5_eco.odb,5_6_eco)'

# The last two passes run only where the pass before leaves a repair to do
# on its own routed figures (eco_clean.py): setup under 0.05 ns or hold
# under 0.02 ns at a corner, a slew or capacitance violation or a router
# marker. Otherwise the pass takes its input, and its figures, as they are.
TOP_REPORTS = $(ORFS_WORK)/reports/sky130hd/rast_top/base
ECO_CLEAN   = $(PYTHON_EXE) $(HOOKS)/eco_clean.py $(TOP_REPORTS)/$(1)_routed_figures.txt \
              && cp $(TOP_RESULTS)/$(1).odb $(TOP_RESULTS)/$(2).odb \
              && cp $(TOP_REPORTS)/$(1)_routed_figures.txt $(TOP_REPORTS)/$(2)_routed_figures.txt

top-eco4: top-eco3
	$(STAGE) $(STAMPS)/top-eco4 --inputs $(STAMPS)/top-eco3 $(HOOKS)/eco_last.tcl $(HOOKS)/eco_clean.py \
	  --results $(TOP_RESULTS)/5_7_eco.odb \
	  --run '{ $(call ECO_CLEAN,5_6_eco,5_7_eco); } \
	         || { $(call ECO_STEPS,$(TOP_RESULTS),ECO_USEFUL_SKEW=1 $(TOP_ROUTE_ORFS),$(TOP_LOGS),5_6_eco.odb,5_7_eco,$(ECO_LAST)); }'

# A fifth pass whose routed result fails its check (FLW-0890) is set aside
# as 5_8_eco_rejected.odb and its input stands, with its figures and router
# report: the clock pass after it repairs the nets that the input leaves
# over a limit. Any other failure stops the stage.
ECO_KEEP = mv $(TOP_RESULTS)/$(2).odb $(TOP_RESULTS)/$(2)_rejected.odb \
           && cp $(TOP_RESULTS)/$(1).odb $(TOP_RESULTS)/$(2).odb \
           && cp $(TOP_REPORTS)/$(1)_routed_figures.txt $(TOP_REPORTS)/$(2)_routed_figures.txt \
           && cp $(TOP_REPORTS)/$(1)_drc.rpt $(TOP_REPORTS)/$(2)_drc.rpt \
           && echo "$(2): routed result worse than its input, set aside; $(1).odb stands"

top-eco5: top-eco4
	$(STAGE) $(STAMPS)/top-eco5 --inputs $(STAMPS)/top-eco4 $(HOOKS)/eco_last.tcl $(HOOKS)/eco_clean.py \
	  --results $(TOP_RESULTS)/5_8_eco.odb \
	  --run 'rm -f $(TOP_LOGS)/5_8_eco_check.log \
	         && { { $(call ECO_CLEAN,5_7_eco,5_8_eco); } \
	              || { $(call ECO_STEPS,$(TOP_RESULTS),ECO_USEFUL_SKEW=1 $(TOP_ROUTE_ORFS),$(TOP_LOGS),5_7_eco.odb,5_8_eco,$(ECO_LAST)); } \
	              || { grep -q FLW-0890 $(TOP_LOGS)/5_8_eco_check.log && $(call ECO_KEEP,5_7_eco,5_8_eco); }; }'

# The clock pass runs on the last pass's routed result whatever its
# figures: it feeds the tap groups that stay late from an earlier node of
# the tree beside them (eco_clock_source.tcl), and repairs setup and hold
# round the change, without the passes' other repair. A fifth pass that was
# not needed left its input's database and figures but no router report,
# so the fourth pass's stands in.
top-eco6: top-eco5
	$(STAGE) $(STAMPS)/top-eco6 --inputs $(STAMPS)/top-eco5 $(HOOKS)/eco_clock_source.tcl \
	  --results $(TOP_RESULTS)/5_9_eco.odb \
	  --run '{ test -f $(TOP_REPORTS)/5_8_eco_drc.rpt || cp $(TOP_REPORTS)/5_7_eco_drc.rpt $(TOP_REPORTS)/5_8_eco_drc.rpt; } \
	         && $(call ECO_STEPS,$(TOP_RESULTS),$(TOP_ROUTE_ORFS),$(TOP_LOGS),5_8_eco.odb,5_9_eco,$(ECO_CLOCK))'

final: lane-final lane-views top-final

# Clock budgets at the tree stage: the top's netlist with placement-estimated
# parasitics from 4_cts.odb, and the routed lanes
top-clock-tree: top-tree-gate

# A whole 1920 x 720 frame on the testbench, about ten minutes
frame-run:
	$(PYTHON_EXE) scripts/frame_run.py --out $(PROJECT_ROOT)/build/frame_run

# Hand-off views of both levels from the final databases. RUN names the
# runs whose databases they are, for the manifest.
handoff: final
	bash scripts/handoff.sh --run "$(RUN)" --out build/handoff --manifest runs/handoff_manifest.txt

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

check-floorplan: place
	$(OR_PYTHON) scripts/check_floorplan.py rast_lane $(FLOW_BUILD)/rast_lane/floorplan.json
	$(OR_PYTHON) scripts/check_floorplan.py rast_lane $(LANE_RESULTS)/3_place.odb
	$(OR_PYTHON) scripts/check_floorplan.py rast_top $(FLOW_BUILD)/rast_top/floorplan.json
	$(OR_PYTHON) scripts/check_floorplan.py rast_top $(TOP_RESULTS)/3_place.odb

# The lane's cells are drawn one by one, so its picture is kept narrower to
# stay near 250 kB.
pictures: place
	$(PYTHON_EXE) scripts/render_layout.py $(LANE_RESULTS)/3_place.odb runs/rast_lane_placed.png \
	  --width 1000
	$(PYTHON_EXE) scripts/render_layout.py $(TOP_RESULTS)/3_place.odb runs/rast_top_placed.png \
	  --lef $(SRAM_LEF) $(PLL_LEF) $(LANE_LEF) --units

pictures-final: final
	$(PYTHON_EXE) scripts/render_layout.py $(LANE_RESULTS)/6_final.odb runs/rast_lane_routed.png \
	  --width 1000
	$(PYTHON_EXE) scripts/render_layout.py $(TOP_RESULTS)/6_final.odb runs/rast_top_routed.png \
	  --lef $(SRAM_LEF) $(PLL_LEF) $(LANE_LEF)

placed-timing: place
	$(LANE_ORFS) run RUN_SCRIPT=$(HOOKS)/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing
	$(TOP_ORFS) run RUN_SCRIPT=$(HOOKS)/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_BUILD     = $(PROJECT_ROOT)/build/ci
CI_JOBS      = 6
SIGNOFF_JOBS = 6
TECH_LEF     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF     = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CI_LANE_LEF  = $(CI_BUILD)/rast_lane.lef
CI_TOP_PLAN  = $(CI_BUILD)/rast_top

# A fresh clone has no build folder, and a new link may point at none yet.
ci:
	mkdir -p $$(realpath -m $(PROJECT_ROOT)/build)
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) \
	  ci-model ci-bench-lane ci-bench-top ci-early-lane ci-early-top ci-floorplan ci-reset ci-pll-views \
	  ci-stage-deps
	@echo "ci: 9 passed, 0 failed"

# Every result that a stage's command names comes from a make prerequisite
# that also reruns it. The check must fail on a copy in which lane-views
# no longer waits for lane-abstract, whose LEF it compares.
ci-stage-deps:
	python3 scripts/stage_deps.py final
	mkdir -p $(CI_BUILD)
	sed -e 's/^lane-views: lane-final lane-abstract$$/lane-views: lane-final/' \
	    -e 's|$$(STAMPS)/lane-final $$(STAMPS)/lane-abstract |$$(STAMPS)/lane-final |' Makefile \
	  > $(CI_BUILD)/stage_deps_bad.mk
	! python3 scripts/stage_deps.py --makefile $(CI_BUILD)/stage_deps_bad.mk final

# PLL views against the data sheet's table of figures
ci-pll-views:
	$(PYTHON_EXE) scripts/pll_views_check.py

# Four-state reset check in Icarus
ci-reset:
	bash scripts/reset_check.sh

# The model runs on the system's python3, where CI installs pytest, not on
# the flow's PYTHON_EXE. gen_cases.py writes beside its own folder and reads
# the package there, so a copy regenerates the cases in a scratch tree.
ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	rm -rf $(CI_BUILD)/cases
	mkdir -p $(CI_BUILD)/cases/model $(CI_BUILD)/cases/rtl
	cp model/*.py $(CI_BUILD)/cases/model/
	cp rtl/rast_pkg.sv $(CI_BUILD)/cases/rtl/
	mkdir -p $(CI_BUILD)/cases/tests
	cp tests/gen_dropped_cases.py $(CI_BUILD)/cases/tests/
	cd $(CI_BUILD)/cases && python3 model/gen_cases.py > /dev/null
	cd $(CI_BUILD)/cases && python3 tests/gen_dropped_cases.py > /dev/null
	diff -r tests/cases $(CI_BUILD)/cases/tests/cases

ci-bench-lane:
	signoff run signoff/rast_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_lane

ci-bench-top:
	signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_top

ci-early-lane: ci-place
	signoff run signoff/rast_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb \
	  --out build/signoff/ci_lane_early

ci-early-top: top-synth
	signoff run signoff/rast_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff/ci_top_early

# The top's plan needs only the lane's outline and pins, which are fixed once
# the lane is placed.
ci-lane-view: ci-place
	$(STAGE) $(STAMPS)/ci-lane-view --inputs $(STAMPS)/lane-global-place $(HOOKS)/lane_view.tcl \
	  --results $(CI_LANE_LEF) \
	  --run 'LANE_DATABASE=$(LANE_RESULTS)/3_3_place_gp.odb LANE_VIEW=$(CI_LANE_LEF) \
	         $(OPENROAD) -no_init -exit $(HOOKS)/lane_view.tcl'

ci-top-plan: top-synth ci-lane-view
	$(STAGE) $(STAMPS)/ci-top-plan --inputs $(STAMPS)/top-synth $(STAMPS)/ci-lane-view $(TOP_CONFIG) \
	  $(HOOKS)/floorplan.py $(HOOKS)/floorplan_top.py \
	  --results $(CI_TOP_PLAN)/floorplan.json \
	  --run '$(OR_PYTHON) $(HOOKS)/floorplan.py rast_top --netlist $(TOP_RESULTS)/1_2_yosys.v \
	           --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PLL_LEF) $(CI_LANE_LEF) \
	           --out-dir $(CI_TOP_PLAN)'

ci-floorplan: ci-place ci-top-plan
	$(OR_PYTHON) scripts/check_floorplan.py rast_lane $(FLOW_BUILD)/rast_lane/floorplan.json
	$(OR_PYTHON) scripts/check_floorplan.py rast_lane $(LANE_RESULTS)/3_3_place_gp.odb
	$(OR_PYTHON) scripts/check_floorplan.py rast_top $(CI_TOP_PLAN)/floorplan.json

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# Both levels from the committed files to GDS, then the sign-off command on
# each level and the checks that it does not make (scripts/signoff.sh).
signoff: final
	bash scripts/signoff.sh

clean:
	rm -rf $(FLOW_BUILD)
