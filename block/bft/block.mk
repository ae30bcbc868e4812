# ===========================================================================
# block.mk : bft block settings for the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

DESIGN_NAME   = bft

# Correlator tap window, 2 to 8. Two taps came nearest 50,000 cells in the
# first synthesis (runs/synthesis.rst).
TAPS         ?= 2

MACROS        = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

# Layer and via RC fitted to extraction of this block's routed layout
LAYER_RC_FITTED = $(BLOCK_DIR)/layer_rc_fitted.tcl

# ---------------------------------------------------------------------------
# Clocks and modes
# ---------------------------------------------------------------------------

CLOCKS        = clk_core clk_sample clk_reg
RESET_PORTS   = rst_core_n rst_sample_n rst_reg_n
MODES         = func shift
SDC_FUNC      = constraints/bft_func.sdc
SDC_SHIFT     = constraints/bft_shift.sdc
SDC_FILES     = $(SDC_FUNC) $(SDC_SHIFT)

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

SCAN_ENABLE_PORT  = scan_en
SCAN_IN_PORTS     = scan_in
SCAN_OUT_PORTS    = scan_out

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Units kept as modules, so that cells can be counted and placed by unit
SYNTH_KEEP_MODULES = bft_fifo bft_corr bft_tapsel bft_hstore bft_sort \
                     bft_svd bft_cap bft_vstore bft_result bft_regs bft_ctrl

# Inferred register clock gates, for groups of at least this many bits
# (runs/power.rst). The port registers keep their multiplexers, so that
# their clocks stay on the free tree near the clock's mean arrival.
REGISTER_CLOCK_GATE          ?= ICGx2_ASAP7_75t_L
REGISTER_CLOCK_GATE_MIN_BITS ?= 8
REGISTER_CLOCK_GATE_EXCEPT   ?= u_result/res_* u_regs/reg_*
