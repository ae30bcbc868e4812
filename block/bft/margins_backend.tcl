# ===========================================================================
# margins_backend.tcl : bft margins of clock tree and global route
# ===========================================================================

# Margins are in ps. They were measured on the first three routed runs of
# the block (placed databases 479b9e9a, 7a707211 and 52b8a2bf), over the 200
# worst setup endpoints at the slow corner in functional mode, as the
# stage's estimate less the routed and extracted slack of the same endpoint.

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The estimate after the tree ranged from 18.9 ps pessimistic to 15.8 ps
# optimistic, so 20 ps covers its optimistic side.
set cts_setup_margin     20

# Worst hold at the fast corner fell by up to 4.9 ps from the tree to the
# extracted layout (9.8 to 5.9, 10.0 to 5.1 and 10.0 to 5.8 ps). Hold is
# repaired again after global route.
set cts_hold_margin      10

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The estimate on global routes ranged from 1.8 ps pessimistic to 16.4 ps
# optimistic. The margin is also the bound on each endpoint's difference
# between estimate and extraction, so it is set above the largest one.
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
