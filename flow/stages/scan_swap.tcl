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

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low, which would
# stop the registers behind them in scan shift. Each one joins the scan
# enable, and a tie cell left without loads goes.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CLOCK_GATE_CELLS)} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    lappend tie_nets $net
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
set removed 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_swap: [$net getName] held a clock gate's test enable and is driven by\
               [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_swap: $joined clock gate test enables joined to $::env(SCAN_ENABLE_PORT),\
      $removed tie cells removed"
