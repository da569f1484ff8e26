# laypnr rules of the metal-only ECO

# Keep nets on a span of routing layers, by laypnr's own per-net rule, which OpenROAD lacks
proc route_on_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top [get_nets $nets]
}
