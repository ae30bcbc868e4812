# ===========================================================================
# eco.tcl : last repairs on the routed block, extracted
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

# ---------------------------------------------------------------------------
# Extraction of the routed block
# ---------------------------------------------------------------------------

# The extraction must read as the finish stage's, which sets no layer RC.
# Once set, the layer RC of the estimates also holds for extract_parasitics:
# with the kit's first values, which gave vias no resistance, that read
# 7 ps more setup slack than finish on the same wires. It is therefore set
# after this step. Each scene reads its own corner's file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(SPEF_CORNERS) {
  write_spef [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
}
foreach scene [sta::scenes] {
  set name   [$scene name]
  set corner [string toupper [lindex [split $name _] 0]]
  read_spef -corner $name [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
}

# Port budgets follow the clock arrivals, so the constraints are read again
# on the extracted wires.
proc read_constraints {} {
  foreach {mode sdc} $::env(MODE_SDCS) {
    read_sdc -mode $mode $sdc
  }
  set_mode $::main_mode
}
read_constraints

# Wires of new nets are estimated from the layer RC.
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::env(BLOCK_DIR) margins_backend.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# State before the repairs
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set report [open [file join $::env(RESULTS_DIR) eco.rpt] w]

# Scan enable is held by case analysis in every mode, and the timer finds
# no slew on a constant net, while sign-off limits its slew too. Limits are
# therefore counted and repaired with that case analysis lifted, and the
# constraints are read again afterwards.
proc lift_scan_enable_case {} {
  foreach {mode sdc} $::env(MODE_SDCS) {
    set_mode $mode
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  }
  set_mode $::main_mode
}

proc limit_violations {} {
  lift_scan_enable_case
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                   [sta::max_fanout_violation_count]]
  read_constraints
  return $counts
}

proc report_state {label} {
  global report
  foreach scene [sta::scenes] {
    puts $report [format "%-8s %-9s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps" $label [$scene name] \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $report [format "%-8s slew %d, capacitance %d, fanout %d violations" $label {*}[limit_violations]]
}

proc worst_slack {side} {
  set worst ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

report_state routed
lift_scan_enable_case
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(RESULTS_DIR) electrical.rpt]
read_constraints

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------

# ECO_FORCE_HOLD_PIN names register inputs that get one hold buffer each,
# whatever their slack. It exercises the stage on the routed block, and is
# empty in the flow.
set forced_pins {}
if {[info exists ::env(ECO_FORCE_HOLD_PIN)]} {
  set forced_pins $::env(ECO_FORCE_HOLD_PIN)
}

# ECO_FORCE_RESIZE pairs instances with the masters that they take, also
# whatever their slack, and is empty in the flow too.
set forced_sizes {}
if {[info exists ::env(ECO_FORCE_RESIZE)]} {
  set forced_sizes $::env(ECO_FORCE_RESIZE)
}
if {[llength $forced_sizes] % 2} {
  close $report
  error "eco: ECO_FORCE_RESIZE needs pairs of instance and master, got $forced_sizes"
}

# Each repair runs only where something misses. A block that already meets
# its limits is passed on unchanged, files and all, and is not routed again.
set electrical [tcl::mathop::+ {*}[limit_violations]]
set repairs [expr {[llength $forced_pins] > 0 || [llength $forced_sizes] > 0 || $electrical > 0
                   || [worst_slack max] < $::env(ECO_SETUP_MARGIN)
                   || [worst_slack min] < $::env(ECO_HOLD_MARGIN)}]

if {!$repairs} {
  puts $report "eco      nothing misses, routed block passed on unchanged"
  close $report
  set handle [open [file join $::env(RESULTS_DIR) eco.rpt]]
  puts -nonewline [read $handle]
  close $handle
  foreach extension {odb def v} {
    file copy -force [file rootname $::env(STAGE_INPUT)].$extension \
      [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).$extension]
  }
  exit
}

# Fill is taken out while cells are added, and put back once they stand,
# ahead of the route.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  lappend fillers $cell
  regsub {_L$} $cell _SL twin
  if {$twin ne $cell && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend fillers $twin
  }
}
remove_fillers

set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before  [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Forced hold buffers
set hold_cell [lindex [concat [lsearch -all -inline -glob $::env(HOLD_CELLS) HB1*] $::env(HOLD_CELLS)] 0]
set forced {}
foreach name $forced_pins {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    close $report
    error "eco: ECO_FORCE_HOLD_PIN $name names [llength $pin] pins"
  }
  dict set forced $name [get_property $pin slack_min]
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
}

