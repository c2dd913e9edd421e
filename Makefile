# Aletheia-EQ implementation flow

include tools/tools.mk
include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := tile-place

THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# cell libraries
# The first threshold gives the flip-flops and, later, the clock buffers.
VTS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SRAM_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef

# Barred: cells the platform keeps off for routing, flip-flops without a scan
# twin (DFFHQx4, falling edge), latches, scan flip-flops and clock gates, which
# come in only by the scan swap and the RTL, and flip-flops of the other
# thresholds.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* \
  $(foreach vt,$(wordlist 2,9,$(VTS)),DFFHQN*_ASAP7_75t_$(call vt_tag,$(vt)))

# levels
aeq_tile_TOP := aeq_tile
aeq_tile_RTL := rtl/aeq_pkg.sv rtl/aeq_clock_gate.sv rtl/aeq_lane.sv rtl/aeq_tile.sv
aeq_tile_LIBS := $(call corner_libs,SS)
aeq_tile_FAST_LIBS := $(call corner_libs,FF)
aeq_tile_LEFS := $(TECH_LEF) $(CELL_LEFS)
aeq_tile_BLACKBOXES :=
aeq_tile_UNITS :=
aeq_tile_INPUTS :=
aeq_tile_SCRIPTS :=

TILE_VIEWS := $(BUILD)/aeq_tile/abstract
aeq_top_TOP := aeq_top
aeq_top_RTL := rtl/aeq_pkg.sv $(filter-out rtl/aeq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
aeq_top_LIBS := $(call corner_libs,SS) $(SRAM_LIBS) $(TILE_VIEWS)/aeq_tile_SS.lib
aeq_top_FAST_LIBS := $(call corner_libs,FF) $(SRAM_LIBS) $(TILE_VIEWS)/aeq_tile_FF.lib
aeq_top_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_VIEWS)/aeq_tile.lef
aeq_top_BLACKBOXES := aeq_tile
# Synthesis keeps these units as modules, so that the RTL of the top can be
# proved unit by unit. The layout flattens them, and their cells are then
# named unit/cell.
aeq_top_UNITS := aeq_sequencer aeq_update aeq_regs aeq_chain
aeq_top_MACRO_GDS := $(BUILD)/aeq_tile/8_finish.gds
aeq_top_INPUTS := $(TILE_VIEWS)/aeq_tile_SS.lib $(TILE_VIEWS)/aeq_tile_FF.lib $(TILE_VIEWS)/aeq_tile.lef
aeq_top_SCRIPTS := $(wildcard flow/top_*.tcl)
aeq_top_FLOORPLAN := flow/top_floorplan.tcl
aeq_top_REPORTS := flow/top_paths.tcl

LEVELS := aeq_tile aeq_top

# stage keys
# A key holds a hash of a stage's input files and settings. It is written
# again only when that hash changes, so a stage reruns on new content, not on
# the new dates of a fresh checkout.
define update_key
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

LAYOUT_SCRIPTS := flow/load.tcl $(LAYOUT_HOOKS)

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SETTINGS := $(TOOL_VERSIONS) $(PLATFORM_DIR) $$($(1)_LIBS) $$($(1)_LEFS) $(DONT_USE_CELLS) $$($(1)_BLACKBOXES) $$($(1)_UNITS)

$$($(1)_DIR)/%: export LEVEL := $(1)
$$($(1)_DIR)/%: export DESIGN := $$($(1)_TOP)
$$($(1)_DIR)/%: export BUILD_DIR := $$($(1)_DIR)
$$($(1)_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$$($(1)_DIR)/%: export LIBS := $$($(1)_LIBS)
$$($(1)_DIR)/%: export FAST_LIBS := $$($(1)_FAST_LIBS)
$$($(1)_DIR)/%: export LEFS := $$($(1)_LEFS)
$$($(1)_DIR)/%: export SDC := constraints/$(1).sdc
$$($(1)_DIR)/%: export SCAN_ENABLE_FREE := 1
$$($(1)_DIR)/%: export DONT_USE_CELLS := $(DONT_USE_CELLS)
$$($(1)_DIR)/%: export THREADS := $(THREADS)
$$($(1)_DIR)/%: export MACRO_GDS := $$($(1)_MACRO_GDS)
# Make hands a target's variables on to the files it builds first, so a tile
# built on the way to its views would otherwise be synthesized and laid out
# under the views' constraints without drivers.
$$($(1)_DIR)/%: export SDC_NO_DRIVERS := 0

$$($(1)_DIR)/synth.key: $$($(1)_INPUTS) FORCE
	$$(call update_key,$$($(1)_RTL) $$($(1)_INPUTS) constraints/$(1).sdc tools/synth.tcl,$$($(1)_SETTINGS))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/synth.key
	$$(call synthesize,$$($(1)_TOP),$$($(1)_RTL),$$($(1)_LIBS),$$($(1)_LEFS),$$($(1)_BLACKBOXES),,constraints/$(1).sdc,$$(@D),$$($(1)_UNITS))

$$($(1)_DIR)/floorplan.key: $$($(1)_DIR)/1_synth.v FORCE
	$$(call update_key,$$< $$(or $$($(1)_FLOORPLAN),flow/floorplan.tcl) $$(filter-out $$($(1)_REPORTS),$$($(1)_SCRIPTS)) flow/scan_swap.tcl flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/floorplan.key
	$$(call run_layout,$$(or $$($(1)_FLOORPLAN),flow/floorplan.tcl),$$(@D)/2_floorplan.log)

$$($(1)_DIR)/pdn.key: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call update_key,$$($(1)_DIR)/2_floorplan.def flow/pdn.tcl flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS))

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/pdn.key
	$$(call run_layout,flow/pdn.tcl,$$(@D)/3_pdn.log)

