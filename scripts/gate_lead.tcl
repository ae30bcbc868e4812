# ===========================================================================
# gate_lead.tcl : clock gates' lead, placement model or built tree
# ===========================================================================

# Inputs are checked before the libraries load, so that a missing database
# or extraction fails at once with its name.
set side $::env(LEAD_SIDE)
if {$side ni {model built}} {
  error "gate_lead: unknown side $side (model or built)"
}
set inputs [list $::env(LEAD_DB)]
if {$side eq "built"} {
  lappend inputs $::env(LEAD_SPEF)
}
foreach input $inputs {
  if {![file isfile $input] || ![file readable $input]} {
    error "gate_lead: cannot read $input"
  }
}

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(LEAD_DB)

# Functional mode at the slow corner, ideal clocks for the model
if {$side eq "built"} {
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(SDC_FUNC)
define_scene ss_func -mode func -liberty $::env(SS_LIB_FILES)
set_mode func

# ---------------------------------------------------------------------------
# Both sides
# ---------------------------------------------------------------------------

# Worst setup slack at the gate's timed data inputs (the enable)
proc enable_slack {inst} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return untimed
  }
  return [format %.1f $worst]
}

proc open_result {} {
  set handle [open $::env(LEAD_OUT).new w]
  puts $handle "# side $::env(LEAD_SIDE)"
  puts $handle "# database [file normalize $::env(LEAD_DB)]"
  return $handle
}

proc close_result {handle count} {
  if {$count == 0} {
    close $handle
    file delete $::env(LEAD_OUT).new
    error "gate_lead: no clock gate in $::env(LEAD_DB)"
  }
  puts $handle "# end $count gates"
  close $handle
  file rename -force $::env(LEAD_OUT).new $::env(LEAD_OUT)
  puts "gate_lead: $count gates, $::env(LEAD_SIDE) side, in $::env(LEAD_OUT)"
}

# ---------------------------------------------------------------------------
# Placement's model
# ---------------------------------------------------------------------------

# The formula of gate_latency.tcl with its own sink count. Sourcing it also
# sets the gates' latencies, so the enables are timed as placement saw them.
if {$side eq "model"} {
  source [file join [file dirname [info script]] .. flow stages gate_latency.tcl]
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement

  set out [open_result]
  puts $out [format "# settings %s %s %s %s" $clock_gate_delay $clock_level_delay \
               $clock_gate_direct_sinks $clock_level_fanout]
  puts $out "# gate sinks levels lead_ps enable_slack_ps"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $gate_masters [[$inst getMaster] getName]]} {
      continue
    }
    set sinks  [gate_sinks $inst]
    set levels 0
    if {$sinks > $clock_gate_direct_sinks} {
      set levels [expr {int(ceil(log(double($sinks) / $clock_gate_direct_sinks) / log($clock_level_fanout)))}]
    }
    set lead [expr {$clock_gate_delay + $levels * $clock_level_delay}]
    puts $out [format "%s %d %d %.1f %s" [$inst getName] $sinks $levels $lead [enable_slack $inst]]
    incr count
  }
  close_result $out $count
  exit
}

# ---------------------------------------------------------------------------
# Built tree
# ---------------------------------------------------------------------------

# Rising late arrival at the gate's clock pin and at every clock pin behind
# it, traced through the tree's buffers and inverters
read_spef $::env(LEAD_SPEF)

proc sink_pins {inst} {
  set pins   {}
  set macros 0
  set queue  {}
  set depth  0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[[$load getMaster] isBlock]} {
        incr macros
      } else {
        set cell [lindex [get_lib_cells -of_objects [get_cells [$load getName]]] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$level + 1}]]
            }
          }
          continue
        }
      }
      lappend pins [get_pins $name]
    }
  }
  return [list $pins $depth $macros]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "gate_lead: no arrival at [get_full_name $pin]"
  }
  return $value
}

set gate_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    dict set gate_masters [get_name $cell] 1
  }
}

# A gate with no clock pin or nothing behind it is written as unclocked,
# which the comparison rejects.
set out [open_result]
puts $out "# spef [file normalize $::env(LEAD_SPEF)]"
puts $out "# gate sinks buffer_levels macro_pins gate_clock_ps sink_min_ps sink_mean_ps sink_max_ps lead_mean_ps enable_slack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  incr count
  set clock_pin {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      set clock_pin $pin
    }
  }
  lassign [sink_pins $inst] pins depth macros
  if {$clock_pin eq {} || ![llength $pins]} {
    puts $out [format "%s %d %d %d unclocked" [$inst getName] [llength $pins] $depth $macros]
    continue
  }
  set gate_arrival [arrival $clock_pin]
  set arrivals [lmap pin $pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $out [format "%s %d %d %d %.1f %.1f %.1f %.1f %.1f %s" [$inst getName] [llength $pins] $depth $macros \
               $gate_arrival [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
               [expr {$mean - $gate_arrival}] [enable_slack $inst]]
}
close_result $out $count
