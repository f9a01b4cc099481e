# Team tools

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
THREADS     := 4

# Synthesis of one level: $(1) top, $(2) output folder, $(3) SDC,
# $(4) RTL files, $(5) include folders, $(6) black boxes, $(7) their Liberty
# and LEF files, $(8) instances kept as written
synth_run = env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
    SYNTH_INCLUDE="$(5)" SYNTH_BLACKBOX="$(6)" SYNTH_BOX_VIEWS="$(7)" SYNTH_KEEP="$(8)" \
    SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# RTL lint of one level: $(1) top, $(2) RTL files, $(3) include folders.
# The kit's models stand in for the cells and SRAMs that the RTL
# instantiates.
kit_models = $(addprefix -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
lint_run = $(SYNTH_TOOL) lint --top $(1) $(addprefix -I ,$(3)) $(kit_models) $(2)

# One layout stage: $(1) stage name, $(2) script, $(3) level, $(4) build
# folder, $(5) SDC. The run stops at anything that is dropped or guessed,
# such as a constraint that matches nothing. In functional mode scan_clk
# is deselected at the root mux and needs no input delay, so that message
# may pass. The detailed router names the technology LEF's density,
# enclosure preference and current rules that it does not check
# (DRT-9890); the kit's DRC deck checks the first two at sign-off. A
# timing view leaves out exceptions that end inside the level (LPN-0006),
# which makes it stricter than the level itself. The repair after routing
# counts switching neighbours, and at the top the lanes' timing views can't
# show that each lane's clk_srch and clk_fill pins switch as one, or that
# its rst_n ties gates within it (STA-3792, STA-3793); every neighbour of a
# lane pin is then taken as switching at any time. Where the repair after
# routing times the shift mode beside func, a command that names no scene
# takes the functional mode's first one, the slow corner (STA-1556); the
# stage reports name their scenes, and repair works on all of them.
pnr_allow = STA-9760:scan_clk,DRT-9890,LPN-0006,STA-3792,STA-3793,STA-1556
pnr_run = env STAGE=$(1) STAGE_SCRIPT=$(2) LEVEL=$(3) BUILD_DIR=$(4) SDC=$(5) \
    $(PNR_TOOL) --no-guess --allow $(pnr_allow) -threads $(THREADS) -no_splash -exit tools/stage.tcl

# Hand-off constraints of one mode: $(1) level, $(2) build folder, $(3)
# SDC. In shift mode the lanes' clk_srch and clk_fill pins carry one clock,
# which the lanes' timing views can't tell (STA-3792, STA-3793); that
# matters to timing across the views, not to the constraints written here.
sdc_allow = $(pnr_allow),STA-3792,STA-3793
sdc_run = env STAGE=handoff_sdc STAGE_SCRIPT=flow/handoff_sdc.tcl LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) \
    $(PNR_TOOL) --no-guess --allow $(sdc_allow) -threads $(THREADS) -no_splash -exit tools/stage.tcl

# Equivalence of a placed netlist with the RTL: $(1) level, $(2) RTL files,
# $(3) include folders, $(4) netlist, $(5) synthesis stages, $(6) clocks,
# $(7) resets as NAME=LEVEL, $(8) work folder
equiv_run = tclsh tools/equiv.tcl $(1) "$(2)" "$(3)" $(4) $(5) "$(6)" "$(7)" $(8)

# Check that every tool is installed, and print its version
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	    echo "tools: $$($$tool --version 2>&1 | head -n 1)"; \
	done

# The project's own timing and layout measurements: $(1) script. The
# measurement scripts judge nets without parasitics and untimed endpoints
# themselves (STA-3366, STA-9764); a lane net that leaves on two ports is
# summed from the top's two entries (STA-3280); a clock port that the mode
# deselects has no input delay (STA-9760).
measure_allow = STA-3280,STA-3366,STA-9760,STA-9764
measure_run = env STAGE=measure STAGE_SCRIPT=$(1) \
    $(PNR_TOOL) --no-guess --allow $(measure_allow) -threads $(THREADS) -no_splash -exit tools/stage.tcl
measure_command = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Timing with switching neighbours: $(1) script. The top's shift mode lets
# the two messages of the hand-off constraints pass too (see sdc_allow).
crosstalk_allow = $(measure_allow),STA-3792,STA-3793
crosstalk_run = env STAGE=measure STAGE_SCRIPT=$(1) \
    $(PNR_TOOL) --no-guess --allow $(crosstalk_allow) -threads $(THREADS) -no_splash -exit tools/stage.tcl
