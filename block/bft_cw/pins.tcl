# ===========================================================================
# pins.tcl : bft_cw pins copied from the compact derivative
# ===========================================================================

# The derivative stands in the compact derivative's slot, so every signal
# pin takes that layout's recorded layer, centre and size. Re-deriving the
# plan would move the west edge's core pins, which count from the store's
# top, because one 84 um macro stands 0.288 um lower than two stacked 42 um
# ones. pin_places.txt is written by scripts/pin_copy.py.
set pin_table [file join $::env(BLOCK_DIR) pin_places.txt]

set pin_count 0
set handle [open $pin_table]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x y width height
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "pins: $name of $pin_table is not a port of the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr pin_count
}
close $handle

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$pin_count != $signal_ports} {
  error "pins: $pin_table places $pin_count pins, the netlist has $signal_ports signal ports"
}
puts "pins: $pin_count pins placed from $pin_table"
