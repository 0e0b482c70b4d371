# Global route, then repair against its parasitics
source flow/common.tcl
load_stage $build/6_cts.odb
set_propagated_clock [all_clocks]

# The platform's routing reduction; pins are reached from M2 up, as in placement.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 50 -verbose

estimate_parasitics -global_routing

# port budgets from the reference pin under routed parasitics, as in the ECO stage
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with routed wire lengths, relegalizing and rerouting only what moved
# Margins against the routed parasitics: the first clean rebuild (run 011) read setup -4.7 ps at
# SS on one endpoint, where global route had read +1.5 ps, and 334 ps of slew against 320 on two
# long BUFx2 wires.
# Slew grew from global to detailed route by 11% on nets set by their fanout, and by 39 to 53%
# on three wires of 166 to 186 um from BUFx3 drivers, where the router took 53 um on M3 with
# jogs (run 013: 217.8 ps at global route, 333.7 ps after routing, 318 ps after the ECO, against
# 320). Wires over 150 um are therefore split, and slew is repaired to 25% under the limit.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 150
repair_timing -setup -setup_margin 10 -skip_pin_swap
# Hold at FF read 17 ps worse at sign-off than at global route, on input paths into the results
# chain (run 009: +10.0 ps in the flow, -6.9 ps at sign-off). A margin of 20 ps ended a trial
# global route at +18.1 ps, so 25 ps are asked for.
repair_timing -hold -hold_margin 25 -allow_setup_violations
repair_timing -setup -setup_margin 10 -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
write_db $build/7_1_grt.odb
report_stage grt
