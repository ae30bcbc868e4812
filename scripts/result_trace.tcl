# ===========================================================================
# result_trace.tcl : result port setup path, cone and endpoints
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]

foreach name {STAGE_INPUT TRACE_SDC TRACE_SPEF TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "result_trace: $name is not set"
  }
}
foreach name {STAGE_INPUT TRACE_SDC TRACE_SPEF} {
  if {![file isfile $::env($name)]} {
    error "result_trace: $::env($name) is missing"
  }
}
read_db $::env(STAGE_INPUT)

# The SDC takes each port budget's reference register from the arrivals it
# sees, so the extraction is read before and after it, as the sign-off does.
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
read_spef $::env(TRACE_SPEF)
read_sdc $::env(TRACE_SDC)
read_spef $::env(TRACE_SPEF)

set port      [expr {[info exists ::env(TRACE_PORT)] ? $::env(TRACE_PORT) : "res_ready"}]
set unit      [expr {[info exists ::env(TRACE_UNIT)] ? $::env(TRACE_UNIT) : "u_result"}]
set target    [expr {[info exists ::env(TRACE_TARGET)] ? $::env(TRACE_TARGET) : "u_result.res_data"}]
set pins_like [expr {[info exists ::env(TRACE_PINS)] ? $::env(TRACE_PINS) : "res_*"}]
set count     [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 20}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(TRACE_OUT).new w]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place of an instance pin or a port, in um
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return -1
  }
  return [um [$wire getLength]]
}

# Database object of a timing pin: an instance pin or a port
proc db_pin {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "result_trace: no port $name in the database"
    }
    return [list port $bterm]
  }
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "result_trace: no pin $name in the database"
  }
  return [list inst $iterm]
}

# Late and early arrival of a register's clock. Setup captures on the early
# one, while a port budget refers to the reference register's late one.
proc clock_arrival {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "result_trace: no clock pin $name"
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "result_trace: no clock arrival at $name"
  }
  return [list $late $early]
}

proc stats {places} {
  set n [llength $places]
  if {$n == 0} {
    error "result_trace: no cells to summarize"
  }
  set sx 0.0; set sy 0.0
  set x1 1e9; set y1 1e9; set x2 -1e9; set y2 -1e9
  foreach place $places {
    lassign $place x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    set x1 [expr {min($x1, $x)}]; set x2 [expr {max($x2, $x)}]
    set y1 [expr {min($y1, $y)}]; set y2 [expr {max($y2, $y)}]
  }
  set cx [expr {$sx / $n}]; set cy [expr {$sy / $n}]
  set sq 0.0; set mh 0.0
  foreach place $places {
    lassign $place x y
    set sq [expr {$sq + ($x - $cx) ** 2 + ($y - $cy) ** 2}]
    set mh [expr {$mh + abs($x - $cx) + abs($y - $cy)}]
  }
  return [list $n $x1 $y1 $x2 $y2 $cx $cy [expr {sqrt($sq / $n)}] [expr {$mh / $n}]]
}

# ---------------------------------------------------------------------------
# Result pins
# ---------------------------------------------------------------------------

