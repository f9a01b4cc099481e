# Mancos-TSE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/units.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := build
LEVELS := tse_lane mancos_tse
STEP := scripts/step.sh

# Sources of each level, from its design description
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2) 2>/dev/null)
tse_lane_rtl     := $(call design_field,tse_lane,files)
tse_lane_inc     := $(call design_field,tse_lane,inc)
mancos_tse_rtl   := $(call design_field,mancos_tse,files)
mancos_tse_inc   := $(call design_field,mancos_tse,inc)

# Functional constraints drive synthesis and layout
tse_lane_sdc     := constraints/tse_lane.func.sdc
mancos_tse_sdc   := constraints/mancos_tse.func.sdc

# Clocks and resets that equivalence follows
tse_lane_clocks   := clk_srch clk_fill
tse_lane_resets   := rst_n=0

# The top takes the routed lane as a black box with its own views
LANE_VIEWS := $(BUILD)/tse_lane/views
tse_lane_boxes       :=
tse_lane_box_views   :=
mancos_tse_boxes     := tse_lane
mancos_tse_box_views := $(LANE_VIEWS)/tse_lane.lef $(LANE_VIEWS)/tse_lane_slow.lib

# Views of a level at every corner, and the lane's views and layout at
# the top
CORNERS := slow typ fast
MODES   := func scan_shift
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
tse_lane_corner_views   :=
tse_lane_block_gds      :=
mancos_tse_corner_views := $(call view_files,tse_lane)
mancos_tse_block_gds    := $(BUILD)/tse_lane/final.gds

# Clock gates that synthesis keeps as written; the top's clk_srch gate
# is always enabled and would otherwise be removed
tse_lane_keep   := *u_gate_*
mancos_tse_keep := *u_gate_*

FLOW_COMMON := flow/common.tcl flow/settings/kit.tcl tools/stage.tcl tools/tools.mk

.PHONY: help FORCE
FORCE:

help:
	@echo "Steps of each level (tse_lane, mancos_tse):"
	@echo "  make LEVEL-synth LEVEL-floorplan LEVEL-pdn LEVEL-place LEVEL-image"
	@echo "  make synth floorplan pdn place images     both levels, lane first"
	@echo "  make LEVEL-cts LEVEL-route LEVEL-finish LEVEL-views LEVEL-congestion"
	@echo "  make handoff                              GDS, views, netlists, constraints and assertion results"
	@echo "Checks:"
	@echo "  make lint bench assertions assertion-faults early equiv check-floorplan signoff-bench mutant-proofs ci tools-check"
	@echo "  make gatesim flat-timing clock-tree utilization current-density latency crosstalk sizes causes power-groups density"
	@echo "  make views-check views-check-test         hand-off views read back as an integrator reads them"
	@echo "  make signoff                              both levels to GDS, whole sign-off of each, then the checks above"
	@echo "  make worst-paths                          excerpts of the last sign-off's worst paths for the run records"

# Tool versions
# A new version of a tool reruns every step that uses it.
$(BUILD)/tool_versions.txt: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1 | grep -v '^$$' > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Content signature of a step
# A step runs again when the content of an input changes, not its date.
# $(1) signature file, $(2) inputs
define signature
$(1): $(2) $(BUILD)/tool_versions.txt FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(BUILD)/tool_versions.txt > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Steps of one level
# $(1) level
define level_steps
$(1)_dir := $(BUILD)/$(1)
$(1)_settings := flow/settings/$(1).tcl

