# Sounding correlator, full-rate derivative with six MAC units: the specification's limits.
kind = "block"
kit = "asap7"
cells = 82000                  # planned cells: release 1.2's 77,000 and one MAC unit with its share

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M7"        # the chip's M8 and M9 straps land on the M7 stripes

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
mode = "func"                  # power on the whole workload run at TT, as for release 1.0
workload = "test=workload"
corner = "TT"

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs: one core period

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, by mode; the first entry that matches binds
[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: 16 x MAC_UNITS / 136 subcarriers a cycle at 1062.5 MHz, for the six units built
[[goal]]
figure = "bench_throughput_msps"
min = 750.0

# The derivative keeps the timing margins that every release of the block signed off with: at
# least 10 ps of setup at SS and of hold at FF.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