$$($(1)_DIR)/place.key: $$($(1)_DIR)/3_pdn.odb FORCE
	$$(call update_key,$$($(1)_DIR)/3_pdn.def flow/place.tcl flow/scan_stitch.tcl flow/threshold.tcl $$(filter-out $$($(1)_REPORTS),$$($(1)_SCRIPTS)) flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS))

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/place.key
	$$(call run_layout,flow/place.tcl,$$(@D)/4_place.log)

$$($(1)_DIR)/report.key: $$($(1)_DIR)/4_place.odb FORCE
	$$(call update_key,$$($(1)_DIR)/4_place.def flow/report.tcl $$($(1)_REPORTS) flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS))

$$($(1)_DIR)/reports/summary.txt: $$($(1)_DIR)/report.key
	$$(call run_layout,flow/report.tcl,$$($(1)_DIR)/5_report.log)

# From the clock tree on, the keys also hold the fast corner's libraries.
$$($(1)_DIR)/cts.key: $$($(1)_DIR)/4_place.odb FORCE
	$$(call update_key,$$($(1)_DIR)/4_place.def flow/cts.tcl flow/late_sinks.tcl flow/clock_sinks.tcl flow/scan_restitch.tcl flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS) $$($(1)_FAST_LIBS))

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/cts.key
	$$(call run_layout,flow/cts.tcl,$$(@D)/5_cts.log)

$$($(1)_DIR)/route.key: $$($(1)_DIR)/5_cts.odb FORCE
	$$(call update_key,$$($(1)_DIR)/5_cts.def flow/route.tcl flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS) $$($(1)_FAST_LIBS))

$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/route.key
	$$(call run_layout,flow/route.tcl,$$(@D)/6_route.log)

$$($(1)_DIR)/eco.key: $$($(1)_DIR)/6_route.odb FORCE
	$$(call update_key,$$($(1)_DIR)/6_route.def flow/eco.tcl flow/hold_ends.tcl flow/clock_sinks.tcl flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS) $$($(1)_FAST_LIBS))

$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/eco.key
	$$(call run_layout,flow/eco.tcl,$$(@D)/7_eco.log)

$$($(1)_DIR)/finish.key: $$($(1)_DIR)/7_eco.odb FORCE
	$$(call update_key,$$($(1)_DIR)/7_eco.def $$($(1)_MACRO_GDS) flow/finish.tcl flow/hold_ends.tcl flow/merge_gds.py $$($(1)_REPORTS) flow/$(1).tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$$($(1)_SETTINGS) $$($(1)_FAST_LIBS))

$$($(1)_DIR)/8_finish.odb: $$($(1)_DIR)/finish.key
	$$(call run_layout,flow/finish.tcl,$$(@D)/8_finish.log)

check-floorplan-$(1): export CHECK_INPUT := $$(or $$(CHECK_INPUT),$$($(1)_DIR)/4_place.odb)
check-floorplan-$(1): export LEVEL := $(1)
check-floorplan-$(1): export BUILD_DIR := $$($(1)_DIR)
check-floorplan-$(1): export PLATFORM_DIR := $(PLATFORM_DIR)
check-floorplan-$(1): export LEFS := $$($(1)_LEFS)
check-floorplan-$(1): $$(or $$(CHECK_INPUT),$$($(1)_DIR)/4_place.odb)
	$$(call run_check,flow/check_floorplan.tcl)

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# views
# The tile's views serve the top, and both levels' serve the hand-off. Each
# corner is written in a session of its own, and from constraints without
# drivers. The top's views see the tiles through the tile's view of the same
# corner, in its copy whose clock arcs are not yet derated (bare/), since
# the top's view scales its own clock arcs as a whole.
ABSTRACT_STAGE ?= 8_finish
CORNERS := SS TT FF
aeq_tile_VIEW_LIBS = $(call corner_libs,$(1))
aeq_top_VIEW_LIBS = $(call corner_libs,$(1)) $(SRAM_LIBS) $(TILE_VIEWS)/bare/aeq_tile_$(1).lib

# A view's copy with bare clock arcs comes with it, for the level above.
$(TILE_VIEWS)/bare/aeq_tile_%.lib: $(TILE_VIEWS)/aeq_tile_%.lib
	@test -s $@ || { echo "views: no $@ beside $<"; false; }

# level_view: level, view, libraries, file suffix
define level_view
$(BUILD)/$(1)/abstract/$(2).key: $($(1)_DIR)/$(ABSTRACT_STAGE).odb $(filter $(TILE_VIEWS)/%,$(3)) FORCE
	$$(call update_key,$($(1)_DIR)/$(ABSTRACT_STAGE).def $(filter $(TILE_VIEWS)/%,$(3)) flow/abstract.tcl $(LAYOUT_SCRIPTS) constraints/$(1).sdc,$($(1)_SETTINGS) $(3))

$(BUILD)/$(1)/abstract/$(1)$(4): export LIBS := $(3)
$(BUILD)/$(1)/abstract/$(1)$(4): export ABSTRACT_VIEW := $(2)
$(BUILD)/$(1)/abstract/$(1)$(4): export ABSTRACT_STAGE := $(ABSTRACT_STAGE)
$(BUILD)/$(1)/abstract/$(1)$(4): export SDC_NO_DRIVERS := 1
$(BUILD)/$(1)/abstract/$(1)$(4): export SCAN_ENABLE_FREE := 0
$(BUILD)/$(1)/abstract/$(1)$(4): $(BUILD)/$(1)/abstract/$(2).key
	$$(call run_layout,flow/abstract.tcl,$(BUILD)/$(1)/abstract/$(2).log)
