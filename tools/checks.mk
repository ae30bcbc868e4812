# ===========================================================================
# checks.mk : simulator and layout tool lines of own checks
# ===========================================================================

CHECK_THREADS ?= 4

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Four states from an unknown start, with the cells' timing off. The check
# scripts fill in {files}, {top} and {seed}.
CHECK_SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top} --seed {seed}

# ---------------------------------------------------------------------------
# Layout tool
# ---------------------------------------------------------------------------

# Runs one Tcl script and exits
CHECK_LAYOUT_RUN = $(OPENROAD_EXE) -exit

# Extraction keeps its result despite a short or open, and names each
# faulty net in this message, so that the fit can leave it out.
CHECK_EXTRACT_OPTIONS = -allow_connection_faults
CHECK_EXTRACT_FAULT   = Net (\S+) touches metal of another net

# ---------------------------------------------------------------------------
# Mutant proofs
# ---------------------------------------------------------------------------

MUTANT_EQUIV_DIR ?= $(BLOCK_BUILD)/mutants
MUTANT_EQUIV_IDS ?= 93 94

# Each mutant is synthesized, proved against its own RTL, then against the
# frozen RTL from a reset of every domain. All reset ports are active low.
.PHONY: mutant-equiv
mutant-equiv: | $(PLATFORM_DONE)
	$(PYTHON) tools/mutant_equiv.py --mutants $(MUTANT_EQUIV_IDS) --out $(MUTANT_EQUIV_DIR) \
	    --top $(DESIGN_NAME) --parameter TAPS=$(TAPS) --design-json $(DESIGN_JSON) \
	    --libs $(SS_LIB_FILES) --clocks $(CLOCKS) --resets $(RESET_PORTS) \
	    --scan-enable $(SCAN_ENABLE_PORT) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
