# ===========================================================================
# gate_latency.tcl : clock gates ahead of their registers, ideal clocks
# ===========================================================================

# With ideal clocks every clock pin sees the edge at once, but the tree
# clocks each gate ahead of its registers by the gate's own delay and the
# levels of tree behind it. Without this, placement timed the gates'
# enables up to 190 ps more kindly than the routed block. Each gate's clock
# pin gets that lead as a negative latency, estimated from the clock pins
# that it feeds and the tree's figures in the block's clock tree settings.
# Sourced after the SDC, while the clocks are ideal.

source [file join $::env(BLOCK_DIR) cts.tcl]

proc gate_sinks {inst} {
  set sinks 0
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        incr sinks
        continue
      }
      set cell [lindex [get_lib_cells -of_objects [get_cells [$load getName]]] 0]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  return $sinks
}

# Every integrated clock gate of the Liberty, since repair may size a gate
# to a cell that synthesis does not use
set gate_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    dict set gate_masters [get_name $cell] 1
  }
}

set gate_count 0
set gate_lead_max 0.0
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
  set clock_pins {}
  set gated_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend gated_pins $pin
    }
  }
  if {[llength $clock_pins] != 1 || [llength $gated_pins] != 1} {
    error "gate_latency: [$inst getName] has [llength $clock_pins] clock and [llength $gated_pins] output pins"
  }

  # The registers behind the gate keep the ideal edge.
  set_clock_latency [expr {-$lead}] $clock_pins
  set_clock_latency 0 $gated_pins
  incr gate_count
  set gate_lead_max [expr {max($gate_lead_max, $lead)}]
}
puts [format "gate_latency: %d clock gates ahead of their registers, by at most %.0f ps" \
        $gate_count $gate_lead_max]
