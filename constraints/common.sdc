# sounding_correlator, settings shared by the modes (ps, fF)

# boundary: the neighbouring copy drives and loads every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical-only, so their own delays carry twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Clock domain crossings. core_clk and ring_clk are asynchronous, and every path between them
# ends in a synchronizer or is data held under a four-phase handshake. The sender holds the data
# from its rising request until it sees the acknowledge, and a ring reset clears the commit's data
# one ring edge after it drops the request, so a core that takes the data in the cycles after the
# drop still reads it unchanged. Each direction is bounded to one core period with its hold check
# dropped.
# ring_clk to core_clk: bounded to one core period
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk to core_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core_clk to ring_clk: bounded to one core period
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk to ring_clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
