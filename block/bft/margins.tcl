# ===========================================================================
# margins.tcl : bft setup margin of the placement stage
# ===========================================================================

# Placement repairs setup to this margin in ps. It covers the placement
# estimate, which has ideal clocks, less the routed and extracted slack of
# the 200 worst setup endpoints (func, SS) of runs corr/vias and corr/final,
# taken on the routed netlist so that later resizing is left out: mean +
# 3 SD or the worst optimistic difference, whichever is larger, rounded up
# to 5 ps.

# corr/vias and corr/final: +27.4 +/- 10.8 ps, worst +53.1, mean + 3 SD 59.8
# whole sign-off run at b6c544f: +31.0 +/- 9.8 ps, worst +64.9, mean + 3 SD 60.4
set place_setup_margin 65
