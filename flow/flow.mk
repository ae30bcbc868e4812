# ===========================================================================
# flow.mk : generic block flow, stages and content stamps
# ===========================================================================

# Make variables
#
#   BLOCK               block name; its own files are in block/$(BLOCK)/
#   BUILD_DIR           build root (build)
#   BLOCK_BUILD         this block's results, build/$(BLOCK)/<stage>/
#   KIT_DIR             installed ASAP7 platform ($(FLOW_HOME)/platforms/asap7)
#   PLATFORM_DIR        run-time technology views of this level
#                       ($(BLOCK_BUILD)/platform): each level has its own,
#                       since the set-up is stamped with the level's fitted
#                       layer RC, so building one level redoes no stage of
#                       another and two levels can be built at once
#   LAYER_RC_FITTED     layer RC fitted to extraction, used in place of the
#                       values that the set-up takes from the kit's rules
#   DESIGN_JSON         design description with the RTL file list
#   RTL_FILES           the "files" list of DESIGN_JSON
#
#   From block/$(BLOCK)/block.mk:
#   DESIGN_NAME, TAPS, MACROS, CLOCKS, RESET_PORTS, MODES, SDC_FUNC,
#   SDC_SHIFT, SDC_FILES, SCAN_ENABLE_PORT, SCAN_IN_PORTS, SCAN_OUT_PORTS,
#   SYNTH_KEEP_MODULES
#
#   Platform, exported with OpenROAD flow names:
#   TECH_LEF, SC_LEF, ADDITIONAL_LEFS, GDS_FILES, LIB_FILES, SLOW_LIB_FILES,
#   TYPICAL_LIB_FILES, FAST_LIB_FILES, SS_LIB_FILES, TT_LIB_FILES,
#   FF_LIB_FILES, MACRO_LIB_FILES, DONT_USE_FILE, DONT_USE_CELLS, FILL_CELLS,
#   TAP_CELL_NAME, HOLD_CELLS, CTS_BUF_LIST, CLOCK_INVERTERS, CLOCK_GATE_CELLS,
#   TIE_CELLS, LVT_CELLS_FILE, SLVT_CELLS_FILE, SET_RC_TCL, RCX_RULES, KLAYOUT_TECH_FILE,
#   KLAYOUT_LAYER_FILE, PLACE_SITE, TRACKS_TCL, MIN_ROUTING_LAYER,
#   MAX_ROUTING_LAYER, PLATFORM_STAMP
#
#   Stages:
#   SYNTH_DIR, SYNTH_NETLIST, SYNTH_STAMP, EQUIV_CHECK_DIR, PLACED_NETLIST
#
#   content_stamp       $(call content_stamp,FILES,SETTINGS) in the recipe of
#                       a stamp file that depends on FORCE. The stamp is only
#                       rewritten when the hash of the files' contents and the
#                       settings text changes, so a stage that depends on it
#                       is redone on a change of content, never of date.

ifeq ($(strip $(BLOCK)),)
$(error flow: set BLOCK to the name of a folder under block/)
endif

# A make of another level, started from this one's recipes, inherits this
# level's exported settings through the environment. Those that a level may
# set for itself are dropped there, so that each level reads its own.
LEVEL_SETTINGS = PLATFORM_DIR PLATFORM_STAMP DESIGN_JSON TAPS SPARE_SETTINGS TAP_DISTANCE \
                 PLACE_DENSITY PLACE_SEED MIN_CLOCK_ROUTING_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
                 ECO_FORCE_HOLD_PIN ECO_FORCE_RESIZE REVISION_HOLD_MARGIN VIEW_CELL
ifneq ($(origin FLOW_LEVEL),undefined)
ifneq ($(FLOW_LEVEL),$(BLOCK))
$(foreach setting,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(setting))),$(eval undefine $(setting))))
endif
endif
export FLOW_LEVEL := $(BLOCK)

BLOCK_DIR    := block/$(BLOCK)
BUILD_DIR    ?= build
BLOCK_BUILD  := $(BUILD_DIR)/$(BLOCK)
KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR ?= $(BLOCK_BUILD)/platform
DESIGN_JSON  ?= design.json
PYTHON       ?= python3

include $(BLOCK_DIR)/block.mk
include tools/tools.mk

# A level whose source is a metal revision of another level sets
# SOURCE_LEVEL and SOURCE_REVISION in its block.mk, with DESIGN_JSON the
# revision's patched copy; that level's make writes the copy. A level that
# changes the design further sets SOURCE_SERIES instead, and makes its own
# copy (flow/series.mk). RTL_FILES is read when a recipe needs it, after the
# copy is written.
SOURCE_LEVEL    ?=
SOURCE_REVISION ?=
SOURCE_SERIES   ?=

RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) /dev/null; printf '%s\n' '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Technology set-up
# ---------------------------------------------------------------------------

PLATFORM_STAMP  := $(PLATFORM_DIR)/inputs.sha
PLATFORM_DONE   := $(PLATFORM_DIR)/setup.done
LAYER_RC_FITTED ?=
PLATFORM_INPUTS  = flow/setup/platform.py $(LAYER_RC_FITTED) \
                   $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_*_nldm_2*.lib*) \
                   $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_*_nldm_2*.lib*) \
                   $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib $(KIT_DIR)/lef/$(macro).lef) \
                   $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*L_1x_220121a.lef) \
                   $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*L_220121a.gds) \
                   $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/openRoad/make_tracks.tcl \
                   $(wildcard $(KIT_DIR)/KLayout/asap7.ly*)

$(PLATFORM_STAMP): FORCE
	$(call content_stamp,$(PLATFORM_INPUTS),$(KIT_DIR) $(MACROS))

$(PLATFORM_DONE): $(PLATFORM_STAMP)
	$(PYTHON) flow/setup/platform.py --kit $(KIT_DIR) --out $(PLATFORM_DIR) --macros $(MACROS) \
	    $(if $(LAYER_RC_FITTED),--layer-rc-fitted $(LAYER_RC_FITTED))
	cp $(KIT_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/make_tracks.tcl
	touch $@

.PHONY: setup
setup: $(PLATFORM_DONE)

# Views, by OpenROAD flow names
lines = $(strip $(shell cat $(PLATFORM_DIR)/lists/$(1).txt 2>/dev/null))

export PLATFORM_DIR
export PLATFORM_STAMP
export TECH_LEF          = $(PLATFORM_DIR)/lef/tech.lef
export SC_LEF            = $(PLATFORM_DIR)/lef/cells_lvt.lef $(PLATFORM_DIR)/lef/cells_slvt.lef
export ADDITIONAL_LEFS   = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export GDS_FILES         = $(PLATFORM_DIR)/gds/cells_lvt.gds $(PLATFORM_DIR)/gds/cells_slvt.gds
export MACRO_LIB_FILES   = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro).lib)
export SS_LIB_FILES      = $(PLATFORM_DIR)/lib/cells_SS.lib $(MACRO_LIB_FILES)
export TT_LIB_FILES      = $(PLATFORM_DIR)/lib/cells_TT.lib $(MACRO_LIB_FILES)
export FF_LIB_FILES      = $(PLATFORM_DIR)/lib/cells_FF.lib $(MACRO_LIB_FILES)
export SLOW_LIB_FILES    = $(SS_LIB_FILES)
export TYPICAL_LIB_FILES = $(TT_LIB_FILES)
export FAST_LIB_FILES    = $(FF_LIB_FILES)
export LIB_FILES         = $(SS_LIB_FILES)
export DONT_USE_FILE     = $(PLATFORM_DIR)/lists/dont_use.txt
export DONT_USE_CELLS    = $(call lines,dont_use)
export FILL_CELLS        = $(call lines,fill)
export TAP_CELL_NAME     = $(call lines,tap)
export HOLD_CELLS        = $(call lines,hold)
export CTS_BUF_LIST      = $(call lines,clock_buffers)
export CLOCK_INVERTERS   = $(call lines,clock_inverters)
export CLOCK_GATE_CELLS  = $(call lines,clock_gates)
export TIE_CELLS         = $(call lines,tie)
export LVT_CELLS_FILE    = $(PLATFORM_DIR)/lists/vt_lvt.txt
export SLVT_CELLS_FILE   = $(PLATFORM_DIR)/lists/vt_slvt.txt
export SET_RC_TCL        = $(PLATFORM_DIR)/layer_rc.tcl
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/klayout/asap7.lyt
export KLAYOUT_LAYER_FILE = $(PLATFORM_DIR)/klayout/asap7.lyp
export TRACKS_TCL        = $(PLATFORM_DIR)/make_tracks.tcl
export PLACE_SITE        = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

