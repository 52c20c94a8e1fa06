include = "signoff/prb_channel.limits.toml"
design = "designs/prb_channel.json"

[files]
synth = "build/prb_channel/1_synth.v"
odb = "build/prb_channel/10_final.odb"
gds = "build/prb_channel/prb_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/prb_channel.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/prb_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prb_channel.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/prb_channel.sdc"]

# Every port is registered on both sides of the partition edge. The top's
# registers sit across the spine from the pins, so the outside gets 390 ps of
# the functional cycle and the inside the other 556.6 ps less uncertainty.
[[timing.port]]
name = ["*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# scan shift, half the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift", "shift_aged"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the top's port buffers and the wire to its registers
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis"
