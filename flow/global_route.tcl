# Global route, then repair against its parasitics (clock leaves sized by flow/clock_leaves.tcl)
source flow/common.tcl
source flow/hold_cells.tcl
load_stage $build/7_0_leaves.odb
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
# Hold margin: see flow/hold_cells.tcl for its classes. Hold at FF read 17 ps worse at sign-off
# than at global route on input paths into the results chain in run 009; in run 016 the routed
# design lost up to 12 ps on data inputs, 11 ps on SRAM inputs and 9 ps on scan links inside one
# clock leaf, so 25 ps are asked for, and 32 ps on scan links between leaves.
hold_repair 25
repair_timing -setup -setup_margin 10 -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Legalizing that repair and routing it again took hold at FF to 21.5 ps on one data input (a
# trial of hold cells sized to the margin). One more hold round on the new estimate, which may
# not spend setup, brings every endpoint back to the margin.
estimate_parasitics -global_routing
global_route -start_incremental
hold_repair 25 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_hold.rpt

estimate_parasitics -global_routing
write_db $build/7_1_grt.odb
report_stage grt
