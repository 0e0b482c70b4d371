# Wires, setup slack and data slew of one stage at SS, for scripts/wire_correlation.py
# FLOW_CORNERS=ss STAGE=7_1_grt PREFIX=... : the stage is routed again as in flow/hold_slacks.tcl and
# both estimates are written as SPEF; with WIRE_SPEF set, the routed design's SPEF is read instead.
source flow/common.tcl
load_stage $build/$::env(STAGE).odb
set_propagated_clock [all_clocks]
set prefix $::env(PREFIX)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# parasitics, and global route's segments
if {[info exists ::env(WIRE_SPEF)] && $::env(WIRE_SPEF) ne ""} {
  read_spef $::env(WIRE_SPEF)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -placement -spef_file $prefix.placement.spef
  estimate_parasitics -global_routing -spef_file $prefix.spef
  grt::write_segments $prefix.segments
}
read_constraints
set_propagated_clock [all_clocks]

# the flow's own values, in ohm and fF per um
set out [open $prefix.rc.tsv w]
puts $out "layer\tohm_per_um\tff_per_um"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts $out [format "%s\t%.5g\t%.5g" $name [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
    [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
}
foreach name {V1 V2 V3 V4 V5 V6 V7} {
  puts $out [format "%s\t%.5g\t0" $name [est::layer_resistance [[ord::get_db_tech] findLayer $name] $scene]]
}
puts $out [format "signal\t%.5g\t%.5g" [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
  [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
puts $out [format "clock\t%.5g\t%.5g" [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
  [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
puts $out "dbu_per_um\t[$block getDbUnitsPerMicron]\t0"
close $out

proc sta_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A clock leaf drives register or SRAM clock pins; the rest of the tree is its trunk.
proc net_kind {net} {
  set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
      if {![string match ICG* [$master getName]]} { set leaf 1 }
    }
  }
  if {!$clock} { return data }
  expr {$leaf ? "clock leaf" : "clock trunk"}
}

# nets: kind, loads, worst slew at a load (data nets)
set out [open $prefix.nets.tsv w]
puts $out "net\tkind\tloads\tslew_ps"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  set slew 0.0
  set kind [net_kind $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    incr loads
    if {$kind eq "data"} {
      set pin [get_pins -quiet [sta_name $iterm]]
      if {[llength $pin]} {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  puts $out [format "%s\t%s\t%d\t%.2f" [string map {\\ {}} [$net getName]] $kind $loads $slew]
}
close $out

# setup slack of every register, clock gate and SRAM input and every output port
set out [open $prefix.setup.tsv w]
puts $out "pin\tclass\tslack_ps"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    set pins {D SI}
  } elseif {[string match ICG* $name]} {
    set pins {ENA}
  } elseif {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set class [expr {[$master isBlock] ? "SRAM" : $pin eq "ENA" ? "clock gate" : $pin}]
    set slack [get_property [get_pins [sta_name $iterm]] slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    puts $out "[sta_name $iterm]\t$class\t$slack"
  }
}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  puts $out "[get_name $port]\toutput port\t$slack"
}
close $out
report_worst_slack -max -digits 1
puts "wire tables written to $prefix.*"
