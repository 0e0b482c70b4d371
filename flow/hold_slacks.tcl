# Hold slack at FF of every register data and scan input and every SRAM input, with its class,
# for the correlation of a stage with the routed design (scripts/hold_correlation.py).
# FLOW_CORNERS=ff STAGE=7_1_grt OUT=... : a global-route stage is routed again (global_route is
# repeatable), and its parasitics are estimated from that; with HOLD_SPEF set, the SPEF is read.
# A scan link is "SI same leaf" when the flop that launches it, through buffers, hangs on the
# same clock net as the flop that captures it.
source flow/common.tcl
load_stage $build/$::env(STAGE).odb
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} elseif {[string match 7_1_grt* $::env(STAGE)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# port budgets from the reference pin under these parasitics, as the stages do
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc sta_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# source_register: the register whose output reaches an input through buffers and inverters only
# (flow/hold_cells.tcl, which the hold repair uses for the same classes)
source flow/hold_cells.tcl

set out [open $::env(OUT) w]
puts $out "pin\tclass\tslack_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^SDF} $name]} {
    set clock_net [[$inst findITerm CLK] getNet]
    foreach pin {SI D} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} continue
      set class $pin
      if {$pin eq "SI"} {
        set source [source_register $iterm]
        if {$source eq "NULL"} {
          set class "SI from port"
        } elseif {[[$source findITerm CLK] getNet] eq $clock_net} {
          set class "SI same leaf"
        } else {
          set class "SI other leaf"
        }
      }
      set slack [get_property [get_pins [sta_name $iterm]] slack_min]
      puts $out "[sta_name $iterm]\t$class\t$slack"
    }
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pins [get_pins -quiet [sta_name $iterm]]
      if {![llength $pins]} continue
      set slack [get_property $pins slack_min]
      if {$slack eq ""} continue
      puts $out "[sta_name $iterm]\tSRAM\t$slack"
    }
  }
}
close $out
puts "hold slacks written to $::env(OUT)"