endef

$(foreach level,$(LEVELS),$(eval $(call level_view,$(level),lef,,.lef)))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),\
  $(eval $(call level_view,$(level),$(corner),$(call $(level)_VIEW_LIBS,$(corner)),_$(corner).lib))))

level_views = $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)
tile-abstract: $(call level_views,aeq_tile)
top-abstract: $(call level_views,aeq_top)

# hand-off
# GDS, LEF, Liberty and SPEF at each corner, the netlist and the SDC of each
# level, as they stand in the build folder, and the scan chains of its
# finished netlist with the shift protocol of its constraints.
aeq_top_HANDOFF_BLOCKS := $(BUILD)/aeq_tile/$(ABSTRACT_STAGE).v
scan_description = $(BUILD)/$(1)/abstract/$(1)_scan.txt

define scan_description_rule
$(call scan_description,$(1)): FORCE | $($(1)_DIR)/$(ABSTRACT_STAGE).odb
	@for netlist in $($(1)_DIR)/$(ABSTRACT_STAGE).v $($(1)_HANDOFF_BLOCKS); do test -s $$$$netlist \
	  || { echo "scan description of $(1): FAIL, no netlist $$$$netlist"; false; }; done
	@mkdir -p $$(@D)
	@python3 tests/scan/scan_chains.py $($(1)_DIR)/$(ABSTRACT_STAGE).v $($(1)_HANDOFF_BLOCKS) --top $($(1)_TOP) \
	  $$(addprefix --clock ,$$($(1)_CLOCKS)) --constraints constraints/$(1).sdc --describe $$@ > /dev/null \
	  || { echo "scan description of $(1): FAIL"; false; }
	@echo "scan description of $(1): $$@"
endef

$(foreach level,$(LEVELS),$(eval $(call scan_description_rule,$(level))))

# hand-off constraints
# Each mode that a level's sign-off configuration lists is written as plain
# SDC, every reference resolved on the final netlist and wires at SS. These
# are written by OpenROAD, not the router, because the router's sessions
# resolve the top's constraints to a bound that sign-off's timer never
# applies (tools/README.rst).
handoff_modes = $(shell python3 -c 'import sys, tomllib; print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' signoff/$(1).toml)
handoff_sdc = $(foreach mode,$(call handoff_modes,$(1)),$(BUILD)/$(1)/abstract/$(1)_$(mode).sdc)

# handoff_sdc_rule: level, mode
define handoff_sdc_rule
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export DESIGN := $($(1)_TOP)
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export LIBS := $($(1)_LIBS)
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export LEFS := $($(1)_LEFS)
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export SDC := constraints/$(1).sdc
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export HANDOFF_MODE := $(2)
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export HANDOFF_NETLIST := $(BUILD)/$(1)/abstract/$(1).v
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export HANDOFF_SPEF := $($(1)_DIR)/$(ABSTRACT_STAGE).spef
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: export HANDOFF_SDC := $(BUILD)/$(1)/abstract/$(1)_$(2).sdc
$(BUILD)/$(1)/abstract/$(1)_$(2).sdc: $(BUILD)/$(1)/abstract/$(1).lef constraints/$(1).sdc flow/handoff_sdc.tcl \
    $(filter $(TILE_VIEWS)/%,$($(1)_LIBS))
	@echo "hand-off SDC: $(1) in $(2) mode, log $(BUILD)/$(1)/abstract/$(1)_$(2)_sdc.log"
	@openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff_sdc.tcl \
	  > $(BUILD)/$(1)/abstract/$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(BUILD)/$(1)/abstract/$(1)_$(2)_sdc.log; false; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

handoff_files = $(BUILD)/$(1)/8_finish.gds $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/abstract/$(1).lef \
  $(BUILD)/$(1)/abstract/$(1).v $(call scan_description,$(1)) constraints/$(1).sdc $(call handoff_sdc,$(1)) \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib $(BUILD)/$(1)/abstract/$(1)_$(corner).spef)

handoff: tile-abstract top-abstract $(foreach level,$(LEVELS),$(call scan_description,$(level)) $(call handoff_sdc,$(level)))
	@$(foreach level,$(LEVELS),$(if $(call handoff_modes,$(level)),,echo "hand-off: no mode in signoff/$(level).toml"; exit 1;)) true
	@for file in $(foreach level,$(LEVELS),$(call handoff_files,$(level))); do \
	  test -s $$file || { echo "hand-off: $$file is missing"; exit 1; }; echo "hand-off: $$file"; done

# hand-off constraints against the project's
# Each hand-off SDC is read alone in OpenSTA with the final netlist, its
# wires and the slow corner's libraries, and the project's constraints in
# OpenROAD, as sign-off reads them. The hand-off SDC must read without a
# warning and give the worst setup and hold slack, of the block's clocked
# paths and of its port paths, that the project's constraints give in the
# same mode, to 1 ps. The worst of all paths, with the top's bound from the
# tiles' result pins that the hand-off leaves out, is shown beside them.
# HANDOFF_CHECK_SDC puts another file in place of a hand-off SDC.
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(addprefix handoff-check-$(level)-,$(call handoff_modes,$(level))))

define handoff_check_rule
handoff-check-$(1)-$(2): $(BUILD)/$(1)/abstract/$(1)_$(2).sdc
	@DESIGN=$($(1)_TOP) LIBS='$($(1)_LIBS)' LEFS='$($(1)_LEFS)' NETLIST=$(BUILD)/$(1)/abstract/$(1).v SDC=constraints/$(1).sdc \
	  SPEF=$($(1)_DIR)/$(ABSTRACT_STAGE).spef bash tests/handoff/compare_sdc.sh $(1) $(2) \
	  $$(or $$(HANDOFF_CHECK_SDC),$$<) $(HANDOFF_CHECK_DIR)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(eval $(call handoff_check_rule,$(level),$(mode)))))

