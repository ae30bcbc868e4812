# ===========================================================================
# block.mk : bft_c compact derivative settings for the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

DESIGN_NAME   = bft

# The function of metal revision 1: the block's frozen RTL with the patch
# series eco/rev1 applied, as the block's make writes it
SOURCE_LEVEL    = bft
SOURCE_REVISION = rev1
DESIGN_JSON     = $(BUILD_DIR)/bft_rev1/src/design.json

TAPS          = 2

# The views' top cell, which tells the derivative's layout from the block's
VIEW_CELL     = bft_c

MACROS        = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

# Layer and via RC refitted on the derivative's own extraction, on which
# the block's fit read capacitance up to 10.9% low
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

SYNTH_KEEP_MODULES = bft_fifo bft_corr bft_tapsel bft_hstore bft_sort \
                     bft_svd bft_cap bft_vstore bft_result bft_regs bft_ctrl

REGISTER_CLOCK_GATE          = ICGx2_ASAP7_75t_L
REGISTER_CLOCK_GATE_MIN_BITS = 8
REGISTER_CLOCK_GATE_EXCEPT   = u_result/res_* u_regs/reg_*
