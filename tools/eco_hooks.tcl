# ECO ROUTING
# laypnr routes the ECO's nets within their layer range (set_net_routing), first and on their guides'
# layers (-first_nets without timing). Without these, a net with guides on M2 to M3 was routed up to M5.
proc eco_route_setup {nets layers} {
  set_net_routing -layers $layers $nets
  return [list -first_nets $nets -no_timing]
}
