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

# The partitions' views have no arc to point_data[7], which is tied to 1 inside
# each partition, so the top sees it as an input with no clock.
[[crossing]]
scheme = "static"
from = ["u_channel*.point_data[7]"]
reason = "the tag's present bit, constant 1 in every partition; it never switches"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets from outside, each released through a synchronizer in every domain it resets"


[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]"]
reason = "bits 40 to 0 of a descriptor beat are reserved in both beat kinds and ignored, at the top and in the partitions"

