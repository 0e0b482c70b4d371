# Libraries, corners, parasitics and constraints shared by the OpenROAD stages

set build $::env(BUILD)

# The kit's Liberty has timing groups on output pins, which OpenSTA ignores. The RVT driver cells
# have no LEF and are only read for the port drivers.
suppress_message STA 1212
suppress_message ORD 2056

# Setup at SS, hold at SS and FF. A report that needs one corner alone names it in FLOW_CORNERS,
# because with several corners loaded a latency or a model mixes them.
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach lib [concat $::env(${upper}_LIBS) $::env(${upper}_DRIVER_LIB) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Once the tree is built, port budgets count from its mean arrival (constraints/func.sdc).
proc read_constraints {{sdc constraints/func.sdc}} {
  set block [ord::get_db_block]
  set ::clock_tree_built [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]] > 0}]
  read_sdc $sdc
}

# The platform's wire RC first, for M1 and the vias, then the values matched to extraction
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/wire_rc.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc set_cell_choice {} {
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

proc load_stage {odb} {
  read_db $odb
  set_cell_choice
  set_parasitics
  read_constraints
}

proc report_stage {name} {
  set reports $::env(BUILD)/reports
  file mkdir $reports
  report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
  report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${name}_hold.rpt
  set channel [open $reports/${name}_summary.txt w]
  puts $channel "setup_wns_ps [format %.1f [sta::worst_slack -corner ss -max]]"
  puts $channel "setup_tns_ps [format %.1f [sta::total_negative_slack -corner ss -max]]"
  puts $channel "hold_wns_ps_ff [format %.1f [sta::worst_slack -corner ff -min]]"
  puts $channel "hold_wns_ps_ss [format %.1f [sta::worst_slack -corner ss -min]]"
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  puts $channel "cells $cells"
  puts $channel "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
  close $channel
  report_design_area
}
