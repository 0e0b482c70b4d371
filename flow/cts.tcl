# Clock tree
source flow/common.tcl
load_stage $build/5_place.odb

set block [ord::get_db_block]

# The RTL's ICGx1 carries 160 to 576 registers each, and the tree builder pads every free
# register up to the slow gated branches. A stronger gate shortens them and with them the
# whole tree.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates clock gates now $::env(CLOCK_GATE_CELL)"

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers that talk to them. Their clock pins are taken off before the tree is built and
# put on a leaf of their own gated register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK"} {
        lappend macro_clock_pins [list $iterm $net]
      }
    }
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "detached [llength $macro_clock_pins] macro clock pins"

# SLVT tree buffers, here and for the pin, SRAM and split buffers below: with LVT ones the
# registers' insertion at SS was 352.9 ps against 350 (run 011), eight buffer stages deep. The
# wire estimate for clock nets is the trunk's (flow/wire_rc.tcl). Leaves carry clusters of up to 24 flops
# within 50 um. The global router keeps a clock net on M4 and above only while it drives no
# register, so a leaf is routed on M2 and M3 like a signal: leaves of 32 flops within 80 um came
# to 170 um of wire there, with up to 99 ps of slew at TT (run 009).
# Buffers are sized to their loads. Release 1.0 had BUFx24 leaves and levels (run 016: 613 of
# them, 7.0 of the block's 24.3 mW of cell power at TT, 4.6 mW of it internal), for leaves of 10 to
# 30 fF. The levels are BUFx8 or BUFx12, and every leaf is sized below on a global-routing
# estimate, the gated trees' BUFx24 leaves too (176 of the 453 leaves in run 017), which the tree
# builder builds without sink clusters. The roots stay BUFx24.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_buffer BUFx8_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 -repair_clock_nets

# The latency balancer pads the free tree and some gates with two or three buffers each, and
# overshoots: the padded operand-buffer gates ended up 30 ps later than the other gated trees.
# Without the padding the free registers arrive about 20 ps ahead of the gated ones, which
# repair takes, and the insertion drops by 15 ps at SS.
set delay_buffers [lmap inst [$block getInsts] {
  expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "removed [llength $delay_buffers] delay buffers"

# A delay buffer that fed registers from a trunk net leaves them on the trunk once removed. The
# trunk then counts as a leaf, the global router takes it down to M2 and M3, and the leaves below
# it see the slow edge: one register on a level-3 net gave 217 ps of slew at 13 leaf buffers and
# 190 ps at the register (run 009). Such registers get a buffer of their own.
proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master])}
}
set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} continue
  set x 0
  set y 0
  foreach iterm $registers {
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split]
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_split_$split]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
  }
  puts [format "%s: %d registers beside %d clock buffers moved to clkbuf_split_%d" [$net getName] [llength $registers] $buffers $split]
  incr split
}
puts "$split trunk nets split"

# The port's driver (a BUFx2 of the neighbouring copy) took 70 ps into the long wire to the root.
# A BUFx24 at the pin gives it one short load. It goes in after the tree, because the tree
# builder skips every net that already has a clock buffer.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
insert_buffer -net core_clk -buffer_cell BUFx24_ASAP7_75t_SL -location [list 1.5 $pin_y] -buffer_name clkentry_core_clk

# Each SRAM gets a BUFx24 of its own beside its clock pins, fed from the net above the leaf of its
# own gated tree nearest to it. Its 25 fF pins (50 fF on a register file) straight on a leaf made
# that leaf the slowest of the block, 30 ps behind the registers.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm gated_net
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set index 0
dict for {name entries} $macro_pins {
  lassign [lindex $entries 0] iterm gated_net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf [leaf_nets $gated_net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set feed [[$best getInst] findITerm A]
  if {$feed eq "NULL"} {
    set feed $best
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$feed getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "%s: %d clock pins on clkbuf_sram_%d, fed from %s" $name [llength $entries] $index [[$feed getNet] getName]]
  incr index
}

# Far registers
# The sink clusters keep a register that stands apart, often a spare flop, on a leaf up to 62 um
# away, which made it the block's latest register by 5 ps with 72 ps of clock slew at SS (a trial
# of this flow). A register more than 40 um from its leaf's buffer moves to the nearest leaf of
# the same tree (the buffers' names end in the tree's clock net) that is at least 15 um closer.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_trees [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    dict lappend leaf_trees $tree $inst
  }
}
set far_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set closer [expr {15 * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {tree leaves} $leaf_trees {
  foreach leaf $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} continue
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $far_limit} continue
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign [centre $other] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $distance - $best_distance < $closer} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "%s: %.1f um from %s, now %.1f um from %s" [[$iterm getInst] getName] \
        [ord::dbu_to_microns $distance] [$leaf getName] [ord::dbu_to_microns $best_distance] [$best getName]]
      incr moved
    }
  }
}
puts "$moved far registers moved to a nearer leaf"

