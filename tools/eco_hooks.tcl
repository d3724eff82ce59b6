# Router hooks of the spare-cell ECO

# Keep the nets of the ECO on the given layers in both routers
proc hook_eco_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
