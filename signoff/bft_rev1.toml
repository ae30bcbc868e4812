# ============================================================================
# bft_rev1.toml : sign-off configuration of metal revision 1
# ============================================================================
include = "signoff/bft_rev1.limits.toml"
design  = "build/bft_rev1/src/design.json"

[files]
synth = "build/bft_rev1/bft/synth/bft.v"
def   = "build/bft_rev1/bft/final/bft.def"
gds   = "build/bft_rev1/bft/final/bft.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/bft/final/bft.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "metal revision 1 reconnects spare cells of the base on the metal layers alone"

# No cell of the base is added, removed, resized or moved, and only the nets
# whose pins the patch changes are routed again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch changes the pins of 147 nets (the revision stage's net list).
# The router may move a few neighbours to close its own violations: one
# tenth of the patch's nets, rounded up, is allowed for them.
[[goal]]
figure = "nets_rerouted"
max    = 162

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bft_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bft_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores the byte bits of its address"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sample_n", "rst_reg_n"]
modes  = ["func"]
reason = "outside resets, both edges synchronized in every domain that each clears"

[[crossing]]
scheme = "synchroniser"
from   = ["*wr_gray*", "*rd_gray*", "*drop_gray*"]
reason = "Gray-coded FIFO pointers and drop count, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from   = ["*req_level*", "*ack_level*", "*core_ready*"]
reason = "levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["*hold_we*", "*hold_index*", "*hold_wdata*"]
reason = "request fields held from the request level until the acknowledge, copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["*core_rdata*"]
reason = "read data held from the acknowledge level until the request falls, copied once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Further testbenches
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "bft_corr_tb"
files    = ["tests/extra_bench/bft_corr_tb.sv"]
plusargs = ["+test=long_delay", "+test=all_pairs", "+test=core_stop"]

[[extra_bench]]
top      = "bft_svd_tb"
files    = ["tests/extra_bench/bft_svd_tb.sv"]
plusargs = ["+test=deep"]

[[extra_bench]]
top      = "bft_front_tb"
files    = ["tests/extra_bench/bft_front_tb.sv"]
plusargs = ["+test=registers", "+test=sample_reset", "+test=capacity", "+test=abort_window"]

[[extra_bench]]
top      = "bft_orders_tb"
files    = ["tests/extra_bench/bft_orders_tb.sv"]
plusargs = ["+test=end_report", "+test=end_reset", "+test=same_cycle", "+test=reset_hold"]
