# ===========================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)

# Block outline and macros
source [file join $::env(BLOCK_DIR) floorplan.tcl]

# Pins
source [file join $::env(BLOCK_DIR) pins.tcl]

# Outside a polygon die the database blocks every layer up to the edge. On
# a routing layer that block counts as wide metal, so a pin ending on such an
# edge broke the wide-metal and end-of-line spacing to it. On each pin's
# layer the block is cut back by that spacing around the pin. Everywhere else
# it stays on the edge, where sign-off reads it from the outline, so other
# wires keep their distance from the notch.
proc subtract_box {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend result $box
      continue
    }
    if {$cy1 > $y1} { lappend result [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend result [list $x1 $cy2 $x2 $y2] }
    set low  [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} { lappend result [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend result [list $cx2 $low $x2 $high] }
  }
  return $result
}

set block [ord::get_db_block]
set wide  [expr {10 * [$block getDbUnitsPerMicron]}]
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![$obstruction isSystemReserved] || [$layer getType] ne "ROUTING"} {
    continue
  }
  set gap    [$layer getSpacing $wide 0]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  set cuts   0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set before $pieces
        set pieces [subtract_box $pieces [list [expr {[$shape xMin] - $gap}] [expr {[$shape yMin] - $gap}] \
                                               [expr {[$shape xMax] + $gap}] [expr {[$shape yMax] + $gap}]]]
        if {$pieces ne $before} {
          incr cuts
        }
      }
    }
  }
  if {$cuts == 0} {
    continue
  }
  odb::dbObstruction_destroy $obstruction
  foreach piece $pieces {
    set cut_back [odb::dbObstruction_create $block $layer {*}$piece]
    $cut_back setIsSystemReserved 1
  }
  puts [format "floorplan: %-3s notch obstruction cut back %d nm around %d pins, %d pieces" \
          [$layer getName] $gap $cuts [llength $pieces]]
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME)

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Utilization of the core polygon
puts [format "floorplan: utilization %.2f %% of the core polygon" [core_utilization]]

write_stage
