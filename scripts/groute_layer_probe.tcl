# ===========================================================================
# groute_layer_probe.tcl : global-route estimate with nets moved to layers
# ===========================================================================

source [file join [file dirname [info script]] .. flow stages load.tcl]
read_db $::env(PROBE_DB)

# Functional mode at the slow corner, as the slack correlation check times it
set ::clock_tree_built 1
read_sdc -mode func $::env(PROBE_SDC)
define_scene ss_func -mode func -liberty $::env(SS_LIB_FILES)
set_mode func
source $::env(SET_RC_TCL)

# Routed block from its SPEF, or the global-route estimate
if {[info exists ::env(PROBE_ROUTED_SPEF)] && $::env(PROBE_ROUTED_SPEF) ne ""} {
  read_spef $::env(PROBE_ROUTED_SPEF)
  set parasitics "routed [file normalize $::env(PROBE_ROUTED_SPEF)]"
} else {
  # Nets held to a layer range and routed again on the grid
  #
  # PROBE_LAYERS holds pairs of a net list and a layer range, for example
  # {{net1585} M6-M7 {u_result._0546_} M4-M4}. Only those nets are routed
  # again, and every other guide stays as the stage saved it.
  set moves [expr {[info exists ::env(PROBE_LAYERS)] ? $::env(PROBE_LAYERS) : {}}]
  if {[llength $moves] % 2} {
    error "groute_layer_probe: PROBE_LAYERS needs pairs of nets and layers, got $moves"
  }
  if {[llength $moves] > 0} {
    source $::env(LAYOUT_HOOKS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    foreach {nets layers} $moves {
      foreach name $nets {
        if {[llength [get_nets -quiet $name]] != 1} {
          error "groute_layer_probe: no net $name"
        }
      }
      hold_nets_to_layers $nets $layers
      puts "groute_layer_probe: [join $nets { }] held to $layers"
    }
    global_route -end_incremental
  }
  if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
    estimate_parasitics -global_routing -spef_file $::env(PROBE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
  set parasitics "groute layers {$moves}"
}

# Full path into one endpoint
if {[info exists ::env(PROBE_PATH)] && $::env(PROBE_PATH) ne ""} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $::env(PROBE_PATH)]]
  if {[llength $pin] != 1} {
    error "groute_layer_probe: no endpoint $::env(PROBE_PATH)"
  }
  report_checks -to $pin -path_delay max -fields {slew cap input_pins fanout} -digits 2 -format full_clock_expanded
}

# Slack of each endpoint that the routed block named
set out [open $::env(PROBE_OUT) w]
puts $out "# [file normalize $::env(PROBE_DB)] $parasitics"
set names [open $::env(PROBE_ENDPOINTS)]
set count 0
while {[gets $names line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 1} {
    continue
  }
  set name [lindex $line 0]
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pin] != 1} {
    error "groute_layer_probe: no endpoint $name"
  }
  puts $out [format "%s %.3f" $name [get_property $pin slack_max]]
  incr count
}
close $names
close $out
if {$count == 0} {
  error "groute_layer_probe: no endpoints in $::env(PROBE_ENDPOINTS)"
}
puts "groute_layer_probe: $count endpoints written to $::env(PROBE_OUT)"
