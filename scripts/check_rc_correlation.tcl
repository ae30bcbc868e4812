# ===========================================================================
# check_rc_correlation.tcl : routed DEF and sign-off extraction of a block
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(RC_DB)
file mkdir $::env(RC_DIR)

# Extraction drops the router's patches, so the wires are written first.
write_def [file join $::env(RC_DIR) routed.def]

# The tool's options may let a short or open through, so that its nets are
# left out of the fit instead of stopping the extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES) {*}$::env(RC_EXTRACT_OPTIONS)
write_spef [file join $::env(RC_DIR) extracted.spef]
