# ===========================================================================
# margins.tcl : bft setup margin of the placement stage
# ===========================================================================

# Placement repairs setup to 60 ps (5% of the 1176 ps core period) above
# zero. The estimate after placement has ideal clocks and wires from the
# layer RC, and the clock tree, detours and coupling still come. No routed,
# extracted run of this block exists yet to measure that miscorrelation, so
# this is a starting value. It is to be fitted from the correlation of the
# placement estimate against the routed, extracted slack of the same
# endpoints, and changed here with that record as its reason.
set place_setup_margin 60
