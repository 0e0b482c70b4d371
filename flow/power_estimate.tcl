# Power estimate of a flow stage at TT with a workload run's activity, for judging a change before
# routing: make power-estimate STAGE=7_1_grt ACTIVITY=<sign-off activity/activity.tcl>
#
# The activity is sign-off's own annotation of a routed design (one entry for each pin, by name).
# Pins that the stage names alike get its figures. A buffer that the stage added (clock tree,
# hold, repair) takes the activity of the first annotated pin upstream of it, through buffers
# only, so that a gated clock branch keeps the gated clock's activity and a hold chain its data's.
# Other pins are left to the timer's propagation. Parasitics are the placement estimate, or the
# SPEF named in POWER_SPEF. The table has the columns of sign-off's power/instances.tsv.
source flow/common.tcl
load_stage $build/$::env(STAGE).odb
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

namespace eval ::so {}
source $::env(ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  error "no activity read from $::env(ACTIVITY)"
}

set block [ord::get_db_block]
proc key {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"
}
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
# the activity of the first annotated pin at or upstream of a buffer's input, through buffers
proc upstream_activity {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} { return {} }
  foreach bterm [$net getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set name [key $driver]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      return [upstream_activity [$inst findITerm A] [expr {$depth + 1}]]
    }
  }
  return {}
}

set named 0
set traced 0
set left 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set input [$inst findITerm A]
  if {[info exists ::so::activity([key $input])]} { incr named; continue }
  set activity [upstream_activity $input 0]
  if {$activity eq {}} { incr left; continue }
  foreach iterm [list $input [$inst findITerm Y]] {
    set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    sta::set_power_pin_activity $pin {*}$activity
  }
  incr traced
}
puts "buffers: $named annotated by name, $traced traced upstream, $left left to propagation"

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
  set total [expr {$total + [lindex $values 3]}]
}
close $table
puts [format "cell and macro power %.3f mW" [expr {$total * 1e3}]]
