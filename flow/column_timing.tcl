# Flat timing of the column of four copies at one corner and in one mode
set corner $::env(COLUMN_CORNER)
set mode $::env(COLUMN_MODE)
set netlist $::env(COLUMN_NETLIST)
set spef $::env(COLUMN_SPEF)
set out $::env(COLUMN_OUT)
set reports $::env(COLUMN_REPORTS)
set fault [expr {[info exists ::env(COLUMN_FAULT)] ? $::env(COLUMN_FAULT) : ""}]
# the block's or a derivative's top, as the flow settings name it (make exports TOP)
if {![info exists ::env(TOP)] || $::env(TOP) eq ""} {
  puts "CHECK FAIL: no TOP in the environment"
  exit 1
}
set top $::env(TOP)
set copies {0 1 2 3}
set pairs_per_abutment 94

suppress_msg 1212

set failures 0
proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

foreach file [list $netlist $spef floorplan/pin_order.tsv] {
  if {![file readable $file]} {
    puts "CHECK FAIL: input missing: $file"
    exit 1
  }
}
file mkdir $out

# twin pairs: a north pin and the south pin at the same layer and position
set north {}
set south {}
set channel [open floorplan/pin_order.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] pin edge layer position
  switch $edge {
    north { dict set north "$layer $position" $pin }
    south { dict set south "$layer $position" $pin }
  }
}
close $channel
set pairs {}
set twin {}
dict for {place pin} $north {
  if {![dict exists $south $place]} {
    fail "north pin $pin has no south twin"
    continue
  }
  lappend pairs [list $pin [dict get $south $place]]
  dict set twin $pin [dict get $south $place]
}
if {[dict size $south] != [llength $pairs]} {
  fail "[expr {[dict size $south] - [llength $pairs]}] south pins have no north twin"
}

# block ports from the netlist's declarations
set ports {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction msb lsb name]} {
    set bits $name
    if {$msb ne ""} {
      set bits {}
      set step [expr {$msb > $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
      }
    }
    dict set ports $name [list $direction $bits]
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()} $line] && [dict size $ports] > 0} {
    break
  }
}
close $channel

# nets of the column: copy 0's north pins and the last copy's south pins become the column's own
# ports, every other pin of the north and south band meets its twin in the next copy, and the west
# pins become ports of their copy
set last [lindex $copies end]
set edge_of {}
dict for {place pin} $north { dict set edge_of $pin north }
dict for {place pin} $south { dict set edge_of $pin south }
set column_ports {}
set abutment_nets {}
proc net_name {text} {
  return [string map {[ _ ] {}} $text]
}
foreach copy $copies {
  dict for {name port} $ports {
    lassign $port direction bits
    set connection {}
    foreach bit $bits {
      set edge [expr {[dict exists $edge_of $bit] ? [dict get $edge_of $bit] : "west"}]
      if {$edge eq "north" && $copy == 0 || $edge eq "south" && $copy == $last} {
        set net $bit
        dict set column_ports $net [list $direction $copy $bit]
      } elseif {$edge eq "north"} {
        set abutment [expr {$copy - 1}]
        set net "abutment${abutment}_[net_name [dict get $twin $bit]]"
        # planted fault: one pair of the middle abutment left open
        if {$fault eq "unjoined" && $abutment == 1 && $bit eq "result_in_valid"} {
          set net "open_$net"
        }
        dict lappend abutment_nets $net [list $copy $bit]
      } elseif {$edge eq "south"} {
        set net "abutment${copy}_[net_name $bit]"
        dict lappend abutment_nets $net [list $copy $bit]
      } else {
        set net "copy${copy}_$bit"
        dict set column_ports $net [list $direction $copy $bit]
      }
      lappend connection $net
    }
    dict set connections $copy $name $connection
  }
}

