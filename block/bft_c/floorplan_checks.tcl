# ===========================================================================
# floorplan_checks.tcl : bft_c floorplan targets
# ===========================================================================

set notch_size           {75.330 75.600}
set die_area_limit       34160
set clock_core_share     0.558
set target_utilization   69.0
