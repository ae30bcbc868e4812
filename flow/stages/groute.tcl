# ===========================================================================
# groute.tcl : global route, repair to the global-route margin
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# ---------------------------------------------------------------------------
# Modes and corners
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

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::env(BLOCK_DIR) margins_backend.tcl]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Long nets on the upper layers
#
# Left free, the detailed router moved long wires that had slack from their
# guides on M6 and M7 down to M3 and M5, so the global-route estimate was
# optimistic for them. Nets whose pins span more than the block's length are
# held to the block's layer range in both routers, and buffers added later on
# such a net take the setting over.
if {[info exists groute_long_net_layers]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
      continue
    }
    set x_min inf; set y_min inf; set x_max -inf; set y_max -inf
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
    }
    if {($x_max - $x_min + $y_max - $y_min) / $dbu > $groute_long_net_length} {
      lappend long_nets [string map {[ \\[ ] \\]} [$net getName]]
    }
  }
  if {[llength $long_nets] > 0} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
      source $::env(LAYOUT_HOOKS)
    }
    if {[info commands hold_nets_to_layers] eq ""} {
      error "groute: no hook of LAYOUT_HOOKS holds nets to a layer range"
    }
    hold_nets_to_layers $long_nets $groute_long_net_layers
  }
  puts [format "groute: %d nets over %g um held to %s" [llength $long_nets] $groute_long_net_length \
          $groute_long_net_layers]
}

# Overflow stops the stage here, since no -allow_congestion is given.
global_route -congestion_report_file [file join $::env(RESULTS_DIR) congestion.rpt] -verbose

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $groute_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(RESULTS_DIR) congestion_repair.rpt]
check_placement

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna rules and no diode cell, so this check is
# expected to find nothing. A violation found here stops the stage.
set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna.rpt]]
  if {$antennas > 0} {
    error "groute: $antennas antenna violations left after repair"
  }
}

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [file join $::env(RESULTS_DIR) timing.rpt]
report_clock_skew -digits 1 > $report
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst setup endpoints at the slow corner, for the comparison with the
# routed and extracted block
report_checks -scenes ss_$main_mode -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
  -format end > [file join $::env(RESULTS_DIR) endpoints_ss.rpt]

foreach scene [sta::scenes] {
  puts [format "%s: %-9s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps" groute [$scene name] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_design_area
puts [format "groute: utilization %.1f%%" [core_utilization]]

write_guides [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).guide]
write_stage
