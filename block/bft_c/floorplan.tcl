# ===========================================================================
# floorplan.tcl : bft_c outline, regions and macro placement
# ===========================================================================

# ---------------------------------------------------------------------------
# Plan figures
# ---------------------------------------------------------------------------

# Bounding box at most 80% of the block's 42,702 um2, the block's aspect,
# and the block's notch for the same rate converter
set die_area_limit      34160.0
set aspect_ratio        0.84
set notch_size          {75.330 75.600}
set core_margin         1.08
set site_width          0.054
set row_height          0.27
set row_halo_x          0.54
set row_halo_y          1.08
set min_row_width       14.0

# Hold buffers in front of each macro input, sized for about 50 ps
set hold_buffers_per_input  5
set hold_buffer_master      BUFx2_ASAP7_75t_L
set hold_buffer_density     0.5

# Region plan: every region's units at most this density at the floorplan,
# and the matrix read at least this share of W from the notch's inner corner
set region_density_limit    0.66
set read_clearance_share    0.15

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ---------------------------------------------------------------------------
# Area from the netlist
# ---------------------------------------------------------------------------

# Scan flops replace the plain ones after the floorplan, so their extra
# area is counted here.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) \
                                      * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Taps stand at the tap pitch in every row. Endcaps close both ends of every
# row and of every row piece that a macro cuts.
set tap_master   [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width    [expr {[$tap_master getWidth] / double($dbu)}]
set tap_area     [expr {$tap_width * $row_height}]
set macro_rows   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_rows [expr {int(ceil([[$inst getMaster] getHeight] / double($dbu) / $row_height))}]
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The largest bounding box on the site and row grid at the block's aspect
# within the area limit. The notch keeps its size.
set die_width    [snap_down [expr {sqrt($die_area_limit / $aspect_ratio)}] $site_width]
set die_height   [snap_down [expr {$aspect_ratio * $die_width}] $row_height]
if {$die_width * $die_height > $die_area_limit} {
  error "floorplan: bounding box [expr {$die_width * $die_height}] um2 over $die_area_limit"
}
lassign $notch_size notch_width notch_height
set notch_x      [expr {$die_width - $notch_width}]
set notch_y      [expr {$die_height - $notch_height}]
set m            $core_margin

set die_polygon [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                      $notch_x $die_height  0 $die_height]
set core_polygon [list $m $m  [expr {$die_width - $m}] $m \
                       [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                       $m [expr {$die_height - $m}]]
set core_l_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - $notch_width * $notch_height}]

# Starting utilization by the block's formula: cells, scan, taps and macros
# over the L-shaped core
set core_rows [expr {($die_height - 2 * $m) / $row_height}]
set tap_count [expr {($core_l_area - $macro_area) / $row_height / (2.0 * $::env(TAP_DISTANCE)) \
                     + 2 * ($core_rows + $macro_rows)}]
