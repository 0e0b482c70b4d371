# ECO on the routed database, first part: extract, time, and choose threshold-voltage swaps.
#
# An LVT cell and its SLVT twin share one footprint and one set of pin shapes, so swapping one for
# the other needs no new placement or routing: the routed wires stay as they are, and so do the
# extracted parasitics. (A hold buffer needs routing. On this block the router's incremental run
# worked across the whole die and stopped three times with DRT-1231 on pins of nets that the ECO
# had not touched, ten to fifteen minutes in each time (run record 013); a full reroute would
# time hold on new wires.) This stage picks the swaps against the routed database's own extraction
# and writes them to $build/8_eco_swaps.tsv; flow/eco_apply.tcl applies them to the routed database
# itself, because extraction drops the router's patches from the database in this session.
#
# Setup at SS: every LVT cell on a path with less than the setup margin is swapped, path by path
# from the worst. A swap that takes hold at FF below the lower of its value before the ECO and the
# hold margin is undone. Slew: the driver of each net over its limit at SS is swapped.
#
# Hold at FF: the block is timed alone here, and a chip that times it flat reads hold inside it
# some picoseconds worse, so the block keeps a hold margin of its own. For each endpoint under it,
# the launch and capture clock paths are traced back to their common buffer; a launch-side SLVT
# clock cell becomes LVT (a later launch) and a capture-side LVT one becomes SLVT (an earlier
# capture), nearest the registers first. Such a swap moves every register below that cell, so it
# is kept only if the worst hold at FF rises and neither setup at SS nor hold at SS falls below
# the lower of its value before the swap and its margin. An incremental router round
# (ECO_REPAIR=1, which inserted buffers) routed every net again and stopped with DRT-0206 (run
# record 008).
source flow/common.tcl
load_stage $build/7_route.odb
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}

# Port budgets count from the mean clock arrival, and the SDC picks its reference pin when it is
# read. Read before the extracted parasitics, the pin was another, and hold at FF on the sc_index
# inputs read 1.5 ps above sign-off (run 013's database: 11.2 against 9.7 ps). The SDC is read
# again with the parasitics in place, and the SPEF after it, as sign-off does.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}

# Margins in ps: the specification's 10 ps, and 5 ps more that a later metal-only ECO may take
# from untouched paths when it reroutes (run records 008 and 013 saw up to 7 ps with the other wires
# free; the spare-cell trial holds them). That ECO can neither add cells nor swap a threshold.
set setup_margin 15.0
set hold_margin 15.0
set max_rounds 20
set hold_rounds 10

proc setup_slack {} { sta::worst_slack -corner ss -max }
proc hold_slack {} { sta::worst_slack -corner ff -min }
proc slow_hold_slack {} { sta::worst_slack -corner ss -min }

proc slvt_twin {inst} {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_L $master]} { return "" }
  set twin [string range $master 0 end-1]SL
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}

# the same cell in the other flavour: L to SL, or SL to L
proc flavour_twin {inst} {
  set master [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_SL $master]} {
    set twin [string range $master 0 end-2]L
  } elseif {[string match *_ASAP7_75t_L $master]} {
    set twin [string range $master 0 end-1]SL
  } else {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}

