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

# Clock leaves are BUFx8 (flow/cts.tcl). A leaf of 24 registers spread over 75 um read 61 ps of
# clock slew at TT on this estimate, against sign-off's limit of 60 at the clock pins. Each leaf
# whose register clock pins see more than 56 ps at SS here (about 50 ps at TT; SS read 1.13 times
# TT on the same tree) takes the next size up, BUFx12 and then BUFx16f. A cell swapped on a
# global-routing estimate stops a later repair in the same session (EST-0104), so this runs in a
# session of its own ahead of flow/global_route.tcl, for at most two rounds, each routed and
# estimated again.
proc size_clock_leaves {limit} {
  set sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set rank [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$rank < 0 || $rank == [llength $sizes] - 1} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set slew 0.0
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        incr pins
      }
    }
    if {$pins == 0 || $slew <= $limit} continue
    set master [[ord::get_db] findMaster [lindex $sizes [expr {$rank + 1}]]]
    $inst swapMaster $master
    incr resized
    puts [format "%s: %.1f ps at its %d clock pins, now %s" [$inst getName] $slew $pins [$master getName]]
  }
  return $resized
}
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
