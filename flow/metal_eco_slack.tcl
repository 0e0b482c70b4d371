# Slack of every endpoint in func mode at one corner (FLOW_CORNERS): setup at SS, hold at FF.
# SLACK_SPEF is written by extraction when SLACK_EXTRACT is 1, and read otherwise.
source flow/common.tcl
load_stage $::env(SLACK_ODB)
set_propagated_clock [all_clocks]
set spef $::env(SLACK_SPEF)

if {$::env(SLACK_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# port budgets from the reference pin under the extracted parasitics, as in the final stage
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

switch $corners {
  ss { set property slack_max; set check -max }
  ff { set property slack_min; set check -min }
  default { error "metal eco slack: FLOW_CORNERS must be ss or ff, not $corners" }
}
set channel [open $::env(SLACK_OUT) w]
puts $channel "pin\tslack_ps"
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack untimed
  } else {
    set slack [format %.2f $slack]
  }
  puts $channel "[get_full_name $pin]\t$slack"
  incr count
}
close $channel
puts [format "metal eco slack: %d endpoints, worst %.2f ps at %s" $count [sta::worst_slack -corner $corners $check] $corners]