handoff-check:
	@failed="$(strip $(foreach level,$(LEVELS),$(if $(call handoff_modes,$(level)),,$(level))))"; \
	for level in $$failed; do echo "hand-off SDC of $$level: FAIL, no mode in signoff/$$level.toml"; done; \
	for check in $(HANDOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "hand-off SDC check: FAIL ($${failed# })"; false; else echo "hand-off SDC check: PASS"; fi

.PHONY: handoff-check $(HANDOFF_CHECKS)

.PHONY: tile-abstract top-abstract handoff

# tile cell count at other lane counts
# The parameter is given to synthesis alone, so no committed file changes.
$(aeq_tile_DIR)/lanes%/synth.key: FORCE
	$(call update_key,$(aeq_tile_RTL) constraints/aeq_tile.sdc tools/synth.tcl,$(aeq_tile_SETTINGS) LANES=$*)

$(aeq_tile_DIR)/lanes%/1_synth.v: $(aeq_tile_DIR)/lanes%/synth.key
	$(call synthesize,aeq_tile,$(aeq_tile_RTL),$(aeq_tile_LIBS),$(aeq_tile_LEFS),,LANES=$*,constraints/aeq_tile.sdc,$(@D))

synth-count:
	@test -n "$(LANES)" || { echo "synth-count needs LANES=n"; false; }
	@$(MAKE) --no-print-directory $(aeq_tile_DIR)/lanes$(LANES)/1_synth.v
	@echo "aeq_tile at LANES=$(LANES):" $$(grep -E '^(cells|registers|area) ' $(aeq_tile_DIR)/lanes$(LANES)/synth_results.txt)

# targets
tile-synth: $(aeq_tile_DIR)/1_synth.v
tile-floorplan: $(aeq_tile_DIR)/2_floorplan.odb
tile-pdn: $(aeq_tile_DIR)/3_pdn.odb
tile-place: $(aeq_tile_DIR)/reports/summary.txt
	@cat $<
tile-cts: $(aeq_tile_DIR)/5_cts.odb
	@cat $(aeq_tile_DIR)/reports/5_cts.txt
tile-route: $(aeq_tile_DIR)/6_route.odb
	@cat $(aeq_tile_DIR)/reports/6_route.txt
tile-eco: $(aeq_tile_DIR)/7_eco.odb
	@cat $(aeq_tile_DIR)/reports/7_eco.txt
tile-finish: $(aeq_tile_DIR)/8_finish.odb
	@cat $(aeq_tile_DIR)/reports/8_finish.txt
top-synth: $(aeq_top_DIR)/1_synth.v
top-floorplan: $(aeq_top_DIR)/2_floorplan.odb
top-pdn: $(aeq_top_DIR)/3_pdn.odb
top-place: $(aeq_top_DIR)/reports/summary.txt
	@cat $<
top-cts: $(aeq_top_DIR)/5_cts.odb
	@cat $(aeq_top_DIR)/reports/5_cts.txt
top-route: $(aeq_top_DIR)/6_route.odb
	@cat $(aeq_top_DIR)/reports/6_route.txt
top-eco: $(aeq_top_DIR)/7_eco.odb
	@cat $(aeq_top_DIR)/reports/7_eco.txt
top-finish: $(aeq_top_DIR)/8_finish.odb
	@cat $(aeq_top_DIR)/reports/8_finish.txt
# picture of the top's latest layout, drawn by OpenROAD from its DEF
PICTURE_STAGES := 8_finish 7_eco 6_route 5_cts 4_place
top-picture: export LEVEL := aeq_top
top-picture: export LEFS := $(aeq_top_LEFS)
top-picture: export PICTURE_DEF := $(firstword $(wildcard $(addprefix $(aeq_top_DIR)/,$(addsuffix .def,$(PICTURE_STAGES)))))
top-picture: export PICTURE_PNG := doc/aeq_top.png
top-picture:
	@test -n "$$PICTURE_DEF" || { echo "top-picture: aeq_top has no layout yet"; false; }
	@echo "picture of $$PICTURE_DEF in $$PICTURE_PNG"
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(aeq_top_DIR)/picture.log 2>&1 \
	  || { tail -5 $(aeq_top_DIR)/picture.log; false; }

check-floorplan-tile: check-floorplan-aeq_tile
check-floorplan-top: check-floorplan-aeq_top
clean-tile: clean-aeq_tile
clean-top: clean-aeq_top

.PHONY: FORCE synth-count tile-abstract tile-synth tile-floorplan tile-pdn tile-place \
  tile-cts tile-route tile-eco tile-finish top-synth top-floorplan top-pdn top-place \
  top-cts top-route top-eco top-finish top-picture \
  check-floorplan-tile check-floorplan-top clean-tile clean-top \
  $(addprefix clean-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS))
FORCE:

# flat timing
# The top and its tiles are linked as one netlist from their final layouts
# and timed across the hierarchy, setup and hold at SS and FF in both modes,
# each corner and mode in a session of its own. Any negative slack, of a row
# or of the whole design, fails the target unless signoff/pending lists it
# as flat_timing_NAME with the figure that it may reach at worst, such as
# "flat_timing_SS_func_setup  -10.7 ps ...".
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_TILE_VIEWS ?= $(TILE_VIEWS)
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addsuffix _$(mode),$(FLAT_CORNERS)))

