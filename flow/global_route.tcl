# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep room for pin access on the low layers, and give the upper layers more of their tracks.
# Over the macro row M1 to M4 are blocked, so wires that cross it horizontally have only M6;
# run f1 overflowed there (10,858 gcells after five rounds, nearly all horizontal, over banks 1
# and 2) with the platform's 25% reduction on every layer.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# Take the clock tree's double-spacing rule off its nets. In runs r7 and r8 the router dropped it
# from one gated root net at a time, each after 15 rounds of overflow, and started the rounds
# again each time (45 minutes a cycle at this size).
set clock_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr clock_rules
  }
}
puts "Global routing: non-default rule taken off $clock_rules nets"
