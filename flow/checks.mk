# ===========================================================================
# checks.mk : own sign-off checks beside the signoff command
# ===========================================================================

# A check reads what the flow has built and builds none of it, so a stage
# result that is missing fails the check instead of starting the flow.

include tools/checks.mk

OWN_CHECKS = xprop scan_shift slvt_share utilization rc_correlation slack_correlation scan_enable spare_cells
CHECKS_DIR := $(BLOCK_BUILD)/checks

include $(BLOCK_DIR)/checks.mk

# $(call run_check,KEY,COMMAND)
define run_check
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$(2) > $(CHECKS_DIR)/$(1)/check.log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1)/check.log; exit $$status
endef

# Layout sessions read the slow and fast cells as the back-end stages do.
CHECK_LIB_FILES  = $(filter-out $(MACRO_LIB_FILES),$(SS_LIB_FILES) $(FF_LIB_FILES)) $(MACRO_LIB_FILES)
CHECK_LAYOUT_ENV = env THREADS=$(CHECK_THREADS) LIB_FILES="$(CHECK_LIB_FILES)"

# ---------------------------------------------------------------------------
# Simulation models
# ---------------------------------------------------------------------------

# The kit's cell models with the LVT and SLVT names
CHECK_CELLS = $(CHECKS_DIR)/models/cells.v

$(CHECK_CELLS): scripts/check_sim_cells.py $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/check_sim_cells.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

CHECK_MODELS = $(CHECK_CELLS) $(CHECK_MACRO_MODELS)

# ---------------------------------------------------------------------------
# Four-state start-up
# ---------------------------------------------------------------------------

