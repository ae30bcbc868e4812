# ===========================================================================
# droute.tcl : fill and detailed route on M2 to M7
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

# The router weighs nets by slack, so it gets the same timing view as the
# global route.
set ::clock_tree_built 1
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $::env(MODE_SDCS) {
  define_scene ss_$mode -mode $mode -liberty $::env(SS_LIB_FILES)
  define_scene ff_$mode -mode $mode -liberty $::env(FF_LIB_FILES)
}
set_mode [lindex $::env(MODE_SDCS) 0]
source $::env(SET_RC_TCL)

# The thread count is fixed by the make rule, so that a rerun gives the
# same wires.
set_thread_count $::env(DROUTE_THREADS)

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill goes in ahead of the router, so that the router sees the decap
# cells' metal and every later extraction counts it. Fill must match the
# threshold flavour of its neighbours, and the list names the LVT cells
# only, so each one's SLVT twin is added.
report_design_area
puts [format "droute: utilization %.1f%% before fill" [core_utilization]]
set fillers {}
foreach cell $::env(FILL_CELLS) {
  lappend fillers $cell
  regsub {_L$} $cell _SL twin
  if {$twin ne $cell && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend fillers $twin
  }
}
filler_placement $fillers
global_connect
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Signal wires stay off M1, and M1 pins are reached by vias only. A routed
# M1 wire over a cell's V0 widens the metal around the cut, so the cut no
# longer matches the M1 width (deck rule V0.M1.AUX.3).
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(RESULTS_DIR) drc.rpt] -verbose 1

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------

set drc_report [file join $::env(RESULTS_DIR) drc_check.rpt]
detailed_route -check_only -output_drc $drc_report
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "droute: $violations violations left"
set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna.rpt]]
puts "droute: $antennas antenna violations"

write_stage
