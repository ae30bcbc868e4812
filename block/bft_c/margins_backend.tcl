# ===========================================================================
# margins_backend.tcl : bft_c margins of clock tree and global route
# ===========================================================================

# Taken over from the block. Margins are in ps. A setup margin covers the stage's estimate less the
# routed and extracted slack of the 200 worst setup endpoints (func, SS),
# pooled over the layouts of placement seeds 1, 2 and 3: mean + 3 SD or the
# worst difference, whichever is larger, rounded up to 5 ps. The clock-tree
# estimate is taken on the routed netlist, so that later resizing is left
# out. Margins steer the repairs and so draw new layouts, so the rule was
# applied to three rounds of seeds (555b554, 5af3b42 and 13a811c, each with
# the margins of the round before), and each margin is the largest result.
# A hold margin covers the fall of the worst hold slack at the fast corner
# from the stage to the extracted layout, on the same layouts.

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# round 1: +3.5 +/- 5.2 ps, worst optimistic +18.6, mean + 3 SD 19.1
# round 2: +2.1 +/- 6.6 ps, worst optimistic +15.4, mean + 3 SD 21.9
# round 3: -0.2 +/- 9.2 ps, worst optimistic +13.9, mean + 3 SD 27.3
# release 1.1 kept 30 (Correlation with the routed block, section 7).
# Release 1.2:
# round 1 (c55bddf, margin 30): +0.3 +/- 5.7 ps, worst
# optimistic +13.1, mean + 3 SD 17.5
# round 2 (e9dfdea, margin 20): +2.6 +/- 6.7 ps, worst optimistic +30.0,
# mean + 3 SD 22.8
# round 3 (34439c9, margin 30): +1.4 +/- 4.1 ps, worst optimistic +16.7,
# mean + 3 SD 13.7
set cts_setup_margin     30

# Worst hold at FF fell by up to 3.5 ps from the tree to the extracted
# layout (10.0 to 7.5, 6.5, 8.8, 8.7, 8.3 and 8.8 ps). Hold is repaired again after global
# route. Release 1.2, round 3: 10.0 to 8.0, 8.5 and 7.5 ps.
set cts_hold_margin      10

# The scan enable's hold at the SE pins, estimated by the tree with the
# case analysis lifted, fell to the extracted layout by up to 17.7 ps
# (12.0 ps at FF) among pins estimated under 30 ps, on six layouts
# (Correlation with the routed block, section 10). The target is a 2 ps
# floor plus that fall, rounded up. It is meant for a repair of the
# enable's own paths: given to the hold repair of every endpoint, it added
# 11,523 buffers and left the worst enable pin where it was.
set cts_scan_enable_hold_margin 20

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# round 1: -4.1 +/- 3.7 ps, worst -27.1, mean + 3 SD 7.1
# round 2: -5.3 +/- 4.5 ps, worst -22.3, mean + 3 SD 8.2
# round 3: -4.7 +/- 3.9 ps, worst -22.5, mean + 3 SD 7.1
# The worst differences are pessimistic. On seed 2 the estimate read each stage of the
# tap select's adder chain 1 to 2 ps slower, and its clock 5 ps later, than
# extraction did.
# release 1.1 kept 30 (Correlation with the routed block, section 7).
# Release 1.2:
# round 1 (c55bddf, margin 30): -3.7 +/- 3.6 ps, worst -17.3, mean + 3 SD 7.0
# round 2 (e9dfdea, margin 20): -2.5 +/- 5.3 ps, worst -32.3, mean + 3 SD 13.5
# round 3 (34439c9, margin 35): -3.6 +/- 3.1 ps, worst -12.0, mean + 3 SD 5.8
set groute_setup_margin  35

# Worst hold at FF fell by up to 1.1 ps from global routes to the extracted
# layout (8.6 to 7.5, 7.1 to 6.5, 8.9 to 8.7; the others held or rose).
# Release 1.2, round 3: 9.0 to 8.0, 8.9 to 8.5 and 8.7 to 7.5 ps.
set groute_hold_margin    5

# ---------------------------------------------------------------------------
# Global route capacity
# ---------------------------------------------------------------------------

# On the congestion map of the block's first run only the pin channels between the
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