XPROP_RTL = $(or $(strip $(RTL_FILES)),$(wildcard rtl/*.sv))

.PHONY: xprop
xprop: $(CHECK_MODELS)
	$(call run_check,xprop,$(PYTHON) scripts/check_xprop.py --rtl $(XPROP_RTL) $(XPROP_ARGS) \
	    --netlist synth=$(SYNTH_NETLIST) final=$(BLOCK_BUILD)/final/$(DESIGN_NAME).v \
	    --models $(CHECK_MODELS) --bench $(XPROP_BENCH) --work $(CHECKS_DIR)/xprop \
	    --simulate '$(CHECK_SIM_RUN)')

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# The final netlist, or else the netlist of the latest stitched layout
SCAN_FINAL   = $(BLOCK_BUILD)/final/$(DESIGN_NAME).v
SCAN_DB      = $(firstword $(wildcard $(addprefix $(BLOCK_BUILD)/,droute/$(DESIGN_NAME).odb \
                 groute/$(DESIGN_NAME).odb cts/$(DESIGN_NAME).odb place/$(DESIGN_NAME).odb)) \
                 $(BLOCK_BUILD)/place/$(DESIGN_NAME).odb)
SCAN_SOURCE  = $(if $(wildcard $(SCAN_FINAL)),--netlist $(SCAN_FINAL),--database $(SCAN_DB) --tool '$(CHECK_LAYOUT_RUN)')
SCAN_CHAINS  = $(BLOCK_BUILD)/place/scan_chains.txt

.PHONY: scan_shift
scan_shift: $(CHECK_MODELS)
	$(call run_check,scan_shift,$(CHECK_LAYOUT_ENV) $(PYTHON) scripts/check_scan_shift.py $(SCAN_SOURCE) \
	    --chains $(SCAN_CHAINS) --chain-count $(SCAN_CHAIN_COUNT) --models $(CHECK_MODELS) --bench $(SCAN_BENCH) \
	    --work $(CHECKS_DIR)/scan_shift --simulate '$(CHECK_SIM_RUN)' --scan-enable $(SCAN_ENABLE_PORT))

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# The final netlist, else the latest stage's layout, else synthesis
SLVT_NETLIST = $(firstword $(wildcard $(addprefix $(BLOCK_BUILD)/,final/$(DESIGN_NAME).v \
                 droute/$(DESIGN_NAME).def groute/$(DESIGN_NAME).def cts/$(DESIGN_NAME).def \
                 place/$(DESIGN_NAME).def floorplan/$(DESIGN_NAME).def)) $(SYNTH_NETLIST))

.PHONY: slvt_share
slvt_share:
	$(call run_check,slvt_share,$(PYTHON) scripts/check_slvt_share.py --netlist $(SLVT_NETLIST) \
	    --slvt $(SLVT_CELLS_FILE) --lvt $(LVT_CELLS_FILE) --physical $(FILL_CELLS) $(TAP_CELL_NAME) \
	    --macros $(MACROS) --limit $(SLVT_LIMIT))

# ---------------------------------------------------------------------------
# Frozen outline and its starting utilization
# ---------------------------------------------------------------------------

# The netlist's cells before placement repair, with the spares where the
# block has them. The placement stage writes the layout as it stands after
# the spare stage, since the floorplan holds no spares.
UTILIZATION_DEF ?= $(if $(SPARE_SETTINGS),$(BLOCK_BUILD)/place/$(DESIGN_NAME)_spares.def,$(BLOCK_BUILD)/floorplan/$(DESIGN_NAME).def)

.PHONY: utilization
utilization:
	$(call run_check,utilization,$(PYTHON) scripts/check_utilization.py \
	    --def $(UTILIZATION_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --tap $(TAP_CELL_NAME) --fill $(FILL_CELLS) \
	    --outline $(FROZEN_OUTLINE) --derived-at $(OUTLINE_UTILIZATION) --tolerance 0.5 \
	    $(if $(UTILIZATION_BASIS),--basis '$(UTILIZATION_BASIS)'))

# ---------------------------------------------------------------------------
# Correlation
# ---------------------------------------------------------------------------

ROUTED_DB = $(firstword $(wildcard $(BLOCK_BUILD)/final/$(DESIGN_NAME).odb $(BLOCK_BUILD)/droute/$(DESIGN_NAME).odb) \
                        $(BLOCK_BUILD)/final/$(DESIGN_NAME).odb)

# Names the run in the header of the fitted layer RC
RC_RUN_LABEL ?= $(shell git describe --always --dirty 2>/dev/null)

.PHONY: rc_correlation
rc_correlation:
	$(call run_check,rc_correlation,$(CHECK_LAYOUT_ENV) $(PYTHON) scripts/check_rc_correlation.py \
	    --db $(ROUTED_DB) --rules $(KIT_DIR)/rcx_patterns.rules --layer-rc $(SET_RC_TCL) --tech-lef $(TECH_LEF) \
	    --layers M2 M3 M4 M5 M6 M7 --limit 10 --work $(CHECKS_DIR)/rc_correlation --tool '$(CHECK_LAYOUT_RUN)' \
	    --extract-options='$(CHECK_EXTRACT_OPTIONS)' --fault-pattern '$(CHECK_EXTRACT_FAULT)' \
	    --label '$(RC_RUN_LABEL)')

# The finishing stage's extraction, or another SPEF of the same layout
SLACK_SPEF ?= $(BLOCK_BUILD)/final/$(DESIGN_NAME)_SS.spef

# A metal revision's stage report, whose patch pins have no stage estimate
SLACK_PATCH_REPORT ?=

.PHONY: slack_correlation
slack_correlation:
	$(call run_check,slack_correlation,$(CHECK_LAYOUT_ENV) $(PYTHON) scripts/check_slack_correlation.py \
	    --final-db $(BLOCK_BUILD)/final/$(DESIGN_NAME).odb --final-spef $(SLACK_SPEF) \
	    --groute-db $(BLOCK_BUILD)/groute/$(DESIGN_NAME).odb --cts-db $(BLOCK_BUILD)/cts/$(DESIGN_NAME).odb \
	    --place-db $(BLOCK_BUILD)/place/$(DESIGN_NAME).odb --margins $(wildcard $(BLOCK_DIR)/margins*.tcl) \
	    --count 200 --work $(CHECKS_DIR)/slack_correlation --tool '$(CHECK_LAYOUT_RUN)' \
	    $(if $(SLACK_PATCH_REPORT),--patch-report $(SLACK_PATCH_REPORT)))

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The sign-off's extraction when it exists for every corner and is not
# older than the final database, else the finishing stage's. CORNER in a
# pattern stands for the corner's name.
SCAN_ENABLE_SDC           ?= $(SDC_SHIFT)
SCAN_ENABLE_SPEF_PATTERNS ?= $(BUILD_DIR)/signoff/$(BLOCK)/parasitics/CORNER.spef \
                             $(BLOCK_BUILD)/final/$(DESIGN_NAME)_CORNER.spef
SCAN_ENABLE_FLOP_CELLS    ?= SDF*
SCAN_ENABLE_GATE_CELLS    ?= ICG*

.PHONY: scan_enable
scan_enable:
	$(call run_check,scan_enable,env THREADS=$(CHECK_THREADS) $(PYTHON) scripts/check_scan_enable.py \
	    --db $(BLOCK_BUILD)/final/$(DESIGN_NAME).odb --netlist $(BLOCK_BUILD)/final/$(DESIGN_NAME).v \
	    --sdc $(SCAN_ENABLE_SDC) --spef-patterns $(SCAN_ENABLE_SPEF_PATTERNS) --port $(SCAN_ENABLE_PORT) \
	    --libs $(foreach corner,$(VIEW_CORNERS),$(corner)='$(filter-out $(MACRO_LIB_FILES),$($(corner)_LIB_FILES)) $(MACRO_LIB_FILES)') \
	    --flop-cells '$(SCAN_ENABLE_FLOP_CELLS)' --gate-cells '$(SCAN_ENABLE_GATE_CELLS)' \
	    --work $(CHECKS_DIR)/scan_enable --tool '$(CHECK_LAYOUT_RUN)')

# Scan enable hold of the tree stage's estimate against extraction, per pin,
# over the layouts named in SCAN_ENABLE_LAYOUTS (NAME=BUILD_DIR each). The
# tree stage's scan enable hold target is the floor plus the worst
# difference among pins estimated under SCAN_ENABLE_BELOW. A layout's
# sign-off extraction is taken unless it is older than its final database,
# and SCAN_ENABLE_LAYOUT_SPEFS (NAME=PATTERN each) names one instead.
SCAN_ENABLE_LAYOUTS      ?= $(notdir $(BUILD_DIR))=$(BUILD_DIR)
SCAN_ENABLE_LAYOUT_SPEFS ?=
SCAN_ENABLE_CORNERS      ?= $(VIEW_CORNERS)
SCAN_ENABLE_BELOW        ?= 30
SCAN_ENABLE_FLOOR        ?= 2

.PHONY: scan-enable-difference
scan-enable-difference:
	$(call run_check,scan_enable_difference,env THREADS=1 $(PYTHON) scripts/scan_enable_difference.py \
	    --layouts $(SCAN_ENABLE_LAYOUTS) --spef $(SCAN_ENABLE_LAYOUT_SPEFS) --design $(DESIGN_NAME) --level $(BLOCK) \
	    --sdc $(SCAN_ENABLE_SDC) --port $(SCAN_ENABLE_PORT) \
	    --libs $(foreach corner,$(SCAN_ENABLE_CORNERS),$(corner)='$(filter-out $(MACRO_LIB_FILES),$($(corner)_LIB_FILES)) $(MACRO_LIB_FILES)') \
	    --flop-cells '$(SCAN_ENABLE_FLOP_CELLS)' --gate-cells '$(SCAN_ENABLE_GATE_CELLS)' \
	    --below $(SCAN_ENABLE_BELOW) --floor $(SCAN_ENABLE_FLOOR) --jobs $(CHECK_THREADS) \
	    --work $(CHECKS_DIR)/scan_enable_difference --tool '$(CHECK_LAYOUT_RUN)')

# ---------------------------------------------------------------------------
# Hold paths
# ---------------------------------------------------------------------------

# Worst hold paths of the final layout at FF, one file a mode, scan inputs
# apart from the other endpoint pins
HOLD_DIR    ?= $(BLOCK_BUILD)/final
HOLD_LAYOUT ?= $(BLOCK_BUILD)/final/$(DESIGN_NAME).odb
HOLD_SPEF   ?= $(BLOCK_BUILD)/final/$(DESIGN_NAME)_FF.spef
HOLD_LIBS   ?= $(FF_LIB_FILES)
HOLD_FILES   = $(foreach mode,$(MODES),$(HOLD_DIR)/hold_paths_$(mode).txt)

$(HOLD_DIR)/hold_paths_%.txt: FORCE
	@mkdir -p $(HOLD_DIR)
	@rm -f $@
	env STAGE_INPUT=$(HOLD_LAYOUT) HOLD_MODE=$* HOLD_SDC=$(filter %_$*.sdc,$(SDC_FILES)) \
	    HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$@ THREADS=$(CHECK_THREADS) LIB_FILES="$(HOLD_LIBS)" \
	    $(CHECK_LAYOUT_RUN) scripts/hold_paths.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log) >&2; exit 1; }
	@test -s $@

.PHONY: hold-paths
hold-paths: $(HOLD_FILES)
	@cat $(HOLD_FILES)

# ---------------------------------------------------------------------------
# Setup paths
# ---------------------------------------------------------------------------

# Worst setup paths of one stage at SS in function mode, summarized by unit
# and by cause. Placement is timed with ideal clocks and the stages up to
# global route on the layout tool's estimate. The final layout reads the
# finishing stage's extraction unless PATHS_SPEF names another.
PATHS_STAGE ?= final
PATHS_COUNT ?= 200
PATHS_SPEF  ?= $(if $(filter final,$(PATHS_STAGE)),$(BLOCK_BUILD)/final/$(DESIGN_NAME)_SS.spef)
PATHS_FILE   = $(BLOCK_BUILD)/$(PATHS_STAGE)/setup_paths.txt

.PHONY: setup-paths
setup-paths:
	@rm -f $(PATHS_FILE)
	env STAGE_INPUT=$(BLOCK_BUILD)/$(PATHS_STAGE)/$(DESIGN_NAME).odb PATHS_STAGE=$(PATHS_STAGE) \
	    PATHS_SDC=$(SDC_FUNC) PATHS_SPEF=$(PATHS_SPEF) PATHS_OUT=$(PATHS_FILE) PATHS_COUNT=$(PATHS_COUNT) \
	    THREADS=$(CHECK_THREADS) LIB_FILES="$(SS_LIB_FILES)" \
	    $(CHECK_LAYOUT_RUN) scripts/setup_paths.tcl > $(PATHS_FILE:.txt=.log) 2>&1 \
	    || { tail -20 $(PATHS_FILE:.txt=.log) >&2; exit 1; }
	$(PYTHON) scripts/setup_paths.py $(PATHS_FILE) --below 100

# ---------------------------------------------------------------------------
# Pins on the die edge
# ---------------------------------------------------------------------------

# Every signal pin ends on a die edge in the final DEF, the GDS and the
# abstract, and no obstruction of the abstract lies over it or its way out.
.PHONY: check-pin-edges
check-pin-edges:
	$(call run_check,pin_edges,$(KLAYOUT_PYTHON) scripts/check_pin_edges.py --design $(DESIGN_NAME) \
	    --def $(BLOCK_BUILD)/final/$(DESIGN_NAME).def --gds $(BLOCK_BUILD)/final/$(DESIGN_NAME).gds \
	    --lef $(BLOCK_BUILD)/views/$(VIEW_CELL).lef --macro $(VIEW_CELL) --lyt $(KLAYOUT_TECH_FILE))

# ---------------------------------------------------------------------------
# Clock latency
# ---------------------------------------------------------------------------

# Latency at the register clock pins of the final database, one session a
# corner with that corner's cells and extraction. CORNER in the SPEF pattern
# stands for the corner's name.
LATENCY_DIR   ?= $(BLOCK_BUILD)/final
LATENCY_SPEF_PATTERN ?= $(BLOCK_BUILD)/final/$(DESIGN_NAME)_CORNER.spef
LATENCY_FILES  = $(foreach corner,$(VIEW_CORNERS),$(LATENCY_DIR)/clock_latency_$(corner).txt)

$(LATENCY_DIR)/clock_latency_%.txt: FORCE
	@mkdir -p $(LATENCY_DIR)
	@rm -f $@
	env STAGE_INPUT=$(BLOCK_BUILD)/final/$(DESIGN_NAME).odb LATENCY_CORNER=$* \
	    LATENCY_SPEF=$(subst CORNER,$*,$(LATENCY_SPEF_PATTERN)) LATENCY_OUT=$@ THREADS=$(CHECK_THREADS) \
	    LIB_FILES="$(filter-out $(MACRO_LIB_FILES),$($*_LIB_FILES)) $(MACRO_LIB_FILES)" \
	    $(CHECK_LAYOUT_RUN) scripts/clock_latency.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log) >&2; exit 1; }
	@test -s $@

.PHONY: clock-latency
clock-latency: $(LATENCY_FILES)
	@cat $(LATENCY_FILES)

# ---------------------------------------------------------------------------
# Generic flow
# ---------------------------------------------------------------------------

# Nothing under FLOW_CHECK_DIR may name the block, its units, instances,
# ports or macros. Macros reach the flow through MACROS only.
FLOW_CHECK_DIR ?= flow
INTERFACE_DOC  ?= doc/interface.rst

.PHONY: check-flow-generic
check-flow-generic:
	$(call run_check,flow_generic,scripts/check_flow_generic.sh --flow $(FLOW_CHECK_DIR) \
	    --design $(DESIGN_NAME) --interface $(INTERFACE_DOC) --top $(filter %/$(DESIGN_NAME).sv,$(RTL_FILES)) \
	    --rtl "$(RTL_FILES)" --names "$(strip $(CLOCKS) $(RESET_PORTS) $(SCAN_ENABLE_PORT) $(SCAN_IN_PORTS) \
	    $(SCAN_OUT_PORTS) $(SYNTH_KEEP_MODULES) $(MACROS))")

# ---------------------------------------------------------------------------
# All
# ---------------------------------------------------------------------------

# Every check runs, and the target fails after the last one if any failed.
CHECKS_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks
own-checks:
	@rm -f $(foreach key,$(OWN_CHECKS),$(CHECKS_DIR)/$(key)/check.log)
	@$(MAKE) --no-print-directory -k -f $(CHECKS_TOP_MAKEFILE) $(OWN_CHECKS); status=$$?; \
	for key in $(OWN_CHECKS); do tail -1 $(CHECKS_DIR)/$$key/check.log 2>/dev/null || echo "$$key: FAIL no log"; done; \
	exit $$status

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare of the layout written after the spare stage keeps its master,
# place, orientation and fixed status in the final DEF. A revision's place
# stage is a link to its base's, so a revision is held to the base's record.
SPARE_RECORD ?= $(BLOCK_BUILD)/place/$(DESIGN_NAME)_spares.def
SPARE_PREFIX ?= spare_

.PHONY: spare_cells
spare_cells:
	$(call run_check,spare_cells,$(PYTHON) scripts/check_spare_cells.py --record $(SPARE_RECORD) \
	    --final $(BLOCK_BUILD)/final/$(DESIGN_NAME).def --prefix $(SPARE_PREFIX))

# ---------------------------------------------------------------------------
# Clock gates' lead
# ---------------------------------------------------------------------------

# The lead that placement assumes for each clock gate, on the placement and
# the final database, against the built tree's at SS on the finishing
# stage's extraction. A measurement, not a check against a limit. Each
# session takes one thread, so -j3 runs the three side by side.
GATE_LEAD_DIR   = $(CHECKS_DIR)/gate_lead
GATE_LEAD_SPEF ?= $(BLOCK_BUILD)/final/$(DESIGN_NAME)_SS.spef
GATE_LEAD_FILES = $(addprefix $(GATE_LEAD_DIR)/,model.txt routed.txt built.txt)

$(GATE_LEAD_DIR)/model.txt:  LEAD_SETTINGS = LEAD_SIDE=model LEAD_DB=$(BLOCK_BUILD)/place/$(DESIGN_NAME).odb
$(GATE_LEAD_DIR)/routed.txt: LEAD_SETTINGS = LEAD_SIDE=model LEAD_DB=$(BLOCK_BUILD)/final/$(DESIGN_NAME).odb
$(GATE_LEAD_DIR)/built.txt:  LEAD_SETTINGS = LEAD_SIDE=built LEAD_DB=$(BLOCK_BUILD)/final/$(DESIGN_NAME).odb \
                                             LEAD_SPEF=$(GATE_LEAD_SPEF)
$(GATE_LEAD_FILES): CHECK_THREADS = 1

$(GATE_LEAD_FILES): FORCE
	@mkdir -p $(GATE_LEAD_DIR)
	@rm -f $@ $(GATE_LEAD_DIR)/check.log
	@$(CHECK_LAYOUT_ENV) $(LEAD_SETTINGS) LEAD_OUT=$@ $(CHECK_LAYOUT_RUN) scripts/gate_lead.tcl \
	    > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); echo "gate_lead: FAIL $(basename $(@F)) session, see $(@:.txt=.log)"; exit 1; }

.PHONY: gate-lead
gate-lead: $(GATE_LEAD_FILES)
	$(call run_check,gate_lead,$(PYTHON) scripts/gate_lead.py --model $(GATE_LEAD_DIR)/model.txt \
	    --routed $(GATE_LEAD_DIR)/routed.txt --built $(GATE_LEAD_DIR)/built.txt)
