# ===========================================================================
# place.tcl : placement, scan stitching and setup repair
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FUNC)
source [file join [file dirname [info script]] gate_latency.tcl]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join $::env(BLOCK_DIR) margins.tcl]

# Tie cells
insert_tiecells

# First placement, for spare cells and stitching
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# Every port and endpoint constrained, the scan ports included
if {![check_setup -verbose]} {
  error "place: the constraints leave ports or endpoints untimed"
}

# A buffer at every signal port, so each port sees one known cell
buffer_ports -inputs -outputs

# Timing- and routability-driven placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Electrical repair, the scan enable tree included
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Scan enable is held by case analysis in both modes, and the timer finds
# no slew on a constant net. Setup repair in later stages shrank the tree's
# root buffers to delay cells, and sign-off read 610 ps of slew there
# against the 320 ps limit. The tree keeps the buffers sized here, and the
# ECO stage repairs its slew with the case analysis lifted.
set scan_enable_buffers {}
set nets [list [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0]
      if {![$iterm isInputSignal] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      lappend scan_enable_buffers [get_cells [$inst getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
set_dont_touch $scan_enable_buffers
puts "place: [llength $scan_enable_buffers] scan enable buffers kept as sized"

# Setup repair to the stage margin. Buffer removal is left out in every
# stage. With it, setup repair after the tree took out 77 buffers and put
# back 18, and the scan enable net behind one of them grew from 33 to 64
# loads.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set report [file join $::env(RESULTS_DIR) timing.rpt]
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
puts [format "place: utilization %.2f %% of the core polygon" [core_utilization]]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Cells added by stitching and repair get their supplies
global_connect

write_stage
