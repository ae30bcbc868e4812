# ===========================================================================
# margins.tcl : bft_c setup margin of the placement stage
# ===========================================================================

# Taken over from the block, whose rounds are listed below. Placement
# repairs setup to this margin in ps. It covers the placement
# estimate, which has ideal clocks, less the routed and extracted slack of
# the 200 worst setup endpoints (func, SS), taken on the routed netlist so
# that later resizing is left out: mean + 3 SD or the worst optimistic
# difference, whichever is larger, rounded up to 5 ps, over the layouts of
# placement seeds 1, 2 and 3. A margin steers the stage's repair and so
# draws new layouts, so the rule was applied to three rounds of seeds, and
# the margin is the largest result.

# round 1 (555b554, margin 65): +25.3 +/- 9.5 ps, worst +49.9, mean + 3 SD 53.9
# round 2 (5af3b42, margin 55): +29.2 +/- 12.5 ps, worst +65.0, mean + 3 SD 66.6
# round 3 (13a811c, margin 70): +23.7 +/- 10.9 ps, worst +57.5, mean + 3 SD 56.3
#
# Release 1.1 (8d6debc, e9ff270) kept 70 (Correlation with the routed block,
# section 7).
# Release 1.2 at 1000 ps, in rounds of their own:
# round 1 (c55bddf, margin 70): +31.0 +/- 13.4 ps, worst +130.7, mean + 3 SD 71.2
# round 2 (e9dfdea, margin 135): +38.1 +/- 19.6 ps, worst +162.3
# The worst were clock-gate enables, whose gates the tree clocks up to 190
# ps ahead of their registers while placement saw ideal clocks. Placement
# now sets each gate's clock that much early (flow/stages/gate_latency.tcl),
# and round 2 timed so gave +35.4 +/- 13.6 ps, worst +63.4, mean + 3 SD 76.3.
# round 3 (34439c9, margin 80): +32.6 +/- 14.6 ps, worst +66.0, mean + 3 SD 76.5
# The compact derivative's two rounds gave rules of 70 and 75 ps
# (Correlation with the routed block, section 12.3), so 80 stays.
set place_setup_margin 80
