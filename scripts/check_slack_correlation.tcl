# ===========================================================================
# check_slack_correlation.tcl : setup slack of one stage's endpoints
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(SLACK_DB)

# Functional mode at the slow corner, with the clocks as the stage saw them
set stage $::env(SLACK_STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(SDC_FUNC)
define_scene ss_func -mode func -liberty $::env(SS_LIB_FILES)
set_mode func
if {$stage eq "place"} {
  source [file join [file dirname [info script]] .. flow stages gate_latency.tcl]
}
source $::env(SET_RC_TCL)

switch $stage {
  place   -
  cts     { estimate_parasitics -placement }
  groute  { estimate_parasitics -global_routing }
  final   { read_spef $::env(SLACK_SPEF) }
  default { error "check_slack_correlation: unknown stage $stage" }
}

set out [open $::env(SLACK_OUT) w]
puts $out "# $stage [file normalize $::env(SLACK_DB)]"

# The routed block names its worst endpoints, and every other stage is
# asked for the same ones.
if {$stage eq "final"} {
  set count $::env(SLACK_COUNT)
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] {
    set pin  [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    puts $out [format "%s %.3f" $name [get_property $path_end slack]]
    if {[dict size $seen] >= $count} {
      break
    }
  }
} else {
  set names [open $::env(SLACK_ENDPOINTS)]
  while {[gets $names line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 1} {
      continue
    }
    set name [lindex $line 0]
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $pattern]
    }
    if {[llength $pin] == 0} {
      puts $out "$name missing"
      continue
    }
    puts $out [format "%s %.3f" $name [get_property $pin slack_max]]
  }
  close $names
}
close $out