export BLOCK
export BLOCK_DIR
export BLOCK_BUILD
export DESIGN_NAME
export DESIGN_JSON
export TAPS
export SDC_FUNC
export SDC_SHIFT
export SDC_FILES
export CLOCKS
export RESET_PORTS
export SCAN_ENABLE_PORT
export SCAN_IN_PORTS
export SCAN_OUT_PORTS

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR      := $(BLOCK_BUILD)/synth
SYNTH_STAMP    := $(SYNTH_DIR)/inputs.sha
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_INPUTS    = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) $(BLOCK_DIR)/block.mk \
                  $(SYNTH_TOOL_FILES) $(PLATFORM_STAMP) $(SYNTH_EXTRA_INPUTS)
SYNTH_SETTINGS  = $(DESIGN_NAME) TAPS=$(TAPS) $(RESET_PORTS) $(SYNTH_KEEP_MODULES) $(SYNTH_TOOL_SETTINGS) \
                  gate=$(REGISTER_CLOCK_GATE) gate_bits=$(REGISTER_CLOCK_GATE_MIN_BITS) \
                  gate_except=$(REGISTER_CLOCK_GATE_EXCEPT)

ifneq ($(strip $(SOURCE_LEVEL)),)
ifneq ($(strip $(SOURCE_SERIES)),)
include flow/series.mk
else
$(DESIGN_JSON): FORCE
	$(MAKE) --no-print-directory BLOCK=$(SOURCE_LEVEL) REVISION=$(SOURCE_REVISION) revision-src

.PHONY: design-source
design-source: $(DESIGN_JSON)
endif
endif

$(SYNTH_STAMP): FORCE | $(PLATFORM_DONE) $(DESIGN_JSON)
	@test -n "$(strip $(RTL_FILES))" || { echo "flow: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@rm -f $@
	$(SYNTH_RUN)
	@test -s $@

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Equivalence of the synthesized netlist
# ---------------------------------------------------------------------------

EQUIV_CHECK_DIR    := $(BLOCK_BUILD)/equiv
EQUIV_CHECK_SYNTH  := $(EQUIV_CHECK_DIR)/synth
EQUIV_CHECK_INPUTS  = $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_TOOL_FILES) $(PLATFORM_STAMP)

$(EQUIV_CHECK_SYNTH)/inputs.sha: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(EQUIV_CHECK_INPUTS),$(DESIGN_NAME) TAPS=$(TAPS) $(EQUIV_TOOL_SETTINGS))

$(EQUIV_CHECK_SYNTH)/pass: $(EQUIV_CHECK_SYNTH)/inputs.sha
	@rm -f $@
	$(call EQUIV_RUN,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_CHECK_SYNTH),)
	touch $@

.PHONY: equiv-synth
equiv-synth: $(EQUIV_CHECK_SYNTH)/pass

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist
# ---------------------------------------------------------------------------

# The placement stage writes this netlist beside its database. Taps and fill
# have no function and are left out of the comparison.
PLACED_NETLIST ?= $(BLOCK_BUILD)/place/$(DESIGN_NAME).v
EQUIV_CHECK_PLACE  := $(EQUIV_CHECK_DIR)/place
EQUIV_CHECK_PLACE_INPUTS = $(PLACED_NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_TOOL_FILES) $(PLATFORM_STAMP)

$(EQUIV_CHECK_PLACE)/inputs.sha: FORCE | $(PLACED_NETLIST)
	$(call content_stamp,$(EQUIV_CHECK_PLACE_INPUTS),$(DESIGN_NAME) TAPS=$(TAPS) $(EQUIV_TOOL_SETTINGS))

$(EQUIV_CHECK_PLACE)/pass: $(EQUIV_CHECK_PLACE)/inputs.sha
	@rm -f $@
	$(call EQUIV_RUN,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_CHECK_PLACE),$(TAP_CELL_NAME) $(FILL_CELLS))
	touch $@

.PHONY: equiv-place
equiv-place: $(EQUIV_CHECK_PLACE)/pass

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# flow/layout.mk adds the stages from floorplan to finish. Each one it
# defines is listed in LAYOUT_STAGES, and the rest fail here with a note.
LAYOUT_STAGES_ALL = floorplan pdn place cts grt route finish
-include flow/layout.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/dropin.mk
-include flow/lockstep_store.mk
-include flow/ci.mk
ifeq ($(strip $(SOURCE_LEVEL)),)
-include flow/revision.mk
endif

.PHONY: $(LAYOUT_STAGES_ALL)
$(filter-out $(LAYOUT_STAGES),$(LAYOUT_STAGES_ALL)):
	@echo "flow: stage $@ is not defined yet (flow/layout.mk)" >&2
	@exit 1

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: clean-synth clean-platform
clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_CHECK_DIR)

clean-platform:
	rm -rf $(PLATFORM_DIR)
