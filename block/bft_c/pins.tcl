# ===========================================================================
# pins.tcl : bft_c pin plan by interface and edge
# ===========================================================================

# Needs the outline of floorplan.tcl: die_width, die_height, notch_x, notch_y,
# and the matrix store's top, store_top.

set pin_length  0.3
set corner_gap  1.0

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc track_near {layer coordinate} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set origin [lindex $lines 0]
  set step   [expr {[lindex $lines 1] - $origin}]
  set index  [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# A macro within a few microns of an edge blocks M1 to M4 there, so pins
# beside it go on the next horizontal layer up.
proc beside_macro {edge_x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set near [expr {min(abs([$box xMin] / double($dbu) - $edge_x), abs([$box xMax] / double($dbu) - $edge_x))}]
    if {$near < 3.0 && $y > [$box yMin] / double($dbu) - 0.5 && $y < [$box yMax] / double($dbu) + 0.5} {
      return 1
    }
  }
  return 0
}

# Spreads ports evenly over one stretch of an edge, in list order from
# start to end. Vertical edges take M4 (M6 beside a macro), horizontal
# edges M5. Every pin ends on its edge, the notch's inner edges included.
proc place_edge {ports edge start end {layer ""}} {
  global pin_length notch_x notch_y
  set count [llength $ports]
  set pitch [expr {($end - $start) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    switch $edge {
      west        { set edge_x 0.0;      set inward  1 }
      notch_west  { set edge_x $notch_x; set inward -1 }
      south       { set edge_y 0.0;      set inward  1 }
      notch_south { set edge_y $notch_y; set inward -1 }
    }
    if {$edge eq "west" || $edge eq "notch_west"} {
      set pin_layer $layer
      if {$pin_layer eq ""} {
        set pin_layer [expr {[beside_macro $edge_x $along] ? "M6" : "M4"}]
      }
      set y [track_near $pin_layer $along]
      set x [expr {$edge_x + $inward * $pin_length / 2.0}]
      set width [[[[ord::get_db] getTech] findLayer $pin_layer] getWidth]
      set size [list $pin_length [expr {$width / 1000.0}]]
    } else {
      set pin_layer [expr {$layer eq "" ? "M5" : $layer}]
      set x [track_near $pin_layer $along]
      set y [expr {$edge_y + $inward * $pin_length / 2.0}]
      set width [[[[ord::get_db] getTech] findLayer $pin_layer] getWidth]
      set size [list [expr {$width / 1000.0}] $pin_length]
    }
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size $size
    incr index
  }
}

set W $die_width
set H $die_height

# ---------------------------------------------------------------------------
# Sample streams on the notch's inner edges
# ---------------------------------------------------------------------------

# Chain order runs outwards from the inner corner, where the sample clock
# and its reset enter.
set south_ports [concat clk_sample rx0_valid [bus rx0_data 64] rx1_valid [bus rx1_data 64]]
place_edge $south_ports notch_south [expr {$notch_x + $corner_gap}] [expr {$W - $corner_gap}]

set west_ports [concat rst_sample_n rx2_valid [bus rx2_data 64] rx3_valid [bus rx3_data 64]]
place_edge $west_ports notch_west [expr {$notch_y + $corner_gap}] [expr {$H - $corner_gap}] M6

# ---------------------------------------------------------------------------
# West edge, above the matrix store
# ---------------------------------------------------------------------------

# Listed from south to north. Half the height falls inside the store's upper
# macros here, so the core clock enters 8 um above the store, as on the
# block, with the synchronizer below it.
set register_ports [concat reg_req reg_we [bus reg_addr 12] [bus reg_wdata 32] \
                           reg_ack [bus reg_rdata 32] clk_reg rst_reg_n]
set result_ports   [concat res_valid res_last res_ready [bus res_data 64]]
set sync_ports     [concat sync_valid [bus sync_delay 16] [bus sync_pairs 9]]

place_edge $sync_ports     west [expr {$store_top + 0.5}] [expr {$store_top + 7.5}]
place_edge {clk_core}      west [expr {$store_top + 7.5}] [expr {$store_top + 8.5}]
place_edge {rst_core_n}    west [expr {$store_top + 8.5}] [expr {$store_top + 9.5}]
place_edge $result_ports   west [expr {0.62 * $H}] [expr {0.80 * $H}]
place_edge $register_ports west [expr {0.80 * $H}] [expr {$H - $corner_gap}]

# ---------------------------------------------------------------------------
# Scan ports on the south edge under the correlator
# ---------------------------------------------------------------------------

set scan_ports {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $scan_ports south [expr {0.55 * $W}] [expr {0.95 * $W}]
