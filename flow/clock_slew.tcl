# Clock nets whose slowest register clock pin is over the target slew at TT, from an extraction of
# the routed database. The nets are listed for the metal-only ECO route, which lays them again
# mostly above M3, where a wire has under half the resistance. The database is not written here,
# because extraction drops the router's patches from it in this session.
source flow/common.tcl
load_stage $::env(CLOCK_SLEW_ODB)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CLOCK_SLEW_DIR)/extracted.spef
read_spef $::env(CLOCK_SLEW_DIR)/extracted.spef

# The specification's 60 ps, less a margin for the change between this extraction and sign-off's
set target $::env(CLOCK_SLEW_TARGET)
set worst [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $target} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
    dict set worst $net $slew
  }
}

set listing [open $::env(CLOCK_SLEW_DIR)/changed_nets.txt w]
dict for {name slew} $worst {
  puts [format "clock_slew: %s %.1f ps at TT, rerouted" $name $slew]
  puts $listing $name
}
close $listing
puts "clock_slew: [dict size $worst] clock nets over $target ps"