set result_pins {}
foreach bterm [$block getBTerms] {
  if {[string match $pins_like [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
    lappend result_pins [list [$bterm getName] [$bterm getIoType] {*}[bterm_xy $bterm]]
  }
}
if {![llength $result_pins]} {
  error "result_trace: no port matches $pins_like"
}
set die [$block getDieArea]
puts $out "# result trace at SS, function mode, in ps and um"
puts $out "# database    [file normalize $::env(STAGE_INPUT)]"
puts $out "# extraction  [file normalize $::env(TRACE_SPEF)]"
puts $out "# constraints [file normalize $::env(TRACE_SDC)]"
puts $out [format "die %.2f %.2f %.2f %.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $out ""
puts $out "== pins"
foreach pin [lsort -index 0 -dictionary $result_pins] {
  puts $out [format "pin %-16s %-6s %8.2f %8.2f" {*}$pin]
}
set pin_places [lmap pin $result_pins {lrange $pin 2 3}]
puts $out [format "pins_stats %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" {*}[stats $pin_places]]
puts $out ""

# ---------------------------------------------------------------------------
# Worst setup paths
# ---------------------------------------------------------------------------

proc trace_path {label end} {
  global out
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin   [get_property [lindex $points end] pin]
  puts $out "== path $label"
  puts $out "startpoint [get_full_name $start_pin]"
  puts $out "endpoint   [get_full_name $end_pin]"
  puts $out [format "slack %.1f" [get_property $end slack]]

  # Capture clock
  set end_cell [get_full_name [get_cells -of_objects $end_pin]]
  set clock_pin [get_pins -quiet "$end_cell/CLK"]
  if {[llength $clock_pin]} {
    puts $out [format "capture_clock_late_early %.1f %.1f" {*}[clock_arrival [get_full_name $clock_pin]]]
  }
  puts $out [format "start_arrival %.1f" [get_property [lindex $points 0] arrival]]
  puts $out [format "end_arrival %.1f" [get_property [lindex $points end] arrival]]

  puts $out [format "%-4s %-48s %-26s %8s %8s %6s %6s %8s %8s %s" \
    step pin cell x y incr fanout hop_um net_um class]
  set previous_time  ""
  set previous_place ""
  set hops 0.0
  set step 0
  foreach point $points {
    set pin   [get_property $point pin]
    set time  [get_property $point arrival]
    lassign [db_pin $pin] kind object
    if {$kind eq "port"} {
      set place  [bterm_xy $object]
      set cell   port
      set net    [$object getNet]
    } else {
      set place  [iterm_xy $object]
      set inst   [$object getInst]
      set cell   [[$inst getMaster] getName]
      set net    [$object getNet]
    }
    set output [expr {$kind eq "port" ? [expr {[$object getIoType] eq "INPUT"}] : [$object isOutputSignal]}]
    set incr   [expr {$previous_time eq "" ? 0.0 : $time - $previous_time}]
    set hop    0.0
    set fanout "-"
    set length "-"
    if {$output} {
      set fanout [load_count $net]
      set length [format "%.1f" [routed_length $net]]
    } elseif {$previous_place ne ""} {
      set hop [manhattan $previous_place $place]
      set hops [expr {$hops + $hop}]
    }
    set class [expr {[string match hold* [lindex [split [get_full_name $pin] /] 0]] ? "hold" : "-"}]
    puts $out [format "%-4d %-48s %-26s %8.2f %8.2f %6.1f %6s %8.1f %8s %s" \
      $step [get_full_name $pin] $cell {*}$place $incr $fanout $hop $length $class]
    set previous_time  $time
    set previous_place $place
    incr step
  }
  set first [lindex [db_pin $start_pin] 1]
  set last  [lindex [db_pin $end_pin] 1]
  set start_place [expr {[get_property $start_pin is_port] ? [bterm_xy $first] : [iterm_xy $first]}]
  set straight [manhattan $start_place [iterm_xy $last]]
  puts $out [format "hops_um %.1f" $hops]
  puts $out [format "straight_um %.1f" $straight]
  puts $out [format "detour_um %.1f" [expr {$hops - $straight}]]
  puts $out ""
}

set worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  error "result_trace: no setup path found"
}
trace_path worst [lindex $worst 0]

set from_port [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $from_port]} {
  error "result_trace: no setup path from $port"
}
trace_path $port [lindex $from_port 0]

# ---------------------------------------------------------------------------
# Cone from the port into the target registers
# ---------------------------------------------------------------------------

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Forward through combinational cells from the port
set forward [dict create]
set queue [list [[$block findBTerm $port] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $forward $name] || [is_register $inst]} continue
    dict set forward $name $inst
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }
}

