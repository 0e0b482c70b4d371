# Setup and hold repair against the built tree, at SS and FF together
source flow/common.tcl
source flow/hold_cells.tcl
load_stage $build/6_2_stitch.odb
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the new scan links
repair_design -slew_margin 10 -cap_margin 10

repair_timing -setup -setup_margin 0 -skip_pin_swap
# Hold at FF read 17 ps worse at sign-off than at global route, on input paths into the results
# chain (run 009: +10.0 ps in the flow, -6.9 ps at sign-off). A margin of 20 ps ended a trial
# global route at +18.1 ps, so 25 ps are asked for.
hold_repair 25
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/6_cts.odb
report_stage cts
