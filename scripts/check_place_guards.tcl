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

puts "place_guards: [expr {$failures ? {FAIL} : {PASS}}]"
if {$failures} {
  exit 1
}
