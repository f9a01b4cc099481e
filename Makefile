# Mancos-TSE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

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

# The top takes the placed lane as a black box with its own views
LANE_VIEWS := $(BUILD)/tse_lane/views
tse_lane_boxes       :=
tse_lane_box_views   :=
mancos_tse_boxes     := tse_lane
mancos_tse_box_views := $(LANE_VIEWS)/tse_lane.lef $(LANE_VIEWS)/tse_lane_slow.lib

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
	@echo "Checks:"
	@echo "  make lint bench early equiv check-floorplan signoff-bench ci tools-check"

# Tool versions
# A new version of a tool reruns every step that uses it.
$(BUILD)/tool_versions.txt: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1 | grep -v '^$$' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

$$(eval $$(call signature,$$($(1)_dir)/6_scan_stitch.sig,$$($(1)_dir)/5_place_global.def flow/scan_stitch.tcl $$($(1)_settings) $(FLOW_COMMON)))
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

# Lane views for the top
# Each corner's timing view is written in a session of its own, from
# constraints without driving cells, so that no corner takes another's
# delays and no arc counts the clock port's driver.
$(LANE_VIEWS)/views.sdc: $(tse_lane_sdc)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

$(eval $(call signature,$(LANE_VIEWS)/views.sig,$(BUILD)/tse_lane/7_place_detail.def $(LANE_VIEWS)/views.sdc flow/abstract.tcl $(tse_lane_settings) $(FLOW_COMMON)))
$(LANE_VIEWS)/tse_lane.lef $(LANE_VIEWS)/tse_lane_slow.lib &: $(LANE_VIEWS)/views.sig
	@for corner in slow typ fast; do \
	    CORNER=$$corner $(STEP) tse_lane views_$$corner $(call pnr_run,abstract,flow/abstract.tcl,tse_lane,$(BUILD)/tse_lane,$(LANE_VIEWS)/views.sdc); \
	done

.PHONY: tse_lane-views
tse_lane-views: $(LANE_VIEWS)/tse_lane.lef

# Both levels, lane first
.PHONY: synth floorplan pdn place images
synth: tse_lane-synth mancos_tse-synth
floorplan: tse_lane-floorplan mancos_tse-floorplan
pdn: tse_lane-pdn mancos_tse-pdn
place: tse_lane-place mancos_tse-place
images: tse_lane-image mancos_tse-image

# RTL lint
.PHONY: lint
lint:
	@$(STEP) tse_lane lint $(call lint_run,tse_lane,$(tse_lane_rtl),$(tse_lane_inc))
	@$(STEP) mancos_tse lint $(call lint_run,mancos_tse,$(mancos_tse_rtl),$(mancos_tse_inc))

# Testbench in the simulator, every run of the top's bench
.PHONY: bench
bench:
	@$(STEP) mancos_tse bench tclsh tools/bench.tcl designs/mancos_tse.json

# Sign-off checks of the sources and the bench, both levels
.PHONY: signoff-bench
signoff-bench:
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench || status=1; \
	done; \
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
# so CI places the top too and checks both.
.PHONY: ci
ci:
	@scripts/ci.sh lint bench signoff-bench tse_lane-place mancos_tse-place equiv early check-floorplan gatesim

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Gate-level simulations of the placed netlists: scan shift through every
# chain, and a four-state start of the top with its lanes
GATE_STAGE ?= 7_place_detail
gate_lane := $(BUILD)/tse_lane/$(GATE_STAGE).v
gate_top  := $(BUILD)/mancos_tse/$(GATE_STAGE).v

.PHONY: gatesim
gatesim: $(BUILD)/tse_lane/$(GATE_STAGE).def $(BUILD)/mancos_tse/$(GATE_STAGE).def
	@$(STEP) tse_lane scan_shift $(PYTHON) tests/scan/run_scan.py $(gate_lane)
	@$(STEP) mancos_tse scan_shift $(PYTHON) tests/scan/run_scan.py $(gate_top) $(gate_lane)
	@$(STEP) mancos_tse xprop $(PYTHON) tests/xprop/run_xprop.py $(gate_top) $(gate_lane)
	@$(STEP) tse_lane scan_shift_test $(PYTHON) tests/scan/test_scan_check.py $(gate_lane)
	@$(STEP) mancos_tse xprop_test $(PYTHON) tests/xprop/test_xprop_check.py $(gate_top) $(gate_lane)
