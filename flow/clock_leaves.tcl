# Clock leaf sizing on a global-routing estimate, ahead of the global-route stage
source flow/common.tcl
load_stage $build/6_cts.odb
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Leaves were sized on the tree stage's estimate (flow/cts.tcl). Each leaf whose register clock
# pins still see more than 56 ps at SS here takes the next size up. A cell swapped on a
# global-routing estimate stops a later repair in the same session (EST-0104), so this runs in a
# session of its own ahead of flow/global_route.tcl, for at most two rounds, each routed and
# estimated again.
source flow/leaf_sizing.tcl
for {set round 0} {$round < 2} {incr round} {
  set resized [size_clock_leaves 56.0]
  puts "clock leaf sizing round $round: $resized leaves one size up"
  if {$resized == 0} break
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

write_db $build/7_0_leaves.odb