puts [format "floorplan: starting utilization %.1f %% by the block's formula" \
        [expr {100.0 * ($cell_area + $scan_area + $macro_area + $tap_count * $tap_area) / $core_l_area}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2" \
        $cell_area $scan_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, L core %.0f um2" \
        $die_width $die_height $notch_width $notch_height $core_l_area]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Boxes in microns from the die's origin, {x1 y1 x2 y2}. The SVD region lies
# above the store with the store's two pin channels, and the correlator
# region under the notch east of the store.
set W $die_width
set H $die_height

set ram_master      [$db findMaster fakeram_256x64]
set ram_width       [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height      [expr {[$ram_master getHeight] / double($dbu)}]
set vector_master   [$db findMaster fakeram7_128x64]
set vector_width    [expr {[$vector_master getWidth] / double($dbu)}]
set vector_height   [expr {[$vector_master getHeight] / double($dbu)}]
set fifo_master     [$db findMaster fakeregfile_64x64]
set fifo_width      [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height     [expr {[$fifo_master getHeight] / double($dbu)}]

# Two channels between four columns. A channel must keep rows of at least
# min_row_width, the shortest piece that cut_rows keeps, after the row halo
# on both sides.
set channel_min   [snap_up [expr {$min_row_width + 2 * $row_halo_x + $site_width}] $site_width]
set channel_width [expr {max($channel_min, \
                    floor((0.5 * $W - $m - 4 * $ram_width) / 2.0 / $site_width) * $site_width)}]
set store_east    [expr {$m + 4 * $ram_width + 2 * $channel_width}]

# The two macros of a column are not abutted. The lowest signal pin of the
# upper one lies 0.048 um above its edge, and its M4 wire then came within
# the wide-metal spacing (0.072 um) of the lower one's obstruction. A gap of
# one row pitch, rounded up to the M4 pitch, clears that and takes no row.
set pin_pitch     [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]
set stack_gap     [snap_up $row_height $pin_pitch]
set store_top     [expr {$m + 2 * $ram_height + $stack_gap + $row_halo_y}]

# Column edges of the matrix store, from the west
set column_x [list $m \
                   [expr {$m + $ram_width + $channel_width}] \
                   [expr {$m + 2 * $ram_width + $channel_width}] \
                   [expr {$m + 3 * $ram_width + 2 * $channel_width}]]

# Regions as lists of boxes. The store's two pin channels count as SVD rows,
# and the whole correlator with the capacity unit sits under the notch.
set region(svd) [list [list 0 $store_top $notch_x $H] \
                      [list [expr {[lindex $column_x 0] + $ram_width}] 0 [lindex $column_x 1] $store_top] \
                      [list [expr {[lindex $column_x 2] + $ram_width}] 0 [lindex $column_x 3] $store_top]]
set region(correlator) [list [list $store_east 0 $W $notch_y]]

foreach name [lsort [array names region]] {
  foreach box $region($name) {
    puts [format "floorplan: region %-11s %7.2f %7.2f %7.2f %7.2f" $name {*}$box]
  }
}

# ---------------------------------------------------------------------------
# Macro queries
# ---------------------------------------------------------------------------

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# A FIFO belongs to the receive chain whose port reaches its write data,
# through at most a few cells.
proc chain_of_fifo {name} {
  set inst [[ord::get_db_block] findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^rx(\d)_} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  error "floorplan: no receive chain reaches $name"
}

set matrix_macros [macros_of fakeram_256x64]
set vector_macros [macros_of fakeram7_128x64]
set fifo_macros   [macros_of fakeregfile_64x64]
if {[llength $matrix_macros] != 8 || [llength $vector_macros] != 2 || [llength $fifo_macros] != 4} {
  error "floorplan: expected 8, 2 and 4 macros, found\
         [llength $matrix_macros], [llength $vector_macros] and [llength $fifo_macros]"
}
foreach name $fifo_macros {
  set fifo_of_chain([chain_of_fifo $name]) $name
}
if {[lsort [array names fifo_of_chain]] ne {0 1 2 3}} {
  error "floorplan: FIFOs map to chains [array names fifo_of_chain]"
}

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------

# Every macro keeps its pins on the west edge (R0) or turns them east (MY).
# Rows of macros go on multiples of the M4 pitch, which puts their M4 pins
# on tracks; those flush with a top edge are snapped down into the core.
# Pin-side keep-outs hold normal logic back so that hold buffers can go
# there later. The placer avoids them, and detailed placement may fill them.
set macro_plan {}

proc keep_out_depth {master} {
  global hold_buffers_per_input hold_buffer_master hold_buffer_density dbu site_width
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
        && ![string match *clk* [$mterm getName]]} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster $hold_buffer_master]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  set edge [expr {[$master getHeight] / double($dbu)}]
  set depth [expr {$inputs * $hold_buffers_per_input * $buffer_area / $edge / $hold_buffer_density}]
  return [snap_up [expr {max($depth, 1.0)}] $site_width]
}

proc put_macro {name x y orientation} {
  global macro_plan m W H notch_x notch_y dbu
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set eps 1e-6
  if {$x1 < $m - $eps || $y1 < $m - $eps || $x2 > $W - $m + $eps || $y2 > $H - $m + $eps
      || ($x2 > $notch_x - $m + $eps && $y2 > $notch_y - $m + $eps)} {
    error "floorplan: $name at $x1 $y1 $x2 $y2 leaves the core"
  }
  lappend macro_plan $name
}

# Matrix store, columns of two, pins into the two channels
set column_orientation {MY R0 MY R0}
foreach name $matrix_macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set y [snap_up [expr {$m + ($index % 2) * ($ram_height + $stack_gap)}] $pin_pitch]
  put_macro $name [lindex $column_x $column] $y [lindex $column_orientation $column]
}

