# Clock arrival by branch (free registers, each clock gate, each SRAM), for the one corner in FLOW_CORNERS
source flow/common.tcl
set corner $::env(FLOW_CORNERS)
set database $build/6_cts.odb
if {[info exists ::env(REPORT_ODB)]} {
  set database $::env(REPORT_ODB)
}
load_stage $database

# From global route on, the database holds the guides, and REPORT_PARASITICS=global_routing
# times the clock on the router's wires.
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set insertion_limit 350.0
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# planted faults
set fault ""
if {[info exists ::env(REPORT_FAULT)]} {
  set fault $::env(REPORT_FAULT)
}
set fault_pin [lindex [all_registers -clock_pins -clock core_clk] 0]
switch -- $fault {
  "" {}
  unclocked {
    [sta::sta_to_db_pin $fault_pin] disconnect
    puts "planted fault: [get_full_name $fault_pin] taken off its clock net"
  }
  late {
    set leaf [get_nets -of_objects $fault_pin]
    set_load 400 $leaf
    puts "planted fault: 400 fF on [get_full_name $leaf]"
  }
  default {
    puts "unknown REPORT_FAULT $fault (known: unclocked, late)"
    exit 1
  }
}
report_worst_slack -max -digits 1

proc net_hpwl {net} {
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {![llength $boxes]} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $length]
}

proc sink_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# The clock path of a sink, root first: a list of {pin arrival} for every pin on it
proc clock_path {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  set stages {}
  foreach step [lreverse [$path pins]] {
    set vertex_path [sta::vertex_worst_arrival_path_rf [lindex [$step vertices] 0] rise max]
    lappend stages [list $step [expr {[$vertex_path arrival] * 1e12}]]
  }
  return $stages
}

proc cell_of {pin} {
  set inst [$pin instance]
  if {[get_full_name $inst] eq ""} {
    return port
  }
  get_property $inst ref_name
}

# Walk each sink's clock path: the last clock gate on it names the branch.
proc classify {clock pin kind} {
  set stages [clock_path $pin]
  set name [get_full_name $pin]
  if {![llength $stages]} {
    fail "$clock: no clock arrival at $name"
    return
  }
  set root [lindex $stages 0 0]
  if {[get_full_name $root] ne $clock} {
    fail "$clock: clock path of $name starts at [get_full_name $root], not at the port"
    return
  }
  set gate ""
  set gate_arrival ""
  set cells 0
  set below 0
  foreach stage [lrange $stages 1 end-1] {
    lassign $stage step arrival
    if {[get_property $step direction] ne "output"} continue
    incr cells
    incr below
    if {[string match ICG* [cell_of $step]]} {
      set gate [get_full_name [$step instance]]
      set gate_arrival [lindex [lsearch -inline -index 0 $stages [sta::find_pin $gate/CLK]] 1]
      set below 0
    }
  }
  foreach stage $stages {
    set ::path_pins([lindex $stage 0]) 1
  }
  set arrival [lindex $stages end 1]
  set leaf_driver [lindex $stages end-1 0]
  if {$kind eq "macro"} {
    set branch "sram [get_full_name [$pin instance]]"
  } elseif {$gate eq ""} {
    set branch free
  } else {
    set branch $gate
  }
  dict lappend ::sinks $branch [list $name $arrival $cells $below $gate_arrival [get_full_name $leaf_driver] [get_property $pin slew_max]]
}

proc summary {values} {
  set count [llength $values]
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]
}

proc range {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  expr {$low == $high ? $low : "$low-$high"}
}

# one sink's clock path, stage by stage
proc report_path {name} {
  set stages [clock_path [sta::find_pin $name]]
  set previous 0.0
  foreach stage $stages {
    lassign $stage step arrival
    if {[get_property $step direction] eq "input" && $step ne [lindex $stages end 0]} continue
    set pin_name [get_full_name $step]
    set iterm [sta::sta_to_db_pin $step]
    set fanout -
    set wire -
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set fanout [sink_count [$iterm getNet]]
      set wire [format %.1f [net_hpwl [$iterm getNet]]]
    } elseif {[cell_of $step] eq "port"} {
      set net [[ord::get_db_block] findNet $pin_name]
      if {$net ne "NULL"} {
        set fanout [sink_count $net]
        set wire [format %.1f [net_hpwl $net]]
      }
    }
    puts [format "    %8.1f %+7.1f  %-22s fanout %-4s hpwl_um %-6s %s" $arrival [expr {$arrival - $previous}] [cell_of $step] $fanout $wire $pin_name]
    set previous $arrival
  }
}

