# Nets kept to a layer range up to their pin access; set_routing_layers -clock leaves short
# trunk nets free.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets {sta::db_to_sta_net $net}]
}

# Hold repair that adds cells only at the ends under the margin. Without -hold_missed_only laypnr
# also pads ends that meet the margin narrowly: at 0.1 ns, 298 of the 439 ends up to 0.167 ns.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
