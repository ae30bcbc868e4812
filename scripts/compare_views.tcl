# ===========================================================================
# compare_views.tcl : port timing of a timing model or of the block
# ===========================================================================

set side   $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
# The views' top cell, which a level may name apart from the netlist's
set design $::env(DESIGN_NAME)
if {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne ""} {
  set design $::env(VIEW_CELL)
}

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)

# The first library sets the units of the constraints, so the model, in
# picoseconds and femtofarads, is read ahead of the memories' views.
if {$side eq "model"} {
  read_liberty [file join $::env(VIEWS_DIR) ${design}_$corner.lib]
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The model side is a top with one instance of the block, each port passed
# straight through, as a design that uses the block would see it.
if {$side eq "model"} {
  read_lef [file join $::env(VIEWS_DIR) $design.lef]

  set inputs  {}
  set outputs {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_property $pin name]
    set base $name
    set bit  ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {[info exists width($base)]} {
      set width($base) [expr {max($width($base), $bit + 1)}]
      continue
    }
    set width($base) [expr {$bit eq "" ? 0 : $bit + 1}]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $base
    } else {
      lappend outputs $base
    }
  }
  set top [file join $::env(COMPARE_DIR) top_$corner.v]
  set handle [open $top w]
  puts $handle "module ${design}_top ([join [concat $inputs $outputs] {, }]);"
  foreach port $inputs {
    puts $handle "  input [expr {$width($port) ? "\[[expr {$width($port) - 1}]:0\] " : ""}]$port;"
  }
  foreach port $outputs {
    puts $handle "  output [expr {$width($port) ? "\[[expr {$width($port) - 1}]:0\] " : ""}]$port;"
  }
  set connections {}
  foreach port [concat $inputs $outputs] {
    lappend connections ".$port\($port\)"
  }
  puts $handle "  $design u_$design ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design ${design}_top
} else {
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_db $::env(STAGE_INPUT)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The functional constraints as the models were written from them. Each
# group's port delays are then set to zero at its clock port, and the clock
# uncertainty to zero, so that a slack reads as a setup, hold or
# clock-to-output figure. The block's own delays are taken from the mean
# register clock arrival, which a model cannot hold.
set ::clock_tree_built  1
set ::sdc_input_drivers 0
set ::sdc_block_model   [expr {$side eq "model"}]
read_sdc $::env(SDC_FUNC)
if {$side eq "block"} {
  read_spef $::env(SPEF)
}
set_clock_uncertainty 0 [all_clocks]

set groups {
  sample_inputs  clk_sample  input   {rx*_valid rx*_data[*]}
  core_inputs    clk_core    input   {sync_valid sync_delay[*] sync_pairs[*] res_ready}
  core_outputs   clk_core    output  {res_valid res_last res_data[*]}
  register_in    clk_reg     input   {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_out   clk_reg     output  {reg_ack reg_rdata[*]}
  scan_in_core   clk_core    input   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
  scan_out_core  clk_core    output  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
  scan_in_sample clk_sample  input   {scan_in[6]}
  scan_out_sample clk_sample output  {scan_out[6]}
  scan_in_reg    clk_reg     input   {scan_in[7]}
  scan_out_reg   clk_reg     output  {scan_out[7]}
}

foreach {group clock direction patterns} $groups {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $ports
    set_input_delay 0 -clock $clock $ports
  } else {
    unset_output_delay -clock $clock $ports
    set_output_delay 0 -clock $clock $ports
  }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# Worst over the group of the paths that its own clock captures, in ps:
# setup = period - slack and hold = -slack for inputs, and the latest and
# earliest clock-to-output for outputs.
proc worst_slack {ports direction delay clock} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  }
  set worst ""
  set count 0
  foreach end $ends {
    set capture [get_property $end endpoint_clock]
    set launch  [get_property $end startpoint_clock]
    if {$capture eq "" || $launch eq "" || [get_full_name $capture] ne $clock || [get_full_name $launch] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  return [list $worst $count]
}

set handle [open $::env(COMPARE_OUT) w]
puts $handle "group\tclock\tfigure\tvalue_ps\tpaths"
foreach {group clock direction patterns} $groups {
  set ports  [get_ports $patterns]
  set period [get_property [get_clocks $clock] period]
  lassign [worst_slack $ports $direction max $clock] late late_count
  lassign [worst_slack $ports $direction min $clock] early early_count
  if {$direction eq "input"} {
    set figures [list setup [expr {$late eq "" ? "" : $period - $late}] $late_count \
                      hold  [expr {$early eq "" ? "" : -$early}] $early_count]
  } else {
    set figures [list clock_to_output_max [expr {$late eq "" ? "" : $period - $late}] $late_count \
                      clock_to_output_min $early $early_count]
  }
  foreach {figure value count} $figures {
    set text [expr {$value eq "" ? "none" : [format %.1f $value]}]
    puts $handle "$group\t$clock\t$figure\t$text\t$count"
    puts [format "compare: %-6s %-3s %-16s %-20s %10s ps over %d paths" $side $corner $group $figure $text $count]
  }
}
close $handle
