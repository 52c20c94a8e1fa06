# prb_top: register port, descriptor distribution, result packer and eight prb_channel partitions

kind = "block"
kit = "asap7"

# twice the top's own estimate of 14,000 cells
cells = 28000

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

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "func_aged", "shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register port, 5 ns on reg_clk in every mode
[[timing.port]]
name = ["reg_*"]
modes = ["func", "func_aged", "shift", "shift_aged"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port in scan shift, half the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift", "shift_aged"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# demodulator streams
[[timing.port]]
name = ["bin_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# result stream
[[timing.port]]
name = ["res_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# descriptor link
[[timing.port]]
name = ["desc_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# outside driver and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
# 2% of the 3% per rail; each partition has the other 1%
ir_drop_pct = 2.0
clock_slew_ps = 45

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_group_cycles"
max = 16000

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_symbol_cycles"
max = 1920