# column netlist
set column_netlist $out/column.v
set channel [open $column_netlist w]
set declared {}
dict for {net port} $column_ports {
  lassign $port direction copy bit
  regsub {\[\d+\]$} $net {} base
  if {[dict exists $declared $base]} continue
  set block_name [expr {[regexp {^copy\d+_(.*)$} $base -> name] ? $name : $base}]
  set width [llength [lindex [dict get $ports $block_name] 1]]
  dict set declared $base [expr {$width > 1 ? "$direction \[[expr {$width - 1}]:0\] $base;" : "$direction $base;"}]
}
puts $channel "module ${top}_column ([join [dict keys $declared] {, }]);"
dict for {base declaration} $declared {
  puts $channel "  $declaration"
}
foreach net [dict keys $abutment_nets] {
  puts $channel "  wire $net;"
}
foreach copy $copies {
  set terms {}
  dict for {name connection} [dict get $connections $copy] {
    if {[llength $connection] == 1} {
      lappend terms ".$name\($connection\)"
    } else {
      lappend terms ".$name\(\{[join $connection {, }]\}\)"
    }
  }
  puts $channel "  $top copy$copy ([join $terms ",\n    "]);"
}
puts $channel "endmodule"
close $channel

# The abutment is pin to pin, so each column net is a zero-ohm link between the pins that it
# joins. OpenSTA keeps the two copies' halves of a joined net as separate pieces otherwise, and the
# driver then sees neither the far half's wire nor its loads.
set column_spef $out/column.spef
set channel [open $column_spef w]
puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"${top}_column\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"column_timing.tcl\""
puts $channel "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
proc spef_direction {direction} {
  return [dict get {input I output O inout B} $direction]
}
dict for {net port} $column_ports {
  lassign $port direction copy bit
  puts $channel "*D_NET $net 0\n*CONN\n*P $net [spef_direction $direction]\n*I copy$copy:$bit [spef_direction $direction]"
  puts $channel "*RES\n1 $net copy$copy:$bit 0\n*END\n"
}
dict for {net pins} $abutment_nets {
  if {[llength $pins] < 2} continue
  puts $channel "*D_NET $net 0\n*CONN"
  foreach pin $pins {
    lassign $pin copy bit
    set direction [lindex [dict get $ports [regsub {\[\d+\]$} $bit {}]] 0]
    puts $channel "*I copy$copy:$bit [spef_direction $direction]"
  }
  lassign $pins first second
  puts $channel "*RES\n1 copy[lindex $first 0]:[lindex $first 1] copy[lindex $second 0]:[lindex $second 1] 0\n*END\n"
}
close $channel

# libraries of the corner
define_corners $corner
set upper [string toupper $corner]
foreach lib [concat $::env(${upper}_LIBS) $::env(${upper}_DRIVER_LIB) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}

read_verilog $netlist
read_verilog $column_netlist
link_design ${top}_column

# joined pairs, counted on the linked column: both twins on one net, one driving the other
proc group_of {south_pin} {
  switch -glob $south_pin {
    timing_out* { return "timing broadcast" }
    result_out_ready { return ready }
    result_out_* { return "results chain" }
    ring_out_* { return ring }
  }
  error "no group for $south_pin"
}
set receivers {}
set report [open ${reports}_joins.txt w]
foreach abutment [lrange $copies 0 end-1] {
  set below [expr {$abutment + 1}]
  set joined 0
  foreach pair $pairs {
    lassign $pair north_pin south_pin
    set upper_pin [get_pins "copy$abutment/$south_pin"]
    set lower_pin [get_pins "copy$below/$north_pin"]
    set upper_net [get_nets -quiet -of_objects $upper_pin]
    set lower_net [get_nets -quiet -of_objects $lower_pin]
    set directions [list [get_property $upper_pin direction] [get_property $lower_pin direction]]
    if {$upper_net eq "" || $lower_net eq "" || [get_full_name $upper_net] ne [get_full_name $lower_net]} {
      puts $report "open: copy$abutment/$south_pin, copy$below/$north_pin"
      continue
    }
    switch $directions {
      {output input} {
        puts $report "joined: copy$abutment/$south_pin drives copy$below/$north_pin"
        dict lappend receivers "$abutment [group_of $south_pin]" $lower_pin
      }
      {input output} {
        puts $report "joined: copy$below/$north_pin drives copy$abutment/$south_pin"
        dict lappend receivers "$abutment [group_of $south_pin]" $upper_pin
      }
      default {
        puts $report "not driven one way: copy$abutment/$south_pin, copy$below/$north_pin ($directions)"
        continue
      }
    }
    incr joined
  }
  puts $report "abutment of copy $abutment and copy $below: $joined pairs joined"
  puts "abutment of copy $abutment and copy $below: $joined pairs joined"
  if {$joined < $pairs_per_abutment} {
    fail "abutment of copy $abutment and copy $below joins $joined pairs, not $pairs_per_abutment"
  }
}
close $report
if {$failures > 0} {
  puts "column timing: $failures checks failed"
  exit 1
}