# Backward from the target registers' data pins
set targets {}
foreach inst [$block getInsts] {
  if {[string match "${target}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend targets $inst
  }
}
if {![llength $targets]} {
  error "result_trace: no register matches $target"
}
set backward [dict create]
set queue {}
foreach inst $targets {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    error "result_trace: [$inst getName] has no data net"
  }
  lappend queue [$data getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $backward $name] || [is_register $inst]} continue
    dict set backward $name $inst
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }
}

set cone {}
set cone_hold 0
dict for {name inst} $forward {
  if {[dict exists $backward $name]} {
    lappend cone [inst_xy $inst]
    if {[string match hold* $name]} {
      incr cone_hold
    }
  }
}
set unit_cells {}
set unit_registers {}
foreach inst [$block getInsts] {
  if {[string match "${unit}.*" [$inst getName]]} {
    lappend unit_cells [inst_xy $inst]
    if {[[$inst getMaster] isSequential]} {
      lappend unit_registers [inst_xy $inst]
    }
  }
}
set target_places [lmap inst $targets {inst_xy $inst}]

puts $out "== placement"
puts $out "# group count xmin ymin xmax ymax cx cy rms_um mean_manhattan_um"
puts $out [format "place unit_cells %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" {*}[stats $unit_cells]]
puts $out [format "place unit_registers %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" {*}[stats $unit_registers]]
puts $out [format "place target_registers %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" {*}[stats $target_places]]
puts $out [format "place cone %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" {*}[stats $cone]]
puts $out "cone_hold_cells $cone_hold"
puts $out ""

# Wide nets of the cone, the select tree among them
set wide [expr {[info exists ::env(TRACE_WIDE)] ? $::env(TRACE_WIDE) : 8}]
puts $out "== wide nets"
puts $out "# driver cell fanout routed_um driver_x driver_y load_xmin load_ymin load_xmax load_ymax"
dict for {name inst} $forward {
  if {![dict exists $backward $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[load_count $net] < $wide} continue
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [iterm_xy $other]
      }
    }
    lassign [stats $loads] n x1 y1 x2 y2
    puts $out [format "wide %-24s %-24s %3d %7.1f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $name \
      [[$inst getMaster] getName] [load_count $net] [routed_length $net] {*}[iterm_xy $iterm] $x1 $y1 $x2 $y2]
  }
}
puts $out ""

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Paths come per group, so the worst of all groups are sorted here
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $end points]
  lappend ends [list [get_property $end slack] [get_full_name [get_property [lindex $points end] pin]] \
    [get_full_name [get_property [lindex $points 0] pin]]]
}
if {[llength $ends] < $count} {
  error "result_trace: [llength $ends] endpoints, $count asked for"
}
puts $out "== endpoints"
set rank 1
foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
  puts $out [format "end %2d %8.1f %-60s %s" $rank {*}$end]
  incr rank
}
puts $out ""

# Every target register's worst setup slack from the port
puts $out "== targets"
set target_pins [lmap inst $targets {get_pins "[$inst getName]/D"}]
set port_ends [find_timing_paths -from [get_ports $port] -to $target_pins -path_delay max \
  -group_path_count [llength $targets] -endpoint_path_count 1 -sort_by_slack]
if {[llength $port_ends] != [llength $targets]} {
  error "result_trace: [llength $port_ends] paths from $port for [llength $targets] target registers"
}
foreach end $port_ends {
  set points [get_property $end points]
  set end_pin [get_property [lindex $points end] pin]
  set cell [get_full_name [get_cells -of_objects $end_pin]]
  set levels [expr {([llength $points] - 2) / 2}]
  puts $out [format "target %8.1f %8.1f %8.1f %8.1f %8.1f %3d %-48s %8.2f %8.2f" [get_property $end slack] \
    {*}[clock_arrival "$cell/CLK"] [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival] $levels [get_full_name $end_pin] \
    {*}[iterm_xy [lindex [db_pin $end_pin] 1]]]
}
close $out
file rename -force $::env(TRACE_OUT).new $::env(TRACE_OUT)
puts "result_trace: wrote $::env(TRACE_OUT)"
