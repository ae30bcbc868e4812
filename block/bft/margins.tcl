# ===========================================================================
# margins.tcl : bft setup margin of the placement stage
# ===========================================================================

# Placement repairs setup to this margin in ps. It covers the placement
# estimate, which has ideal clocks, less the routed and extracted slack of
# the 200 worst setup endpoints (func, SS), taken on the routed netlist so
# that later resizing is left out: mean + 3 SD or the worst optimistic
# difference, whichever is larger, rounded up to 5 ps. The figures pool the
# layouts of placement seeds 1, 2 and 3 of the closure commit.

# seeds 1, 2 and 3: +25.3 +/- 9.5 ps, worst +49.9, mean + 3 SD 53.9
set place_setup_margin 55
