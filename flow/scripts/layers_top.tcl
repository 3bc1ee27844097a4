# ============================================================================
# layers_top.tcl: global routing capacity of the top by layer
# ============================================================================

# M6 and M7 carry the trunks over the slices, where no cell or pin takes a
# track, so they keep more of their tracks than the layers of the spine.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