# Leaf sizing
# Every leaf starts as a BUFx8 and takes the next size up while its clock pins read more than
# 56 ps of slew at SS on a global-routing estimate (sign-off's limit is 60 ps at TT, and SS reads
# 1.13 times TT on the same tree). The router keeps leaves on M2 and M3, which the placement
# estimate does not see. Branches are balanced after this, on the same estimate, so that the
# padding sees the leaves' final sizes (release 1.1 padded before the global-route stage sized
# leaves up, and skew rose from 41.0 to 62.3 ps at SS).
source flow/leaf_sizing.tcl
detailed_placement
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

global_route -start_incremental
puts "[reset_clock_leaves] clock leaves down to [lindex $leaf_sizes 0]"
reroute
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set resized [size_clock_leaves 56.0]
  reroute
  puts "clock leaf sizing round $round: $resized leaves one size up"
  if {$resized == 0} break
}
puts "clock leaves by size: [leaf_size_counts]"

# Subtree padding
# The tree builder balances the free tree against the gated ones only coarsely. In run 013 the
# free registers saw their clock from 229.8 to 301.1 ps at SS and the gated ones from 269.3 to
# 312.5 ps, 82.7 ps of skew. Each subtree whose earliest sink is more than 30 ps ahead of the
# latest sink of the block gets a BUFx8 ahead of its top cell, as high in the tree as it can go
# without passing that latest sink, and the tree is timed again after each round. One BUFx8 there
# adds 21 to 37 ps at SS, so a subtree is shifted whole only while its latest sink stays 22 ps
# clear of the block's.
# Instance names in OpenDB carry escaped brackets, the timer's names do not.
proc sta_pin {iterm} {
  sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta_pin $iterm] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  expr {[$path arrival] * 1e12}
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {([$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK")
    || ([[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]])}
}

proc clock_input {inst} {
  switch -glob -- [[$inst getMaster] getName] {
    ICG* { return [$inst findITerm CLK] }
    BUF* { return [$inst findITerm A] }
  }
  return NULL
}

proc clock_children {inst} {
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  set sinks {}
  set cells {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[clock_input [$iterm getInst]] eq $iterm} {
        lappend cells [$iterm getInst]
      }
    }
  }
  list $sinks $cells
}

# earliest and latest sink under each clock cell, kept in ::spans
proc span {inst} {
  lassign [clock_children $inst] sinks cells
  set low Inf
  set high -Inf
  foreach iterm $sinks {
    set arrival [late_arrival $iterm]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  foreach cell $cells {
    lassign [span $cell] cell_low cell_high
    set low [expr {min($low, $cell_low)}]
    set high [expr {max($high, $cell_high)}]
  }
  set ::spans($inst) [list $low $high]
}

proc pad_plan {inst floor top step} {
  lassign $::spans($inst) low high
  if {$low >= $floor} {
    return {}
  }
  if {$high + $step <= $top} {
    return [list $inst]
  }
  set chosen {}
  foreach cell [lindex [clock_children $inst] 1] {
    lappend chosen {*}[pad_plan $cell $floor $top $step]
  }
  return $chosen
}

set pad_window 30.0
set pad_step 22.0
set pad_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set root [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
set pads 0
for {set round 0} {1} {incr round} {
  # Arrivals are only searched on demand, after an edit too.
  sta::worst_slack -max
  array unset spans
  lassign [span $root] earliest latest
  set floor [expr {$latest - $pad_window}]
  set cells {}
  if {$round < 6} {
    set cells [pad_plan $root $floor $latest $pad_step]
  }
  puts [format "padding round %d: sinks %.1f to %.1f ps, %d subtrees padded" $round $earliest $latest [llength $cells]]
  if {![llength $cells]} break
  # The pads are made in OpenDB: the resizer's insert_buffer stops with EST-0104 on a
  # global-routing estimate once a second buffer goes in before the estimate is made again.
  global_route -start_incremental
  foreach inst $cells {
    set input [clock_input $inst]
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $pad_master clkbuf_pad_$pads]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_pad_$pads]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    incr pads
  }
  reroute
}
puts "$pads padding buffers"

set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
write_db $build/6_1_cts.odb
