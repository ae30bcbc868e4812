# ===========================================================================
# spares.tcl : bft_cw spare cell groups
# ===========================================================================

# ---------------------------------------------------------------------------
# Group
# ---------------------------------------------------------------------------

# Masters of one group and the count of each. The sequential master is the
# group's flop, and every input of the group is tied low through its own tie
# cell.
set spare_cells {
  SDFHx1_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  INVx1_ASAP7_75t_L    2
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  BUFx2_ASAP7_75t_L    1
  HB1xp67_ASAP7_75t_L  1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_clock    clk_core

# ---------------------------------------------------------------------------
# Count and spread
# ---------------------------------------------------------------------------

# 90 groups of 1.385 um2 are 1% of the block's release 1.2 cell area, kept
# on the derivative. The control,
# register, result and sorter units count twice when the groups are shared
# out over the bins.
set spare_groups        90
set spare_bin           20.0
set spare_unit_patterns {u_ctrl.* u_regs.* u_result.* u_sort.*}
set spare_unit_weight   2.0
set spare_separator     .

# Largest distance from any register to its nearest group, in um, measured
# between cell centres along x plus along y
set spare_distance      30.0

# The first placement leaves a few registers over the wide macros, up to
# 17 um from their edges, where no group can stand within reach. Their
# reach is measured from the macro's edge, next to which detailed
# placement puts them.
set spare_reach_from_macro_edge 1
