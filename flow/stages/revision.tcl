# ===========================================================================
# revision.tcl : metal revision made from spare cells
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)
source $::env(REVISION_PATCH_TCL)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set tag    $::env(REVISION)
set report [open [file join $::env(RESULTS_DIR) revision.rpt] w]

proc say {text} {
  puts $::report $text
  puts $text
}

# ---------------------------------------------------------------------------
# Spare inventory
# ---------------------------------------------------------------------------

# A spare gate is free while its output is open. A spare flop is free while
# its data input hangs on a tie cell.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set free {}
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set open 1
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    set open [tied $data]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set open 0
      }
    }
  }
  if {$open} {
    dict lappend free $master $inst
  }
}
foreach master [lsort [dict keys $free]] {
  say [format "spares   %-24s %4d free" $master [llength [dict get $free $master]]]
}

# Masters of the patch as the spares hold them: the patch's scan-less flop
# stands for the spare scan flop.
proc spare_master {master} {
  global free
  if {[dict exists $free $master]} {
    return $master
  }
  foreach candidate [dict keys $free] {
    if {[string match SDF* $candidate] && [string match DFF* $master]} {
      return $candidate
    }
  }
  error "revision: no spare of $master"
}

proc take_nearest {master point} {
  global free dbu
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [center $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1]) / $dbu}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "revision: every spare $master is taken"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return [list $best $best_distance]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "revision: net [$net getName] has no driver"
}

# Netlist names of nets carry brackets that the database may hold escaped
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "revision: base net $name is not in the database"
  }
  return $net
}

# Of the base nets that carry one signal, the one whose driver is nearest
proc nearest_net {names point} {
  set best ""
  set best_distance 0
  foreach name $names {
    set net [find_net $name]
    lassign [net_place $net] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Spares for new registers, then gates in the order of their inputs
# ---------------------------------------------------------------------------

set target_places {}
set chosen {}
foreach entry $revision_registers {
  lassign $entry name kind master source
  if {$kind eq "changed"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "revision: register $name is not in the base"
    }
    dict set target_places $name [center $inst]
  }
}
set changed_places [dict values $target_places]
foreach entry $revision_registers {
  lassign $entry name kind master source
  if {$kind ne "new"} {
    continue
  }
  set points $changed_places
  if {[lindex $source 0] eq "base"} {
    lappend points [net_place [nearest_net [lindex $source 1] [mean $changed_places]]]
  }
  lassign [take_nearest [spare_master $master] [mean $points]] inst distance
  dict set target_places $name [center $inst]
  dict set chosen register:$name $inst
  say [format "register %-40s new on %-28s %6.1f um from its loads" $name [$inst getName] $distance]
}

proc source_place {source targets} {
  global chosen block target_places
  switch -- [lindex $source 0] {
    net      { return [center [dict get $chosen net:[lindex $source 1]]] }
    register { return [center [dict get $chosen register:[lindex $source 1]]] }
    base     {
      set points {}
      foreach target $targets {
        lappend points [dict get $target_places $target]
      }
      return [net_place [nearest_net [lindex $source 1] [mean $points]]]
    }
    default  { return "" }
  }
}

foreach entry $revision_gates {
  lassign $entry id name master output pins targets
  set points {}
  foreach {pin source} $pins {
    set point [source_place $source $targets]
    if {$point ne ""} {
      lappend points $point
    }
  }
  foreach target $targets {
    lappend points [dict get $target_places $target]
  }
  lassign [take_nearest [spare_master $master] [mean $points]] inst distance
  dict set chosen net:$id $inst
  say [format "gate     %-6s %-24s on %-28s %6.1f um from its inputs and loads" $id $master [$inst getName] $distance]
}

# ---------------------------------------------------------------------------
# Edit inside the incremental global route
# ---------------------------------------------------------------------------

source $::env(SET_RC_TCL)
source [file join $::env(BLOCK_DIR) margins_backend.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc net_of {source point} {
  global chosen block tag
  switch -- [lindex $source 0] {
    net {
      set name ${tag}_[lindex $source 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      set inst [dict get $chosen register:[lindex $source 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
      error "revision: spare flop [$inst getName] has no output net"
    }
    base    { return [nearest_net [lindex $source 1] $point] }
    const   {
      if {[lindex $source 1] ne "0"} {
        error "revision: a constant 1 in the patch needs a tie-high spare"
      }
      return ""
    }
  }
}

# Spare gates and their tie nets are dont-touch, so that no repair of the
# base used them. The flags are lifted for the edit alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old  [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# Gates: inputs from their sources, output onto a new net
foreach entry $revision_gates {
  lassign $entry id name master output pins targets
  set inst [dict get $chosen net:$id]
  foreach {pin source} $pins {
    set net [net_of $source [center $inst]]
    if {$net ne ""} {
      reconnect [$inst findITerm $pin] $net
    }
  }
  reconnect [$inst findITerm $output] [net_of [list net $id] [center $inst]]
}

# Registers: the data input onto the patch
foreach entry $revision_registers {
  lassign $entry name kind master source
  if {$kind eq "new"} {
    set inst [dict get $chosen register:$name]
  } else {
    set inst [$block findInst $name]
  }
  set net [net_of $source [center $inst]]
  if {$net eq ""} {
    error "revision: register $name would take a constant"
  }
  reconnect [$inst findITerm D] $net
}

# Only nets whose pins changed lose their wires, and the session routes
# them whole. Nets left with a driver and no load are reported.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  say [format "net      %-40s routed again, %d loads" $name $loads]
}

global_route -end_incremental

say [format "revision %d gates, %d new registers, %d changed registers, %d nets routed again" \
       [llength $revision_gates] \
       [llength [lsearch -all -index 1 $revision_registers new]] \
       [llength [lsearch -all -index 1 $revision_registers changed]] $rerouted]

# ---------------------------------------------------------------------------
# Detailed route and the router's check
# ---------------------------------------------------------------------------

set_thread_count $::env(DROUTE_THREADS)
proc route_and_check {round} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::env(RESULTS_DIR) drc_$round.rpt] -verbose 1
  set drc_report [file join $::env(RESULTS_DIR) drc_check_$round.rpt]
  detailed_route -check_only -output_drc $drc_report
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna_$round.rpt]]
  say [format "revision round %d: %d routing violations, %d antenna violations" $round $violations $antennas]

  # A revision that the router did not close is not written, so that make
  # stops here.
  if {$violations > 0 || $antennas > 0} {
    close $::report
    error "revision: $violations routing and $antennas antenna violations left"
  }
}
route_and_check 0

