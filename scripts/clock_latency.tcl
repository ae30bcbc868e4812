# ===========================================================================
# clock_latency.tcl : clock latency at the register pins, one corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(STAGE_INPUT)

# Functional mode with the propagated tree and this corner's extraction only
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# The finishing stage's extraction prices vias higher than the sign-off's
# own, which sets the kit's via resistance, so its arrivals are 1 to 7 ps
# later at SS. With LATENCY_SPEF set to the sign-off's SPEF, the means are
# those of the sign-off.
read_spef $::env(LATENCY_SPEF)

set corner $::env(LATENCY_CORNER)

# ---------------------------------------------------------------------------
# Pin sets
# ---------------------------------------------------------------------------

proc is_macro {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

# Signal ports, without the clocks, resets and scan enable, which reach
# registers other than through their data pins
set excluded [concat $::env(CLOCKS) $::env(RESET_PORTS) $::env(SCAN_ENABLE_PORT)]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $excluded} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]

# Register clock pins behind each input port's first stage of logic
set input_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set input_registers [get_full_name $clock_pin] 1
    }
  }
}

# Register clock pins that launch into an output port
set output_registers {}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set output_registers [get_full_name $pin] 1
  }
}

# ---------------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------------

# The flow bars falling-edge flops and latches, and each clock rises at
# zero, so the rising arrival at a register's clock pin is its latency.
proc summary {label pins} {
  if {![llength $pins]} {
    return [format "  %-18s %7d" $label 0]
  }
  set early {}
  set late  {}
  set mid   {}
  foreach pin $pins {
    set low  [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    lappend early $low
    lappend late  $high
    lappend mid   [expr {($low + $high) / 2.0}]
  }
  set minimum [tcl::mathfunc::min {*}$early]
  set maximum [tcl::mathfunc::max {*}$late]
  set mean    [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]
  return [format "  %-18s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $pins] \
            $minimum $maximum $mean [expr {$maximum - $minimum}]]
}

# Macro clock pins by clock. A register file's write clock is no register
# clock pin of its clock for the timer, so every macro clock pin is taken
# from the macros themselves.
set macro_pins_of {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set cells [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]"]
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict lappend macro_pins_of [get_full_name $clock] $pin
      }
    }
  }
}

proc report_latency {handle title} {
  global input_registers output_registers macro_pins_of
  puts $handle ""
  puts $handle $title
  puts $handle [format "  %-18s %7s %9s %9s %9s %9s" pins count min max mean spread]
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set registers {}
    set macros    [expr {[dict exists $macro_pins_of $clock] ? [dict get $macro_pins_of $clock] : {}}]
    set inputs    {}
    set outputs   {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[is_macro $pin]} {
        continue
      }
      lappend registers $pin
      set name [get_full_name $pin]
      if {[dict exists $input_registers $name]} {
        lappend inputs $pin
      }
      if {[dict exists $output_registers $name]} {
        lappend outputs $pin
      }
    }
    if {![llength $registers]} {
      error "clock_latency: clock $clock reaches no register"
    }
    puts $handle $clock
    puts $handle [summary registers $registers]
    puts $handle [summary "input registers" $inputs]
    puts $handle [summary "output registers" $outputs]
    puts $handle [summary "macro clock pins" $macros]
  }
}

set handle [open $::env(LATENCY_OUT).new w]
puts $handle "# clock latency at corner $corner, mode func, in ps"
puts $handle "# database   [file normalize $::env(STAGE_INPUT)]"
puts $handle "# extraction [file normalize $::env(LATENCY_SPEF)]"
puts $handle "# min is the earliest early arrival and max the latest late arrival over"
puts $handle "# the pins; mean is the mean of each pin's early and late midpoint."

report_latency $handle "with the block's derates (cells and nets 0.95 and 1.05, macros 0.90 and 1.10)"

# Without derates, for a top that applies its own. The macros' own derates
# are set back as well.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set cells [get_lib_cells -quiet */[$master getName]]
      if {[llength $cells]} {
        set_timing_derate -early 1.0 -cell_delay $cells
        set_timing_derate -late  1.0 -cell_delay $cells
      }
    }
  }
}
report_latency $handle "without derates"

close $handle
file rename -force $::env(LATENCY_OUT).new $::env(LATENCY_OUT)
puts "clock_latency: wrote $::env(LATENCY_OUT)"
