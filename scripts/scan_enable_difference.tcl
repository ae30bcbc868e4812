# ===========================================================================
# scan_enable_difference.tcl : scan enable hold per pin, one corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]

foreach name {STAGE_INPUT SCAN_ENABLE_SDC} {
  if {![file isfile $::env($name)]} {
    error "scan_enable_difference: $name $::env($name) is missing"
  }
}
read_db $::env(STAGE_INPUT)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Without a SPEF the wires are estimated from placement with the layer RC,
# as the clock tree stage does. The SDC takes its port budgets from the
# clock arrivals, so parasitics are loaded before it as well.
set spef $::env(SCAN_ENABLE_SPEF)
if {$spef eq ""} {
  source $::env(SET_RC_TCL)
  set source "placement estimate"
} elseif {![file isfile $spef]} {
  error "scan_enable_difference: SPEF $spef is missing"
} else {
  set source [file normalize $spef]
}

proc load_parasitics {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}

set ::clock_tree_built 1
load_parasitics
read_sdc $::env(SCAN_ENABLE_SDC)

# The estimate leaves out the wires of nets held constant, so it is made
# again once the case analysis is lifted. Made under the case analysis, it
# put one flop's hold 43 ps below what the tree's repair had seen.
set port [get_ports $::env(SCAN_ENABLE_PORT)]
if {![llength $port]} {
  error "scan_enable_difference: no port $::env(SCAN_ENABLE_PORT)"
}
unset_case_analysis $port
set net [get_nets -of_objects $port]
load_parasitics

# ---------------------------------------------------------------------------
# Test-enable pins
# ---------------------------------------------------------------------------

set pins {}
foreach {kind pattern} [list flop $::env(SCAN_ENABLE_FLOP_CELLS) gate $::env(SCAN_ENABLE_GATE_CELLS)] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        dict set pins [get_full_name $pin] [list $kind - -]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Hold from the port
# ---------------------------------------------------------------------------

# Paths launched against the pin's own clock only, as the scan enable check
# times them.
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set ends [find_timing_paths -path_delay min -from $clock -through $net -to $clock \
              -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $pins $name]} {
      continue
    }
    set slack [get_property $end slack]
    lassign [dict get $pins $name] kind old_clock old
    if {$old eq "-" || $slack < $old} {
      dict set pins $name [list $kind $clock_name [format %.3f $slack]]
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out $::env(SCAN_ENABLE_OUT)
set handle [open $out.new w]
puts $handle "# scan enable hold, corner $::env(SCAN_ENABLE_CORNER), case analysis lifted, in ps"
puts $handle "# database    [file normalize $::env(STAGE_INPUT)]"
puts $handle "# parasitics  $source"
puts $handle "# constraints [file normalize $::env(SCAN_ENABLE_SDC)]"
puts $handle "# pin name kind clock hold_slack"
dict for {name entry} $pins {
  puts $handle "pin $name $entry"
}
close $handle
file rename -force $out.new $out
puts "scan_enable_difference: wrote $out"
