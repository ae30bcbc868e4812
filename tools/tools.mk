# ===========================================================================
# tools.mk : team tools, their command lines and options
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

# The layout stages run OpenROAD scripts in the layout tool.
export OPENROAD_EXE ?= $(shell command -v $(LAYOUT_TOOL))

# Procedures that the layout stages call where OpenROAD has no command
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SCRIPT       = tools/synth.tcl
SYNTH_THREADS     ?= 4
SYNTH_EFFORT      ?= medium
SYNTH_TOOL_FILES   = $(SYNTH_SCRIPT) tools/tools.mk tools/unit_counts.py
SYNTH_TOOL_SETTINGS = $(shell $(SYNTH_TOOL) --version 2>/dev/null) effort=$(SYNTH_EFFORT)

# The SDC sources the sign-off port budget helper, which the synthesis
# interpreter may only read from a folder it is given.
export SYNTH_SDC_READ_DIR ?= /opt/signoff

# Cells that synthesis may not use; a metal revision's patch synthesis
# gives its own list
SYNTH_DONT_USE_FILE ?= $(PLATFORM_DIR)/lists/dont_use_synthesis.txt

define SYNTH_RUN
	@mkdir -p $(SYNTH_DIR)
	env SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_LIB_FILES="$(SS_LIB_FILES)" SYNTH_DONT_USE=$(SYNTH_DONT_USE_FILE) \
	    SYNTH_TIE_LIST=$(PLATFORM_DIR)/lists/tie.txt RESET_PORTS="$(RESET_PORTS)" \
	    SYNTH_SDC=$(SDC_FUNC) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" LAYER_RC_TCL=$(SET_RC_TCL) \
	    REGISTER_CLOCK_GATE="$(REGISTER_CLOCK_GATE)" REGISTER_CLOCK_GATE_MIN_BITS=$(REGISTER_CLOCK_GATE_MIN_BITS) \
	    REGISTER_CLOCK_GATE_EXCEPT="$(REGISTER_CLOCK_GATE_EXCEPT)" \
	    $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	$(PYTHON) tools/unit_counts.py --netlist $(SYNTH_DIR)/$(DESIGN_NAME)_hier.v --top $(DESIGN_NAME) \
	    --liberty $(PLATFORM_DIR)/lib/cells_SS.lib --macros $(MACROS) --out $(SYNTH_DIR)/reports/unit_counts.rpt
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_THREADS     ?= 4
EQUIV_WALL_S      ?= 3600
EQUIV_TOOL_FILES   = tools/equiv.py tools/tools.mk
EQUIV_TOOL_SETTINGS = $(shell $(EQUIV_TOOL) --version 2>/dev/null) $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# $(call EQUIV_RUN,NETLIST,HINTS,FOLDER,IGNORED_CELLS)
define EQUIV_RUN
	$(PYTHON) tools/equiv.py --netlist $(1) --hints $(2) --out $(3) $(if $(strip $(4)),--ignore-cells $(4)) \
	    --top $(DESIGN_NAME) --parameter TAPS=$(TAPS) --design-json $(DESIGN_JSON) \
	    --libs $(SS_LIB_FILES) --clocks $(CLOCKS) --scan-enable $(SCAN_ENABLE_PORT) \
	    --scan-outputs $(SCAN_OUT_PORTS) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
endef
