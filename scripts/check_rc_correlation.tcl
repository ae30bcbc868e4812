# ===========================================================================
# check_rc_correlation.tcl : routed DEF and extraction under each rules file
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(RC_DB)
file mkdir $::env(RC_DIR)

# Extraction drops the router's patches, so the wires are written first.
write_def [file join $::env(RC_DIR) routed.def]

# The tool's options may let a short or open through, so that its nets are
# left out of the fit instead of stopping the extraction.
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# One extraction per rules file. Each writes every net's capacitance to
# ground and to other nets together, and the sum of its resistors, since
# the timer counts a coupling in full on both nets.
foreach {label rules} $::env(RC_RUNS) {
  extract_parasitics -ext_model_file $rules {*}$::env(RC_EXTRACT_OPTIONS)
  if {$label eq "base"} {
    write_spef [file join $::env(RC_DIR) extracted.spef]
  }
  set out [open [file join $::env(RC_DIR) nets_$label.tsv] w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set resistance 0.0
    foreach segment [$net getRSegs] {
      set resistance [expr {$resistance + [$segment getResistance]}]
    }
    set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    puts $out [format "%s\t%.9g\t%.9g" [$net getName] $capacitance $resistance]
  }
  close $out
  puts "check_rc_correlation: extracted with $label"
}
