# ===========================================================================
# check_floorplan.tcl : floorplan and scan targets of a bft layout
# ===========================================================================

# Reads CHECK_DB, a floorplan or a placed database, and for a placed one
# CHECK_CHAINS, the chain record of the placement stage. Prints one line for
# every check and exits with 1 if any fails. Utilization is judged on the
# floorplan, scan chains and supply pins on the placed database. With spare
# cells the utilization guard judges the layout after the spare stage.

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The outline was derived at 53% and frozen; a later netlist may fill it less
set target_utilization   53.0
set utilization_margin   0.5
set notch_width_share    [expr {1.0 / 3.0}]
set notch_height_share   0.40
set macro_counts         {fakeram_256x64 8 fakeram7_128x64 2 fakeregfile_64x64 4}
set store_master         fakeram_256x64
set read_channel_count   2
set macro_orientations   {R0 MY}
set min_keep_out         1.0
set region_density_limit 0.70
set chain_clocks         {clk_core clk_core clk_core clk_core clk_core clk_core clk_sample clk_reg}
set top_signal_layer     7
set read_clearance_share 0.15
set max_pad_length       2.0
set scan_enable_fanout   100
set supply_layers        {M8 M9}

# A level with another outline sets its own targets in a file of its
# settings, read over these
set notch_size           {}
set die_area_limit       {}
set clock_core_share     0.5
set utilization_basis    "the outline was derived at"
set placed_regions       {}
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  source $::env(CHECK_TARGETS)
}

set failures 0

proc result {ok name text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  result 0 inputs "CHECK_DB is not set or names no file"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set W     [expr {[$die xMax] / double($dbu)}]
set H     [expr {[$die yMax] / double($dbu)}]

# A database whose every cell is placed is judged as placed, and then needs
# its chain record.
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed && (![info exists ::env(CHECK_CHAINS)] || ![file exists $::env(CHECK_CHAINS)])} {
  result 0 inputs "a placed database needs CHECK_CHAINS, the chain record"
  exit 1
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Outline and notch
# ---------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set notch_x ""
set notch_y ""
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    set notch_x [um $x]
    set notch_y [um $y]
  }
}
set outline_ok [expr {[llength $points] == 6 && $notch_x ne ""}]
if {$outline_ok} {
  set notch_width  [expr {$W - $notch_x}]
  set notch_height [expr {$H - $notch_y}]
  if {[llength $notch_size] == 2} {
    set outline_ok [expr {abs($notch_width - [lindex $notch_size 0]) < 1e-6
                          && abs($notch_height - [lindex $notch_size 1]) < 1e-6}]
  } else {
    set outline_ok [expr {abs($notch_width - $notch_width_share * $W) <= 0.054
                          && abs($notch_height - $notch_height_share * $H) <= 0.27}]
  }
  set box_text ""
  if {$die_area_limit ne ""} {
    set outline_ok [expr {$outline_ok && $W * $H <= $die_area_limit}]
    set box_text [format ", bounding box %.0f um2 (at most %.0f)" [expr {$W * $H}] $die_area_limit]
  }
  result $outline_ok outline [format "die %.3f x %.3f um, northeast notch %.3f x %.3f um%s" \
                                $W $H $notch_width $notch_height $box_text]
} else {
  result 0 outline "die is not an L with one inner corner ([llength $points] vertices)"
  exit 1
}

# ---------------------------------------------------------------------------
# Utilization of the L-shaped core
# ---------------------------------------------------------------------------

set margin [um [expr {[[$block getCoreArea] xMin] - [$die xMin]}]]
set core_area [expr {($W - 2 * $margin) * ($H - 2 * $margin) - $notch_width * $notch_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$placed} {
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "%-4s %-20s %.2f %% after placement and its repair, %.1f um2 of it spare cells" \
          INFO utilization $utilization $spare_area]
} else {
  result [expr {$utilization <= $target_utilization + $utilization_margin}] utilization \
    [format "%.2f %% of the L core at the floorplan, at most %.1f (%s %.1f)" \
       $utilization [expr {$target_utilization + $utilization_margin}] $utilization_basis $target_utilization]
}

# ---------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set count_ok 1
set macro_total 0
foreach {master count} $macro_counts {
  incr macro_total $count
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    set count_ok 0
  }
}
result [expr {$count_ok && [llength $macros] == $macro_total}] macros "found $counts"

