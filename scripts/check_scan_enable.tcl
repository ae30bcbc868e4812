# ===========================================================================
# check_scan_enable.tcl : scan enable timing, one corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]

foreach name {STAGE_INPUT SCAN_ENABLE_SDC SCAN_ENABLE_SPEF} {
  if {![file isfile $::env($name)]} {
    error "check_scan_enable: $name $::env($name) is missing"
  }
}
read_db $::env(STAGE_INPUT)

# The SDC picks each port budget's reference register from the clock
# arrivals that it sees, so the extraction is read before it as well as
# after.
set ::clock_tree_built 1
read_spef $::env(SCAN_ENABLE_SPEF)
read_sdc $::env(SCAN_ENABLE_SDC)
read_spef $::env(SCAN_ENABLE_SPEF)

# Shift mode holds the scan enable at 1 by case analysis. Lifting it times
# the port's own input delays, which the SDC gives against every clock.
set port [get_ports $::env(SCAN_ENABLE_PORT)]
if {![llength $port]} {
  error "check_scan_enable: no port $::env(SCAN_ENABLE_PORT)"
}
unset_case_analysis $port
set net [get_nets -of_objects $port]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set flop_pattern $::env(SCAN_ENABLE_FLOP_CELLS)
set gate_pattern $::env(SCAN_ENABLE_GATE_CELLS)

proc pin_kind {pin} {
  global flop_pattern gate_pattern
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {$name eq "SE" && [string match $flop_pattern $cell]} {
    return flop
  }
  if {$name eq "SE" && [string match $gate_pattern $cell]} {
    return gate
  }
  return other
}

# Every test-enable pin of the netlist, and every endpoint that the port
# reaches, whether timed or not
set pins {}
foreach pattern [list $flop_pattern $gate_pattern] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        dict set pins [get_full_name $pin] [list [pin_kind $pin] - - - - -]
      }
    }
  }
}
foreach pin [get_fanout -from $port -endpoints_only] {
  set name [get_full_name $pin]
  if {![dict exists $pins $name]} {
    dict set pins $name [list [pin_kind $pin] - - - - -]
  }
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# The port's delay against one clock applies to that clock's registers
# only. Paths launched against another clock end on a crossing bound of
# the SDC, which is meant for synchronized data and does not fit a
# quasi-static enable.
set fields {setup {max 2 4} hold {min 3 5}}
set clocks {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set launch {setup - hold -}
  dict for {check field} $fields {
    lassign $field delay slack_index insertion_index
    set ends [find_timing_paths -path_delay $delay -from $clock -through $net -to $clock \
                -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set name   [get_full_name [get_property $end endpoint]]
      set slack  [get_property $end slack]
      set points [get_property $end points]
      set start [get_property [lindex $points 0] arrival]
      set insertion [expr {[get_property [lindex $points end] arrival] - $start}]
      set seen [dict get $launch $check]
      if {$seen eq "-" || ($check eq "setup" ? $start > $seen : $start < $seen)} {
        dict set launch $check $start
      }
      if {![dict exists $pins $name]} {
        dict set pins $name [list other - - - - -]
      }
      set entry [dict get $pins $name]
      set old [lindex $entry $slack_index]
      if {$old ne "-" && $old <= $slack} {
        continue
      }
      set entry [lreplace $entry 1 1 $clock_name]
      set entry [lreplace $entry $slack_index $slack_index [format %.3f $slack]]
      set entry [lreplace $entry $insertion_index $insertion_index [format %.3f $insertion]]
      dict set pins $name $entry
    }
  }
  lappend clocks [list $clock_name [get_property $clock period] {*}[dict values $launch]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc format_time {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.3f $value]
}

set out $::env(SCAN_ENABLE_OUT)
set handle [open $out.new w]
puts $handle "# scan enable timing, corner $::env(SCAN_ENABLE_CORNER), case analysis on [get_full_name $port] lifted, in ps"
puts $handle "# database    [file normalize $::env(STAGE_INPUT)]"
puts $handle "# extraction  [file normalize $::env(SCAN_ENABLE_SPEF)]"
puts $handle "# constraints [file normalize $::env(SCAN_ENABLE_SDC)]"
puts $handle "# clock name period port_arrival_late port_arrival_early"
foreach clock $clocks {
  lassign $clock clock_name period late early
  puts $handle "clock $clock_name [format %.3f $period] [format_time $late] [format_time $early]"
}
puts $handle "# pin name kind clock setup_slack hold_slack late_insertion early_insertion"
dict for {name entry} $pins {
  puts $handle "pin $name $entry"
}
close $handle
file rename -force $out.new $out
puts "check_scan_enable: wrote $out"
