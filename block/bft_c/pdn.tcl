# ===========================================================================
# pdn.tcl : bft_c power grid, rails to the M9 supply pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set rail_width    0.018
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m5_offset     0.300
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      5.4
set m6_offset     0.513
set pad_width     0.288
set pad_pitch     5.4
set pad_offset    2.7
set mesh_width    1.6
set m8_pitch      10.8
set m9_pitch      10.8
set m9_offset     5.0
set macro_pitch   2.7
set fifo_pitch    1.08
set v6_cut_pitch  0.078
set v8_cut_pitch  0.114

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M6 and M8 run the same way, so every M8 strap is laid over an M6 strap of
# its own net, VSS half an M8 pitch from VDD. M8 at twice the M6 pitch per
# net keeps the M5 runs between fed M6 straps to 5.4 um. Offsets are strap
# centres, and each M6 pair starts with VSS. M7 is drawn as full straps here
# and cut back to pads under M8 below. Pads every 5.4 um hold the drop at
# the FIFOs, which sit at the grid's edge beside the notch, near that of the
# rest of the core.
set m6_vdd_offset [expr {$m6_offset + $m6_width + $m6_spacing}]
set m8_vdd_offset [expr {$m6_vdd_offset + $m8_pitch / 2.0}]
set m8_vss_offset $m6_offset

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
               -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
               -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $pad_width -pitch $pad_pitch \
               -offset $pad_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
               -offset $m8_vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
               -offset $m8_vss_offset -nets VSS
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch \
               -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Extra M5 straps cross every macro and land on its M4 supply stripes, at
# twice the core's density. The FIFOs take their whole current through a
# narrow outline next to the notch, so they get five times the density.
define_pdn_grid -name fifo_macros -macro -cells fakeregfile_64x64 -orient {R0 MY} \
                -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid fifo_macros -layer M5 -width $m5_width -spacing $m5_spacing \
               -pitch $fifo_pitch -offset $m5_offset
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

define_pdn_grid -name macros -macro -default -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
               -pitch $macro_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# M7 pads
# ---------------------------------------------------------------------------

# Each M7 strap is cut to the stretches under an M8 strap of its net, and
# V6 cuts outside those pads are removed.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m7    [$tech findLayer M7]
set m8    [$tech findLayer M8]

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set pad_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    set mesh {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m7} {
        lappend straps $box
      } elseif {[$box getTechLayer] eq $m8} {
        lappend mesh [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set pads {}
    foreach strap $straps {
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      foreach span $mesh {
        lassign $span mesh_x1 y1 mesh_x2 y2
        if {$y2 > [$strap yMin] && $y1 < [$strap yMax] && $mesh_x1 <= $x1 && $mesh_x2 >= $x2} {
          lappend pads [list $x1 [expr {max($y1, [$strap yMin])}] $x2 [expr {min($y2, [$strap yMax])}]]
        }
      }
      odb::dbSBox_destroy $strap
    }
    foreach pad $pads {
      odb::dbSBox_create $swire $m7 {*}$pad STRIPE
      incr pad_count
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ne {M6 M7}} {
        continue
      }
      set inside 0
      foreach pad $pads {
        lassign $pad x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
puts "pdn: $pad_count M7 pads"
