# prb_channel: one OFDMA channel, hardened once and placed eight times

kind = "block"
kit = "asap7"

# twice the estimate of 24,000 cells
cells = 48000

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_aged"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# 1% of the 3% per rail; the top has the other 2%
ir_drop_pct = 1.0
clock_slew_ps = 45

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_group_cycles"
max = 16000

# the partition's share of the 22-cycle latency; the top's pipeline and packer take the rest
[[goal]]
figure = "bench_latency_cycles"
max = 17

[[goal]]
figure = "bench_symbol_cycles"
max = 1920

# outline at RTL freeze: 52% utilization of the core at aspect 1.6, with the die margins
[[goal]]
figure = "die_area_um2"
max = 21180
