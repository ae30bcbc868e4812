# ===========================================================================
# spares.tcl : spare cell groups after the first global placement
# ===========================================================================

source $::env(SPARE_SETTINGS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Masters and nets
# ---------------------------------------------------------------------------

set flop_master ""
set gate_masters {}
set group_width 0
set group_area  0.0
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  if {[$master isSequential]} {
    if {$flop_master ne "" || $count != 1} {
      error "spares: a group holds exactly one flop"
    }
    set flop_master $master
  } else {
    lappend gate_masters $master $count
  }
  incr group_width [expr {$count * [$master getWidth]}]
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$flop_master eq ""} {
  error "spares: the group holds no flop"
}
if {$spare_tie_cell ni $::env(TIE_CELLS)} {
  error "spares: $spare_tie_cell is not on the platform's tie cell list"
}
set tie_master [$db findMaster $spare_tie_cell]
incr group_width [$tie_master getWidth]
set group_area [expr {$group_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]

foreach {variable port} [list clock_net $spare_clock scan_enable_net $::env(SCAN_ENABLE_PORT)] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $port"
  }
  set $variable [$bterm getNet]
}

proc kind_of {master} {
  regexp {^([A-Za-z0-9]+?)x} [$master getName] -> kind
  return [string tolower $kind]
}

proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------
# Cells and registers from the first placement
# ---------------------------------------------------------------------------

# The first placement may leave a few cells over a macro, where detailed
# placement will not keep them. A level that sets spare_reach_from_macro_edge
# measures such a register's reach from the nearest point of the macro's
# edge instead.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[info exists spare_reach_from_macro_edge] && $spare_reach_from_macro_edge
      && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc off_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
      return [list $x $y 1]
    }
  }
  return [list $x $y 0]
}

set cells {}
set registers {}
set registers_over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lassign [center_of $inst] x y
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set weight $area
  foreach pattern $spare_unit_patterns {
    if {[string match $pattern [$inst getName]]} {
      set weight [expr {$area * $spare_unit_weight}]
      break
    }
  }
  lappend cells [list $x $y $area $weight [lindex [split [$inst getName] $spare_separator] 0]]
  if {[$master isSequential] && [$master getName] ni $::env(CLOCK_GATE_CELLS)} {
    lassign [off_macros $x $y] x y moved
    incr registers_over_macros $moved
    lappend registers [list $x $y]
  }
}
puts "spares: [llength $cells] cells, [llength $registers] registers"
if {$registers_over_macros > 0} {
  puts "spares: $registers_over_macros registers over macros measured from the macros' edges"
}

# ---------------------------------------------------------------------------
# Free stretches of the rows
# ---------------------------------------------------------------------------

# Macros with their halos, blockages and every fixed cell (taps, end caps)
# are kept clear. Each row segment keeps a list of the spans taken in it.
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                  [[$row getSite] getWidth] [$row getOrient]]
  set row_height [$box dy]
}
set rows [lsort -integer -index 1 $rows]
set taken [lrepeat [llength $rows] {}]

set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x1 [expr {$x1 - [$halo xMin]}]
    set y1 [expr {$y1 - [$halo yMin]}]
    set x2 [expr {$x2 + [$halo xMax]}]
    set y2 [expr {$y2 + [$halo yMax]}]
  }
  lappend obstacles [list $x1 $y1 $x2 $y2]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows that a band of y overlaps, by bisection on the sorted row bottoms
proc rows_between {y1 y2} {
  global rows row_height
  set low 0
  set high [llength $rows]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $rows $middle 1] + $row_height <= $y1} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set found {}
  for {set index $low} {$index < [llength $rows] && [lindex $rows $index 1] < $y2} {incr index} {
    lappend found $index
  }
  return $found
}

proc take {index x1 x2} {
  global taken
  lset taken $index [concat [lindex $taken $index] [list [list $x1 $x2]]]
}

foreach obstacle $obstacles {
  lassign $obstacle x1 y1 x2 y2
  foreach index [rows_between $y1 $y2] {
    take $index $x1 $x2
  }
}

