# ===========================================================================
# block.mk : bft_cw wide-store derivative settings for the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

DESIGN_NAME   = bft

# The function of metal revision 1 with the matrix store on two 256x256
# macros: the block's frozen RTL with the series eco/rev1 and eco/cw
# applied to a copy that this level's make writes
SOURCE_LEVEL    = bft
SOURCE_REVISION = rev1
SOURCE_SERIES   = eco/rev1 eco/cw
DESIGN_JSON     = $(BUILD_DIR)/bft_cw/src/design.json

TAPS          = 2

# The views' top cell, which tells the derivative's layout from the block's
VIEW_CELL     = bft_cw

MACROS        = fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64

# Pins copied from the compact derivative (pins.tcl)
FLOORPLAN_EXTRA_INPUTS = $(BLOCK_DIR)/pin_places.txt

# Layer and via RC refitted on this level's own extraction, on which the
# compact derivative's fit read M6 capacitance 5.3 to 7.3% high
LAYER_RC_FITTED = $(BLOCK_DIR)/layer_rc_fitted.tcl

# ---------------------------------------------------------------------------
# Clocks and modes
# ---------------------------------------------------------------------------

CLOCKS        = clk_core clk_sample clk_reg
RESET_PORTS   = rst_core_n rst_sample_n rst_reg_n
MODES         = func shift
SDC_FUNC      = constraints/bft_cw_func.sdc
SDC_SHIFT     = constraints/bft_cw_shift.sdc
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