$(FLAT_DIR)/%: export LEVEL := aeq_top
$(FLAT_DIR)/%: export DESIGN := $(aeq_top_TOP)
$(FLAT_DIR)/%: export BUILD_DIR := $(aeq_top_DIR)
$(FLAT_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(FLAT_DIR)/%: export SDC := constraints/aeq_top.sdc
$(FLAT_DIR)/%: export SCAN_ENABLE_FREE := 0
$(FLAT_DIR)/%: export FLAT_DIR := $(FLAT_DIR)
$(FLAT_DIR)/%: export FLAT_TILE_VIEWS := $(FLAT_TILE_VIEWS)

$(FLAT_DIR)/$(aeq_top_TOP).spef: export FLAT_STEP := extract
$(FLAT_DIR)/$(aeq_top_TOP).spef: FORCE
	@mkdir -p $(@D)
	$(call run_layout,flow/flat_timing.tcl,$(FLAT_DIR)/extract.log)

define flat_session
$(FLAT_DIR)/flat_$(1)_$(2).txt: export FLAT_STEP := $(1)
$(FLAT_DIR)/flat_$(1)_$(2).txt: export SIGNOFF_MODE := $(2)
$(FLAT_DIR)/flat_$(1)_$(2).txt: export LIBS := $(call corner_libs,$(1)) $(SRAM_LIBS)
$(FLAT_DIR)/flat_$(1)_$(2).txt: $(FLAT_DIR)/$(aeq_top_TOP).spef
	@rm -f $$@
	$$(call run_layout,flow/flat_timing.tcl,$(FLAT_DIR)/flat_$(1)_$(2).log)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(corner),$(mode)))))

# The pending list is told from the report by its file name, because an empty
# list would defeat awk's usual FNR == NR test.
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/flat_$(session).txt)
	@status=0; for session in $(FLAT_SESSIONS); do report=$(FLAT_DIR)/flat_$$session.txt; \
	  if [ ! -s $$report ]; then echo "flat timing $$session: FAIL, no $$report"; status=1; continue; fi; \
	  echo "flat timing $$session ($$report):"; grep -E '^(slack|share|skew|design) ' $$report; \
	  awk 'FILENAME == "signoff/pending" { if ($$1 ~ /^flat_timing_/) listed[$$1] = $$2; next } \
	    $$1 == "slack" && $$3 < 0 { name = "flat_timing_" $$2; \
	      if (!(name in listed)) { print name ": FAIL, " $$3 " ps"; failed = 1 } \
	      else if (listed[name] !~ /^-?[0-9]+(\.[0-9]*)?$$/) { print name ": FAIL, listed without its figure"; failed = 1 } \
	      else if ($$3 < listed[name] + 0) { print name ": FAIL, " $$3 " ps, worse than the " listed[name] " ps listed"; failed = 1 } \
	      else print name ": open, " $$3 " ps, listed in signoff/pending" } \
	    END { exit failed }' signoff/pending $$report || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; false; fi

.PHONY: flat-timing

# clock report
# Clock latency by segment at SS, TT and FF, the top's clock trees and delay
# buffers, power by class and unit, hold cells and cell counts of a finished
# top, in one text file. CLOCK_REPORT_BUILD names the build folder that holds
# the top, its tile views and its sign-off run, such as a release's. The
# report always goes to this build folder.
CLOCK_REPORT_BUILD ?= $(BUILD)
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT := $(aeq_top_DIR)/reports/clock_report.txt

