# Sounding correlator: the specification's limits for the hardened block.
kind = "block"
kit = "asap7"
cells = 77000                  # planned cells, corrected after trial synthesis at 5 MAC units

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

# Throughput: 16 x MAC_UNITS / 136 subcarriers a cycle at 1062.5 MHz, for the 5 units built
[[goal]]
figure = "bench_throughput_msps"
min = 625.0

# Outline frozen with the RTL: 163.728 x 268.920 um, the box whose L gives 53% starting
# utilization to the synthesized netlist and its macros
[[goal]]
figure = "die_area_um2"
max = 44030.0

# Release 1.1, power and area recovery at the same clock, outline and function. Release 1.0
# (run 016) gave 43.77 mW at TT on the workload run, 19.6 mW of it the SRAM estimates, and
# 10,086 um2 of cells; its clock tree alone takes 7.56 mW. The bench, its vectors and the
# power measurement above are locked with these goals.
[[goal]]
figure = "power_mw"
max = 41.5

[[goal]]
figure = "cell_area_um2"
max = 9900.0

# Recovery keeps the timing margins that release 1.0 signed off with: at least 10 ps of setup
# at SS and of hold at FF, the ECO stage's own margins.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
