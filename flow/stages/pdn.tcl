# ===========================================================================
# pdn.tcl : power grid stage
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)

source [file join $::env(BLOCK_DIR) pdn.tcl]

check_power_grid -net VDD
check_power_grid -net VSS

write_stage
