# ===========================================================================
# finish.tcl : final database, netlist, extraction and reports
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
# Supplies
# ---------------------------------------------------------------------------

# Fill was placed before detailed routing. The netlist leaves it out, with
# the SLVT twin of every listed fill cell.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  lappend fillers $cell
  regsub {_L$} $cell _SL twin
  if {$twin ne $cell && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend fillers $twin
  }
}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Final layout and netlist
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_stage

write_verilog -remove_cells [concat $fillers $::env(TAP_CELL_NAME)] [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).v]
write_verilog -include_pwr_gnd [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_pg.v]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same wires. Each corner still gets its own file under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(SPEF_CORNERS) {
  write_spef [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
}

# The timer takes the extraction only from a SPEF file. Each scene reads its
# own corner's file.
foreach scene [sta::scenes] {
  set name   [$scene name]
  set corner [string toupper [lindex [split $name _] 0]]
  read_spef -corner $name [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.spef]
}

# Constraints of each mode as read on this layout, with reference pins
foreach {mode sdc} $::env(MODE_SDCS) {
  write_sdc -mode $mode [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$mode.sdc]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [file join $::env(RESULTS_DIR) timing.rpt]
report_clock_skew -digits 1 > $report
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -scenes ss_$main_mode -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
  -format end > [file join $::env(RESULTS_DIR) endpoints_ss.rpt]

foreach scene [sta::scenes] {
  puts [format "%s: %-9s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps" finish [$scene name] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
