# ===========================================================================
# floorplan_checks.tcl : bft_c floorplan targets
# ===========================================================================

set notch_size           {75.330 75.600}
set die_area_limit       34160
set clock_core_share     0.558
set target_utilization   69.0
set utilization_basis    "the derivative's starting utilization is"

# Placed density of the floorplan's regions: above the store and its two pin
# channels for the SVD, under the notch for the correlator
set placed_regions {
  svd        {{0 86.45 126.306 169.29} {17.8 0 34.216 86.45} {67.656 0 84.072 86.45}}
  correlator {{100.792 0 201.636 93.69}}
}