# planted fault: the copies' halves of every column net left apart
if {$fault ne "unlinked"} {
  read_spef $column_spef
}
foreach copy $copies {
  read_spef -path copy$copy $spef
}

# Chip clocks at the copies' pins. Each copy's core_clk and ring_clk pins are leaves of one chip
# tree, timed here as a clock of their own with the block's waveform, so that paths between copies
# are synchronous. The chip's insertion up to the pins is common to every path and left at 0. Any
# two copies may see an edge up to copy_skew apart, which is added to the uncertainty of every
# path between copies; inside a copy the block's own uncertainty holds.
set copy_skew 20.0
# planted fault: a chip tree whose copies are 400 ps apart
if {$fault eq "skew"} {
  set copy_skew 400.0
}
set core_period [dict get {func 941.0 shift 10000.0} $mode]
foreach copy $copies {
  create_clock -name copy${copy}_core_clk -period $core_period [get_ports copy${copy}_core_clk]
  set_clock_uncertainty -setup 28.0 [get_clocks copy${copy}_core_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks copy${copy}_core_clk]
  create_clock -name copy${copy}_ring_clk -period 10000.0 [get_ports copy${copy}_ring_clk]
  set_clock_uncertainty -setup 300.0 [get_clocks copy${copy}_ring_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks copy${copy}_ring_clk]
}
foreach from $copies {
  foreach to $copies {
    if {$from == $to} continue
    foreach {clock setup hold} {core_clk 28.0 8.0 ring_clk 300.0 8.0} {
      set_clock_uncertainty -from copy${from}_$clock -to copy${to}_$clock -setup [expr {$setup + $copy_skew}]
      set_clock_uncertainty -from copy${from}_$clock -to copy${to}_$clock -hold [expr {$hold + $copy_skew}]
    }
  }
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# case analysis: copy 0 heads the results chain, so its result_in_valid is tied low
set_case_analysis 0 [get_ports result_in_valid]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {copy*_scan_en copy*_test_mode}]
} else {
  set_case_analysis 1 [get_ports {copy*_scan_en copy*_test_mode copy*_core_rst_n copy*_ring_rst_n}]
}

# boundary and on-chip variation as in the block's own constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# clock domain crossings, each copy's and any other
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks *_ring_clk] -to [get_clocks *_core_clk]
set_false_path -hold -from [get_clocks *_ring_clk] -to [get_clocks *_core_clk]
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks *_core_clk] -to [get_clocks *_ring_clk]
set_false_path -hold -from [get_clocks *_core_clk] -to [get_clocks *_ring_clk]

if {$mode eq "func"} {
  foreach copy $copies {
    foreach reset {core_rst_n ring_rst_n} {
      set_max_delay 941.0 -ignore_clock_latency -from [get_ports copy${copy}_$reset]
      set_false_path -hold -from [get_ports copy${copy}_$reset]
    }
  }
}