$(1)_headers := $$(wildcard $$(addsuffix /*.vh,$$($(1)_inc)))
$$(eval $$(call signature,$$($(1)_dir)/1_synth.sig,$$($(1)_rtl) $$($(1)_headers) $$($(1)_sdc) $$($(1)_box_views) tools/synth.tcl tools/tools.mk))
$$($(1)_dir)/1_synth.v: $$($(1)_dir)/1_synth.sig
	@rm -f $$($(1)_dir)/times.txt
	@$(STEP) $(1) 1_synth $$(call synth_run,$(1),$$($(1)_dir)/synth,$$($(1)_sdc),$$($(1)_rtl),$$($(1)_inc),$$($(1)_boxes),$$($(1)_box_views),$$($(1)_keep))
	@cp $$($(1)_dir)/synth/synth.v $$@
	@cp $$($(1)_dir)/synth/synth.v $$($(1)_dir)/synth.v

$$(eval $$(call signature,$$($(1)_dir)/2_floorplan.sig,$$($(1)_dir)/1_synth.v $$($(1)_sdc) $$($(1)_box_views) flow/floorplan.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/2_floorplan.def: $$($(1)_dir)/2_floorplan.sig
	@$(STEP) $(1) 2_floorplan $$(call pnr_run,floorplan,flow/floorplan.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

$$(eval $$(call signature,$$($(1)_dir)/3_scan_swap.sig,$$($(1)_dir)/2_floorplan.def flow/scan_swap.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/3_scan_swap.def: $$($(1)_dir)/3_scan_swap.sig
	@$(STEP) $(1) 3_scan_swap $$(call pnr_run,scan_swap,flow/scan_swap.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

$$(eval $$(call signature,$$($(1)_dir)/4_pdn.sig,$$($(1)_dir)/3_scan_swap.def flow/pdn.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/4_pdn.def: $$($(1)_dir)/4_pdn.sig
	@$(STEP) $(1) 4_pdn $$(call pnr_run,pdn,flow/pdn.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

$$(eval $$(call signature,$$($(1)_dir)/5_place_global.sig,$$($(1)_dir)/4_pdn.def $$($(1)_sdc) flow/place.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/5_place_global.def: $$($(1)_dir)/5_place_global.sig
	@$(STEP) $(1) 5_place_global $$(call pnr_run,place_global,flow/place.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

$$(eval $$(call signature,$$($(1)_dir)/5_spares.sig,$$($(1)_dir)/5_place_global.def flow/place_spares.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/5_spares.def: $$($(1)_dir)/5_spares.sig
	@$(STEP) $(1) 5_spares $$(call pnr_run,place_spares,flow/place_spares.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

$$(eval $$(call signature,$$($(1)_dir)/6_scan_stitch.sig,$$($(1)_dir)/5_spares.def flow/scan_stitch.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/6_scan_stitch.def: $$($(1)_dir)/6_scan_stitch.sig
	@$(STEP) $(1) 6_scan_stitch $$(call pnr_run,scan_stitch,flow/scan_stitch.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

$$(eval $$(call signature,$$($(1)_dir)/7_place_detail.sig,$$($(1)_dir)/6_scan_stitch.def $$($(1)_sdc) flow/detail_place.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/7_place_detail.def: $$($(1)_dir)/7_place_detail.sig
	@$(STEP) $(1) 7_place_detail $$(call pnr_run,place_detail,flow/detail_place.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))
	@cat $$($(1)_dir)/7_place_detail_timing.rpt

$$(eval $$(call signature,$$($(1)_dir)/image.sig,$$($(1)_dir)/7_place_detail.def flow/image.tcl $$($(1)_settings) flow/settings/kit.tcl))
doc/images/$(1)_placed.png: $$($(1)_dir)/image.sig
	@mkdir -p $$(@D)
	@$(STEP) $(1) image env QT_QPA_PLATFORM=offscreen LEVEL=$(1) IMAGE_DEF=$$($(1)_dir)/7_place_detail.def IMAGE_PNG=$$@ openroad -exit -no_splash flow/image.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-image
$(1)-synth: $$($(1)_dir)/1_synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.def
$(1)-pdn: $$($(1)_dir)/4_pdn.def
$(1)-place: $$($(1)_dir)/7_place_detail.def
$(1)-image: doc/images/$(1)_placed.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_steps,$(level))))

# Clock tree, routing and finish of one level
# $(1) level
define level_route_steps
$$(eval $$(call signature,$$($(1)_dir)/8_cts.sig,$$($(1)_dir)/7_place_detail.def $$($(1)_sdc) $$($(1)_corner_views) flow/cts.tcl flow/stages.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/8_cts.def: $$($(1)_dir)/8_cts.sig
	@$(STEP) $(1) 8_cts $$(call pnr_run,cts,flow/cts.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))
	@cat $$($(1)_dir)/8_cts_timing.rpt

$$(eval $$(call signature,$$($(1)_dir)/9_route_global.sig,$$($(1)_dir)/8_cts.def $$($(1)_sdc) $$($(1)_corner_views) flow/route_global.tcl flow/congestion_map.py flow/stages.tcl $$($(1)_settings) $(FLOW_COMMON)))
# The congestion map is drawn also when the route overflows.
$$($(1)_dir)/9_route_global.def: $$($(1)_dir)/9_route_global.sig
	@status=0; \
	$(STEP) $(1) 9_route_global $$(call pnr_run,route_global,flow/route_global.tcl,$(1),$$($(1)_dir),$$($(1)_sdc)) || status=$$$$?; \
	$(STEP) $(1) congestion_map env MAP_DEF=$$@ MAP_REPORT=$$($(1)_dir)/9_route_global_congestion.rpt \
	    MAP_VIEWS=$$($(1)_dir)/9_route_global_layouts.txt MAP_PNG=$$($(1)_dir)/9_route_global_congestion.png \
	    klayout -zz -r flow/congestion_map.py; \
	exit $$$$status
	@cat $$($(1)_dir)/9_route_global_timing.rpt

$$(eval $$(call signature,$$($(1)_dir)/10_route_detail.sig,$$($(1)_dir)/9_route_global.def $$($(1)_sdc) $$(wildcard constraints/$(1).*.sdc) $$($(1)_corner_views) flow/route_detail.tcl flow/stages.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/10_route_detail.def: $$($(1)_dir)/10_route_detail.sig
	@$(STEP) $(1) 10_route_detail $$(call pnr_run,route_detail,flow/route_detail.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))
	@cat $$($(1)_dir)/10_route_detail_timing.rpt

$$(eval $$(call signature,$$($(1)_dir)/11_finish.sig,$$($(1)_dir)/10_route_detail.def $$($(1)_sdc) $$($(1)_corner_views) flow/finish.tcl flow/spare_list.tcl flow/stages.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$($(1)_dir)/final.def: $$($(1)_dir)/11_finish.sig
	@$(STEP) $(1) 11_finish $$(call pnr_run,finish,flow/finish.tcl,$(1),$$($(1)_dir),$$($(1)_sdc))

# The layout stream reads the drawn layouts of the cells, the SRAM and
# the blocks that the finish stage lists.
$$(eval $$(call signature,$$($(1)_dir)/final_gds.sig,$$($(1)_dir)/final.def $$($(1)_block_gds) flow/merge_gds.py))
$$($(1)_dir)/final.gds: $$($(1)_dir)/final_gds.sig
	@$(STEP) $(1) merge_gds env DESIGN=$(1) MERGE_DEF=$$($(1)_dir)/final.def \
	    MERGE_VIEWS=$$($(1)_dir)/final_layouts.txt MERGE_GDS=$$@ klayout -zz -r flow/merge_gds.py

# Block views
# Each corner's timing view and parasitics are written in a session of
# its own, from constraints without driving cells, so that no corner
# takes another's delays and no arc counts the clock port's driver.
$$($(1)_dir)/views/views.sdc: $$($(1)_sdc)
	@mkdir -p $$(@D)
	@grep -v set_driving_cell $$< > $$@

$$(eval $$(call signature,$$($(1)_dir)/views/views.sig,$$($(1)_dir)/final.def $$($(1)_dir)/views/views.sdc $$($(1)_corner_views) flow/views.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$(call view_files,$(1)) &: $$($(1)_dir)/views/views.sig
	@for corner in $(CORNERS); do \
	    CORNER=$$$$corner $(STEP) $(1) views_$$$$corner $$(call pnr_run,views,flow/views.tcl,$(1),$$($(1)_dir),$$($(1)_dir)/views/views.sdc); \
	done

# Constraints of each mode as applied to the routed level, for the hand-off
$$(eval $$(call signature,$$($(1)_dir)/views/handoff_sdc.sig,$$($(1)_dir)/final.def $$(call view_files,$(1)) $$(wildcard constraints/$(1).*.sdc) flow/handoff_sdc.tcl $$($(1)_settings) $(FLOW_COMMON)))
$$(foreach mode,$(MODES),$$($(1)_dir)/views/$(1).$$(mode).sdc) &: $$($(1)_dir)/views/handoff_sdc.sig
	@for mode in $(MODES); do \
	    MODE=$$$$mode $(STEP) $(1) handoff_sdc_$$$$mode $$(call sdc_run,$(1),$$($(1)_dir),constraints/$(1).$$$$mode.sdc); \
	done

# Congestion map of the global routes for the documents
doc/images/$(1)_congestion.png: $$($(1)_dir)/9_route_global.def flow/congestion_map.py
	@mkdir -p $$(@D)
	@$(STEP) $(1) congestion_image env MAP_DEF=$$< MAP_REPORT=$$($(1)_dir)/9_route_global_congestion.rpt \
	    MAP_VIEWS=$$($(1)_dir)/9_route_global_layouts.txt MAP_PNG=$$@ MAP_WIDTH=900 \
	    klayout -zz -r flow/congestion_map.py

# Picture of the routed level for the documents
$$(eval $$(call signature,$$($(1)_dir)/routed_image.sig,$$($(1)_dir)/final.def flow/image.tcl $$($(1)_settings) flow/settings/kit.tcl))
doc/images/$(1)_routed.png: $$($(1)_dir)/routed_image.sig
	@mkdir -p $$(@D)
	@$(STEP) $(1) routed_image env QT_QPA_PLATFORM=offscreen LEVEL=$(1) IMAGE_DEF=$$($(1)_dir)/final.def IMAGE_PNG=$$@ openroad -exit -no_splash flow/image.tcl

.PHONY: $(1)-cts $(1)-route $(1)-finish $(1)-views $(1)-congestion $(1)-routed-image
$(1)-routed-image: doc/images/$(1)_routed.png
$(1)-cts: $$($(1)_dir)/8_cts.def
$(1)-route: $$($(1)_dir)/10_route_detail.def
$(1)-finish: $$($(1)_dir)/final.def $$($(1)_dir)/final.gds
$(1)-views: $$(call view_files,$(1))
$(1)-congestion: doc/images/$(1)_congestion.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_route_steps,$(level))))

# Hand-off views and spare-cell lists of both levels, with the assertion
# results of the bench
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff_files = $(BUILD)/$(1)/final.gds $(call view_files,$(1)) $(foreach mode,$(MODES),$(BUILD)/$(1)/views/$(1).$(mode).sdc)

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
	@$(MAKE) --no-print-directory bench assertions
	@mkdir -p $(HANDOFF)
	@cp $(BUILD)/mancos_tse/assertions.rpt $(HANDOFF)/
	@for level in $(LEVELS); do \
	    source=$(BUILD)/$$level; \
	    dir=$(HANDOFF)/$$level; \
	    rm -rf $$dir; \
	    mkdir -p $$dir; \
	    cp $$source/final.gds $$dir/$$level.gds; \
	    cp $$source/final.v $$dir/$$level.v; \
	    cp $$source/views/$$level.lef $$source/views/$${level}_*.lib $$source/views/$${level}_*.spef $$dir/; \
	    cp $(foreach mode,$(MODES),$$source/views/$$level.$(mode).sdc) $$dir/; \
	    cp $$source/final_spares.rpt $$dir/$${level}_spares.rpt; \
	    echo "handoff: $$level from $$source in $$dir"; \
	done

# Both levels, lane first
.PHONY: synth floorplan pdn place images
synth: tse_lane-synth mancos_tse-synth
floorplan: tse_lane-floorplan mancos_tse-floorplan
pdn: tse_lane-pdn mancos_tse-pdn
place: tse_lane-place mancos_tse-place
images: tse_lane-image mancos_tse-image mancos_tse-congestion

# RTL lint
.PHONY: lint
lint:
	@$(STEP) tse_lane lint $(call lint_run,tse_lane,$(tse_lane_rtl),$(tse_lane_inc))
	@$(STEP) mancos_tse lint $(call lint_run,mancos_tse,$(mancos_tse_rtl),$(mancos_tse_inc))

# Testbench in the simulator, every run of the top's bench
.PHONY: bench
bench:
	@$(STEP) mancos_tse bench tclsh tools/bench.tcl designs/mancos_tse.json

# Assertion results of the last bench run, and the report's own test
.PHONY: assertions assertions-test
assertions:
	@$(STEP) mancos_tse assertions tclsh scripts/assertion_report.tcl designs/mancos_tse.json \
	    $(BUILD)/mancos_tse/bench.log $(BUILD)/mancos_tse/assertions.rpt

assertions-test:
	@$(STEP) mancos_tse assertions_test tclsh scripts/assertion_report_test.tcl designs/mancos_tse.json \
	    $(BUILD)/mancos_tse/assertions_test

# Bench assertions on broken inputs: each job patches a scratch copy of
# the sources, and its bench run must fail on the assertions that it names
.PHONY: assertion-faults
assertion-faults:
	@$(STEP) mancos_tse assertion_faults tclsh scripts/assertion_faults.tcl tests/mutants/assertion_faults.json \
	    tools/bench.tcl $(BUILD)/assertion_faults
	@grep -h "^  \|^PASS\|^FAIL\|^assertion_faults: .* passed" $(BUILD)/mancos_tse/assertion_faults.log

# Sign-off checks of the sources, the bench, its coverage and mutants,
# both levels
.PHONY: signoff-bench
# The configurations run side by side, four threads each, and each
# log is printed when all have ended.
BENCH_CORES ?= 4
signoff-bench:
	@status=0; \
	mkdir -p build/signoff; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) \
	        --out build/signoff/$$config.bench > build/signoff/$$config.bench.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat build/signoff/$$config.bench.log; done; \
	exit $$status

# Whole sign-off from the sources: the lane and then the top, whose
# sign-off reads the lane's, and beside them the project's own checks that
# read only the layouts and views. The checks of supply current and power
# by unit read the sign-off's drop and power analyses, so they come last.
# The sign-off's output is in build/signoff/signoff.log, printed when it
# ends.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
SIGNOFF_CONFIGS := tse_lane mancos_tse

.PHONY: signoff
signoff: handoff
	@status=0; \
	mkdir -p build/signoff; \
	( runs=0; \
	  for config in $(SIGNOFF_CONFIGS); do \
	      signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || runs=1; \
	  done; \
	  exit $$runs ) > build/signoff/signoff.log 2>&1 & \
	runs=$$!; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check-test || status=1; \
	$(MAKE) gatesim GATE_STAGE=final || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) crosstalk || status=1; \
	$(MAKE) density || status=1; \
	$(MAKE) latency || status=1; \
	$(MAKE) reset-paths || status=1; \
	$(MAKE) reset-paths-test || status=1; \
	$(MAKE) sizes || status=1; \
	wait $$runs || status=1; \
	cat build/signoff/signoff.log; \
	$(MAKE) current-density || status=1; \
	$(MAKE) power-groups || status=1; \
	exit $$status

# Early sign-off of the constraints on each placed level
.PHONY: early
early: $(BUILD)/tse_lane/7_place_detail.def $(BUILD)/mancos_tse/7_place_detail.def
	signoff run signoff/tse_lane.toml --early $(BUILD)/tse_lane/7_place_detail.def
	signoff run signoff/mancos_tse.toml --early $(BUILD)/mancos_tse/7_place_detail.def

# Equivalence of the placed lane with its RTL
.PHONY: equiv
equiv: $(BUILD)/tse_lane/7_place_detail.def
	@$(STEP) tse_lane equiv $(call equiv_run,tse_lane,$(tse_lane_rtl),$(tse_lane_inc),$(BUILD)/tse_lane/7_place_detail.v,$(BUILD)/tse_lane/synth/stages,$(tse_lane_clocks),$(tse_lane_resets),$(BUILD)/tse_lane/equiv)

# Proofs that surviving mutants change no output, with a mutant that the
# bench catches as the control. MUTANTS names jobs to run instead,
# those still open among them.
MUTANTS ?=

.PHONY: mutant-proofs
mutant-proofs:
	@$(STEP) mancos_tse mutant_proofs env THREADS=$(THREADS) tclsh tools/mutant_proof.tcl tests/mutants/proofs.json \
	    $(BUILD)/mutant_proofs $(MUTANTS)
	@sed -n '/^mutant proofs:/,$$p' $(BUILD)/mancos_tse/mutant_proofs.log

# Floorplan and scan targets of each placed level, and the check's own
# test on a copy of the lane with planted faults
.PHONY: check-floorplan
check-floorplan: $(BUILD)/tse_lane/7_place_detail.def $(BUILD)/mancos_tse/7_place_detail.def
	@for level in $(LEVELS); do \
	    $(STEP) $$level check_floorplan env LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/7_place_detail.def \
	        openroad -exit -no_splash scripts/check_floorplan.tcl; \
	done
	@$(STEP) tse_lane check_floorplan_test tclsh scripts/check_floorplan_test.tcl tse_lane \
	    $(BUILD)/tse_lane/7_place_detail.def $(BUILD)/tse_lane/check_floorplan_test
	@grep -h "^check_floorplan" $(foreach level,$(LEVELS),$(BUILD)/$(level)/check_floorplan.log) $(BUILD)/tse_lane/check_floorplan_test.log

# Continuous integration
# The whole flow of both levels through placement takes a few minutes,
# so CI places the top too and checks both. The bench sign-offs, the
# mutant proofs and the layout steps share no build folder, so they run
# side by side.
.PHONY: ci
ci:
	@scripts/ci.sh lint bench assertions assertions-test assertion-faults signoff-bench \
	    -- mutant-proofs \
	    -- tse_lane-place mancos_tse-place equiv early check-floorplan gatesim measure-test \
	    current-density-test crosstalk-test sizes-test density-test power-groups-test

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Gate-level simulations of the placed netlists: scan shift through every
# chain, and a four-state start of the top with its lanes
CHECK_TOP := mancos_tse
CHECK_LEVELS := $(LEVELS)

GATE_STAGE ?= 7_place_detail
gate_lane := $(BUILD)/tse_lane/$(GATE_STAGE).v
gate_top   = $(BUILD)/$(CHECK_TOP)/$(GATE_STAGE).v

.PHONY: gatesim
gatesim: $(BUILD)/tse_lane/$(GATE_STAGE).def $(BUILD)/$(CHECK_TOP)/$(GATE_STAGE).def
	@$(STEP) tse_lane scan_shift $(PYTHON) tests/scan/run_scan.py $(gate_lane)
	@$(STEP) $(CHECK_TOP) scan_shift $(PYTHON) tests/scan/run_scan.py $(gate_top) $(gate_lane)
	@$(STEP) $(CHECK_TOP) xprop $(PYTHON) tests/xprop/run_xprop.py $(gate_top) $(gate_lane) \
	    --work $(BUILD)/$(CHECK_TOP)/xprop
	@$(STEP) tse_lane scan_shift_test $(PYTHON) tests/scan/test_scan_check.py $(gate_lane)
	@$(STEP) $(CHECK_TOP) xprop_test $(PYTHON) tests/xprop/test_xprop_check.py $(gate_top) $(gate_lane)

# Flat timing across the hierarchy, clock insertion and skew, and
# utilization, on the routed levels
FLAT_MODES   := func scan_shift
FLAT_CORNERS := slow fast
flat_inputs = TOP_NETLIST=$(BUILD)/$(CHECK_TOP)/final.v TOP_SPEF=$(BUILD)/$(CHECK_TOP)/views/mancos_tse_$(1).spef \
    LANE_NETLIST=$(BUILD)/tse_lane/final.v LANE_SPEF=$(BUILD)/tse_lane/views/tse_lane_$(1).spef SDC_DIR=constraints

.PHONY: flat-timing clock-tree utilization measure-test
routed_views = $(foreach level,$(LEVELS),$(call view_files,$(level)))
flat-timing: $(routed_views)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        $(STEP) $(CHECK_TOP) flat_timing_$${mode}_$$corner env MODE=$$mode CORNER=$$corner CLOCKS=propagated \
	            $(call flat_inputs,$$corner) REPORT=$(BUILD)/$(CHECK_TOP)/flat_timing/$$mode.$$corner.rpt \
	            $(call measure_run,scripts/flat_timing.tcl) || status=1; \
	    done; \
	done; \
	grep -h "^FAIL\|^flat_timing: .* passed" $(BUILD)/$(CHECK_TOP)/flat_timing_*.log; \
	exit $$status

clock-tree: $(routed_views)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    $(STEP) $(CHECK_TOP) clock_tree_$$corner env CORNER=$$corner $(call flat_inputs,$$corner) \
	        REPORT=$(BUILD)/$(CHECK_TOP)/clock_tree/$$corner.rpt \
	        $(call measure_run,scripts/clock_tree_report.tcl) || status=1; \
	done; \
	grep -h "^PASS\|^FAIL\|^note" $(BUILD)/$(CHECK_TOP)/clock_tree_*.log; \
	exit $$status

utilization: $(BUILD)/tse_lane/final.def $(BUILD)/$(CHECK_TOP)/final.def
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    $(STEP) $$level utilization env LEVEL=$$level LAYOUT_DEF=$(BUILD)/$$level/final.def \
	        $(call measure_run,scripts/utilization.tcl) || status=1; \
	done; \
	grep -h "^PASS\|^FAIL\|^note" $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/utilization.log); \
	exit $$status

# Cells by unit at synthesis and by kind after layout
# Each level is synthesized again with its units kept as modules, and the
# routed layouts of SIZE_BUILD are counted against its synthesized
# netlists. The clock root stays flat, because the constraints name its
# gates' pins by their flat path; its cells are counted by name.
SIZE_BUILD ?= $(BUILD)
SIZE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
tse_lane_units   := tse_fill_writer tse_sram_bank tse_reader tse_decoder tse_predicate tse_match_fifo
mancos_tse_units := tse_fill_port tse_apb_regs tse_cfg_bus tse_merge tse_seq tse_result_fifo
tse_lane_size_lef   := $(SIZE_LEF)
mancos_tse_size_lef := $(SIZE_LEF) $(SIZE_BUILD)/tse_lane/views/tse_lane.lef
tse_lane_glue   :=
mancos_tse_glue := u_clkrst=tse_clkrst
tse_lane_size_boxes       :=
tse_lane_size_box_views   :=
mancos_tse_size_boxes     := tse_lane
mancos_tse_size_box_views := $(SIZE_BUILD)/tse_lane/views/tse_lane.lef $(SIZE_BUILD)/tse_lane/views/tse_lane_slow.lib

.PHONY: sizes sizes-test
sizes: $(foreach level,$(LEVELS),$(SIZE_BUILD)/$(level)/final.def) $(mancos_tse_size_box_views)
	@for level in $(LEVELS); do echo "sizes: $$level from the routed layout in $(SIZE_BUILD)/$$level"; done
	@$(STEP) tse_lane units_synth $(call units_synth_run,tse_lane,$(BUILD)/tse_lane/units,$(tse_lane_sdc),$(tse_lane_rtl),$(tse_lane_inc),$(tse_lane_size_boxes),$(tse_lane_size_box_views),$(tse_lane_keep),$(tse_lane_units))
	@$(STEP) mancos_tse units_synth $(call units_synth_run,mancos_tse,$(BUILD)/mancos_tse/units,$(mancos_tse_sdc),$(mancos_tse_rtl),$(mancos_tse_inc),$(mancos_tse_size_boxes),$(mancos_tse_size_box_views),$(mancos_tse_keep),$(mancos_tse_units))
	@for level in $(LEVELS); do \
	    lef="$(tse_lane_size_lef)"; glue="$(tse_lane_glue)"; \
	    if [ $$level = mancos_tse ]; then lef="$(mancos_tse_size_lef)"; glue="$(mancos_tse_glue)"; fi; \
	    $(STEP) $$level units_count $(PYTHON) scripts/cell_counts.py units --lef $$lef \
	        --netlist $(BUILD)/$$level/units/synth.v --flat $(SIZE_BUILD)/$$level/1_synth.v \
	        --level $$level --glue $$glue --report $(BUILD)/$$level/units.rpt; \
	    $(STEP) $$level layout_count $(PYTHON) scripts/cell_counts.py layout --lef $$lef \
	        --synth $(SIZE_BUILD)/$$level/1_synth.v --def $(SIZE_BUILD)/$$level/final.def \
	        --report $(BUILD)/$$level/layout_cells.rpt --no-tie-buffers; \
	    echo "sizes: $$level units at synthesis"; cat $(BUILD)/$$level/units.rpt; \
	    echo "sizes: $$level cells after layout"; cat $(BUILD)/$$level/layout_cells.rpt; \
	done

# Causes of the cells that layout adds: tie nets, hold repair by endpoint
# class, fanout trees, antenna cells and registers with a shared enable
.PHONY: causes
causes: $(foreach level,$(LEVELS),$(SIZE_BUILD)/$(level)/final.def) $(mancos_tse_size_box_views)
	@for level in $(LEVELS); do \
	    lef="$(tse_lane_size_lef)"; top=; \
	    if [ $$level = mancos_tse ]; then lef="$(mancos_tse_size_lef)"; top=--top; fi; \
	    $(STEP) $$level layout_causes $(PYTHON) scripts/layout_causes.py --lef $$lef $$top \
	        --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	        --synth $(SIZE_BUILD)/$$level/1_synth.v --def $(SIZE_BUILD)/$$level/final.def \
	        --report $(BUILD)/$$level/causes.rpt; \
	done

# Power on the workload by group and by unit, from each level's whole
# sign-off run; the top counts each lane at its own run's power
.PHONY: power-groups power-groups-test
power-groups:
	@$(STEP) tse_lane power_groups $(PYTHON) scripts/power_groups.py --level tse_lane \
	    --instances build/signoff/tse_lane/power/instances.tsv --figures build/signoff/tse_lane/report.json \
	    --lef $(SIZE_LEF) --def $(BUILD)/tse_lane/final.def --report $(BUILD)/tse_lane/power_groups.rpt
	@$(STEP) mancos_tse power_groups $(PYTHON) scripts/power_groups.py --level mancos_tse \
	    --instances build/signoff/mancos_tse/power/instances.tsv --figures build/signoff/mancos_tse/report.json \
	    --lef $(SIZE_LEF) $(BUILD)/tse_lane/views/tse_lane.lef \
	    --block lanes tse_lane build/signoff/tse_lane/report.json \
	    --def $(BUILD)/mancos_tse/final.def --report $(BUILD)/mancos_tse/power_groups.rpt
	@cat $(BUILD)/tse_lane/power_groups.rpt $(BUILD)/mancos_tse/power_groups.rpt

power-groups-test:
	@$(STEP) tse_lane power_groups_test $(PYTHON) scripts/power_groups_test.py $(BUILD)/tse_lane/power_groups_test \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	@grep -h "^PASS\|^FAIL\|_test: " $(BUILD)/tse_lane/power_groups_test.log

sizes-test:
	@$(STEP) tse_lane cell_counts_test $(PYTHON) scripts/cell_counts_test.py $(BUILD)/tse_lane/cell_counts_test $(SIZE_LEF)
	@grep -h "^PASS\|^FAIL\|_test: " $(BUILD)/tse_lane/cell_counts_test.log

# Current density of the supply grids, from the drop analysis of each
# level's whole sign-off run
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
.PHONY: current-density current-density-test
current-density:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    $(STEP) $$level current_density tclsh scripts/current_density.tcl $(TECH_LEF) \
	        build/signoff/$$level/ir $$level $(BUILD)/$$level/final.def || status=1; \
	done; \
	grep -h "^PASS\|^FAIL" $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/current_density.log); \
	exit $$status

current-density-test:
	@$(STEP) mancos_tse current_density_test tclsh scripts/current_density_test.tcl $(TECH_LEF) \
	    $(BUILD)/mancos_tse/current_density_test

# Density of each level's layout by the kit's own deck, with a margin of
# DENSITY_MARGIN points inside every window. The top owns TopMetal2 over
# the lanes, so the lane's TopMetal2 is judged only in the top's layout.
# The deck fails the lane on that layer, so its verdict is left to the
# margin script, which fails when the deck's table is missing.
DENSITY_DECK   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_MARGIN ?= 2.0
tse_lane_density_skip   := TopMetal2
mancos_tse_density_skip :=
.PHONY: density density-test
density: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/final.gds)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),rm -rf $(BUILD)/$(level)/density; \
	    $(STEP) $(level) density_deck $(PYTHON) $(DENSITY_DECK) --path=$(BUILD)/$(level)/final.gds --topcell=$(level) \
	        --density_only --density_thr=$(THREADS) --run_dir=$(BUILD)/$(level)/density \
	        || echo "density: $(level) under a window of the kit's deck, judged below"; \
	    $(PYTHON) scripts/density_margin.py $(level) $(BUILD)/$(level)/density/final_$(level)_density.log \
	        $(DENSITY_MARGIN) $($(level)_density_skip) | tee $(BUILD)/$(level)/density.rpt || status=1; ) \
	exit $$status

density-test:
	@$(STEP) mancos_tse density_test $(PYTHON) scripts/density_margin_test.py $(BUILD)/mancos_tse/density_test

# Timing of the routed levels with switching neighbours, by the router's
# model, which the sign-off leaves out. COUPLING=1 leaves them out too.
COUPLING ?= 2
.PHONY: crosstalk crosstalk-test
crosstalk: $(routed_views)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    for mode in $(FLAT_MODES); do \
	        for corner in $(FLAT_CORNERS); do \
	            $(STEP) $$level crosstalk_$${mode}_$$corner env COUPLING=$(COUPLING) CORNER=$$corner MODE=$$mode \
	                LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC=constraints/$$level.$$mode.sdc \
	                REPORT=$(BUILD)/$$level/crosstalk/$$mode.$$corner.rpt \
	                $(call crosstalk_run,scripts/crosstalk_estimate.tcl) || status=1; \
	        done; \
	    done; \
	done; \
	grep -h "^PASS crosstalk\|^FAIL crosstalk" $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/crosstalk_*.log); \
	exit $$status

crosstalk-test: $(call view_files,tse_lane)
	@$(STEP) tse_lane crosstalk_test env TIMING_COMMAND="$(call crosstalk_run,scripts/crosstalk_estimate.tcl)" \
	    tclsh scripts/crosstalk_estimate_test.tcl $(BUILD)/tse_lane $(BUILD)/tse_lane/crosstalk_test

# Reset assertion paths of the interrupt on the routed top, at the
# slow corner with the clear arcs timed (design review, row I4), and the
# check's own test with pclk's period cut in a copy of the constraints
RESET_PATH_TOP := mancos_tse
reset_path_inputs = $(call flat_inputs,slow)
.PHONY: reset-paths reset-paths-test
reset-paths: $(routed_views)
	@$(STEP) $(RESET_PATH_TOP) reset_paths env CORNER=slow $(reset_path_inputs) \
	    REPORT=$(BUILD)/$(RESET_PATH_TOP)/reset_paths/slow.rpt $(call measure_run,scripts/reset_paths.tcl)
	@grep -h "^PASS\|^FAIL" $(BUILD)/$(RESET_PATH_TOP)/reset_paths.log

reset-paths-test: $(routed_views)
	@$(STEP) $(RESET_PATH_TOP) reset_paths_test env $(reset_path_inputs) \
	    TIMING_COMMAND="$(call measure_run,scripts/reset_paths.tcl)" \
	    tclsh scripts/reset_paths_test.tcl constraints $(BUILD)/$(RESET_PATH_TOP)/reset_paths_test
	@grep -h "^PASS\|^FAIL" $(BUILD)/$(RESET_PATH_TOP)/reset_paths_test.log

$(foreach level,$(LEVELS),$(BUILD)/$(level)/7_place_detail.spef): $(BUILD)/%/7_place_detail.spef: $(BUILD)/%/7_place_detail.def scripts/placed_parasitics.tcl
	@$(STEP) $* placed_parasitics env LEVEL=$* LAYOUT_DEF=$< SPEF=$@ $(call measure_run,scripts/placed_parasitics.tcl)

measure-test: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_place_detail.spef)
	@$(STEP) mancos_tse flat_design_test env TIMING_COMMAND="$(measure_command)" tclsh scripts/flat_design_test.tcl \
	    $(BUILD)/mancos_tse/7_place_detail.v $(BUILD)/mancos_tse/7_place_detail.spef \
	    $(BUILD)/tse_lane/7_place_detail.v $(BUILD)/tse_lane/7_place_detail.spef $(BUILD)/mancos_tse/flat_design_test
	@$(STEP) tse_lane utilization_test env LAYOUT_COMMAND="$(measure_command)" tclsh scripts/utilization_test.tcl \
	    $(BUILD)/tse_lane/7_place_detail.def $(BUILD)/tse_lane/utilization_test
	@grep -h "^PASS\|^FAIL\|_test: " $(BUILD)/mancos_tse/flat_design_test.log $(BUILD)/tse_lane/utilization_test.log

# Hand-off views read back as an integrator reads them: each level's
# abstract, and each corner's timing view in a session of its own, against
# the routed netlist, the die and the hand-off constraints, with the level
# timed as a black box. VIEWS_BUILD names the build folder whose hand-off
# is read, and the reports go to BUILD. The test breaks copies of the
# top's views, so it needs a hand-off and stays out of CI.
VIEWS_BUILD ?= $(BUILD)
.PHONY: views-check views-check-test
views-check:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    $(STEP) $$level views_check env VIEWS_COMMAND="$(measure_command)" tclsh scripts/views_check.tcl $$level \
	        $(VIEWS_BUILD)/handoff/$$level $(VIEWS_BUILD)/$$level/final.def $(BUILD)/$$level || status=1; \
	done; \
	grep -h "^FAIL\|^views_check .* passed" $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/views_check.log); \
	exit $$status

views-check-test:
	@$(STEP) $(CHECK_TOP) views_check_test env VIEWS_COMMAND="$(measure_command)" tclsh scripts/views_check_test.tcl mancos_tse \
	    $(VIEWS_BUILD)/handoff/mancos_tse $(VIEWS_BUILD)/$(CHECK_TOP)/final.def $(BUILD)/$(CHECK_TOP)/views_check_test
	@grep -h "^PASS\|^FAIL\|_test: " $(BUILD)/$(CHECK_TOP)/views_check_test.log

# Worst paths of the last sign-off and flat timing, for the run records
WORST_PATHS ?= 3
.PHONY: worst-paths
worst-paths:
	@$(STEP) mancos_tse worst_paths tclsh scripts/worst_paths.tcl $(BUILD) $(BUILD)/worst_paths.txt $(WORST_PATHS)
	@echo "worst-paths: excerpts in $(BUILD)/worst_paths.txt"

# SRAM read to sequence unit latency at all four clk_seq phases, outside
# sign-off (limit 16 clk_srch edges)
.PHONY: latency
# LATENCY_BENCH can name another description's bench for the same RTL.
LATENCY_DESIGN ?= designs/mancos_tse.json
LATENCY_BENCH  ?= $(LATENCY_DESIGN)
latency:
	@$(STEP) mancos_tse latency $(PYTHON) tests/latency/run_latency.py --build $(BUILD)/latency \
	    --design $(LATENCY_DESIGN) --bench-design $(LATENCY_BENCH)
	@tail -n 12 $(BUILD)/mancos_tse/latency.log
