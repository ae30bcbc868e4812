# ===========================================================================
# views.tcl : abstract and timing view of the block, one corner
# ===========================================================================

# One corner is loaded per session. With several loaded, every view got the
# slow corner's clock-to-output, which hides hold misses at the top.
source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# The clock port's driving cell would be counted into every arc, so the
# view is written from the constraints without input drivers.
set ::clock_tree_built    1
set ::sdc_input_drivers   0
read_sdc $::env(SDC_FUNC)
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.lib]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract is written once, in the first corner's session.
if {$::env(VIEW_ABSTRACT)} {
  set lef [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # LEF gives a block a rectangular size only, and the writer blocks each
  # layer over all of it. The technology has no overlap layer, so the notch is
  # left free by turning each full-size obstruction into the die's polygon.
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] > 5} {
    set polygon {}
    if {[lindex $points 0] eq [lindex $points end]} {
      set points [lrange $points 0 end-1]
    }
    foreach point $points {
      lassign $point x y
      lappend polygon [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    set box [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set count [regsub -all -line "^(\\s*)[string map {. \\.} $box]\$" $text "\\1POLYGON $polygon ;" text]
    if {$count == 0} {
      error "views: no full-size obstruction found in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    puts "views: $count obstructions cut to the die polygon"
  }
}
