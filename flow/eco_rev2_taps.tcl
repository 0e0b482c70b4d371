# Worst slack through the driver of each tapped net, on the start database with its SPEF
source flow/common.tcl
load_stage $::env(TAPS_ODB)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(TAPS_SPEF)
}
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(TAPS_SPEF)
}

switch $corners {
  ss { set property slack_max }
  ff { set property slack_min }
  default { error "eco taps: FLOW_CORNERS must be ss or ff, not $corners" }
}
set taps [open $::env(TAPS_LIST)]
gets $taps
set channel [open $::env(TAPS_OUT) w]
puts $channel "net\tdriver\tslack_ps"
foreach line [split [read $taps] \n] {
  set name [lindex [split $line \t] 0]
  if {$name eq "" || [info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "eco taps: $name has [llength $driver] drivers"
  }
  set slack [get_property $driver $property]
  if {![string is double -strict $slack]} {
    error "eco taps: no slack at [get_full_name $driver]"
  }
  puts $channel [format "%s\t%s\t%.1f" $name [get_full_name $driver] $slack]
}
close $channel
close $taps
