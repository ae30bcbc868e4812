# ===========================================================================
# setup_paths.tcl : worst setup paths of one stage at SS, function mode
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]

foreach name {STAGE_INPUT PATHS_SDC PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup_paths: $name is not set"
  }
}
if {![file isfile $::env(STAGE_INPUT)]} {
  error "setup_paths: $::env(STAGE_INPUT) is missing"
}
read_db $::env(STAGE_INPUT)

# Placement is timed with ideal clocks, every later stage with the tree.
# A final layout reads its extraction before and after the SDC, because the
# SDC picks each port budget's reference register from the arrivals it sees.
set stage  [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "final"}]
set spef   [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set ::clock_tree_built [expr {$stage ne "place"}]
source $::env(SET_RC_TCL)
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "setup_paths: extraction $spef is missing"
  }
  read_spef $spef
  read_sdc $::env(PATHS_SDC)
  read_spef $spef
} else {
  read_sdc $::env(PATHS_SDC)
  if {$stage eq "place"} {
    source [file join [file dirname [info script]] .. flow stages gate_latency.tcl]
  }
  if {$stage in {place cts}} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 200}]
set out   $::env(PATHS_OUT)

# ---------------------------------------------------------------------------
# Totals by clock group
# ---------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "setup_paths: no setup path found"
}
proc value_or {values key default} {
  expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

set totals [dict create]
foreach end $ends {
  set clock [get_property $end endpoint_clock]
  set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $end slack]
  dict incr totals "$group endpoints"
  if {$slack < 0} {
    dict incr totals "$group failing"
    dict set totals "$group tns" [expr {[value_or $totals "$group tns" 0.0] + $slack}]
  }
  if {![dict exists $totals "$group worst"] || $slack < [dict get $totals "$group worst"]} {
    dict set totals "$group worst" $slack
  }
}

set handle [open $out.new w]
puts $handle "# worst setup paths at SS, function mode, in ps"
puts $handle "# stage      $stage"
puts $handle "# database   [file normalize $::env(STAGE_INPUT)]"
puts $handle "# extraction [expr {$spef eq "" ? "estimate" : [file normalize $spef]}]"
puts $handle "# constraints [file normalize $::env(PATHS_SDC)]"
puts $handle ""
puts $handle [format "%-12s %9s %9s %11s %9s" group endpoints failing "tns (ps)" "wns (ps)"]
foreach group [lsort -unique [lmap key [dict keys $totals] {lindex $key 0}]] {
  puts $handle [format "%-12s %9d %9d %11.1f %9.1f" $group \
    [value_or $totals "$group endpoints" 0] [value_or $totals "$group failing" 0] \
    [value_or $totals "$group tns" 0.0] [dict get $totals "$group worst"]]
}
puts $handle ""
close $handle

# ---------------------------------------------------------------------------
# Worst paths in full
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 1 >> $out.new

set handle [open $out.new r]
set text [read $handle]
close $handle
if {[regexp -all {slack \((MET|VIOLATED)\)} $text] < min($count, [llength $ends])} {
  error "setup_paths: $out.new holds fewer full paths than asked for"
}
file rename -force $out.new $out
puts "setup_paths: wrote $out"