set bad_orientation {}
set bad_status {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    lappend bad_orientation "[$inst getName]:[$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_status "[$inst getName]:[$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {$x1 < $margin - 1e-6 || $y1 < $margin - 1e-6 || $x2 > $W - $margin + 1e-6
      || $y2 > $H - $margin + 1e-6
      || ($x2 > $notch_x - $margin + 1e-6 && $y2 > $notch_y - $margin + 1e-6)} {
    lappend outside [$inst getName]
  }
}
result [expr {[llength $bad_orientation] == 0}] macro_orientation \
  [expr {[llength $bad_orientation] ? "not R0 or MY: $bad_orientation" : "every macro R0 or MY"}]
result [expr {[llength $bad_status] == 0 && [llength $outside] == 0}] macro_placement \
  [expr {[llength $bad_status] + [llength $outside] ? "unfixed: $bad_status outside the core: $outside"
                                                    : "every macro fixed inside the core"}]

# A macro's pins sit on its west edge in R0 and its east edge in MY.
set missing_keep_out {}
set missing_halo {}
set rows_in_halo {}
foreach inst $macros {
  set box  [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set touches [expr {$pins_east ? [$area xMin] == [$box xMax] : [$area xMax] == [$box xMin]}]
    if {[$blockage isSoft] && $touches && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && [um [$area dx]] >= $min_keep_out} {
      set found 1
    }
  }
  if {!$found} {
    lappend missing_keep_out [$inst getName]
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend missing_halo [$inst getName]
    continue
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + [$halo xMax] && [$row_box xMax] > [$box xMin] - [$halo xMin]
        && [$row_box yMin] < [$box yMax] + [$halo yMax] && [$row_box yMax] > [$box yMin] - [$halo yMin]} {
      lappend rows_in_halo [$inst getName]
      break
    }
  }
}
result [expr {[llength $missing_keep_out] == 0}] keep_outs \
  [expr {[llength $missing_keep_out] ? "no pin-side keep-out of ${min_keep_out} um at $missing_keep_out"
                                      : "a soft keep-out of at least ${min_keep_out} um on every macro's pin edge"}]
result [expr {[llength $missing_halo] + [llength $rows_in_halo] == 0}] halos \
  [expr {[llength $missing_halo] + [llength $rows_in_halo]
         ? "no halo: $missing_halo, rows inside the halo: $rows_in_halo"
         : "every macro has a halo free of rows"}]

# The matrix read leaves the channels that the store macros' pin edges
# face, and every channel must clear the notch's inner corner by the
# planned share. A channel runs from a pin edge to the next macro or the
# core's edge.
set store_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $store_master} {
    lappend store_macros $inst
  }
}
set channels {}
foreach inst $store_macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set gap_start [um [$box xMax]]
    set gap_end   [um [[$block getCoreArea] xMax]]
    foreach other $store_macros {
      set start [um [[$other getBBox] xMin]]
      if {[[$other getBBox] yMin] == [$box yMin] && $start > $gap_start - 1e-6 && $start < $gap_end} {
        set gap_end $start
      }
    }
  } else {
    set gap_end   [um [$box xMin]]
    set gap_start [um [[$block getCoreArea] xMin]]
    foreach other $store_macros {
      set end [um [[$other getBBox] xMax]]
      if {[[$other getBBox] yMin] == [$box yMin] && $end < $gap_end + 1e-6 && $end > $gap_start} {
        set gap_start $end
      }
    }
  }
  lappend channels [list $gap_start $gap_end]
}
set channels [lsort -unique $channels]
set far_east 0.0
foreach channel $channels {
  set far_east [expr {max($far_east, [lindex $channel 1])}]
}
set clearance [expr {$notch_x - $far_east}]
result [expr {[llength $channels] == $read_channel_count && $clearance >= $read_clearance_share * $W}] read_channels \
  [format "%d channels, %.1f um (%.2f W) from the notch's inner corner" \
     [llength $channels] $clearance [expr {$clearance / $W}]]

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

# A pin on a notch edge stands back from it by at most its layer's spacing
# to wide metal, which the router holds to the notch.
proc edge_of {bterm} {
  global W H notch_x notch_y dbu
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [um [$box xMin]]
      set y1 [um [$box yMin]]
      set x2 [um [$box xMax]]
      set y2 [um [$box yMax]]
      set middle_x [expr {($x1 + $x2) / 2.0}]
      set middle_y [expr {($y1 + $y2) / 2.0}]
      set setback  [um [[$box getTechLayer] getSpacing [expr {10 * $dbu}] 0]]
      if {abs($x1) < 1e-6} {
        return [list west $middle_y]
      }
      if {abs($y1) < 1e-6} {
        return [list south $middle_x]
      }
      if {$x2 <= $notch_x + 1e-6 && $x2 >= $notch_x - $setback - 1e-6 && $y1 >= $notch_y - 1e-6} {
        return [list notch_west [expr {$middle_y - $notch_y}]]
      }
      if {$y2 <= $notch_y + 1e-6 && $y2 >= $notch_y - $setback - 1e-6 && $x1 >= $notch_x - 1e-6} {
        return [list notch_south [expr {$middle_x - $notch_x}]]
      }
      return [list other 0]
    }
  }
  return [list none 0]
}

