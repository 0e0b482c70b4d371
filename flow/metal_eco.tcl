# Metal-only ECO: route the changed nets of the scratch DEF around the held wires
#
# Every net but the changed ones is special in the scratch DEF, with its wires as special wires
# (and as obstructions near the changed nets), so the router treats them as fixed shapes and
# works on the changed nets alone. On the routed database itself the incremental router reworked
# nets that the ECO had not touched and stopped with DRT-0206 and DRT-1231 (run records "Detailed
# route, final database and GDS" and "make signoff with 10 ps ECO margins"). The session reads a
# DEF, not a database, as sign-off's notes on ECOs advise: there the router crashed on nets made
# special in a database read from .odb.
set eco $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco/scratch.def

# An ECO may hold the router below the top layer, to keep the upper masks as they are
set top_layer $::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ECO_MAX_ROUTING_LAYER)]} {
  set top_layer $::env(ECO_MAX_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer

# The held wires take most of the capacity that the global router counts, so overflow is
# allowed: the guides only steer the detailed router, which checks every shape. An ECO may also
# take capacity from some layers, to keep a long wire off them but leave them for pin access.
if {[info exists ::env(ECO_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment {*}$::env(ECO_LAYER_ADJUSTMENT)
}
set start [clock milliseconds]
global_route -allow_congestion -verbose
puts [format "metal eco: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set start [clock milliseconds]
detailed_route -output_drc $eco/route_drc.rpt -droute_end_iter 64 -verbose 1
puts [format "metal eco: detailed route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set markers 0
if {[file exists $eco/route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $eco/route_drc.rpt]]]
}
puts "metal eco: $markers router markers"
write_db $eco/scratch_routed.odb
if {$markers > 0} {
  exit 1
}
