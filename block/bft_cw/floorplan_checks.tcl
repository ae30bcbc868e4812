# ===========================================================================
# floorplan_checks.tcl : bft_cw floorplan targets
# ===========================================================================

set notch_size           {75.330 75.600}
set die_area_limit       34160
set clock_core_share     0.558
set target_utilization   69.0
set utilization_basis    "the derivative's starting utilization is"
set macro_counts         {fakeram7_256x256 2 fakeram7_128x64 2 fakeregfile_64x64 4}
set store_master         fakeram7_256x256
set read_channel_count   1

# Placed density of the floorplan's regions: above the store and its pin
# channel for the SVD, under the notch for the correlator
set placed_regions {
  svd        {{0 86.184 126.306 169.29} {34.33 0 64.516 86.184}}
  correlator {{97.766 0 201.636 93.69}}
}
