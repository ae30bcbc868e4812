# ===========================================================================
# load.tcl : libraries and views shared by the layout stages
# ===========================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The database keeps only the core's bounding box. The core is the die
# polygon moved in by the margin, and for any rectilinear polygon that takes
# the perimeter times the margin off its area and gives back four squares of
# the margin.
proc core_polygon_area {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set area      0.0
  set perimeter 0.0
  foreach point $points next [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $point x1 y1
    lassign $next  x2 y2
    set area      [expr {$area + ($x1 * double($y2) - $x2 * double($y1)) / 2.0}]
    set perimeter [expr {$perimeter + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set margin [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
  set area   [expr {abs($area) - $perimeter * $margin + 4.0 * $margin * $margin}]
  return [expr {$area / ($dbu * $dbu)}]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [expr {100.0 * $used / [core_polygon_area]}]
}

proc write_stage {} {
  file mkdir $::env(RESULTS_DIR)
  write_db  [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).odb]
  write_def [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).def]
  write_verilog [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).v]
}
