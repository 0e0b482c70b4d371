# Design repair, detailed placement and the first timing at SS
source flow/common.tcl
load_stage $build/4_gplace.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1

# A buffer at every input and output port, so that the wire to the pin is driven from inside and
# the neighbouring copy sees one known load, then electrical repair: slew, capacitance, fanout and
# long wires. Scan enable is static in both modes, and under the functional mode's case analysis
# buffer_ports and repair_design skip it: it was left an unbuffered wire with some 300 ns of slew
# at its 8,000 SE pins (run 009). It is freed for these two steps, so it gets a port buffer and a
# fanout tree, and held at 0 again before setup repair, which it would otherwise take up (in a
# trial placement its fanout tree read -1.4 ns against the core period). Test mode drives only
# the two reset synchronizers' bypass muxes and stays held.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# setup repair with ideal clocks; SLVT only comes in here
repair_timing -setup -setup_margin 0 -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/5_place.odb
report_stage place
