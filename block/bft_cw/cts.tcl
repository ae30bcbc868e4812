# ===========================================================================
# cts.tcl : bft_cw clock tree settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------

# Buffer points as shares of the die's width and height from its southwest
# corner. A clock's tree is built from the net behind its last point.
# clk_core keeps the compact derivative's entry and trunk at 0.558 H, with
# its pin, 8.2 um above the store's top edge. The trunk runs east over the
# store to where the SVD, the correlator under the notch and the store meet,
# short of the notch's inner corner.
set clock_trunk(clk_core)   {{0.03 0.558} {0.19 0.558} {0.35 0.558} {0.53 0.558}}

# clk_sample enters at the notch's inner corner, and its trunk buffer sits
# just inside that corner, between the FIFOs of chains 3 and 2. clk_reg
# enters at the top of the west edge beside the first vector macro, and its
# trunk buffer sits on the same edge just under that macro.
set clock_trunk(clk_sample) {{0.619 0.542}}
set clock_trunk(clk_reg)    {{0.04 0.843}}

set clock_trunk_buffer      BUFx24_ASAP7_75t_L

# Every trunk point must also keep out of the macros' halos.
set clock_trunk_clear_of_halos 1

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Without a bound the tree builder spends skew on data paths.
set clock_max_skew          30

# Clock pins must stay under 60 ps at the typical corner. The tree's own
# leaves aim at about 33 ps at the slow corner. A macro's leaf buffer is held
# to this slew there, which leaves room for slews a third higher than typical.
set clock_max_slew          45

set clock_root_buffer       BUFx24_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Clock gates before the tree
# ---------------------------------------------------------------------------

# Placement clocks each gate this much ahead of its registers, in ps: the
# gate's own delay, and a level of tree for each factor of the fanout above
# the clock pins that a gate drives alone. Fitted as upper bounds to the 339
# gates of the first 1 GHz layout (c55bddf, seed 1), whose leads were 28 to
# 46 ps with no level behind the gate and about 30 ps more a level, with up
# to 34 pins at no level, 177 at one and 393 at two. Taken over from the
# block. It is a mean fit, not a bound. On three seeds of this level it was
# early by 9.2 to 9.8 ps on average, and 33 to 47 of 333 gates ran late by
# up to 53.5 ps: every macro gate by 13 to 30 ps, since the tree puts a leaf
# buffer before each macro's clock pin, and gates of 14 to 32 registers
# that drive them through tree buffers (Correlation with the routed block,
# section 13).
set clock_gate_delay        45
set clock_level_delay       32
set clock_gate_direct_sinks 32
set clock_level_fanout      3
