# Router's rule check on the patched database, around each changed net, with every wire regular
# again. ECO_DAMAGE=1 first moves a cell on the first changed net by two sites from under its
# wires, so that the check can be seen to fail.
set eco $::env(ECO_DIR)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set channel [open $eco/changed_nets.txt]
set names [split [string trim [read $channel]]]
close $channel

# The box of a net's pins, widened by two microns for the wire's detours.
proc pin_box {net} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
  set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
  list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

if {[info exists ::env(ECO_DAMAGE)] && $::env(ECO_DAMAGE)} {
  set inst [[lindex [[$block findNet [lindex $names 0]] getITerms] 0] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2 * [[[$inst getMaster] getSite] getWidth]}] $y
  puts "damage: [$inst getName] moved by two sites"
}

# A bare check also reports markers at the edges of its box, on one net alone. Only markers
# with a changed net among their sources count, each once.
set markers {}
set other 0
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "metal eco drc: FAIL $name has no wire"
    incr missing
    continue
  }
  file delete $eco/drc_net.rpt
  drt::check_drc -box [pin_box $net] -output_file $eco/drc_net.rpt
  if {![file exists $eco/drc_net.rpt]} continue
  set text [string map {"violation type" "\nviolation type"} [exec cat $eco/drc_net.rpt]]
  foreach marker [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text] {
    regexp {srcs:([^\n]*)} $marker -> sources
    set ours 0
    foreach source $sources {
      if {[string match net:* $source] && [string range $source 4 end] in $names} {
        set ours 1
      }
    }
    if {!$ours} {
      incr other
      continue
    }
    set key [regsub -all {\s+} $marker " "]
    if {$key ni $markers} {
      lappend markers $key
    }
  }
}

set channel [open $eco/drc_changed.rpt w]
foreach marker $markers {
  puts $channel $marker
  puts "metal eco drc: $marker"
}
close $channel
puts "metal eco drc: [llength $markers] markers on [llength $names] changed nets ($other on held nets alone left out)"
if {[llength $markers] > 0 || $missing > 0} {
  exit 1
}
