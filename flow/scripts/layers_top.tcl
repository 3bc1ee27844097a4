# ============================================================================
# layers_top.tcl: global routing capacity of the top by layer
# ============================================================================

# M6 and M7 carry the trunks over the slices, where no cell or pin takes a
# track, so they keep more of their tracks than the layers of the spine.
# At 0.25 and 0.10 with 12 congestion iterations the route overflowed 916
# times (M4 517, M6 288), at the elbow where the south trunk turns and in
# the column's 10.8 um channels, which carry each slice's 512 completion
# bits to its north edge (run T8). The channels are at the specification's
# limit, so the layers give more of their tracks.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
