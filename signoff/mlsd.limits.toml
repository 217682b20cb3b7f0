# MLSD sign-off limits, from the specification's targets.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; derates stay at the default 5%.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                 # static drop per rail

[timing]
max_delay_ns = 0.98             # crossings and asynchronous inputs, one clk period

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.98
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Samples in, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# FEC out, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# APB, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and test pins in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# Sustained throughput from the bench's workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

# Outline fixed at RTL freeze: 1.6:1 at 52% starting utilization of the scan
# netlist and macros gives a die of 37,896 um2; about 1.5% either way is allowed
[[goal]]
figure = "die_area_um2"
min = 37300
max = 38500
