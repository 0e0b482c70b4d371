# Floorplan, first part: netlist, outline, rows, tracks and pins
source flow/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $::env(TOP)
set_cell_choice
read_constraints

# one tie cell for each constant input, placed next to it later
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# The outline is frozen with the RTL (flow/config.mk): fixed numbers, so that a new synthesis
# cannot move it. The starting utilization, the synthesized cells and macros over the L, is
# reported for each synthesis; the floorplan check holds it near the specification's 53%.
set width $::env(DIE_WIDTH_UM)
set height $::env(DIE_HEIGHT_UM)
set margin $::env(CORE_INSET_UM)
set notch_area [expr {($width - $::env(NOTCH_X_UM)) * $::env(NOTCH_Y_UM)}]
set l_area [expr {$width * $height - $notch_area}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set channel [open $build/reports/outline.txt w]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "width_um %.3f" $width]
puts $channel [format "height_um %.3f" $height]
puts $channel [format "notch_x_um %.3f" $::env(NOTCH_X_UM)]
puts $channel [format "notch_y_um %.3f" $::env(NOTCH_Y_UM)]
puts $channel [format "l_area_um2 %.1f" $l_area]
puts $channel [format "starting_utilization %.4f" [expr {($cell_area + $macro_area) / $l_area}]]
close $channel

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pins from the committed pin order; the placer's note for each pin snapped to its track is dropped.
suppress_message PPL 70
set channel [open floorplan/pin_order.tsv]
set pins [split [string trim [read $channel]] "\n"]
close $channel
foreach line [lrange $pins 1 end] {
  lassign [split $line "\t"] name edge layer position
  # M4 and M5 pins are one minimum width (0.024 um) across. The layout rules M4.W.3 and M5.W.3
  # bar a width of an even multiple of the minimum: 16 west M4 pins of 0.048 um failed (run 009).
  # The clock and reset pins on M6 keep 0.048 um, 1.5 times M6's minimum.
  set across [expr {$layer eq "M6" ? 0.048 : 0.024}]
  switch $edge {
    north { set location [list $position $height]; set size [list $across 0.48] }
    south { set location [list $position 0]; set size [list $across 0.48] }
    west { set location [list 0 $position]; set size [list 0.48 $across] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

write_db $build/2_1_init.odb
