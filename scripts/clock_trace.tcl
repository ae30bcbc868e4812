# ===========================================================================
# clock_trace.tcl : clock trees traced from port to sinks
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(TRACE_SPEF)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set out     [open $::env(TRACE_OUT) w]
set latest  [expr {[info exists ::env(TRACE_LATEST)] ? $::env(TRACE_LATEST) : 10}]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    error "trace: [$net getName] has no routed wire"
  }
  return [um [$wire getLength]]
}

# Pin and wire capacitance at this corner, in fF
proc net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance:\s+([0-9.]+)} $text -> pin] ||
      ![regexp {Wire capacitance:\s+([0-9.]+)} $text -> wire]} {
    error "trace: no capacitance of [$net getName] in report_net"
  }
  return [list $pin $wire]
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "trace: no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "trace: no arrival at $name"
  }
  return $arrival
}

# Tree cells pass the clock on; every other load is a sink
proc tree_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.2f %.2f" [um $x] [um $y]]
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

foreach clock $::env(CLOCKS) {
  set port_net [$block findNet $clock]
  if {$port_net eq "NULL"} {
    error "trace: no net $clock"
  }
  set port_box [[$block findBTerm $clock] getBBox]
  puts $out [format "%-10s port      %.2f %.2f um" $clock [um [$port_box xMin]] [um [$port_box yMin]]]

  array unset parent
  array unset net_wire
  set queue   [list [list $port_net 0]]
  set nets    0
  set length  0.0
  set pin_cap 0.0
  set wire_cap 0.0
  set buffers 0
  set gates   0
  set sinks   {}
  set depths  {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    incr nets
    set wire [routed_length $net]
    set net_wire([$net getName]) $wire
    lassign [net_capacitance $net] pin cap
    set length   [expr {$length + $wire}]
    set pin_cap  [expr {$pin_cap + $pin}]
    set wire_cap [expr {$wire_cap + $cap}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set next [tree_output $inst]
      set parent([$inst getName]) [$net getName]
      if {$next eq "NULL"} {
        lappend sinks [list [pin_arrival $iterm] [$inst getName] [place_of $inst] [$net getName]]
        lappend depths $level
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { incr gates } else { incr buffers }
      set fanout [expr {[llength [$next getITerms]] - 1}]
      puts $out [format "%-10s level %2d  %-40s %-20s at %7.2f %7.2f um  arrival %6.1f ps  input wire %6.1f um  fanout %3d" \
                   $clock [expr {$level + 1}] [$inst getName] $master {*}[place_of $inst] \
                   [pin_arrival $iterm] $wire $fanout]
      lappend queue [list $next [expr {$level + 1}]]
    }
  }

  if {![llength $sinks]} {
    error "trace: $clock reaches no sink"
  }
  set levels {}
  foreach depth [lsort -integer -unique $depths] {
    lappend levels "$depth:[llength [lsearch -all -exact $depths $depth]]"
  }
  set arrivals [lmap sink $sinks {lindex $sink 0}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $out [format "%-10s total     nets %d, buffers %d, gates %d, sinks %d, levels to sinks %s" \
               $clock $nets $buffers $gates [llength $sinks] $levels]
  puts $out [format "%-10s total     wire %.1f um, pin cap %.2f fF, wire cap %.2f fF" \
               $clock $length $pin_cap $wire_cap]
  set xs [lmap sink $sinks {lindex $sink 2 0}]
  set ys [lmap sink $sinks {lindex $sink 2 1}]
  puts $out [format "%-10s sinks     x %.2f to %.2f um, y %.2f to %.2f um" $clock \
               [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
               [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  puts $out [format "%-10s arrival   %.1f to %.1f ps, mean %.1f ps, range %.1f ps" \
               $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
               [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

  # Latest sinks with the wire of every net from the port
  foreach sink [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {$latest - 1}]] {
    lassign $sink arrival name place net
    set chain {}
    set total 0.0
    set hop $name
    while {[info exists parent($hop)]} {
      set hop_net $parent($hop)
      set chain [linsert $chain 0 [format "%.1f" $net_wire($hop_net)]]
      set total [expr {$total + $net_wire($hop_net)}]
      if {$hop_net eq $clock} {
        break
      }
      set hop [[[$block findNet $hop_net] getFirstOutput] getInst]
      set hop [$hop getName]
    }
    puts $out [format "%-10s latest    %6.1f ps  %-48s at %s um  path wire %.1f um (%s)" \
                 $clock $arrival $name $place $total [join $chain " + "]]
  }
}
close $out
