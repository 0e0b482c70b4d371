# Hold cells: the kit's delay buffers HB1xp67 to HB4xp67 (LVT) serve hold repair only.
#
# The platform's don't-use list bars every *xp* cell, and with it these four. Hold repair picks one
# buffer for the whole block by delay per area, which is HB4xp67 (about 31 ps at FF for 0.102 um2,
# against 14 ps for a BUFx2 of 0.073 um2). Most links need less than one HB4xp67 gives: on release
# 1.0's placement, 5,922 of the 6,812 HB4xp67 that the tree stage's repair placed kept the margin as
# HB1xp67 (11 ps, 0.058 um2). After each hold repair, each hold cell therefore takes the smallest of
# the four that keeps the worst hold slack through it at the margin, at every loaded corner, tried
# from the smallest up and timed incrementally after each try.

set hold_cell_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan links between two clock leaves lost up to 21 ps of hold at FF from global route to the
# routed design, against 9 ps for links inside one leaf, 12 ps for data inputs and 11 ps for SRAM
# inputs (run 016, endpoints within 15 ps of the margin at global route; scripts/hold_correlation.py).
# The registers that capture such a link therefore get 7 ps more hold uncertainty at their clock
# pins for the repair, on top of the clock's 8 ps (a pin's uncertainty replaces the clock's).
set clock_hold_uncertainty 8.0
set leaf_link_extra 7.0

proc source_register {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|HB|INV)} $master]} { return NULL }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# clock pins of the registers whose scan input comes from a register on another clock net
proc leaf_link_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set source [source_register $si]
    if {$source eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[[$source findITerm CLK] getNet] ne $clock} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    }
  }
  return $pins
}

proc hold_repair {margin {allow_setup_violations 1}} {
  set pins [leaf_link_clock_pins]
  puts "[llength $pins] registers capture a scan link from another clock leaf"
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::leaf_link_extra}] $pins
  unset_dont_use [get_lib_cells $::hold_cell_masters]
  if {$allow_setup_violations} {
    repair_timing -hold -hold_margin $margin -allow_setup_violations
  } else {
    repair_timing -hold -hold_margin $margin
  }
  set_dont_use [get_lib_cells $::hold_cell_masters]
  shrink_hold_cells $margin
  set_clock_uncertainty -hold $::clock_hold_uncertainty $pins
}

# hold slack in ps through a pin, worst over the loaded corners
proc pin_hold_slack {pin} {
  get_property $pin slack_min
}

proc shrink_hold_cells {margin} {
  set block [ord::get_db_block]
  set masters {}
  foreach name $::hold_cell_masters {
    lappend masters [lindex [get_lib_cells */$name] 0]
  }
  set before [dict create]
  set after [dict create]
  set tried 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $::hold_cell_masters $master]
    dict incr before $master
    if {$rank <= 0} {
      dict incr after $master
      continue
    }
    set sta_inst [get_cells [string map {\\ {}} [$inst getName]]]
    set output [get_pins [string map {\\ {}} [$inst getName]]/Y]
    set slack [pin_hold_slack $output]
    # a step down from HB4xp67 to HB3xp67 takes about 7 ps at FF
    if {$slack < $margin + 5.0} {
      dict incr after $master
      continue
    }
    set chosen $rank
    for {set try 0} {$try < $rank} {incr try} {
      replace_cell $sta_inst [lindex $masters $try]
      incr tried
      if {[pin_hold_slack $output] >= $margin} {
        set chosen $try
        break
      }
    }
    if {$chosen == $rank} {
      replace_cell $sta_inst [lindex $masters $rank]
    }
    dict incr after [lindex $::hold_cell_masters $chosen]
  }
  puts "hold cells before sizing: $before"
  puts "hold cells after sizing: $after ($tried tries)"
}
