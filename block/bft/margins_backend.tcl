# ===========================================================================
# margins_backend.tcl : bft margins of clock tree and global route
# ===========================================================================

# Margins are in ps. A setup margin covers the stage's estimate less the
# routed and extracted slack of the 200 worst setup endpoints (func, SS)
# of runs corr/vias and corr/final, both with the fitted layer RC: mean +
# 3 SD or the worst difference, whichever is larger, rounded up to 5 ps. The
# clock-tree estimate is taken on the routed netlist, so that later
# resizing is left out. Hold margins come from the first three routed runs
# of the block (placed databases 479b9e9a, 7a707211 and 52b8a2bf).

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# corr/vias and corr/final: +5.1 +/- 4.6 ps, worst +17.1, mean + 3 SD 19.0
set cts_setup_margin     20

# Worst hold at the fast corner fell by up to 4.9 ps from the tree to the
# extracted layout (9.8 to 5.9, 10.0 to 5.1 and 10.0 to 5.8 ps). Hold is
# repaired again after global route.
set cts_hold_margin      10

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# corr/vias and corr/final: -2.5 +/- 3.9 ps, worst -19.3, mean + 3 SD 9.3
set groute_setup_margin  20

# Worst hold at the fast corner fell by up to 4.4 ps from global routes to
# the extracted layout (7.5 to 5.9, 9.5 to 5.1 and 8.5 to 5.8 ps).
set groute_hold_margin    5

# ---------------------------------------------------------------------------
# Global route capacity
# ---------------------------------------------------------------------------

# On the congestion map of the first run only the pin channels between the
# matrix macros and their mouths into the SVD region ran hot, on M2 and M3,
# while M4 to M7 stayed under a quarter full. M2 is held back for pin access
# in the rows, and the upper layers are opened for the long buses. Global
# routing gave the same wire length and no overflow with a flat 0.25.
set groute_layer_adjustments {M2 0.40 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# ---------------------------------------------------------------------------
# Long nets
# ---------------------------------------------------------------------------

# On the layout of eefd637 the detailed router ran 926 of the 1,994 nets with
# over 20 um of M6 and M7 guides mostly on lower layers, M3 among them, and
# the global-route estimate of the sorter's paths was up to 38.5 ps
# optimistic. Nets whose pins span over 100 um are kept off M2 and M3 in
# both routers. Held to M6 and M7 from 50 um instead, 1,639 nets crowded
# those layers and the SVD's row sums lost 28 ps.
set groute_long_net_length 100
set groute_long_net_layers M4-M7
