# ===========================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)

# Block outline, macros and pins
source [file join $::env(BLOCK_DIR) floorplan.tcl]
source [file join $::env(BLOCK_DIR) pins.tcl]

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME)

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Utilization of the core polygon
puts [format "floorplan: utilization %.2f %% of the core polygon" [core_utilization]]

write_stage