# SRAM clock pins
set macro_pins {}
foreach inst [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

# leaf nets by branch
proc leaves_of {records} {
  set leaves [dict create]
  foreach record $records {
    dict incr leaves [lindex $record 5]
  }
  return $leaves
}

foreach clock {core_clk ring_clk} {
  set sinks [dict create]
  array unset path_pins
  set registers [all_registers -clock_pins -clock $clock]
  set flops [lmap pin $registers {expr {[string match fake* [cell_of $pin]] ? [continue] : $pin}}]
  foreach pin $flops {
    classify $clock $pin register
  }
  foreach pin $macro_pins {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] >= 0} {
      classify $clock $pin macro
    }
  }
  if {![dict size $sinks]} {
    fail "$clock: no sinks found"
    continue
  }

  set counted 0
  set rows {}
  dict for {branch records} $sinks {
    set arrivals [lmap record $records {lindex $record 1}]
    lassign [summary $arrivals] earliest mean latest
    if {![string match "sram *" $branch]} {
      incr counted [llength $records]
    }
    set gate_arrival [lindex $records 0 4]
    set gate_text [expr {$gate_arrival eq "" ? "-" : [format %.1f $gate_arrival]}]
    set leaves [leaves_of $records]
    set leaf_sizes [dict values $leaves]
    set leaf_wires [lmap driver [dict keys $leaves] {
      set iterm [sta::sta_to_db_pin [sta::find_pin $driver]]
      expr {$iterm eq "NULL" ? 0.0 : [net_hpwl [$iterm getNet]]}
    }]
    lappend rows [list $mean [format "%s %s branch %s sinks %d gate_clk_ps %s min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f cells %s below_gate %s leaves %d leaf_fanout %s leaf_hpwl_max_um %.1f slew_max_ps %.1f" \
      $clock $corner [string map {" " :} $branch] [llength $records] $gate_text $earliest $mean $latest [expr {$latest - $earliest}] \
      [range [lmap record $records {lindex $record 2}]] [range [lmap record $records {lindex $record 3}]] \
      [llength $leaf_sizes] [range $leaf_sizes] [tcl::mathfunc::max {*}$leaf_wires] \
      [tcl::mathfunc::max {*}[lmap record $records {lindex $record 6}]]]]
  }
  foreach row [lsort -real -index 0 $rows] {
    puts [lindex $row 1]
  }
  if {$counted != [llength $flops]} {
    fail "$clock: [llength $flops] flop clock pins, $counted placed in branches"
  }

  # The project's insertion figure counts every pin that all_registers lists, the SRAM clock pins
  # that Liberty models as registers too, so both spreads are given.
  set all {}
  dict for {branch records} $sinks {
    foreach record $records {
      lappend all [list $branch {*}$record]
    }
  }
  set all [lsort -real -index 2 $all]
  array unset register_names
  foreach pin $registers {
    set register_names([get_full_name $pin]) 1
  }
  set flop_records [lmap record $all {expr {[string match "sram *" [lindex $record 0]] ? [continue] : $record}}]
  set register_records [lmap record $all {expr {[info exists register_names([lindex $record 1])] ? $record : [continue]}}]
  foreach {group records} [list flops $flop_records registers $register_records] {
    if {![llength $records]} continue
    lassign [summary [lmap record $records {lindex $record 2}]] earliest mean latest
    puts [format "%s %s %s sinks %d insertion_min_ps %.1f mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f slew_max_ps %.1f earliest_branch %s latest_branch %s" \
      $clock $corner $group [llength $records] $earliest $mean $latest [expr {$latest - $earliest}] \
      [tcl::mathfunc::max {*}[lmap record $records {lindex $record 7}]] \
      [string map {" " :} [lindex $records 0 0]] [string map {" " :} [lindex $records end 0]]]
    if {$clock eq "core_clk" && $latest > $insertion_limit} {
      fail "$clock $group insertion [format %.1f $latest] ps over $insertion_limit ps at $corner"
    }
  }

  set slews [lsort -real -decreasing -index 0 [lmap pin [array names path_pins] {list [get_property $pin slew_max] [get_full_name $pin]}]]
  puts [format "%s %s clock_pins %d slew_max_ps %.1f at %s" $clock $corner [llength $slews] {*}[lindex $slews 0]]

  # clock paths at both ends, and at both ends of the free branch
  set shown {}
  set free_records [lmap record $flop_records {expr {[lindex $record 0] eq "free" ? $record : [continue]}}]
  foreach {label record} [list earliest [lindex $flop_records 0] latest [lindex $flop_records end] \
      "latest sram" [lindex [lmap record $all {expr {[string match "sram *" [lindex $record 0]] ? $record : [continue]}}] end] \
      "earliest free" [lindex $free_records 0] "latest free" [lindex $free_records end]] {
    if {![llength $record]} continue
    lassign $record branch name arrival
    if {[lsearch -exact $shown $name] >= 0} continue
    lappend shown $name
    puts [format "%s %s %s %.1f ps %s (branch %s)" $clock $corner $label $arrival $name $branch]
    report_path $name
  }
}

# Registers that no clock reaches never enter the branches above.
foreach pin [concat [all_registers -clock_pins -clock core_clk] [all_registers -clock_pins -clock ring_clk]] {
  set clocked($pin) 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![info exists clocked($pin)]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins on no clock, e.g. [lrange $unclocked 0 4]"
}

foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures]} {
  exit 1
}
