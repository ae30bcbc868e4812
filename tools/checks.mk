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
