# ===========================================================================
# check_scan_shift.tcl : netlist of a stitched layout for simulation
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(SCAN_DB)

# Taps and fill have no function and no simulation model.
set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] {
  lappend physical $master
  regsub {_L$} $master _SL twin
  if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend physical $twin
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
