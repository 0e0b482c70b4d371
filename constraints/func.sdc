# sounding_correlator, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 941.0 [get_ports core_clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# Scan enable and test mode are static 0 in functional operation. The flow reads this file too:
# shift paths still get hold repair, because the SI pin's hold check does not depend on SE.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/common.sdc

# Resets are asynchronous inputs. Assertion and release are both clocked into their domain by a
# two-flop synchronizer, so each reset pin is bounded like a crossing.
# core reset pin: bounded to one core period
set_max_delay 941.0 -ignore_clock_latency -from [get_ports core_rst_n]
# core reset pin: asynchronous, no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# ring reset pin: bounded to one core period
set_max_delay 941.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring reset pin: asynchronous, no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# subcarrier input from the demodulator
set_input_delay {*}$core_outside -max 376.0 [get_ports sc_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports sc_*]

# Reset pins: both come from the chip on the west edge and are given the budget of the other
# inputs, and the set_max_delay above then bounds the path into the first synchronizer stage.
set_input_delay {*}$core_outside -max 423.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 423.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# timing broadcast and results chain, north and south
set north_south_in [get_ports {timing_in* result_in_data* result_in_valid result_in_first result_in_last result_out_ready}]
set north_south_out [get_ports {timing_out* result_out_data* result_out_valid result_out_first result_out_last result_in_ready}]
set_input_delay {*}$core_outside -max 423.0 $north_south_in
set_input_delay {*}$core_outside -min 0.0 $north_south_in
set_output_delay {*}$core_outside -max 423.0 $north_south_out
set_output_delay {*}$core_outside -min 0.0 $north_south_out

# register ring
set_input_delay {*}$ring_outside -max 4000.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# scan and test ports: chain 7 is on ring_clk, the rest and the enables on core_clk
set core_test_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 423.0 $core_test_in
set_input_delay {*}$core_outside -min 0.0 $core_test_in
set_output_delay {*}$core_outside -max 423.0 $core_test_out
set_output_delay {*}$core_outside -min 0.0 $core_test_out
set_input_delay {*}$ring_outside -max 4000.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
