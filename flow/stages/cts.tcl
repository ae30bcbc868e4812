# ===========================================================================
# cts.tcl : clock trees, post-tree repair and legalization
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

# Setup is repaired at the slow corner, hold at the slow and fast corners,
# in every mode, so that shift paths get their hold buffers too.
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $::env(MODE_SDCS) {
  define_scene ss_$mode -mode $mode -liberty $::env(SS_LIB_FILES)
  define_scene ff_$mode -mode $mode -liberty $::env(FF_LIB_FILES)
}
set main_mode [lindex $::env(MODE_SDCS) 0]
set_mode $main_mode

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

source [file join $::env(BLOCK_DIR) cts.tcl]
source [file join $::env(BLOCK_DIR) margins_backend.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach cell [concat $clock_buffers $clock_root_buffer $clock_trunk_buffer] {
  if {$cell ni $::env(CTS_BUF_LIST)} {
    error "cts: $cell is not on the platform's clock cell list"
  }
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# Leaf nets under a net, reached through buffers only, so that a macro never
# crosses a clock gate or an inversion that its old net did not have.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0]
      if {[get_property $cell is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[get_property [get_pins [$iterm getName]] is_register_clock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on
# the register tree once it stands. A macro behind a clock gate of its own
# shares its net with no register, so it stays, and the tree builder
# balances that gate's branch with the rest.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_clock_pins {}
foreach master $macro_masters {
  set cells [get_cells -hierarchical -filter "ref_name == $master"]
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || ![llength [clock_leaves [$iterm getNet]]]} {
      continue
    }
    lappend macro_clock_pins [list [get_full_name $pin] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off their nets"

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# A trunk point inside a macro would be legalized onto the macro's edge, so
# such a point is an error of the block's settings. One inside a halo is an
# error where the block's settings ask for it (clock_trunk_clear_of_halos),
# and otherwise printed.
if {![info exists clock_trunk_clear_of_halos]} {
  set clock_trunk_clear_of_halos 0
}

proc macro_at {x y with_halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set halo [expr {$with_halo ? [$inst getHalo] : "NULL"}]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    if {$x * $dbu >= $x1 && $x * $dbu <= $x2 && $y * $dbu >= $y1 && $y * $dbu <= $y2} {
      return [$inst getName]
    }
  }
  return ""
}

foreach clock [lsort [array names clock_trunk]] {
  foreach point $clock_trunk($clock) {
    lassign $point share_x share_y
    set x [expr {$share_x * $width}]
    set y [expr {$share_y * $height}]
    set macro [macro_at $x $y 0]
    if {$macro ne ""} {
      error [format "cts: %s trunk point {%s} at %.2f %.2f um lies in macro %s" $clock $point $x $y $macro]
    }
    set macro [macro_at $x $y 1]
    if {$macro ne "" && $clock_trunk_clear_of_halos} {
      error [format "cts: %s trunk point {%s} at %.2f %.2f um lies in the halo of macro %s" \
               $clock $point $x $y $macro]
    } elseif {$macro ne ""} {
      puts [format "cts: %s trunk point {%s} at %.2f %.2f um lies in the halo of macro %s" \
              $clock $point $x $y $macro]
    }
  }
}

# insert_buffer puts each new buffer between the last one and the loads,
# so the loads stay on the first new net, which ends up as the tap.
set trunk_buffers {}
foreach clock [lsort [array names clock_trunk]] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "cts: no net on clock port $clock"
  }
  set net [[$port getNet] getName]
  foreach point $clock_trunk($clock) {
    lassign $point share_x share_y
    set location [list [expr {$share_x * $width}] [expr {$share_y * $height}]]
    set buffer [insert_buffer -net $net -buffer_cell $clock_trunk_buffer -location $location \
                  -buffer_name ${clock}_trunk -net_name ${clock}_tap]
    lappend trunk_buffers $buffer
    set net [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
  }
  set clock_tap($clock) $net
  puts [format "cts: %-10s trunk of %d buffers, tree from %s" $clock \
          [llength $clock_trunk($clock)] $net]
}

# The tree builder rebuilds buffers that it may touch.
set_dont_touch $trunk_buffers
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
report_cts -out_file [file join $::env(RESULTS_DIR) cts.rpt]

# ---------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ---------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc net_driver_xy {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  return [lrange [$driver getAvgXY] 1 2]
}

# Tries a macro leaf buffer of each size on one feed net at one place, and
# returns {gap slew cell} of the best: arrival minus target, and the slew.
# The design is left as it was found, with the macro's pin unconnected.
proc try_macro_buffer {iterm pin_name feed location cells target slew_limit} {
  $iterm connect $feed
  set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell [lindex $cells 0] \
                -location $location -buffer_name clock_trial -net_name clock_trial]
  set best {}
  foreach cell $cells {
    replace_cell $buffer $cell
    set gap  [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $target}]
    set slew [get_property [get_pins $pin_name] slew_max_rise]
    set over [expr {max(0.0, $slew - $slew_limit)}]
    if {$best eq "" || $over < [lindex $best 3] || ($over == [lindex $best 3] && abs($gap) < abs([lindex $best 0]))} {
      set best [list $gap $slew $cell $over]
    }
  }
  remove_buffers [list $buffer]
  $iterm disconnect
  return [lrange $best 0 2]
}

# A macro clock pin loads as much as a whole leaf of registers, so it gets a
# leaf buffer of its own. Put straight on a leaf net, it made those
# registers 20 to 30 ps late. Feeds are tried from the nearest register
# leaf's own feed up to three levels above it, with the buffer beside the
# feed's driver, at the macro's pin or between them, and every size. The
# one whose arrival comes nearest the mean of the registers under the old
# net, within the slew limit, is kept.
estimate_parasitics -placement
set target_of {}
foreach entry $macro_clock_pins {
  lassign $entry pin_name net_name
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set root  [$block findNet $net_name]
  set leaves [clock_leaves $root]
  if {![dict exists $target_of $net_name]} {
    set arrivals {}
    foreach leaf $leaves {
      foreach sink [$leaf getITerms] {
        set pin [get_pins [$sink getName]]
        if {[$sink getIoType] eq "INPUT" && [get_property $pin is_register_clock]} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    dict set target_of $net_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set target [dict get $target_of $net_name]

  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [net_driver_xy $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set best {}
  set net $nearest
  for {set level 1} {$level <= 3} {incr level} {
    set driver [[net_driver $net] getInst]
    set cell [lindex [get_lib_cells -of_objects [get_cells [$driver getName]]] 0]
    if {![get_property $cell is_buffer]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    lassign [lrange [[$driver findITerm A] getAvgXY] 1 2] feed_x feed_y
    foreach share {0.0 0.5 1.0} {
      set location [list [expr {($feed_x + $share * ($pin_x - $feed_x)) / double($dbu)}] \
                         [expr {($feed_y + $share * ($pin_y - $feed_y)) / double($dbu)}]]
      lassign [try_macro_buffer $iterm $pin_name $feed $location $clock_buffers $target $clock_max_slew] \
        gap slew cell
      set over [expr {max(0.0, $slew - $clock_max_slew)}]
      if {$best eq "" || $over < [lindex $best 3] || ($over == [lindex $best 3] && abs($gap) < abs([lindex $best 0]))} {
        set best [list $gap $slew $cell $over $feed $location $level]
      }
    }
    set net $feed
  }

  lassign $best gap slew cell over feed location level
  $iterm connect $feed
  set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell $cell -location $location \
                -buffer_name clock_macro -net_name clock_macro]
  set_dont_touch $buffer
  puts [format "cts: %-32s %-20s %6.1f ps late, %5.1f ps slew, feed %d above a leaf %5.1f um away" \
          $pin_name $cell $gap $slew $level [expr {$nearest_distance / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Tree checks
# ---------------------------------------------------------------------------

# A clock port that drives registers straight would have no tree.
foreach clock [lsort [array names clock_tap]] {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]] 0]
    if {![get_property $cell is_buffer]} {
      error "cts: clock port $clock drives [[$iterm getInst] getName] without a buffer"
    }
  }
}

detailed_placement

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which the SDC
# reads from the tree once this is set.
set ::clock_tree_built 1
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
}
set_mode $main_mode
estimate_parasitics -placement

set report [file join $::env(RESULTS_DIR) clock_tree.rpt]
report_clock_skew -digits 1 > $report
report_clock_latency -scenes ss_$main_mode -digits 1 >> $report

# Late arrival at the slow corner of the registers of each clock, and of
# each macro clock pin against the mean of its clock's registers
set handle [open $report a]
set mean_of {}
foreach clock [all_clocks] {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $registers]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  dict set mean_of [get_full_name $clock] $mean
  puts $handle [format "%-12s %6d registers, late arrival %6.1f to %6.1f ps, mean %6.1f ps" \
                  [get_full_name $clock] [llength $registers] [tcl::mathfunc::min {*}$registers] \
                  [tcl::mathfunc::max {*}$registers] $mean]
}
foreach master $macro_masters {
  set cells [get_cells -hierarchical -filter "ref_name == $master"]
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {![get_property $pin is_clock] || ![llength [get_property $pin clocks]]} {
      continue
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    puts $handle [format "%-12s %-44s %+6.1f ps from the mean" $clock [get_full_name $pin] \
                    [expr {[get_property $pin arrival_max_rise] - [dict get $mean_of $clock]}]]
  }
}
close $handle

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $cts_hold_margin

# Scan enable hold
#
# Every mode holds the scan enable constant, so the repair above never sees
# its change back from capture to shift, which may come at the clock edge.
# A scan flop left on the port's own net saw it 51 ps inside its hold time.
# That change is repaired with the case analysis lifted, on the enable's own
# paths alone, to the block's scan enable target. Lifted, the enable's paths
# also carry setup checks that no mode has (it is constant in function mode),
# which stopped the repair short of its target on every layout, so setup is
# let fail here. The scan_enable check times the enable's real budget. The
# temporary exceptions are reset and the constraints read again.
if {![info exists cts_scan_enable_hold_margin]} {
  set cts_scan_enable_hold_margin $cts_hold_margin
}
set other_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne $::env(SCAN_ENABLE_PORT)} {
    lappend other_inputs $port
  }
}
foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from $other_inputs
}
set_mode $main_mode
repair_timing -hold -hold_margin $cts_scan_enable_hold_margin -allow_setup_violations
foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  unset_path_exceptions -hold -from [all_registers]
  unset_path_exceptions -hold -from $other_inputs
  read_sdc -mode $mode $sdc
}
set_mode $main_mode

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -scenes ss_$main_mode -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
  -format end > [file join $::env(RESULTS_DIR) endpoints_ss.rpt]
set report [file join $::env(RESULTS_DIR) timing.rpt]
report_clock_skew -digits 1 > $report
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene [sta::scenes] {
  puts [format "%s: %-9s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps" cts [$scene name] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_design_area
puts [format "cts: utilization %.1f%%" [core_utilization]]

write_stage