$(CLOCK_REPORT_DIR)/%: export LEVEL := aeq_top
$(CLOCK_REPORT_DIR)/%: export DESIGN := $(aeq_top_TOP)
$(CLOCK_REPORT_DIR)/%: export BUILD_DIR := $(CLOCK_REPORT_BUILD)/aeq_top
$(CLOCK_REPORT_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(CLOCK_REPORT_DIR)/%: export SDC := constraints/aeq_top.sdc
$(CLOCK_REPORT_DIR)/%: export SCAN_ENABLE_FREE := 0
$(CLOCK_REPORT_DIR)/%: export CLOCK_REPORT_DIR := $(CLOCK_REPORT_DIR)
$(CLOCK_REPORT_DIR)/%: export CLOCK_REPORT_SIGNOFF := $(CLOCK_REPORT_BUILD)/signoff/aeq_top
$(CLOCK_REPORT_DIR)/%: export CLOCK_REPORT_TILE_VIEWS := $(CLOCK_REPORT_BUILD)/aeq_tile/abstract

$(CLOCK_REPORT_DIR)/tree.tsv: export CLOCK_REPORT_STEP := tree
$(CLOCK_REPORT_DIR)/tree.tsv: FORCE
	@mkdir -p $(@D) && rm -f $@ $(CLOCK_REPORT)
	$(call run_layout,flow/clock_report.tcl,$(CLOCK_REPORT_DIR)/tree.log)

define clock_report_corner
$(CLOCK_REPORT_DIR)/arrivals_$(1).tsv: export CLOCK_REPORT_STEP := $(1)
$(CLOCK_REPORT_DIR)/arrivals_$(1).tsv: export LIBS := $(call corner_libs,$(1)) $(SRAM_LIBS)
$(CLOCK_REPORT_DIR)/arrivals_$(1).tsv: $(CLOCK_REPORT_DIR)/tree.tsv
	@rm -f $$@
	$$(call run_layout,flow/clock_report.tcl,$(CLOCK_REPORT_DIR)/arrivals_$(1).log)
endef

$(foreach corner,$(CORNERS),$(eval $(call clock_report_corner,$(corner))))

clock-report: $(foreach corner,$(CORNERS),$(CLOCK_REPORT_DIR)/arrivals_$(corner).tsv)
	@mkdir -p $(dir $(CLOCK_REPORT))
	@python3 flow/clock_report.py --build $(CLOCK_REPORT_BUILD) --layout $(CLOCK_REPORT_DIR) \
	  --corners $(CORNERS) --out $(CLOCK_REPORT)
	@echo "clock report: $(CLOCK_REPORT)"

.PHONY: clock-report

# view check
# Each corner's Liberty view of a level is timed against the level's netlist
# and SPEF, each in a session of its own, and the two are compared by pin
# class. The tile's pins take the slew and load that the top's final layout
# gives them, the top's the driver and load of its own constraints. The
# top's netlist sees its tiles through the tile views that it was built on.
VIEW_CHECK_DIR ?= $(BUILD)/view_check
VIEW_CHECK_TILE_VIEWS ?= $(TILE_VIEWS)
VIEW_CHECK_TOP_VIEWS ?= $(BUILD)/aeq_top/abstract
aeq_tile_CHECK_VIEWS = $(VIEW_CHECK_TILE_VIEWS)
aeq_top_CHECK_VIEWS = $(VIEW_CHECK_TOP_VIEWS)
aeq_tile_CHECK_NO_DRIVERS := 1
aeq_top_CHECK_NO_DRIVERS := 0
aeq_tile_CHECK_LIBS = $(call corner_libs,$(1))
aeq_top_CHECK_LIBS = $(call corner_libs,$(1)) $(SRAM_LIBS) $(TILE_VIEWS)/aeq_tile_$(1).lib

define view_check_conditions
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export LEVEL := aeq_top
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export DESIGN := $(aeq_top_TOP)
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export BUILD_DIR := $(aeq_top_DIR)
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export PLATFORM_DIR := $(PLATFORM_DIR)
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export LIBS := $(call aeq_top_CHECK_LIBS,$(1))
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export SDC := constraints/aeq_top.sdc
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export SDC_NO_DRIVERS := 0
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export SCAN_ENABLE_FREE := 0
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export VIEW_CHECK_STEP := conditions
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export VIEW_CHECK_CORNER := $(1)
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export VIEW_CHECK_DIR := $(VIEW_CHECK_DIR)
$(VIEW_CHECK_DIR)/conditions_$(1).txt: export VIEW_CHECK_VIEWS := $(TILE_VIEWS)
$(VIEW_CHECK_DIR)/conditions_$(1).txt: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	$$(call run_layout,flow/view_check.tcl,$(VIEW_CHECK_DIR)/conditions_$(1).log)
endef

# view_check_side: level, corner, side
define view_check_side
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export LEVEL := $(1)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export DESIGN := $($(1)_TOP)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export BUILD_DIR := $($(1)_DIR)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export PLATFORM_DIR := $(PLATFORM_DIR)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export LIBS := $(call $(1)_CHECK_LIBS,$(2))
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export SDC := constraints/$(1).sdc
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export SDC_NO_DRIVERS := $($(1)_CHECK_NO_DRIVERS)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export SCAN_ENABLE_FREE := 0
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export VIEW_CHECK_STEP := $(3)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export VIEW_CHECK_CORNER := $(2)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export VIEW_CHECK_DIR := $(VIEW_CHECK_DIR)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export VIEW_CHECK_VIEWS := $($(1)_CHECK_VIEWS)
$(if $(filter aeq_tile,$(1)),$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: export VIEW_CHECK_CONDITIONS := $(VIEW_CHECK_DIR)/conditions_$(2).txt)
$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).txt: $(if $(filter aeq_tile,$(1)),$(VIEW_CHECK_DIR)/conditions_$(2).txt) FORCE
	@mkdir -p $$(@D) && rm -f $$@
	$$(call run_layout,flow/view_check.tcl,$(VIEW_CHECK_DIR)/$(1)_$(3)_$(2).log)
endef

define view_check_level
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export LEVEL := $(1)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export DESIGN := $($(1)_TOP)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export BUILD_DIR := $($(1)_DIR)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export PLATFORM_DIR := $(PLATFORM_DIR)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export VIEW_CHECK_STEP := compare
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export VIEW_CHECK_CORNERS := $(CORNERS)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export VIEW_CHECK_DIR := $(VIEW_CHECK_DIR)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: export VIEW_CHECK_VIEWS := $($(1)_CHECK_VIEWS)
$(VIEW_CHECK_DIR)/$(1)_view_check.txt: $(foreach corner,$(CORNERS),$(VIEW_CHECK_DIR)/$(1)_view_$(corner).txt $(VIEW_CHECK_DIR)/$(1)_netlist_$(corner).txt)
	@rm -f $$@
	$$(call run_layout,flow/view_check.tcl,$(VIEW_CHECK_DIR)/$(1)_compare.log)
	@cat $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call view_check_conditions,$(corner))))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(foreach side,view netlist,\
  $(eval $(call view_check_side,$(level),$(corner),$(side))))))
$(foreach level,$(LEVELS),$(eval $(call view_check_level,$(level))))

view-check-tile: $(VIEW_CHECK_DIR)/aeq_tile_view_check.txt
view-check-top: $(VIEW_CHECK_DIR)/aeq_top_view_check.txt
view-check: view-check-tile view-check-top

.PHONY: view-check view-check-tile view-check-top

# checks
# Each check reads the netlist of the level's furthest stage as it stands, or
# NETLIST where given, and fails where that netlist is missing. A level with
# units has its RTL proved against the synthesized netlist (or NETLIST), and
# its stitched netlist (or LAYOUT_NETLIST) against that one.
CHECKS_DIR ?= $(BUILD)/checks
aeq_tile_CLOCKS := clk
aeq_top_CLOCKS := clk axi_clk
aeq_top_RESET := rst_n=0 axi_rst_n=0
aeq_top_RESET_CYCLES := 16

