# ============================================================================
# grt_layers.tcl : global routing layers and track reserve
# ============================================================================

# M2 and M3 serve the cell pins and keep the usual quarter of their tracks in
# reserve. M4 to M7 carry the channel wires between the tiles, where no cell
# pin needs access, so they keep 15%. The placer keeps the floorplan's
# quarter, so this is set for global routing only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
