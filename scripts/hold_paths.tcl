# ===========================================================================
# hold_paths.tcl : worst hold paths by endpoint pin, one mode
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]

foreach name {STAGE_INPUT HOLD_SDC HOLD_SPEF} {
  if {![file isfile $::env($name)]} {
    error "hold_paths: $name $::env($name) is missing"
  }
}
# OpenROAD reads the router's layout only as DEF
if {[file extension $::env(STAGE_INPUT)] eq ".def"} {
  read_def $::env(STAGE_INPUT)
} else {
  read_db $::env(STAGE_INPUT)
}

# The SDC picks each port budget's reference register from the clock
# arrivals that it sees, so the extraction is read before it as well as
# after. Read only after, the budgets would count from the unextracted tree.
set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

set mode  $::env(HOLD_MODE)
set count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 5}]

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Scan inputs and enables of the scan flops form one class, the other pins
# with a hold check (register and macro data, clock-gate enables) the
# other. The kit's scan flops keep an unconditional hold arc on SI and SE
# beside the conditional ones, so case analysis of scan_en does not remove
# those checks in function mode. Output ports are left out.
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property $pin lib_pin_name] in {SI SE}} {
    return scan
  }
  return functional
}

# Each path's properties are read at once, because a later read of a path
# object crashed OpenROAD.
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold_paths: no hold path in mode $mode"
}

set found {scan {} functional {} port {}}
foreach end $ends {
  set pin   [get_property $end endpoint]
  set start [get_property $end startpoint]
  dict lappend found [pin_class $pin] \
    [list [get_property $end slack] [get_full_name $start] [get_property $start is_port] [get_full_name $pin]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out $::env(HOLD_OUT)
set handle [open $out.new w]
puts $handle "# worst hold paths, mode $mode, in ps"
puts $handle "# database   [file normalize $::env(STAGE_INPUT)]"
puts $handle "# extraction [file normalize $::env(HOLD_SPEF)]"
puts $handle "# constraints [file normalize $::env(HOLD_SDC)]"
puts $handle ""
puts $handle [format "%-12s %9s %10s" class endpoints "worst (ps)"]
foreach class {scan functional} {
  set paths [lsort -real -index 0 [dict get $found $class]]
  dict set found $class $paths
  if {![llength $paths]} {
    close $handle
    error "hold_paths: no $class hold endpoint in mode $mode"
  }
  puts $handle [format "%-12s %9d %10.1f" $class [llength $paths] [lindex $paths 0 0]]
}

foreach class {scan functional} {
  puts $handle ""
  puts $handle "$class, worst $count"
  puts $handle [format "  %8s  %-s" "slack" "startpoint -> endpoint"]
  foreach item [lrange [dict get $found $class] 0 [expr {$count - 1}]] {
    lassign $item slack start from_port end
    puts $handle [format "  %8.1f  %s -> %s" $slack $start $end]
  }
}
close $handle

# Full paths of the functional class, in the timer's own format
foreach item [lrange [dict get $found functional] 0 [expr {$count - 1}]] {
  lassign $item slack start from_port end
  if {$from_port} {
    set from [get_ports $start]
  } else {
    set from [get_cells -of_objects [get_pins $start]]
  }
  report_checks -path_delay min -from $from -to [get_pins $end] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $out.new
}

set handle [open $out.new r]
set text [read $handle]
close $handle
if {[regexp -all {slack \((MET|VIOLATED)\)} $text] < min($count, [llength [dict get $found functional]])} {
  error "hold_paths: $out.new holds fewer full paths than listed"
}
file rename -force $out.new $out
puts "hold_paths: wrote $out"