# Site-aligned left edge of a free span of the given width in one row,
# nearest to x, or "" when the row has none
proc free_left {index x width} {
  global rows taken
  lassign [lindex $rows $index] row_x1 row_y row_x2 row_y2 site
  set spans [lsort -integer -index 0 [lindex $taken $index]]
  set gaps {}
  set start $row_x1
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 > $start} {
      lappend gaps [list $start [expr {min($x1, $row_x2)}]]
    }
    set start [expr {max($start, $x2)}]
  }
  lappend gaps [list $start $row_x2]
  set best ""
  foreach gap $gaps {
    lassign $gap gap_x1 gap_x2
    set first [expr {$row_x1 + (($gap_x1 - $row_x1 + $site - 1) / $site) * $site}]
    set last  [expr {$row_x1 + (($gap_x2 - $width - $row_x1) / $site) * $site}]
    if {$last < $first} {
      continue
    }
    set left [expr {$row_x1 + ((round($x - $width / 2.0) - $row_x1) / $site) * $site}]
    set left [expr {min(max($left, $first), $last)}]
    if {$best eq "" || abs($left + $width / 2.0 - $x) < abs($best + $width / 2.0 - $x)} {
      set best $left
    }
  }
  return $best
}

# Row and left edge nearest to a point in um, rows searched outwards
proc free_place {x y width} {
  global rows row_height dbu
  set x [expr {$x * $dbu}]
  set y [expr {$y * $dbu}]
  set order {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lappend order [list [expr {abs([lindex $rows $index 1] + $row_height / 2.0 - $y)}] $index]
  }
  set best ""
  set best_cost 0
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry row_distance index
    if {$best ne "" && $row_distance >= $best_cost} {
      break
    }
    set left [free_left $index $x $width]
    if {$left eq ""} {
      continue
    }
    set cost [expr {abs($left + $width / 2.0 - $x) + $row_distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $index $left]
      set best_cost $cost
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set groups {}
set spare_gates {}
set spare_ties {}

# One group in a row: flop, gates, then its tie cell, all held in place
proc make_group {name x y} {
  global block flop_master gate_masters tie_master group_width rows clock_net scan_enable_net
  global groups spare_gates spare_ties dbu
  set place [free_place $x $y $group_width]
  if {$place eq ""} {
    error "spares: no free row space for $name near $x $y"
  }
  lassign $place index left
  lassign [lindex $rows $index] row_x1 row_y row_x2 row_y2 site orient
  take $index $left [expr {$left + $group_width}]

  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set flop [odb::dbInst_create $block $flop_master ${name}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable_net
  set members [list $flop]
  foreach {master count} $gate_masters {
    for {set i 0} {$i < $count} {incr i} {
      set gate [odb::dbInst_create $block $master ${name}_[kind_of $master]_$i]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend members $gate
      lappend spare_gates [$gate getName]
    }
  }
  lappend members $tie
  lappend spare_ties [$tie getName] ${name}_low

  set x_left $left
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x_left $row_y
    $inst setPlacementStatus FIRM
    incr x_left [[$inst getMaster] getWidth]
  }
  set center [list [expr {($left + $group_width / 2.0) / $dbu}] \
                   [expr {($row_y + ($row_y2 - $row_y) / 2.0) / $dbu}]]
  lappend groups [list $name {*}$center]
  return $center
}

# Bins weighted by cell area, the listed units counting more
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set total 0.0
foreach cell $cells {
  lassign $cell x y area weight
  set key [expr {int(($x - $core_x) / $spare_bin)}],[expr {int(($y - $core_y) / $spare_bin)}]
  dict lappend bins $key $cell
  set total [expr {$total + $weight}]
}
set shares {}
set given 0
foreach key [dict keys $bins] {
  set weight 0.0
  foreach cell [dict get $bins $key] {
    set weight [expr {$weight + [lindex $cell 3]}]
  }
  set quota [expr {$spare_groups * $weight / $total}]
  set bin_groups($key) [expr {int($quota)}]
  incr given $bin_groups($key)
  lappend shares [list $key [expr {$quota - $bin_groups($key)}]]
}
foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$spare_groups - $given - 1}]] {
  incr bin_groups([lindex $share 0])
}

# A bin with several groups is cut into equal-area slices along x, and each
# group goes to the centroid of its slice's cells.
set number 0
foreach key [lsort [dict keys $bins]] {
  if {$bin_groups($key) == 0} {
    continue
  }
  set members [lsort -real -index 0 [dict get $bins $key]]
  set area 0.0
  foreach cell $members {
    set area [expr {$area + [lindex $cell 2]}]
  }
  set slice 0
  set sum_area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set filled 0.0
  foreach cell $members {
    lassign $cell x y cell_area
    set sum_area [expr {$sum_area + $cell_area}]
    set sum_x [expr {$sum_x + $x * $cell_area}]
    set sum_y [expr {$sum_y + $y * $cell_area}]
    set filled [expr {$filled + $cell_area}]
    if {$filled >= ($slice + 1) * $area / $bin_groups($key) - 1e-9 || $cell eq [lindex $members end]} {
      make_group spare_$number [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]
      incr number
      incr slice
      set sum_area 0.0
      set sum_x 0.0
      set sum_y 0.0
      if {$slice == $bin_groups($key)} {
        break
      }
    }
  }
}
if {$number != $spare_groups} {
  error "spares: $number groups placed by weight, $spare_groups set"
}

