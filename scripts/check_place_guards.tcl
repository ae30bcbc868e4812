# ===========================================================================
# check_place_guards.tcl : placed-design guards of the flow
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]

read_db $::env(GUARD_DB)

set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-20s %s" $name $detail]
  } else {
    puts [format "FAIL %-20s %s" $name $detail]
    incr failures
  }
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints in every mode
# ---------------------------------------------------------------------------

# The SDC's own name lookups print their misses to the log, which the
# calling script scans; here each mode must leave nothing untimed.
foreach sdc $::env(GUARD_SDC) {
  set ::clock_tree_built 0
  read_sdc $sdc
  set clean [check_setup -verbose]
  verdict "constrained" $clean "[file tail $sdc]: check_setup [expr {$clean ? {clean} : {reports untimed ports or endpoints}}]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Point in the die polygon, boundary included
proc inside_die {x y points} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
    if {($y1 > $y) != ($y2 > $y)} {
      set cross [expr {$x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)}]
      if {$x < $cross} { set inside [expr {!$inside}] }
    }
  }
  return $inside
}

set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  if {[llength $point] == 2} {
    lappend points $point
  } else {
    lappend points [list [$point getX] [$point getY]]
  }
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set bad {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "$name in [$inst getOrient]"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend bad "$name off the manufacturing grid"
  }
  foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    if {![inside_die $x $y $points]} {
      lappend bad "$name outside the die"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros" [expr {[llength $macros] > 0 && ![llength $bad]}] \
  "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 4]"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open 0
set wrong 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      incr open
      if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
    } elseif {[$net getSigType] ne $type} {
      incr wrong
      if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
verdict "supplies" [expr {$open == 0 && $wrong == 0}] \
  "$open supply pins unconnected, $wrong on a net of the other kind $example"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

if {![info exists ::env(SPARE_SETTINGS)] || $::env(SPARE_SETTINGS) eq ""} {
  puts [format "INFO %-20s %s" spares "the block gives no spare settings"]
} else {
  source $::env(SPARE_SETTINGS)
  set db [ord::get_db]
  set expected [concat $spare_cells [list $spare_tie_cell 1]]
  set group_area 0.0
  foreach {name count} $expected {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Spare cells by group, with the box of each group
  set spare_groups_found {}
  set members {}
  set loose {}
  set spare_area 0.0
  set masters {}
  set unfixed {}
  set touch_faults {}
  set clock_faults {}
  set clock_net [[$block findBTerm $spare_clock] getNet]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    if {![regexp {^(spare_[a-z]*\d+)_} $name -> group]} {
      lappend loose $name
      continue
    }
    dict incr masters [$master getName]
    dict set members $group [$master getName] \
      [expr {[dict exists $members $group [$master getName]] ? [dict get $members $group [$master getName]] + 1 : 1}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set box [$inst getBBox]
    if {[dict exists $spare_groups_found $group]} {
      lassign [dict get $spare_groups_found $group] x1 y1 x2 y2
      dict set spare_groups_found $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                              [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set spare_groups_found $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend unfixed $name
    }
    if {[$master isSequential]} {
      if {[$inst isDoNotTouch]} {
        lappend touch_faults "$name dont-touch"
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$clock_pin getNet] ne $clock_net} {
        lappend clock_faults $name
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend touch_faults "$name not dont-touch"
    }
  }

  set weighted 0
  set added 0
  set incomplete {}
  foreach group [dict keys $spare_groups_found] {
    if {[regexp {^spare_\d+$} $group]} {
      incr weighted
    } else {
      incr added
    }
    foreach {name count} $expected {
      if {![dict exists $members $group $name] || [dict get $members $group $name] != $count} {
        lappend incomplete $group
        break
      }
    }
    if {[dict size [dict get $members $group]] != [llength $expected] / 2} {
      lappend incomplete $group
    }
  }
  set total [dict size $spare_groups_found]
  verdict "spare_groups" [expr {$weighted == $spare_groups && [llength $loose] == 0}] \
    "$total groups, $weighted by weight (set $spare_groups), $added added for reach,\
     [llength $loose] spare cells outside a group"

  set wrong {}
  foreach {name count} $expected {
    set found [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    if {$total == 0 || $found != $count * $total} {
      lappend wrong "$name $found"
    }
  }
  foreach name [dict keys $masters] {
    if {$name ni [dict keys $expected]} {
      lappend wrong "$name [dict get $masters $name]"
    }
  }
  verdict "spare_masters" [expr {$total > 0 && [llength $wrong] == 0 && [llength $incomplete] == 0}] \
    "[expr {[llength $expected] / 2}] masters a group, [llength [lsort -unique $incomplete]] groups incomplete,\
     [llength $wrong] masters off count [lrange $wrong 0 4]"

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  verdict "spare_area" [expr {$total > 0 && abs($spare_area - $total * $group_area) < 1e-3}] \
    [format "%.2f um2 in %d groups of %.4f um2, %.2f %% of the other cells' %.1f um2" \
       $spare_area $total $group_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

  verdict "spare_hold" [expr {$total > 0 && [llength $unfixed] == 0 && [llength $touch_faults] == 0}] \
    "[llength $unfixed] spare cells movable [lrange $unfixed 0 2], [llength $touch_faults] dont-touch\
     faults [lrange $touch_faults 0 2]"
  verdict "spare_clock" [expr {$total > 0 && [llength $clock_faults] == 0}] \
    "[llength $clock_faults] spare flops off the $spare_clock port net [lrange $clock_faults 0 2]"

  # Distance along x plus along y from each register's centre to the
  # nearest group's centre
  set centers {}
  dict for {group box} $spare_groups_found {
    lassign $box x1 y1 x2 y2
    lappend centers [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }
  set largest 0.0
  set registers 0
  set farthest ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]
        || [$master getName] in $::env(CLOCK_GATE_CELLS)} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest inf
    foreach center $centers {
      lassign $center group_x group_y
      set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
    }
    if {$nearest > $largest} {
      set largest $nearest
      set farthest [$inst getName]
    }
  }
  verdict "spare_distance" [expr {$registers > 0 && $largest <= $spare_distance}] \
    [format "%d registers, largest distance to a group %.2f um (limit %.1f) at %s" \
       $registers $largest $spare_distance $farthest]
}

puts "place_guards: [expr {$failures ? {FAIL} : {PASS}}]"
if {$failures} {
  exit 1
}