# Vector store in the northwest corner, sharing one channel
set vector_y [snap_down [expr {$H - $m - $vector_height}] $pin_pitch]
put_macro [lindex $vector_macros 0] $m $vector_y MY
put_macro [lindex $vector_macros 1] [expr {$m + $vector_width + $channel_width}] $vector_y R0

# Every FIFO under the notch's south edge, evenly from the store's east side
# to the die's east edge: chains 3 and 2, whose ports are on the notch's
# west edge, nearer the store, chains 0 and 1 further east. Each chain's
# lanes then cluster round their own FIFO.
set fifo_top   [snap_down [expr {$notch_y - $m - $fifo_height}] $pin_pitch]
set fifo_depth [keep_out_depth $fifo_master]
set fifo_first [snap_up [expr {$store_east + 2 * $row_halo_x + $fifo_depth}] $site_width]
set fifo_last  [expr {$W - $m - $fifo_width}]
set fifo_step  [expr {($fifo_last - $fifo_first) / 3.0}]
foreach chain {3 2 0 1} slot {0 1 2 3} {
  put_macro $fifo_of_chain($chain) [snap [expr {$fifo_first + $slot * $fifo_step}] $site_width] $fifo_top R0
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

foreach name $macro_plan {
  set inst   [$block findInst $name]
  set box    [$inst getBBox]
  set depth  [expr {round([keep_out_depth [$inst getMaster]] * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $depth}]
  } else {
    set x1 [expr {[$box xMin] - $depth}]
    set x2 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  odb::dbBox_create $inst [expr {round($row_halo_x * $dbu)}] [expr {round($row_halo_y * $dbu)}] \
                          [expr {round($row_halo_x * $dbu)}] [expr {round($row_halo_y * $dbu)}]
  puts [format "floorplan: %-40s %-3s at %8.3f %8.3f, pin keep-out %.2f um" $name \
          [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {$depth / double($dbu)}]]
}

# Rows stop a halo short of every macro, and pieces narrower than a tap
# pitch allows are removed, so every row left gets its taps.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $min_row_width

# ---------------------------------------------------------------------------
# Region densities
# ---------------------------------------------------------------------------

# Each unit's cell area, scan flops counted, against the rows that its
# region keeps after the macros' halos and pin keep-outs. Units are found
# by instance name, and the rest of the top level counts as correlator.
set unit_regions {
  {^u_(svd|vstore|result|regs|hstore)[./]}  svd
}
foreach name [array names region] {
  set unit_area($name) 0.0
  set row_area($name)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set home correlator
  foreach {pattern name} $unit_regions {
    if {[regexp $pattern [$inst getName]]} {
      set home $name
      break
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set area [expr {[$twin getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set unit_area($home) [expr {$unit_area($home) + $area}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach name [array names region] {
    foreach area $region($name) {
      set free [overlap $row_box $area]
      if {$free == 0} {
        continue
      }
      lassign $area x1 y1 x2 y2
      set inside [list [expr {max($x1, [lindex $row_box 0])}] [lindex $row_box 1] \
                       [expr {min($x2, [lindex $row_box 2])}] [lindex $row_box 3]]
      foreach keep_out $keep_outs {
        set free [expr {$free - [overlap $inside $keep_out]}]
      }
      set row_area($name) [expr {$row_area($name) + $free}]
    }
  }
}

set region_failures 0
foreach name [lsort [array names region]] {
  set density [expr {$unit_area($name) / $row_area($name)}]
  set verdict [expr {$density <= $region_density_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr region_failures
  }
  puts [format "floorplan: %s region %-10s units %6.0f um2 in %6.0f um2 of rows, density %.2f, at most %.2f" \
          $verdict $name $unit_area($name) $row_area($name) $density $region_density_limit]
}

# The matrix read leaves the east channel northwards, clear of the notch's
# inner corner
set read_east      [lindex $column_x 3]
set read_clearance [expr {$notch_x - $read_east}]
set verdict [expr {$read_clearance >= $read_clearance_share * $W ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr region_failures
}
puts [format "floorplan: %s matrix read %.1f um from the notch's inner corner, at least %.1f (%.2f W)" \
        $verdict $read_clearance [expr {$read_clearance_share * $W}] $read_clearance_share]
if {$region_failures > 0} {
  error "floorplan: $region_failures region guard(s) failed"
}