# port budgets from each copy's mean clock arrival
source /opt/signoff/sdc.tcl
proc budget {command clock delay ports} {
  $command {*}$clock -max $delay $ports
  $command {*}$clock -min 0.0 $ports
}
set budgets [dict get {func {sc 376.0 port 423.0 ring 4000.0} shift {sc 4000.0 port 4000.0 ring 4000.0}} $mode]
set sc_budget [dict get $budgets sc]
set port_budget [dict get $budgets port]
set ring_budget [dict get $budgets ring]
foreach copy $copies {
  set core [at_mean_arrival copy${copy}_core_clk]
  set ring [at_mean_arrival copy${copy}_ring_clk]
  set prefix copy${copy}_
  set core_scan [lmap bit {0 1 2 3 4 5 6} {string cat $prefix scan_in \[ $bit \]}]
  set core_scan_out [lmap bit {0 1 2 3 4 5 6} {string cat $prefix scan_out \[ $bit \]}]
  budget set_input_delay $core $sc_budget [get_ports ${prefix}sc_*]
  budget set_input_delay $core $port_budget [get_ports ${prefix}core_rst_n]
  budget set_input_delay $ring $port_budget [get_ports ${prefix}ring_rst_n]
  budget set_input_delay $core $port_budget [get_ports [concat $core_scan ${prefix}scan_en ${prefix}test_mode]]
  budget set_output_delay $core $port_budget [get_ports $core_scan_out]
  budget set_input_delay $ring $ring_budget [get_ports "${prefix}scan_in\[7\]"]
  budget set_output_delay $ring $ring_budget [get_ports "${prefix}scan_out\[7\]"]
  if {$copy == 0} {
    budget set_input_delay $core $port_budget [get_ports {timing_in* result_in_data* result_in_valid result_in_first result_in_last}]
    budget set_output_delay $core $port_budget [get_ports result_in_ready]
    budget set_input_delay $ring $ring_budget [get_ports ring_in_*]
  }
  if {$copy == $last} {
    budget set_output_delay $core $port_budget [get_ports {timing_out* result_out_data* result_out_valid result_out_first result_out_last}]
    budget set_input_delay $core $port_budget [get_ports result_out_ready]
    budget set_output_delay $ring $ring_budget [get_ports ring_out_*]
  }
}

foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# Shift then frees scan_en and test_mode, as the flow's stage check does, once the budgets have
# counted from the same registers as the block's own. With scan_en at 1 OpenSTA passes no edge
# through the clock gates and most registers and every SRAM would go unclocked, so both arms of
# each scan and test mux are timed instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {copy*_scan_en copy*_test_mode}]
}

# every endpoint clocked and constrained
with_output_to_variable problems {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set problems [string trim $problems]
if {$problems ne ""} {
  fail "check_setup in $mode mode"
  puts $problems
}

# The two pins are static while shifting, as the block's own constraints hold them, so once the
# endpoints are checked no path may start at them.
if {$mode eq "shift"} {
  set_false_path -from [get_ports {copy*_scan_en copy*_test_mode}]
}

# every driver's wire read in full, across the joins too
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set channel [open ${reports}_annotation.txt w]
puts $channel $annotation
close $channel
# A driver with no load, such as a clock tree's dummy load, has no wire to annotate.
set counts {}
set section ""
set loaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> number section]} {
    dict set counts $section $number
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && $net in {"" NULL}} continue
    if {$pin eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
}
if {[dict size $counts] != 2} {
  fail "parasitic annotation report without its counts"
} else {
  set partial [dict get $counts "partially unannotated"]
  puts "parasitics: [dict get $counts unannotated] drivers without a wire, $loaded of them with loads, $partial read in part"
  if {$loaded > 0 || $partial > 0} {
    fail "$loaded unannotated drivers with loads and $partial partially annotated drivers (see ${reports}_annotation.txt)"
  }
}

# worst paths, inside each copy and between neighbours through the joined pins
set rows {}
foreach copy $copies {
  set clocks [get_clocks copy${copy}_*]
  lappend rows [list inside "copy $copy" [list -from $clocks] [list -to $clocks]]
}
foreach abutment [lrange $copies 0 end-1] {
  set below [expr {$abutment + 1}]
  foreach group {"results chain" ready ring "timing broadcast"} {
    set place [expr {$group eq "ready" ? "copy $below to $abutment" : "copy $abutment to $below"}]
    lappend rows [list $group $place [list -through [dict get $receivers "$abutment $group"]] {}]
  }
}
set table [open ${reports}_slacks.txt w]
set paths_report ${reports}_paths.txt
file delete $paths_report
foreach row $rows {
  lassign $row group place selection ends
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$selection {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $check path for $group, $place"
      lappend slacks none
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0} {
      fail "negative $check slack for $group, $place: [format %.1f $slack] ps"
    }
    lappend slacks [format %+.1f $slack]
    set endpoint [get_property [lindex $paths 0] endpoint]
    report_checks {*}$selection -to $endpoint -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths_report
  }
  puts $table [format "%-4s %-6s %-17s %-12s %9s %9s" $corner $mode $group $place {*}$slacks]
  puts "$group, $place: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
close $table

# overall worst, for any path outside the groups above
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
  fail "negative slack in the column"
}

if {$failures > 0} {
  puts "column timing: $failures checks failed"
  exit 1
}
puts "column timing: passed"
