# Global route, then repair against its parasitics
source flow/common.tcl
load_stage $build/6_cts.odb
set_propagated_clock [all_clocks]

# The platform's routing reduction; pins are reached from M2 up, as in placement.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with routed wire lengths, relegalizing and rerouting only what moved
# Margins against the routed parasitics: the first clean rebuild (run 011) read setup -4.7 ps at
# SS on one endpoint, where global route had read +1.5 ps, and 334 ps of slew against 320 on two
# long BUFx2 wires.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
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
