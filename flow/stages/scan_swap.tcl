# ===========================================================================
# scan_swap.tcl : plain flops to scan flops, enable joined
# ===========================================================================

# The scan twin has two more pins, so the master cannot be swapped in place.
# Each flop is rebuilt under its own name on the same nets, and its scan
# input stays open until the chains are stitched after global placement.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan_swap: no net on port $::env(SCAN_ENABLE_PORT)"
}
set scan_enable [$scan_port getNet]

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(\S+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend skipped [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name       [$inst getName]
  set status     [$inst getPlacementStatus]
  set location   [$inst getLocation]
  set orient     [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

puts "scan_swap: $swapped flops now scan flops"
if {[llength $skipped] > 0} {
  error "scan_swap: [llength $skipped] sequential cells without a scan twin,\
         first [lindex $skipped 0]"
}
