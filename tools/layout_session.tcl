# Layout tool session settings

# Bound the skew of the clock trees
# laypnr's tree builder spends skew on timing unless its own -max_skew option bounds it.
proc tree_skew_options {limit} {
  return [list -max_skew $limit]
}

# Silence the timer's warning on tied model pins
# The top's functional constraints tie the partitions' chain inputs on purpose, and laypnr's timer
# warns (STA-3793) that the partition models then see constant pins.
suppress_message STA 3793

# Give single nets a range of routing layers
# laypnr's set_net_routing binds each net to its range, in the global and the detailed router.
proc route_nets_on_layers {nets low high} {
  if {![llength $nets]} return
  set_net_routing -layers $low-$high [lmap net $nets { $net getName }]
}
