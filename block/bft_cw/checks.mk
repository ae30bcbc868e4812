# ===========================================================================
# checks.mk : bft_cw settings of the own checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Simulation models of the macros
# ---------------------------------------------------------------------------

# The wide macro's model is the level's own, in its patched testbench
CHECK_MACRO_MODELS = $(dir $(DESIGN_JSON))tree/tb/macros/fakeram7_256x256.sv \
                     tb/macros/fakeram7_128x64.sv tb/macros/fakeregfile_64x64.sv

# ---------------------------------------------------------------------------
# Benches and limits
# ---------------------------------------------------------------------------

XPROP_BENCH        = tests/xprop/tb_xprop.sv
XPROP_ARGS         = --taps $(TAPS)
SCAN_BENCH         = tests/scan/tb_scan.sv
SCAN_CHAIN_COUNT   = 8
SLVT_LIMIT         = 35

# The outline is set by its area limit, and the netlist fills it to the
# derivative's starting utilization, which the specification states.
OUTLINE_UTILIZATION = 69
UTILIZATION_BASIS   = stated starting utilization of the derivative
FROZEN_OUTLINE      = 0,0 201.636,0 201.636,93.69 126.306,93.69 126.306,169.29 0,169.29

# ---------------------------------------------------------------------------
# Drop-in abstract
# ---------------------------------------------------------------------------

# The abstract takes the compact derivative's slot, so its outline and pins
# must equal that level's (make check-dropin)
DROP_IN_OF = bft_c

# ---------------------------------------------------------------------------
# Lockstep with release 1.0
# ---------------------------------------------------------------------------

.PHONY: lockstep
lockstep:
	tests/lockstep/run.sh