# ---------------------------------------------------------------------------
# Registers out of reach
# ---------------------------------------------------------------------------

proc nearest {x y} {
  global groups
  set best inf
  foreach group $groups {
    lassign $group name group_x group_y
    set best [expr {min($best, abs($x - $group_x) + abs($y - $group_y))}]
  }
  return $best
}

# A group is added at the centroid of the uncovered registers near the
# farthest one, or at that register itself if the centroid misses it.
set uncovered {}
foreach register $registers {
  lassign $register x y
  set distance [nearest $x $y]
  if {$distance > $spare_distance} {
    lappend uncovered [list $x $y $distance]
  }
}
set added 0
while {[llength $uncovered] > 0} {
  lassign [lindex [lsort -real -decreasing -index 2 $uncovered] 0] far_x far_y
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach register $uncovered {
    lassign $register x y
    if {abs($x - $far_x) + abs($y - $far_y) <= $spare_distance / 2.0} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr near
    }
  }
  lassign [make_group spare_add$added [expr {$sum_x / $near}] [expr {$sum_y / $near}]] group_x group_y
  if {abs($group_x - $far_x) + abs($group_y - $far_y) > $spare_distance} {
    error "spares: no room for a group within $spare_distance um of the register at $far_x $far_y"
  }
  incr added
  set left {}
  foreach register $uncovered {
    lassign $register x y distance
    set distance [expr {min($distance, abs($x - $group_x) + abs($y - $group_y))}]
    if {$distance > $spare_distance} {
      lappend left [list $x $y $distance]
    }
  }
  set uncovered $left
}
puts "spares: [llength $groups] groups, $added of them added at uncovered registers"

# ---------------------------------------------------------------------------
# Hold and legalize
# ---------------------------------------------------------------------------

# The flops stay free of dont-touch, so that the tree builder reaches them.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_cells [dict keys $spare_ties]]
set_dont_touch [get_nets [dict values $spare_ties]]
detailed_placement

# The utilization guard reads the netlist's cells and the spares as they
# stand here, before the buffers and sizes of placement repair.
file mkdir $::env(RESULTS_DIR)
write_def [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_spares.def]

# ---------------------------------------------------------------------------
# Inventory
# ---------------------------------------------------------------------------

set largest 0.0
foreach register $registers {
  lassign $register x y
  set largest [expr {max($largest, [nearest $x $y])}]
}

set masters {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Each group counts for the unit with the most cell area in its bin.
set regions {}
foreach group $groups {
  lassign $group name x y
  set key [expr {int(($x - $core_x) / $spare_bin)}],[expr {int(($y - $core_y) / $spare_bin)}]
  set unit "none"
  if {[dict exists $bins $key]} {
    set unit_areas {}
    foreach cell [dict get $bins $key] {
      dict incr unit_areas [lindex $cell 4] [expr {round(1000 * [lindex $cell 2])}]
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $unit_areas] 0]
  }
  dict incr regions $unit
}

file mkdir $::env(RESULTS_DIR)
set report [open [file join $::env(RESULTS_DIR) spares.rpt] w]
puts $report "# spare cell groups after the first global placement"
puts $report [format "%-28s %d" groups [llength $groups]]
puts $report [format "%-28s %d" "groups by weight" $spare_groups]
puts $report [format "%-28s %d" "groups added for reach" $added]
puts $report [format "%-28s %.4f um2" "group area" $group_area]
puts $report [format "%-28s %.2f um2" "total area" $area]
puts $report [format "%-28s %.2f um (limit %.1f)" "largest register distance" $largest $spare_distance]
puts $report ""
puts $report "# master count"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-28s %d" $master [dict get $masters $master]]
}
puts $report ""
puts $report "# unit region groups"
foreach unit [lsort [dict keys $regions]] {
  puts $report [format "%-28s %d" $unit [dict get $regions $unit]]
}
puts $report ""
puts $report "# group x_um y_um"
foreach group $groups {
  puts $report [format "%-28s %9.3f %9.3f" {*}$group]
}
close $report

puts [format "spares: %d groups, %.2f um2, largest register distance %.2f um" \
        [llength $groups] $area $largest]
