# ===========================================================================
# views.tcl : hand-off views of the final block
# ===========================================================================

# A session with VIEW_CORNER set writes that corner's timing model. One
# without it writes the abstract, both netlists and each mode's constraints.
source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

set design  $::env(VIEW_CELL)
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# A level whose views name their top cell apart from the netlist's top
# module renames it in each written file.
proc rename_top {path patterns} {
  if {$::env(VIEW_CELL) eq $::env(DESIGN_NAME)} {
    return
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count 0
  foreach pattern $patterns {
    incr count [regsub -all -line $pattern $text "\\1$::env(VIEW_CELL)\\2" text]
  }
  if {$count == 0} {
    error "views: top cell $::env(DESIGN_NAME) not found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

if {$::env(VIEW_CORNER) ne ""} {

  # -------------------------------------------------------------------------
  # Timing model
  # -------------------------------------------------------------------------

  # One corner is loaded per session. With several loaded, every view got
  # the slow corner's clock-to-output, which hides hold misses at the top.
  # The clock port's driving cell would be counted into every arc, so the
  # view is written from the constraints without input drivers.
  set ::clock_tree_built    1
  set ::sdc_input_drivers   0
  read_sdc $::env(SDC_FUNC)
  read_spef $::env(VIEW_SPEF)

  set corner $::env(VIEW_CORNER)
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    [file join $results ${design}_$corner.lib]

} else {

  # -------------------------------------------------------------------------
  # Constraints of each mode
  # -------------------------------------------------------------------------

  set ::clock_tree_built 1
  foreach {mode sdc} $::env(MODE_SDCS) {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $::env(MODE_SDCS) {
    define_scene ss_$mode -mode $mode -liberty $::env(SS_LIB_FILES)
  }
  foreach {mode sdc} $::env(MODE_SDCS) {
    read_spef -corner ss_$mode $::env(VIEW_SPEF)
    write_sdc -mode $mode [file join $results ${design}_$mode.sdc]
    rename_top [file join $results ${design}_$mode.sdc] [list "^(current_design )$::env(DESIGN_NAME)()\$"]
  }

  # -------------------------------------------------------------------------
  # Netlists
  # -------------------------------------------------------------------------

  # Cells without a signal pin (fill, decap, taps and endcaps) are left out
  # of the logical netlist. The physical one keeps them, with the supplies.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set masters([$master getName]) $master
  }
  set physical_only {}
  foreach name [lsort [array names masters]] {
    set signal 0
    foreach mterm [$masters($name) getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical_only $name
    }
  }
  puts "views: physical-only cells $physical_only"
  write_verilog -remove_cells $physical_only [file join $results $design.v]
  write_verilog -include_pwr_gnd [file join $results ${design}_physical.v]
  foreach netlist [list $design.v ${design}_physical.v] {
    rename_top [file join $results $netlist] [list "^(module )$::env(DESIGN_NAME)( \\()"]
  }

  # -------------------------------------------------------------------------
  # Notes
  # -------------------------------------------------------------------------

  set macros {}
  foreach name [lsort [array names masters]] {
    if {[$masters($name) isBlock]} {
      lappend macros $name
    }
  }
  set handle [open [file join $results NOTES.txt] w]
  puts $handle "$design hand-off views

Every file here was written from the final database of one layout.
MANIFEST.csv lists each with its size, checksum, the stage that wrote it
and the checkout.

The memory macros ([join $macros {, }]) are black-box
cells in $design.gds. The kit has no layout for them, so their cells are
empty and only their placements are kept. The memories' own layout must be
merged in at the top.

$design.v leaves out the cells without a signal pin ([join $physical_only {, }]).
${design}_physical.v keeps them, with the supply connections.

The timing models hold the functional mode, one corner each, and were
written without input drivers. The SPEF files of the three corners hold the
same extraction, because the kit has one set of extraction rules.

$design.lef has the notched outline as a polygon obstruction on each layer.
Every signal pin ends on a die edge, and the obstruction of its layer is cut
back around it by that layer's wide-metal spacing."
  close $handle

  # -------------------------------------------------------------------------
  # Abstract
  # -------------------------------------------------------------------------

  set lef [file join $results $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  rename_top $lef [list "^(MACRO )$::env(DESIGN_NAME)()\$" "^(  FOREIGN )$::env(DESIGN_NAME)( )" \
                        "^(END )$::env(DESIGN_NAME)()\$"]

  # Die outline, without the closing point
  set outline [[$block getDieAreaPolygon] getPoints]
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }

  # Signal pin shapes by layer
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins([[$box getTechLayer] getName]) \
          [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # The outline of one layer, cut back around the pins on it. Each cut
  # keeps the layer's wide-metal spacing beside the pin and behind its
  # inner end, so a wire of the top can land on the pin from the edge.
  proc layer_outline {layer_name} {
    global outline pins
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set clear [$layer getSpacing [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}] 0]
    set points {}
    foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
      lassign $start xa ya
      lassign $end   xb yb
      set cuts {}
      if {[info exists pins($layer_name)]} {
        foreach pin $pins($layer_name) {
          lassign $pin name x1 y1 x2 y2
          if {$ya == $yb && $x1 >= min($xa, $xb) && $x2 <= max($xa, $xb) && ($y1 == $ya || $y2 == $ya)} {
            set depth [expr {$y2 == $ya ? $y1 - $clear : $y2 + $clear}]
            lappend cuts [list [expr {$x1 - $clear}] [expr {$x2 + $clear}] $depth]
          } elseif {$xa == $xb && $y1 >= min($ya, $yb) && $y2 <= max($ya, $yb) && ($x1 == $xa || $x2 == $xa)} {
            set depth [expr {$x2 == $xa ? $x1 - $clear : $x2 + $clear}]
            lappend cuts [list [expr {$y1 - $clear}] [expr {$y2 + $clear}] $depth]
          }
        }
      }

      # Cuts that overlap are joined, to the deeper of the two.
      set merged {}
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut low high depth
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
          lassign [lindex $merged end] last_low last_high last_depth
          set edge [expr {$ya == $yb ? $ya : $xa}]
          if {abs($depth - $edge) > abs($last_depth - $edge)} {
            set last_depth $depth
          }
          lset merged end [list $last_low [expr {max($high, $last_high)}] $last_depth]
        } else {
          lappend merged $cut
        }
      }
      set forward [expr {$ya == $yb ? $xb > $xa : $yb > $ya}]
      if {!$forward} {
        set merged [lreverse $merged]
      }

      lappend points $xa $ya
      foreach cut $merged {
        lassign $cut low high depth
        if {!$forward} {
          lassign [list $high $low] low high
        }
        if {$ya == $yb} {
          lappend points $low $ya $low $depth $high $depth $high $ya
        } else {
          lappend points $xa $low $depth $low $depth $high $xa $high
        }
      }
    }
    return $points
  }

  # Every signal pin must end on an edge of the die.
  proc on_edge {x1 y1 x2 y2} {
    global outline
    foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
      lassign $start xa ya
      lassign $end   xb yb
      if {$ya == $yb && $x1 >= min($xa, $xb) && $x2 <= max($xa, $xb) && ($y1 == $ya || $y2 == $ya)} {
        return 1
      }
      if {$xa == $xb && $y1 >= min($ya, $yb) && $y2 <= max($ya, $yb) && ($x1 == $xa || $x2 == $xa)} {
        return 1
      }
    }
    return 0
  }

  set pin_count 0
  foreach layer_name [lsort [array names pins]] {
    foreach pin $pins($layer_name) {
      lassign $pin name x1 y1 x2 y2
      if {![on_edge $x1 $y1 $x2 $y2]} {
        error "views: pin $name on $layer_name does not end on the die edge"
      }
      incr pin_count
    }
  }
  puts "views: $pin_count signal pin shapes on the die edge"

  # LEF gives a block a rectangular size only, and the writer blocks each
  # layer over all of it. The technology has no overlap layer, so the notch
  # is left free by turning each full-size obstruction into the die's
  # outline, cut back around the pins of its layer.
  set die  [$block getDieArea]
  set full [format "RECT  %g %g %g %g ;" [microns [$die xMin]] [microns [$die yMin]] \
              [microns [$die xMax]] [microns [$die yMax]]]
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle

  set text {}
  set layer_name ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer_name $name
    }
    if {[string trim $line] eq $full} {
      set coordinates {}
      foreach value [layer_outline $layer_name] {
        lappend coordinates [microns $value]
      }
      set indent [string range $line 0 [expr {[string first R $line] - 1}]]
      set line "${indent}POLYGON"
      for {set index 0} {$index < [llength $coordinates]} {incr index 16} {
        append line " [join [lrange $coordinates $index [expr {$index + 15}]]]"
        if {$index + 16 < [llength $coordinates]} {
          append line "\n$indent       "
        }
      }
      append line " ;"
      incr replaced
    }
    lappend text $line
  }
  if {$replaced == 0} {
    error "views: no full-size obstruction found in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
  puts "views: $replaced obstructions cut to the die outline"
}