proc planned_edge {name} {
  if {[regexp {^(rx[01]_|clk_sample$)} $name]} {
    return notch_south
  }
  if {[regexp {^(rx[23]_|rst_sample_n$)} $name]} {
    return notch_west
  }
  if {[regexp {^(reg_|res_|sync_|clk_core$|clk_reg$|rst_core_n$|rst_reg_n$)} $name]} {
    return west
  }
  if {[regexp {^scan_} $name]} {
    return south
  }
  return ""
}

set wrong_side {}
set unplanned {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set plan [planned_edge $name]
  lassign [edge_of $bterm] edge along
  set position($name) $along
  if {$plan eq ""} {
    lappend unplanned $name
  } elseif {$edge ne $plan} {
    lappend wrong_side "$name:$edge"
  } elseif {$plan eq "west" && $along < 0.4 * $H} {
    lappend wrong_side "$name:low_on_west"
  } elseif {$plan eq "south" && $along < 0.5 * $W} {
    lappend wrong_side "$name:west_of_correlator"
  }
}
result [expr {[llength $wrong_side] + [llength $unplanned] == 0}] pin_sides \
  [expr {[llength $wrong_side] + [llength $unplanned]
         ? "[llength $wrong_side] off plan ([lrange $wrong_side 0 5]), unplanned: [lrange $unplanned 0 5]"
         : "$signal_pins signal pins on their planned edges"}]

# Chain order outwards from the notch's inner corner
proc span_of {pattern} {
  global position
  set values {}
  foreach name [array names position $pattern] {
    lappend values $position($name)
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set order_ok [expr {[lindex [span_of rx0_*] 1] < [lindex [span_of rx1_*] 0]
                    && [lindex [span_of rx2_*] 1] < [lindex [span_of rx3_*] 0]
                    && $position(clk_sample) < [lindex [span_of rx0_*] 0]
                    && $position(rst_sample_n) < [lindex [span_of rx2_*] 0]
                    && abs($position(clk_core) - $clock_core_share * $H) < 0.02 * $H}]
result $order_ok pin_order [format "rx0 then rx1 and rx2 then rx3 from the inner corner, sample clock and reset at it, clk_core at %.3f H" $clock_core_share]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set setting_ok 1
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($variable)] || [$tech findLayer $::env($variable)] eq "NULL"
      || [[$tech findLayer $::env($variable)] getRoutingLevel] > $top_signal_layer} {
    set setting_ok 0
  }
}
set stored [$block getMaxRoutingLayer]
if {$placed && ($stored < 1 || $stored > $top_signal_layer)} {
  set setting_ok 0
}
set flow_layers {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  lappend flow_layers [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
}
result [expr {$setting_ok && [llength $high_pins] == 0}] signal_layers \
  [format "flow %s to %s, database top %s, signal pins above M%d: %d" {*}$flow_layers \
     [expr {$stored > 0 ? "M$stored" : "unset"}] $top_signal_layer [llength $high_pins]]

if {$placed} {
  set supply_text {}
  set supply_ok 1
  foreach net_name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort [dict keys $layers]] ne $supply_layers} {
      set supply_ok 0
    }
    lappend supply_text "$net_name [lsort [dict keys $layers]]"
  }
  result $supply_ok supply_pins "pins on [join $supply_text {, }]"

  set long_pads 0
  set pads 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          incr pads
          if {[um [expr {max([$box dx], [$box dy])}]] > $max_pad_length} {
            incr long_pads
          }
        }
      }
    }
  }
  result [expr {$long_pads == 0}] m7_supply "$pads supply pads on M7, $long_pads longer than $max_pad_length um"
}

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------

set inside_notch 0
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu} {
    incr inside_notch
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu} {
        incr inside_notch
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu} {
    incr inside_notch
  }
}
result [expr {$inside_notch == 0}] notch "$inside_notch cells, rows or supply shapes inside the notch"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

if {!$placed} {
  if {$failures} {
    exit 1
  }
  exit 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# A net driven from the scan enable port through buffers alone
proc from_scan_enable {net} {
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Scan inputs and scan outputs that a net reaches through buffers,
# inverters and the scan output gate (an AND2 with scan enable), each as
# {instance_or_port inversions}
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port:[$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    } elseif {[regexp {^AND2x} $master]} {
      set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
      set output [$inst findITerm Y]
      if {[$other getNet] ne "NULL" && [from_scan_enable [$other getNet]] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] $inversions]
      }
    }
  }
  return $found
}