# The top is proved unit by unit, because as one design its proof found no
# answer in 40 minutes.
aeq_top_SCAN_BLOCKS = $(call stitched_netlist,aeq_tile)
aeq_top_SCAN_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv
XCHECK_RTL ?= $(aeq_top_RTL)
XCHECK_MODELS := sim/asap7_cells.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv

last_netlist = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,8_finish.v 4_place.v 1_synth.v)))
stitched_netlist = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,8_finish.v 4_place.v)))

# cell models
# The platform models the RVT cells alone, so each threshold gets a copy
# under its own suffix, and the primitives that every file repeats are kept
# once.
CELL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(CHECKS_DIR)/cells/primitives.v \
  $(foreach vt,$(VTS),$(CHECKS_DIR)/cells/cells_$(call vt_tag,$(vt)).v)

$(CHECKS_DIR)/cells/primitives.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	@awk '/^primitive/ { skip = ($$2 in seen); seen[$$2] = 1; inside = 1 } \
	  inside && !skip { print } /^endprimitive/ { inside = 0 }' $^ > $@

$(CHECKS_DIR)/cells/cells_%.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

define check_rules
$(1)_SCAN_NETLIST = $$(or $$(NETLIST),$$(call stitched_netlist,$(1)))

$(1)_PROOF_NETLIST = $$(or $$(NETLIST),$$(if $$($(1)_UNITS),$$($(1)_DIR)/1_synth.v,$$(call last_netlist,$(1))))

equiv-$(1):
	$$(call prove_equivalence,$$($(1)_TOP),$$($(1)_PROOF_NETLIST),$$($(1)_RTL),$$($(1)_LIBS),$$($(1)_BLACKBOXES),$$($(1)_CLOCKS),$$($(1)_DIR)/synth_stages,$(CHECKS_DIR)/equiv-$(1),$$($(1)_RESET),$$($(1)_RESET_CYCLES),$$($(1)_UNITS))
	$$(if $$($(1)_UNITS),$$(call prove_layout,$$($(1)_TOP),$$(or $$(LAYOUT_NETLIST),$$(call stitched_netlist,$(1))),$$($(1)_PROOF_NETLIST),$$($(1)_LIBS),$$($(1)_CLOCKS),$(CHECKS_DIR)/equiv-$(1)-layout))

# The chains are traced from the netlist, scan input to scan output, and the
# bench shifts a pattern through each at 5 ns with scan_en high.
scan-sim-$(1): $(CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/scan-$(1) && mkdir -p $(CHECKS_DIR)/scan-$(1)
	@for netlist in '$$($(1)_SCAN_NETLIST)' $$($(1)_SCAN_BLOCKS); do test -f "$$$$netlist" \
	  || { echo "scan shift of $(1): FAIL, no stitched netlist '$$$$netlist'"; false; }; done
	@echo "scan shift of $(1): $$($(1)_SCAN_NETLIST) $$($(1)_SCAN_BLOCKS)"
	@python3 tests/scan/scan_chains.py $$($(1)_SCAN_NETLIST) $$($(1)_SCAN_BLOCKS) --top $$($(1)_TOP) \
	  $$(addprefix --clock ,$$($(1)_CLOCKS)) --bench $(CHECKS_DIR)/scan-$(1)/scan_dut.svh \
	  --order $(CHECKS_DIR)/scan-$(1)/chains.txt || { echo "scan shift of $(1): FAIL, chains not traced"; false; }
	$$(call run_bench,scan shift of $(1),scan_shift_tb,-nospecify -I $(CHECKS_DIR)/scan-$(1) $(CELL_MODELS) \
	  $$($(1)_SCAN_MODELS) $$($(1)_SCAN_NETLIST) $$($(1)_SCAN_BLOCKS) tests/scan/scan_shift_tb.sv,$(CHECKS_DIR)/scan-$(1)/simulation.log)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Both resets are held for their minimum and the control outputs of the top
# RTL must then be known in every cycle, idle and across one register read.
xcheck:
	$(call run_bench,reset check of aeq_top,aeq_xcheck_tb,$(XCHECK_RTL) $(XCHECK_MODELS) tests/xcheck/aeq_xcheck_tb.sv,$(CHECKS_DIR)/xcheck/simulation.log)

equiv-tile: equiv-aeq_tile
equiv-top: equiv-aeq_top
scan-sim-tile: scan-sim-aeq_tile
scan-sim-top: scan-sim-aeq_top

.PHONY: equiv-tile equiv-top scan-sim-tile scan-sim-top xcheck \
  $(addprefix equiv-,$(LEVELS)) $(addprefix scan-sim-,$(LEVELS))

# landing checks
# The README's test command. Each step runs even when an earlier one fails,
# and the target fails if any did; signoff/pending lists what may stay open.
SIGNOFF_CORES ?= 4
CI_BESIDE := ci-model ci-unit ci-bench ci-block ci-round-trip ci-function
CI_AFTER := ci-early ci-floorplan ci-gate ci-equiv ci-scan ci-xcheck
CI_STEPS := $(CI_BESIDE) ci-flow $(CI_AFTER)

# The flow runs in the background while the steps that need no layout run
# one after another beside it; its log is shown when it ends.
ci:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/ci-flow.status; failed=""; start=$$(date +%s); \
	{ $(MAKE) --no-print-directory ci-flow > $(BUILD)/ci/ci-flow.log 2>&1; echo $$? > $(BUILD)/ci/ci-flow.status; } & flow=$$!; \
	for step in $(CI_BESIDE); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	wait $$flow; echo "=== ci-flow"; cat $(BUILD)/ci/ci-flow.log; \
	[ "$$(cat $(BUILD)/ci/ci-flow.status 2>/dev/null)" = 0 ] || failed="$$failed ci-flow"; \
	for step in $(CI_AFTER); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	passed=$$(( $(words $(CI_STEPS)) - $$(echo $$failed | wc -w) )); \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; false; fi

ci-model:
	python3 -m pytest -q tests/model

ci-unit:
	@mkdir -p $(BUILD); status=0; for unit in tile sequencer sequencer_settings chain chain_gates update update_hold regs regs_hold; do \
	  bash tests/unit/run_$$unit.sh > $(BUILD)/unit_$$unit.log 2>&1 && echo "PASS unit $$unit" \
	  || { status=1; tail -5 $(BUILD)/unit_$$unit.log; echo "FAIL unit $$unit"; }; done; exit $$status

ci-bench:
	bash tests/run_bench.sh

# benches of the whole block beside the locked one, each in a folder of its own
BLOCK_BENCHES := node chain reset

ci-block:
	@status=0; for bench in $(BLOCK_BENCHES); do echo "--- tests/$$bench"; \
	  bash tests/$$bench/run.sh || status=1; done; exit $$status

# The head of the longest chain that the specification supports, with its
# PHY latency, at the chain depth that the specification sets for it.
ci-round-trip:
	bash tests/round_trip/run.sh -o $(BUILD)/round_trip

ci-function:
	signoff run signoff/aeq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aeq_top_function
	signoff run signoff/aeq_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aeq_tile_function

ci-flow:
	$(MAKE) --no-print-directory tile-finish tile-abstract
	$(MAKE) --no-print-directory top-finish

ci-early:
	signoff run signoff/aeq_tile.toml --early $(aeq_tile_DIR)/4_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aeq_tile_early
	signoff run signoff/aeq_top.toml --early $(aeq_top_DIR)/4_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aeq_top_early

ci-floorplan: check-floorplan-tile check-floorplan-top

ci-gate:
	python3 tests/ci/flow_gate.py aeq_tile aeq_top --build $(BUILD)

# An own check that fails stays open only while signoff/pending lists it.
ci-equiv: equiv-tile equiv-top

ci-scan: scan-sim-tile scan-sim-top

ci-xcheck: xcheck

.PHONY: ci $(CI_STEPS)

# Murphi models of the credit links, outside the landing checks
model:
	bash model/murphi/run.sh

.PHONY: model

# targets that the sign-off command does not measure
# The SLVT share of the final netlists, and from flat timing the skew
# across the hierarchy and the offset of axi_clk's registers from clk's,
# which stand for phase at the pins; utilization and channels are in the floorplan checks and
# the chain's pass-through in its unit bench.
SLVT_MAX_PCT := 32
HIERARCHY_SKEW_MAX_PS := 120
CLOCK_OFFSET_MAX_PS := 20

targets: flat-timing
	python3 tests/targets.py --top $(aeq_top_DIR)/8_finish.v --tile $(aeq_tile_DIR)/8_finish.v \
	  --flat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner)_func.txt) \
	  --slvt-max $(SLVT_MAX_PCT) --skew-max $(HIERARCHY_SKEW_MAX_PS) --clock-offset-max $(CLOCK_OFFSET_MAX_PS)