# Forced resizes, by the resizer's own command
set resized {}
foreach {name master} $forced_sizes {
  set cell [get_cells $name]
  if {[llength $cell] != 1 || [llength [get_lib_cells $master]] == 0} {
    close $report
    error "eco: ECO_FORCE_RESIZE pair $name $master matches [llength $cell] cells and [llength [get_lib_cells $master]] masters"
  }
  set inst [$block findInst $name]
  dict set resized $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![replace_cell $cell $master]} {
    close $report
    error "eco: $name cannot take $master"
  }
}

# Setup repair keeps the logic, its pins and every buffer, and moves no
# cell that it does not change, so that few wires are touched. Hold repair
# pads only the ends under the margin. Without -hold_missed_only it also
# padded ends that met it, 929 buffers for one end that missed.
if {[worst_slack max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning -skip_cell_moves
}
if {[worst_slack min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
}

# Limits come last, so that no timing repair undoes them.
if {[tcl::mathop::+ {*}[limit_violations]] > 0} {
  lift_scan_enable_case
  repair_design
  read_constraints
}

# ---------------------------------------------------------------------------
# Placement of new and resized cells
# ---------------------------------------------------------------------------

proc changed_cells {} {
  global block masters_before places_before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      dict set changed $name added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# Cells that the repairs left alone are locked, so that legalization moves
# only the new and resized ones.
set changed [changed_cells]
if {[dict size $changed] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed [changed_cells]
}
filler_placement $fillers
global_connect
check_placement

# The repairs here add and resize cells only. A removed cell would leave
# wires that this stage does not find.
set removed 0
foreach name [dict keys $masters_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed > 0} {
  close $report
  error "eco: $removed cells removed by the repairs"
}

# ---------------------------------------------------------------------------
# Incremental global route
# ---------------------------------------------------------------------------

# Every signal net on a changed cell is routed again. A net that a new cell
# splits has already handed its wires to the global route's session, and
# the router goes on from the part that still serves its old pins.
# Destroying that wire before the edit left the far loads open, because the
# session's guides cover only the new connection. Nets of resized and moved
# cells still carry their wires here and lose them, and the session routes
# them whole.
set touched {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

# Old nets keep their extraction and new ones the repairs' estimates. The
# finish stage extracts the result.
report_state repaired

set kinds {added 0 resized 0 moved 0}
set counts {}
foreach {name kind} $changed {
  dict incr kinds $kind
  if {$kind eq "added"} {
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
}
puts $report [format "eco      cells added %d, resized %d, moved %d; nets routed again %d" \
                [dict get $kinds added] [dict get $kinds resized] [dict get $kinds moved] \
                [dict size $touched]]
foreach master [lsort [dict keys $counts]] {
  puts $report [format "eco      added %5d %s" [dict get $counts $master] $master]
}
foreach {name slack} $forced {
  puts $report [format "eco      forced hold buffer on %s, hold %.1f ps before, %.1f ps estimated after" \
                  $name $slack [get_property [get_pins $name] slack_min]]
}
set dbu [$block getDbUnitsPerMicron]
foreach {name before} $resized {
  set inst [$block findInst $name]
  lassign [lindex $before 1] x0 y0
  lassign [$inst getLocation] x1 y1
  puts $report [format "eco      forced resize of %s, %s at (%.3f, %.3f) to %s at (%.3f, %.3f) um" \
                  $name [lindex $before 0] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                  [[$inst getMaster] getName] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The layers must stay those of the routed block. With M1 allowed here, the
# nets of a resized inverter were left open, and with its pins connected
# again 1,341 spacing violations were left.
set_thread_count $::env(DROUTE_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(RESULTS_DIR) drc.rpt] -verbose 1

set drc_report [file join $::env(RESULTS_DIR) drc_check.rpt]
detailed_route -check_only -output_drc $drc_report
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts $report [format "eco      %d routing violations" $violations]
close $report

set handle [open [file join $::env(RESULTS_DIR) eco.rpt]]
puts -nonewline [read $handle]
close $handle

# A layout that the router did not close is not written, so that make stops
# here and runs the stage again next time.
if {$violations > 0} {
  error "eco: $violations routing violations left, listed in $drc_report"
}

write_stage