set recorded {}
set record [open $::env(CHECK_CHAINS)]
while {[gets $record line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain index name clock inversions
  dict lappend recorded $chain [list $name $inversions]
}
close $record

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain_text {}
set chains_ok 1
set stitched 0
set core_lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set planned_clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set inversions 0
  set order {}
  set problem ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] load inversions
    if {$load eq "port:scan_out\[$chain\]"} {
      break
    }
    if {[string match port:* $load]} {
      set problem "reaches $load"
      break
    }
    set inst [$block findInst $load]
    set clock [clock_of $inst]
    if {$clock ne $planned_clock} {
      set problem "$load on $clock"
      break
    }
    lappend order [list [string map {\\\[ \[ \\\] \]} $load] [expr {$inversions % 2}]]
    set inversions [expr {$inversions + 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL" && $problem eq ""} {
    set problem "open after [llength $order] flops"
  }
  if {$problem eq "" && (![dict exists $recorded $chain] || [dict get $recorded $chain] ne $order)} {
    set problem "differs from the chain record"
  }
  if {$problem eq "" && [llength $order] > 0} {
    set last [[$block findInst [lindex $order end 0]] findITerm D]
    set source [driver_of [$last getNet]]
    foreach bterm [[$last getNet] getBTerms] {
      if {[string match rst_* [$bterm getName]]} {
        set problem "ends on a reset synchronizer's first stage"
      }
    }
    # A macro output is no synchronizer stage
    if {$source ne "" && [[$source getMaster] isSequential] && ![[$source getMaster] isBlock]
        && [clock_of $source] ne $planned_clock} {
      set problem "ends on a synchronizer's first stage"
    }
  }
  if {$problem ne ""} {
    set chains_ok 0
    lappend chain_text "$chain: $problem"
  } else {
    lappend chain_text "$chain:[llength $order]"
  }
  incr stitched [llength $order]
  if {$planned_clock eq "clk_core"} {
    lappend core_lengths [llength $order]
  }
}
set balanced [expr {[llength $core_lengths] > 0
                    && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
result [expr {$chains_ok && $stitched == $scan_flops}] scan_chains \
  "[join $chain_text {, }]; $stitched of $scan_flops scan flops stitched[expr {$chains_ok ? ", domains as planned" : ""}]"
result $balanced scan_balance "clk_core chain lengths $core_lengths"

# Scan enable reaches every scan flop and clock gate, through a tree of
# buffers and inverter pairs, with its own polarity
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set sinks 0
set inverted 0
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach entry $nets {
    lassign $entry net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {($parity + $step) % 2}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        if {$parity} {
          incr inverted
        } else {
          incr sinks
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
result [expr {$sinks == $scan_flops + $gates && $inverted == 0 && $widest <= $scan_enable_fanout}] scan_enable \
  "$sinks of [expr {$scan_flops + $gates}] scan flops and clock gates reached, $inverted inverted,\
   widest net $widest loads (limit $scan_enable_fanout)"

# ---------------------------------------------------------------------------
# Region densities
# ---------------------------------------------------------------------------

set stack_top 0.0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $store_master} {
    set stack_top [expr {max($stack_top, [um [[$inst getBBox] yMax]])}]
  }
}
# Regions as lists of boxes; a level with its own plan gives them in um
set regions [list \
  matrix_store     [list [list 0 0 [expr {0.5 * $W}] $stack_top]] \
  svd              [list [list 0 $stack_top [expr {0.45 * $W}] [expr {0.8 * $H}]]] \
  west_band        [list [list 0 [expr {0.8 * $H}] [expr {0.45 * $W}] $H]] \
  correlator_south [list [list [expr {0.5 * $W}] 0 $W $notch_y]] \
  correlator_north [list [list [expr {0.45 * $W}] $notch_y $notch_x $H]]]
if {[llength $placed_regions] > 0} {
  set regions $placed_regions
}
set densities {}
set dense 0
foreach {name boxes} $regions {
  set cells 0.0
  set free 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set free [expr {$free + ($x2 - $x1) * ($y2 - $y1)}]
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      set cx [um [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]]
      set cy [um [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]]
      if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} {
        continue
      }
      set area [expr {[um [$inst_box dx]] * [um [$inst_box dy]]}]
      if {[[$inst getMaster] isBlock]} {
        set free [expr {$free - $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
    }
  }
  set density [expr {$cells / $free}]
  if {$density > $region_density_limit} {
    incr dense
  }
  lappend densities [format "%s %.2f" $name $density]
}
result [expr {$dense == 0}] region_density \
  "[join $densities {, }] (limit $region_density_limit)"

if {$failures} {
  exit 1
}
exit 0