.PHONY: targets

# sign-off
# Both levels from this checkout to GDS through the ECO stage, the tile and
# its views first, then each level's whole sign-off run, one at a time, and
# then the project's own checks. Every step runs even when an earlier one
# fails, and the target fails if any step fails or cannot run. The verdicts,
# wall times and the commit go to $(SIGNOFF_SUMMARY). SIGNOFF_RECORD=1
# records the sign-off figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_SUMMARY ?= $(BUILD)/signoff/summary.txt
SIGNOFF_STEPS := signoff-build signoff-aeq_tile signoff-aeq_top ci-gate flat-timing targets \
  view-check handoff-check scan-sim-tile scan-sim-top xcheck check-floorplan-tile check-floorplan-top \
  equiv-tile equiv-top signoff-unit

signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@{ echo "make signoff at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'), $$(date -u '+%Y-%m-%d %H:%M UTC'), THREADS=$(THREADS)"; } > $(SIGNOFF_SUMMARY)
	@start=$$(date +%s); failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed="$$failed $$step"; fi; \
	  printf '%-22s %s %6d s\n' $$step $$verdict $$(( $$(date +%s) - begin )) >> $(SIGNOFF_SUMMARY); done; \
	printf '%-22s %s %6d s\n' total $$([ -z "$$failed" ] && echo PASS || echo FAIL) $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($${failed# })"; false; else echo "make signoff: PASS"; fi

signoff-build:
	$(MAKE) --no-print-directory tile-finish tile-abstract
	$(MAKE) --no-print-directory top-finish top-abstract handoff

# A level passes only on the command's own last line, SIGNOFF PASS.
signoff-%:
	@test -f signoff/$*.toml || { echo "sign-off of $*: no signoff/$*.toml"; false; }
	@mkdir -p $(BUILD)/signoff
	@status=0; signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) \
	  > $(BUILD)/signoff/$*.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|OPEN|PEND)|^SIGNOFF' $(BUILD)/signoff/$*.log || true; \
	  last=$$(grep -v '^\s*$$' $(BUILD)/signoff/$*.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$${last%% *}" = SIGNOFF ] && [ "$$(echo $$last | cut -d' ' -f2)" = PASS ]; then \
	    echo "sign-off of $*: PASS"; \
	  else echo "sign-off of $*: FAIL (exit $$status, log $(BUILD)/signoff/$*.log)"; false; fi

signoff-unit: ci-unit ci-block

.PHONY: signoff signoff-build signoff-unit
