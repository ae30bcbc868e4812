# ===========================================================================
# checks.mk : bft_c settings of the own checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Simulation models of the macros
# ---------------------------------------------------------------------------

# The kit's model of the 256x64 macro ORs each write into the old word. The
# copy writes the word, as the macro does, because from an unknown start
# the OR leaves every stored bit unknown.
CHECK_RAM_256 = $(CHECKS_DIR)/models/fakeram_256x64.v

$(CHECK_RAM_256): $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "checks: $< no longer has the OR write" >&2; rm -f $@; exit 1; }

CHECK_MACRO_MODELS = $(CHECK_RAM_256) tb/macros/fakeram7_128x64.sv tb/macros/fakeregfile_64x64.sv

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
# Lockstep with release 1.0
# ---------------------------------------------------------------------------

.PHONY: lockstep
lockstep:
	tests/lockstep/run.sh
