# ===========================================================================
# layout_hooks.tcl : layout tool commands that OpenROAD lacks
# ===========================================================================

# Layer range of single nets, kept by the global and the detailed router
proc hold_nets_to_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}