# ---------------------------------------------------------------------------
# Timing of the patch, extracted
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $::env(MODE_SDCS) {
  define_scene ss_$mode -mode $mode -liberty $::env(SS_LIB_FILES)
  define_scene ff_$mode -mode $mode -liberty $::env(FF_LIB_FILES)
}
set main_mode [lindex $::env(MODE_SDCS) 0]
set_mode $main_mode
define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach scene [sta::scenes] {
    set name   [$scene name]
    set corner [string toupper [lindex [split $name _] 0]]
    set spef   [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
    if {![file exists $spef]} {
      write_spef $spef
    }
  }
  foreach scene [sta::scenes] {
    set name   [$scene name]
    set corner [string toupper [lindex [split $name _] 0]]
    read_spef -corner $name [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
  }
  foreach {mode sdc} $::env(MODE_SDCS) {
    read_sdc -mode $mode $sdc
  }
  set_mode $::main_mode
}

# Data pins of the registers that the patch feeds
proc patch_endpoints {} {
  global revision_registers chosen block
  set pins {}
  foreach entry $revision_registers {
    lassign $entry name kind master source
    if {$kind eq "new"} {
      set inst [dict get $chosen register:$name]
    } else {
      set inst [$block findInst $name]
    }
    lappend pins [get_pins [$inst getName]/D]
  }
  return $pins
}

proc report_patch_timing {round} {
  set worst_hold {}
  foreach pin [patch_endpoints] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    say [format "timing   round %d %-44s setup %7.1f ps, hold %7.1f ps" $round [get_full_name $pin] $setup $hold]
    if {$setup < 0} {
      close $::report
      error "revision: setup misses at [get_full_name $pin], and spare cells cannot resize the path"
    }
    lappend worst_hold [list $pin $hold]
  }
  return $worst_hold
}

# Hold is repaired by a spare delay cell ahead of the data pin, the nearest
# free one, in a new incremental session. Only the pin's net and the cell's
# two nets are routed again.
set hold_margin $::env(REVISION_HOLD_MARGIN)
set delay_master [lindex [lsearch -all -inline -glob [dict keys $free] HB*] 0]
for {set round 1} {$round <= 3} {incr round} {
  extract
  set missed {}
  foreach entry [report_patch_timing $round] {
    lassign $entry pin hold
    if {$hold < $hold_margin} {
      lappend missed $pin
    }
  }
  if {![llength $missed]} {
    break
  }
  if {$delay_master eq ""} {
    close $report
    error "revision: hold misses at [llength $missed] patch pins and the base has no spare delay cell"
  }
  global_route -start_incremental
  foreach pin $missed {
    set sink [$block findITerm [get_full_name $pin]]
    set net  [$sink getNet]
    lassign [take_nearest $delay_master [center [$sink getInst]]] inst distance
    set delayed [odb::dbNet_create $block ${tag}_hold_[$inst getName]]
    say [format "hold     round %d %-44s delayed by %s, %.1f um away" $round [get_full_name $pin] [$inst getName] $distance]
    reconnect $sink $delayed
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        reconnect $iterm $net
      } elseif {[$iterm isOutputSignal]} {
        reconnect $iterm $delayed
      }
    }
  }
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched {}
  global_route -end_incremental
  route_and_check $round
  foreach corner $::env(SPEF_CORNERS) {
    file delete [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
  }
}
if {[llength $missed]} {
  close $report
  error "revision: hold still misses at [llength $missed] patch pins after three rounds"
}

# ---------------------------------------------------------------------------
# Spares left free, by unit
# ---------------------------------------------------------------------------

# A group belongs to the unit of its nearest placed cell that is no spare,
# taken by the instance name up to its first separator.
set grid {}
set bin [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${prefix}* $name] || [[$inst getMaster] getType] ne "CORE" || ![regexp {^([^./]+)[./]} $name -> unit]} {
    continue
  }
  lassign [center $inst] x y
  dict lappend grid "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" [list $x $y $unit]
}
proc unit_near {point} {
  global grid bin
  lassign $point x y
  set column [expr {int($x / $bin)}]
  set row    [expr {int($y / $bin)}]
  for {set reach 0} {$reach < 20} {incr reach} {
    set best ""
    set best_distance 0
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {![dict exists $grid $i,$j]} {
          continue
        }
        foreach entry [dict get $grid $i,$j] {
          lassign $entry cx cy unit
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return "none"
}
set left {}
foreach master [lsort [dict keys $free]] {
  foreach inst [dict get $free $master] {
    dict incr left "[unit_near [center $inst]] $master"
  }
}
foreach key [lsort [dict keys $left]] {
  say [format "free     %-16s %-24s %4d" {*}$key [dict get $left $key]]
}
close $report

write_stage
