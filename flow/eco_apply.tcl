# ECO on the routed database, second part: apply the threshold-voltage swaps that flow/eco.tcl
# chose to the routed database as the router wrote it. Each swap keeps the footprint and the pin
# shapes, so every wire stays as routed.
source flow/common.tcl
read_db $build/7_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

set channel [open $build/8_eco_swaps.tsv]
set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set applied 0
foreach line $lines {
  lassign [split $line "\t"] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  if {[[$inst getMaster] getName] ne $from} { error "eco: $name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "eco: no master $to" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $from and $to differ in size"
  }
  $inst swapMaster $master
  incr applied
}
puts "eco: $applied swaps applied"
write_db $build/8_eco.odb
