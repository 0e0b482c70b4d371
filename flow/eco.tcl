# ECO on the routed database, first part: extract, time, and choose threshold-voltage swaps.
#
# An LVT cell and its SLVT twin share one footprint and one set of pin shapes, so swapping one for
# the other needs no new placement or routing: the routed wires stay as they are, and so do the
# extracted parasitics. This stage picks the swaps against the routed database's own extraction
# and writes them to $build/8_eco_swaps.tsv; flow/eco_apply.tcl applies them to the routed database
# itself, because extraction drops the router's patches from the database in this session.
#
# Setup at SS: every LVT cell on a path with less than the margin is swapped, path by path from
# the worst. Slew: the driver of each net over its limit at SS is swapped. A swap that takes hold
# at FF below the hold margin is undone. An incremental router round (ECO_REPAIR=1, which
# inserted buffers) routed every net again and stopped with DRT-0206 (run record 008); it is gone.
source flow/common.tcl
load_stage $build/7_route.odb
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}

# margins in ps
set setup_margin 2.0
set hold_margin 1.0
set max_rounds 20

proc setup_slack {} { sta::worst_slack -corner ss -max }
proc hold_slack {} { sta::worst_slack -corner ff -min }

proc slvt_twin {inst} {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_L $master]} { return "" }
  set twin [string range $master 0 end-1]SL
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}

set swaps {}
proc swap {inst} {
  set twin [slvt_twin $inst]
  if {$twin eq ""} { return 0 }
  set from [get_property $inst ref_name]
  replace_cell $inst $twin
  lappend ::swaps [list $inst $from [get_name $twin]]
  return 1
}
proc undo {count} {
  foreach entry [lrange $::swaps end-[expr {$count - 1}] end] {
    lassign $entry inst from to
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
  }
  set ::swaps [lrange $::swaps 0 end-$count]
}

set setup_before [setup_slack]
set hold_before [hold_slack]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# setup
for {set round 0} {$round < $max_rounds && [setup_slack] < $setup_margin} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set hold_floor [expr {min($hold_before, $hold_margin)}]
  # The paths' cells are read out first: a swap changes the timing graph under the path objects.
  set groups {}
  foreach end $ends {
    set names {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      lappend names [get_cells -of_objects $pin]
    }
    lappend groups $names
  }
  set changed 0
  foreach names $groups {
    set count 0
    foreach inst $names {
      if {[swap $inst]} { incr count }
    }
    if {$count && [hold_slack] < $hold_floor} {
      undo $count
      set count 0
    }
    incr changed $count
  }
  puts [format "setup round %d: %d swaps, setup %.1f ps, hold %.1f ps" $round $changed [setup_slack] [hold_slack]]
  if {!$changed} break
}

# slew: drivers of nets over their limit at SS
set slew_swaps 0
with_output_to_variable slew_report { report_check_types -max_slew -violators -corner ss }
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[swap [get_cells -of_objects $driver]]} { incr slew_swaps }
  }
}
puts "slew: $slew_swaps driver swaps"

set channel [open $build/8_eco_swaps.tsv w]
puts $channel "instance\tfrom\tto"
foreach entry $swaps {
  lassign $entry inst from to
  puts $channel [join [list [[sta::sta_to_db_inst $inst] getName] $from $to] "\t"]
}
close $channel
puts [format "eco: %d swaps; setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
  [llength $swaps] $setup_before [setup_slack] $hold_before [hold_slack]]
report_check_types -max_slew -violators -corner ss
