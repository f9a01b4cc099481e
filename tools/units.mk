# Synthesis by unit

# The level's synthesis with its units kept as modules: $(1) top,
# $(2) output folder, $(3) SDC, $(4) RTL files, $(5) include folders,
# $(6) black boxes, $(7) their Liberty and LEF files, $(8) instances kept
# as written, $(9) unit modules
units_synth_run = env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
    SYNTH_INCLUDE="$(5)" SYNTH_BLACKBOX="$(6)" SYNTH_BOX_VIEWS="$(7)" SYNTH_KEEP="$(8)" \
    SYNTH_UNITS="$(9)" SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth_units.tcl
