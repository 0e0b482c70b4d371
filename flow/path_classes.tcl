# Worst setup path of each of the worst endpoints at SS, one line each: start, end, slack in ps.
# PATHS_ODB names the stage; PATHS_PARASITICS=global_routing reads global route's estimate, and
# PATHS_SPEF an extracted SPEF (read again after the constraints, as the final stage does).
source flow/common.tcl
load_stage $::env(PATHS_ODB)
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
  read_constraints
  read_spef $::env(PATHS_SPEF)
} elseif {[info exists ::env(PATHS_PARASITICS)] && $::env(PATHS_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 2000}]
set channel [open $::env(PATHS_OUT) w]
puts $channel "start\tend\tslack_ps"
foreach path [find_timing_paths -corner ss -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel "$start\t$end\t[format %.1f [get_property $path slack]]"
}
close $channel
