# Tool wrapping for the flow: synthesis with gatesyn, placement and routing with laypnr

SYNTHESIS ?= gatesyn
PLACE_ROUTE ?= laypnr

# Commands of the router's own, which the layout scripts reach through hooks.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Versions go into every stage key, so a new tool reruns the stages.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1) $(shell $(PLACE_ROUTE) --version 2>/dev/null | head -1)

# synthesize: top, sources, libraries, LEF files, black boxes, parameters,
# constraints, output folder, units kept as modules
define synthesize
@mkdir -p $(8)
@echo "synthesis of $(1) in $(8)"
@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_LIBS='$(3)' SYNTH_LEFS='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_PARAMETERS='$(6)' SYNTH_SDC='$(7)' SYNTH_OUT='$(8)' SYNTH_UNITS='$(9)' \
  $(SYNTHESIS) tools/synth.tcl > $(8)/1_synth.log 2>&1 || { tail -20 $(8)/1_synth.log; false; }
@grep -h 'FLOW-040' $(8)/1_synth.log || true
endef

# run_check: script, whose report goes to the terminal without the lines
# that tell of the files read
define run_check
@$(PLACE_ROUTE) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | grep -v '^read \|^generated-by'
endef

# run_layout: script, log file
define run_layout
@echo "layout: $(1) for $$LEVEL, log $(2)"
@$(PLACE_ROUTE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }
endef
