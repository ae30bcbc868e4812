# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ===========================================================================

# Chains are numbered in the order of CLOCKS, and every chain stays inside
# one clock domain, so none needs a lockup latch. Each chain runs up one
# half of its strip and down the other, so that it starts and ends near the
# edge where the scan ports are.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock domain of every scan flop
# ---------------------------------------------------------------------------

# A clock net is followed back through clock gates and single-input cells
# to the port that drives it.
proc clock_port_of {net} {
  for {set level 0} {$level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Cells that only pass a signal on: buffers and inverters
proc passes_through {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_port_of $clock_net]}]
  if {$clock ni $::env(CLOCKS)} {
    error "scan_stitch: [$inst getName] is clocked by no clock port ($clock)"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [$inst getName] \
                              [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set domain([$inst getName]) $clock
}

# A synchronizer's first stage takes its data from another domain's flop or
# from a raw reset, through buffers and inverters at most.
proc first_stage {name} {
  global domain
  set net [[[[ord::get_db_block] findInst $name] findITerm D] getNet]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::env(RESET_PORTS)} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[info exists domain([$driver getName])]} {
      return [expr {$domain([$driver getName]) ne $domain($name)}]
    }
    if {![passes_through $driver]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Chains per clock
# ---------------------------------------------------------------------------

set scan_in_ports  {}
set scan_out_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_IN_PORTS)\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
    lappend scan_in_ports [list $bit [$bterm getName]]
  }
  if {[regexp "^$::env(SCAN_OUT_PORTS)\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
    lappend scan_out_ports [list $bit [$bterm getName]]
  }
}
set chain_count [llength $scan_in_ports]
if {$chain_count != [llength $scan_out_ports] || $chain_count < [llength [dict keys $flops]]} {
  error "scan_stitch: $chain_count scan inputs, [llength $scan_out_ports] scan outputs\
         and [llength [dict keys $flops]] clock domains"
}
set scan_in_ports  [lsort -integer -index 0 $scan_in_ports]
set scan_out_ports [lsort -integer -index 0 $scan_out_ports]

# One chain for every clock that has flops, then each spare chain to the
# clock whose chains are longest, which keeps the shift as short as it goes
set clocks {}
foreach clock $::env(CLOCKS) {
  if {[dict exists $flops $clock]} {
    lappend clocks $clock
    set chains($clock) 1
  }
}
for {set spare [expr {$chain_count - [llength $clocks]}]} {$spare > 0} {incr spare -1} {
  set longest [lindex $clocks 0]
  foreach clock $clocks {
    if {[llength [dict get $flops $clock]] / double($chains($clock))
        > [llength [dict get $flops $longest]] / double($chains($longest))} {
      set longest $clock
    }
  }
  incr chains($longest)
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

set band 10.0

proc snake {points upward} {
  global band
  set keyed {}
  foreach point $points {
    lassign $point name x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $keyed]
  set names {}
  foreach entry $keyed {
    lappend names [lindex $entry 2]
  }
  return $names
}

set chain_flops {}
foreach clock $clocks {
  set points [lsort -real -index 1 [dict get $flops $clock]]
  set count  [llength $points]
  for {set strip 0} {$strip < $chains($clock)} {incr strip} {
    set first [expr {$strip * $count / $chains($clock)}]
    set last  [expr {($strip + 1) * $count / $chains($clock) - 1}]
    set part  [lrange $points $first $last]
    set half  [expr {[llength $part] / 2}]
    set order [concat [snake [lrange $part 0 [expr {$half - 1}]] 1] \
                      [snake [lrange $part $half end] 0]]

    # Never end on a synchronizer's first stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: a $clock chain holds only synchronizer first stages"
    }
    set tail  [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chain_flops [list $clock $order]
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# ---------------------------------------------------------------------------
# Scan output gates
# ---------------------------------------------------------------------------

# Cells that placement may not move, and the ones placed here
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Fixes a cell on the free site nearest to a point, in the row nearest to it
proc fix_near {inst x y} {
  global fixed_boxes
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - $width} {
      continue
    }
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no row for [$inst getName] at $x $y"
  }
  set box   [$best getBBox]
  set site  [[$best getSite] getWidth]
  set first [expr {$x - ($x - [$box xMin]) % $site}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$first + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
      continue
    }
    set free 1
    foreach other $fixed_boxes {
      lassign $other x1 y1 x2 y2
      if {$left < $x2 && $left + $width > $x1 && [$box yMin] < $y2 && [$box yMin] + $height > $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$best getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      lappend fixed_boxes [list $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}]]
      return
    }
  }
  error "scan_stitch: no free site for [$inst getName] near $x $y"
}

set gate_master   [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
  error "scan_stitch: AND2x2_ASAP7_75t_L or BUFx2_ASAP7_75t_L missing from the libraries"
}
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_stitch: $::env(SCAN_ENABLE_PORT) drives no net"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

file mkdir $::env(RESULTS_DIR)
set record [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $record "# chain position instance clock inversions"
puts $record "# Instance names are the netlist's, without escapes."
puts $record "# A scan flop has only QN, so the value loaded from the scan input reaches"
puts $record "# position N inverted N times. Scan_out is the last flop's QN through"
puts $record "# an AND2 with the scan enable and a buffer, which hold it at 0 in function mode"
puts $record "# and pass it unchanged in shift, so a chain's parity (its length modulo 2)"
puts $record "# says whether the scan output is inverted."

set chain 0
foreach entry $chain_flops {
  lassign $entry clock order
  set previous [net_of_port [lindex $scan_in_ports $chain 1]]
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    puts $record "$chain $position [string map {\\\[ \[ \\\] \]} $name] $clock [expr {$position % 2}]"
    set previous [output_net $inst]
    incr position
  }

  # The scan output's tie cell gives way to the chain's last flop
  set port [$block findBTerm [lindex $scan_out_ports $chain 1]]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  # No reset clears the last flop, so the port is gated with the scan enable to
  # read 0 in function mode, as the RTL ties it. The port's buffer is added
  # here, because port buffering skips an output that is constant in the
  # function constraints. Both are fixed at the pin.
  set gate   [odb::dbInst_create $block $gate_master "chain_end_gate_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "chain_end_buffer_$chain"]
  set gated  [odb::dbNet_create $block "chain_end_gated_$chain"]
  set driven [odb::dbNet_create $block "chain_end_buffered_$chain"]
  [$gate findITerm A] connect $scan_enable_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $driven
  $port connect $driven

  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  fix_near $buffer $pin_x $pin_y
  fix_near $gate [[$buffer getBBox] xMin] $pin_y

  puts $record "# chain $chain $clock [llength $order] flops, output parity [expr {[llength $order] % 2}]"
  puts [format "scan_stitch: chain %d on %-10s %5d flops, output parity %d" \
          $chain $clock [llength $order] [expr {[llength $order] % 2}]]
  incr chain
}
close $record
