include = ["signoff/prb_top.limits.toml", "signoff/prb_top_bumps.toml"]
design = "designs/prb_top.json"

[files]
synth = "build/prb_top/1_synth.v"
odb = "build/prb_top/10_final.odb"
gds = "build/prb_top/prb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/prb_top.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/prb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prb_top.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/prb_top.sdc"]

# the crossings and asynchronous resets are bounded to one clk period
[timing]
max_delay_ns = 0.9765625

# The scan ports carry nothing in functional operation but are still timed.
# Between a south-edge pin and a partition pin on the spine lie about 200 um
# of buffered wire (200 ps aged), which leaves 190 ps of the partition's own
# 390 ps outside budget to the chip.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "func_aged"]
input_ns = [0.0, 0.190]
output_ns = [0.0, 0.190]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "prb_channel"
lef = "build/prb_channel/prb_channel.lef"
gds = "build/prb_channel/prb_channel.gds"
lib = { slow = "build/prb_channel/prb_channel_slow.lib", typical = "build/prb_channel/prb_channel_typical.lib", fast = "build/prb_channel/prb_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_wr", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.hold_rdata"]
reason = "access and read data held stable while the handshake is in flight, loaded on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets from outside, each released through a synchronizer in every domain it resets"