set swaps {}
proc swap {inst {twin ""}} {
  if {$twin eq ""} { set twin [slvt_twin $inst] }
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

# hold: clock-side swaps for each endpoint under the margin
# The clock cells from a register's clock pin up to the port, leaf first. The tree holds buffers
# and clock gates (ICG, clock on CLK). Pins are found by their cell, not by name patterns, since
# the names hold brackets.
proc cell_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[string range $name [expr {[string last / $name] + 1}] end] eq $port} { return $pin }
  }
  return ""
}
proc clock_cells {clock_pin} {
  set cells {}
  set pin $clock_pin
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} break
    set cell [get_cells -of_objects [lindex $drivers 0]]
    lappend cells $cell
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [cell_pin $cell CLK]
    } elseif {[string match BUF* $master]} {
      set pin [cell_pin $cell A]
    } else {
      error "eco: clock cell [get_full_name $cell] is a $master"
    }
  }
  return $cells
}
proc register_clock_pin {data_pin} {
  set cell [get_cells -of_objects $data_pin]
  foreach port {CLK clk} {
    set pin [cell_pin $cell $port]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

set hold_swaps 0
set tried {}
for {set round 0} {$round < $hold_rounds && [hold_slack] < $hold_margin} {incr round} {
  set ends [find_timing_paths -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  # Candidates first: a swap changes the timing graph under the path objects.
  set candidates {}
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    if {[llength [get_ports -quiet [get_full_name $start_pin]]] || [llength [get_ports -quiet [get_full_name $end_pin]]]} continue
    set launch_pin [register_clock_pin $start_pin]
    set capture_pin [register_clock_pin $end_pin]
    if {$launch_pin eq "" || $capture_pin eq ""} continue
    set launch [clock_cells $launch_pin]
    set capture [clock_cells $capture_pin]
    set launch_names [lmap cell $launch {get_full_name $cell}]
    set capture_names [lmap cell $capture {get_full_name $cell}]
    set depth 0
    foreach cell $launch {
      if {[lsearch -exact $capture_names [get_full_name $cell]] < 0 && [string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        lappend candidates [list $depth $cell]
      }
      incr depth
    }
    set depth 0
    foreach cell $capture {
      if {[lsearch -exact $launch_names [get_full_name $cell]] < 0 && [string match *_ASAP7_75t_L [get_property $cell ref_name]]} {
        lappend candidates [list $depth $cell]
      }
      incr depth
    }
  }
  # nearest the registers first, on either side (lsort keeps the order of equals): a cell moves
  # fewer registers the lower it is
  set candidates [lmap entry [lsort -integer -index 0 $candidates] {lindex $entry 1}]
  set kept 0
  foreach inst $candidates {
    set name [get_full_name $inst]
    if {[lsearch -exact $tried $name] >= 0} continue
    lappend tried $name
    set twin [flavour_twin $inst]
    if {$twin eq ""} continue
    set hold_now [hold_slack]
    set setup_floor [expr {min([setup_slack], $setup_margin)}]
    set slow_floor [expr {min([slow_hold_slack], $hold_margin)}]
    swap $inst $twin
    if {[hold_slack] <= $hold_now || [setup_slack] < $setup_floor || [slow_hold_slack] < $slow_floor} {
      undo 1
      continue
    }
    incr kept
    puts [format "hold: %s to %s, hold %.1f -> %.1f ps at FF, setup %.1f ps at SS" $name [get_name $twin] \
      $hold_now [hold_slack] [setup_slack]]
    # The worst endpoint may have changed: trace again.
    break
  }
  incr hold_swaps $kept
  if {!$kept} break
}
puts [format "hold: %d clock-side swaps, hold %.1f ps at FF" $hold_swaps [hold_slack]]

# skew at SS: early clock subtrees one threshold up
# The tree stage balances the branches on a global-routing estimate, whose error from branch to
# branch (6 ps standard deviation, 31 ps from first to last on a trial of this flow) leaves the
# registers' skew at SS some 20 ps above the estimate's. On the extraction, each SLVT clock buffer
# whose registers all arrive more than the target ahead of the latest register becomes LVT, the
# highest such buffer on each early register's path first. A swap is kept only if no register
# below it becomes the latest, its registers' clock slew stays under 56 ps at SS, and setup at SS
# and hold at FF and SS stay above the lower of their values before and their margins.
set skew_target 40.0
set skew_rounds 4
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "eco: no clock arrival at [get_full_name $pin]" }
  expr {[$path arrival] * 1e12}
}
set register_pins [all_registers -clock_pins -clock core_clk]
set chains {}
set cell_of [dict create]
foreach pin $register_pins {
  set names {}
  foreach cell [clock_cells $pin] {
    set name [get_full_name $cell]
    dict set cell_of $name $cell
    lappend names $name
  }
  lappend chains $names
}
# earliest and latest register, and the worst clock slew, below every clock cell
proc spans {arrivals} {
  set spans [dict create]
  foreach names $::chains arrival $arrivals pin $::register_pins {
    set slew [get_property $pin slew_max]
    foreach name $names {
      if {[dict exists $spans $name]} {
        lassign [dict get $spans $name] low high worst
        dict set spans $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [expr {max($worst, $slew)}]]
      } else {
        dict set spans $name [list $arrival $arrival $slew]
      }
    }
  }
  return $spans
}

set skew_swaps 0
set refused {}
for {set round 0} {$round < $skew_rounds} {incr round} {
  sta::worst_slack -max
  set arrivals [lmap pin $register_pins {clock_arrival $pin}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set floor [expr {$latest - $skew_target}]
  puts [format "skew round %d: registers %.1f to %.1f ps at SS" $round $earliest $latest]
  if {$earliest >= $floor} break
  set spans [spans $arrivals]
  # the highest SLVT buffer above each early register whose registers all lie under the floor
  set chosen {}
  foreach names $chains arrival $arrivals {
    if {$arrival >= $floor} continue
    foreach name [lreverse $names] {
      if {[lsearch -exact $chosen $name] >= 0 || [lsearch -exact $refused $name] >= 0} break
      if {![string match BUF*_ASAP7_75t_SL [get_property [dict get $cell_of $name] ref_name]]} continue
      if {[lindex [dict get $spans $name] 1] < $floor} {
        lappend chosen $name
        break
      }
    }
  }
  set kept 0
  foreach name $chosen {
    set cell [dict get $cell_of $name]
    set twin [flavour_twin $cell]
    if {$twin eq ""} continue
    set setup_floor [expr {min([setup_slack], $setup_margin)}]
    set hold_floor [expr {min([hold_slack], $hold_margin)}]
    set slow_floor [expr {min([slow_hold_slack], $hold_margin)}]
    swap $cell $twin
    sta::worst_slack -max
    set high -Inf
    set slew 0.0
    foreach names $chains pin $register_pins {
      if {[lsearch -exact $names $name] < 0} continue
      set high [expr {max($high, [clock_arrival $pin])}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$high > $latest || $slew > 56.0 || [setup_slack] < $setup_floor || [hold_slack] < $hold_floor
        || [slow_hold_slack] < $slow_floor} {
      undo 1
      lappend refused $name
      continue
    }
    incr kept
  }
  incr skew_swaps $kept
  puts [format "skew round %d: %d of %d buffers to LVT, setup %.1f ps at SS, hold %.1f ps at FF" $round $kept \
    [llength $chosen] [setup_slack] [hold_slack]]
  if {!$kept} break
}
puts "skew: $skew_swaps clock buffers to LVT"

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
puts [format "eco: %d swaps (%d for hold, %d for skew); setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
  [llength $swaps] $hold_swaps $skew_swaps $setup_before [setup_slack] $hold_before [hold_slack]]
report_check_types -max_slew -violators -corner ss
