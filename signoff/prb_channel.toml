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

[[allow]]
what = "constant_output"
names = ["point_data[7]"]
reason = "the tag's present bit, 1 in every point; the top's result lanes carry zero where no point is present"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]"]
reason = "bits 40 to 0 of a descriptor beat are reserved in both beat kinds and ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no channel register has a bit at 15 to 12 or 31 to 28, since SPAN, SEED and the coefficient words use bits 11:0 and 27:16 at most"

# Each SRAM is charged 3 mW on top of its model's own power, as the
# specification's IR budget takes. The top charges each partition the power of
# this run, workload included.
[power]
macro_mw.fakeram_256x64 = 3.0
