include = "signoff/prb_top.limits.toml"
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

# Bumps stand on a 43.2 um grid for each rail, on every other M9 strap of the rail,
# with the VSS grid 18.4 um east of and 21.6 um above the VDD grid. Each bump is a
# 16 um pad over one strap, fed as three points along it.
[power]
sources.VDD = [
  ["M9", 9.68, 12.0], ["M9", 9.68, 18.0], ["M9", 9.68, 24.0],
  ["M9", 9.68, 55.2], ["M9", 9.68, 61.2], ["M9", 9.68, 67.2],
  ["M9", 9.68, 98.4], ["M9", 9.68, 104.4], ["M9", 9.68, 110.4],
  ["M9", 9.68, 141.6], ["M9", 9.68, 147.6], ["M9", 9.68, 153.6],
  ["M9", 9.68, 184.8], ["M9", 9.68, 190.8], ["M9", 9.68, 196.8],
  ["M9", 9.68, 228.0], ["M9", 9.68, 234.0], ["M9", 9.68, 240.0],
  ["M9", 9.68, 271.2], ["M9", 9.68, 277.2], ["M9", 9.68, 283.2],
  ["M9", 9.68, 314.4], ["M9", 9.68, 320.4], ["M9", 9.68, 326.4],
  ["M9", 9.68, 357.6], ["M9", 9.68, 363.6], ["M9", 9.68, 369.6],
  ["M9", 52.88, 12.0], ["M9", 52.88, 18.0], ["M9", 52.88, 24.0],
  ["M9", 52.88, 55.2], ["M9", 52.88, 61.2], ["M9", 52.88, 67.2],
  ["M9", 52.88, 98.4], ["M9", 52.88, 104.4], ["M9", 52.88, 110.4],
  ["M9", 52.88, 141.6], ["M9", 52.88, 147.6], ["M9", 52.88, 153.6],
  ["M9", 52.88, 184.8], ["M9", 52.88, 190.8], ["M9", 52.88, 196.8],
  ["M9", 52.88, 228.0], ["M9", 52.88, 234.0], ["M9", 52.88, 240.0],
  ["M9", 52.88, 271.2], ["M9", 52.88, 277.2], ["M9", 52.88, 283.2],
  ["M9", 52.88, 314.4], ["M9", 52.88, 320.4], ["M9", 52.88, 326.4],
  ["M9", 52.88, 357.6], ["M9", 52.88, 363.6], ["M9", 52.88, 369.6],
  ["M9", 96.08, 12.0], ["M9", 96.08, 18.0], ["M9", 96.08, 24.0],
  ["M9", 96.08, 55.2], ["M9", 96.08, 61.2], ["M9", 96.08, 67.2],
  ["M9", 96.08, 98.4], ["M9", 96.08, 104.4], ["M9", 96.08, 110.4],
  ["M9", 96.08, 141.6], ["M9", 96.08, 147.6], ["M9", 96.08, 153.6],
  ["M9", 96.08, 184.8], ["M9", 96.08, 190.8], ["M9", 96.08, 196.8],
  ["M9", 96.08, 228.0], ["M9", 96.08, 234.0], ["M9", 96.08, 240.0],
  ["M9", 96.08, 271.2], ["M9", 96.08, 277.2], ["M9", 96.08, 283.2],
  ["M9", 96.08, 314.4], ["M9", 96.08, 320.4], ["M9", 96.08, 326.4],
  ["M9", 96.08, 357.6], ["M9", 96.08, 363.6], ["M9", 96.08, 369.6],
  ["M9", 139.28, 12.0], ["M9", 139.28, 18.0], ["M9", 139.28, 24.0],
  ["M9", 139.28, 55.2], ["M9", 139.28, 61.2], ["M9", 139.28, 67.2],
  ["M9", 139.28, 98.4], ["M9", 139.28, 104.4], ["M9", 139.28, 110.4],
  ["M9", 139.28, 141.6], ["M9", 139.28, 147.6], ["M9", 139.28, 153.6],
  ["M9", 139.28, 184.8], ["M9", 139.28, 190.8], ["M9", 139.28, 196.8],
  ["M9", 139.28, 228.0], ["M9", 139.28, 234.0], ["M9", 139.28, 240.0],
  ["M9", 139.28, 271.2], ["M9", 139.28, 277.2], ["M9", 139.28, 283.2],
  ["M9", 139.28, 314.4], ["M9", 139.28, 320.4], ["M9", 139.28, 326.4],
  ["M9", 139.28, 357.6], ["M9", 139.28, 363.6], ["M9", 139.28, 369.6],
  ["M9", 182.48, 12.0], ["M9", 182.48, 18.0], ["M9", 182.48, 24.0],
  ["M9", 182.48, 55.2], ["M9", 182.48, 61.2], ["M9", 182.48, 67.2],
  ["M9", 182.48, 98.4], ["M9", 182.48, 104.4], ["M9", 182.48, 110.4],
  ["M9", 182.48, 141.6], ["M9", 182.48, 147.6], ["M9", 182.48, 153.6],
  ["M9", 182.48, 184.8], ["M9", 182.48, 190.8], ["M9", 182.48, 196.8],
  ["M9", 182.48, 228.0], ["M9", 182.48, 234.0], ["M9", 182.48, 240.0],
  ["M9", 182.48, 271.2], ["M9", 182.48, 277.2], ["M9", 182.48, 283.2],
  ["M9", 182.48, 314.4], ["M9", 182.48, 320.4], ["M9", 182.48, 326.4],
  ["M9", 182.48, 357.6], ["M9", 182.48, 363.6], ["M9", 182.48, 369.6],
  ["M9", 225.68, 12.0], ["M9", 225.68, 18.0], ["M9", 225.68, 24.0],
  ["M9", 225.68, 55.2], ["M9", 225.68, 61.2], ["M9", 225.68, 67.2],
  ["M9", 225.68, 98.4], ["M9", 225.68, 104.4], ["M9", 225.68, 110.4],
  ["M9", 225.68, 141.6], ["M9", 225.68, 147.6], ["M9", 225.68, 153.6],
  ["M9", 225.68, 184.8], ["M9", 225.68, 190.8], ["M9", 225.68, 196.8],
  ["M9", 225.68, 228.0], ["M9", 225.68, 234.0], ["M9", 225.68, 240.0],
  ["M9", 225.68, 271.2], ["M9", 225.68, 277.2], ["M9", 225.68, 283.2],
  ["M9", 225.68, 314.4], ["M9", 225.68, 320.4], ["M9", 225.68, 326.4],
  ["M9", 225.68, 357.6], ["M9", 225.68, 363.6], ["M9", 225.68, 369.6],
  ["M9", 268.88, 12.0], ["M9", 268.88, 18.0], ["M9", 268.88, 24.0],
  ["M9", 268.88, 55.2], ["M9", 268.88, 61.2], ["M9", 268.88, 67.2],
  ["M9", 268.88, 98.4], ["M9", 268.88, 104.4], ["M9", 268.88, 110.4],
  ["M9", 268.88, 141.6], ["M9", 268.88, 147.6], ["M9", 268.88, 153.6],
  ["M9", 268.88, 184.8], ["M9", 268.88, 190.8], ["M9", 268.88, 196.8],
  ["M9", 268.88, 228.0], ["M9", 268.88, 234.0], ["M9", 268.88, 240.0],
  ["M9", 268.88, 271.2], ["M9", 268.88, 277.2], ["M9", 268.88, 283.2],
  ["M9", 268.88, 314.4], ["M9", 268.88, 320.4], ["M9", 268.88, 326.4],
  ["M9", 268.88, 357.6], ["M9", 268.88, 363.6], ["M9", 268.88, 369.6],
  ["M9", 312.08, 12.0], ["M9", 312.08, 18.0], ["M9", 312.08, 24.0],
  ["M9", 312.08, 55.2], ["M9", 312.08, 61.2], ["M9", 312.08, 67.2],
  ["M9", 312.08, 98.4], ["M9", 312.08, 104.4], ["M9", 312.08, 110.4],
  ["M9", 312.08, 141.6], ["M9", 312.08, 147.6], ["M9", 312.08, 153.6],
  ["M9", 312.08, 184.8], ["M9", 312.08, 190.8], ["M9", 312.08, 196.8],
  ["M9", 312.08, 228.0], ["M9", 312.08, 234.0], ["M9", 312.08, 240.0],
  ["M9", 312.08, 271.2], ["M9", 312.08, 277.2], ["M9", 312.08, 283.2],
  ["M9", 312.08, 314.4], ["M9", 312.08, 320.4], ["M9", 312.08, 326.4],
  ["M9", 312.08, 357.6], ["M9", 312.08, 363.6], ["M9", 312.08, 369.6],
  ["M9", 355.28, 12.0], ["M9", 355.28, 18.0], ["M9", 355.28, 24.0],
  ["M9", 355.28, 55.2], ["M9", 355.28, 61.2], ["M9", 355.28, 67.2],
  ["M9", 355.28, 98.4], ["M9", 355.28, 104.4], ["M9", 355.28, 110.4],
  ["M9", 355.28, 141.6], ["M9", 355.28, 147.6], ["M9", 355.28, 153.6],
  ["M9", 355.28, 184.8], ["M9", 355.28, 190.8], ["M9", 355.28, 196.8],
  ["M9", 355.28, 228.0], ["M9", 355.28, 234.0], ["M9", 355.28, 240.0],
  ["M9", 355.28, 271.2], ["M9", 355.28, 277.2], ["M9", 355.28, 283.2],
  ["M9", 355.28, 314.4], ["M9", 355.28, 320.4], ["M9", 355.28, 326.4],
  ["M9", 355.28, 357.6], ["M9", 355.28, 363.6], ["M9", 355.28, 369.6],
  ["M9", 398.48, 12.0], ["M9", 398.48, 18.0], ["M9", 398.48, 24.0],
  ["M9", 398.48, 55.2], ["M9", 398.48, 61.2], ["M9", 398.48, 67.2],
  ["M9", 398.48, 98.4], ["M9", 398.48, 104.4], ["M9", 398.48, 110.4],
  ["M9", 398.48, 141.6], ["M9", 398.48, 147.6], ["M9", 398.48, 153.6],
  ["M9", 398.48, 184.8], ["M9", 398.48, 190.8], ["M9", 398.48, 196.8],
  ["M9", 398.48, 228.0], ["M9", 398.48, 234.0], ["M9", 398.48, 240.0],
  ["M9", 398.48, 271.2], ["M9", 398.48, 277.2], ["M9", 398.48, 283.2],
  ["M9", 398.48, 314.4], ["M9", 398.48, 320.4], ["M9", 398.48, 326.4],
  ["M9", 398.48, 357.6], ["M9", 398.48, 363.6], ["M9", 398.48, 369.6],
  ["M9", 441.68, 12.0], ["M9", 441.68, 18.0], ["M9", 441.68, 24.0],
  ["M9", 441.68, 55.2], ["M9", 441.68, 61.2], ["M9", 441.68, 67.2],
  ["M9", 441.68, 98.4], ["M9", 441.68, 104.4], ["M9", 441.68, 110.4],
  ["M9", 441.68, 141.6], ["M9", 441.68, 147.6], ["M9", 441.68, 153.6],
  ["M9", 441.68, 184.8], ["M9", 441.68, 190.8], ["M9", 441.68, 196.8],
  ["M9", 441.68, 228.0], ["M9", 441.68, 234.0], ["M9", 441.68, 240.0],
  ["M9", 441.68, 271.2], ["M9", 441.68, 277.2], ["M9", 441.68, 283.2],
  ["M9", 441.68, 314.4], ["M9", 441.68, 320.4], ["M9", 441.68, 326.4],
  ["M9", 441.68, 357.6], ["M9", 441.68, 363.6], ["M9", 441.68, 369.6],
  ["M9", 484.88, 12.0], ["M9", 484.88, 18.0], ["M9", 484.88, 24.0],
  ["M9", 484.88, 55.2], ["M9", 484.88, 61.2], ["M9", 484.88, 67.2],
  ["M9", 484.88, 98.4], ["M9", 484.88, 104.4], ["M9", 484.88, 110.4],
  ["M9", 484.88, 141.6], ["M9", 484.88, 147.6], ["M9", 484.88, 153.6],
  ["M9", 484.88, 184.8], ["M9", 484.88, 190.8], ["M9", 484.88, 196.8],
  ["M9", 484.88, 228.0], ["M9", 484.88, 234.0], ["M9", 484.88, 240.0],
  ["M9", 484.88, 271.2], ["M9", 484.88, 277.2], ["M9", 484.88, 283.2],
  ["M9", 484.88, 314.4], ["M9", 484.88, 320.4], ["M9", 484.88, 326.4],
  ["M9", 484.88, 357.6], ["M9", 484.88, 363.6], ["M9", 484.88, 369.6],
]
sources.VSS = [
  ["M9", 28.08, 33.6], ["M9", 28.08, 39.6], ["M9", 28.08, 45.6],
  ["M9", 28.08, 76.8], ["M9", 28.08, 82.8], ["M9", 28.08, 88.8],
  ["M9", 28.08, 120.0], ["M9", 28.08, 126.0], ["M9", 28.08, 132.0],
  ["M9", 28.08, 163.2], ["M9", 28.08, 169.2], ["M9", 28.08, 175.2],
  ["M9", 28.08, 206.4], ["M9", 28.08, 212.4], ["M9", 28.08, 218.4],
  ["M9", 28.08, 249.6], ["M9", 28.08, 255.6], ["M9", 28.08, 261.6],
  ["M9", 28.08, 292.8], ["M9", 28.08, 298.8], ["M9", 28.08, 304.8],
  ["M9", 28.08, 336.0], ["M9", 28.08, 342.0], ["M9", 28.08, 348.0],
  ["M9", 28.08, 379.2], ["M9", 28.08, 385.2], ["M9", 28.08, 391.2],
  ["M9", 71.28, 33.6], ["M9", 71.28, 39.6], ["M9", 71.28, 45.6],
  ["M9", 71.28, 76.8], ["M9", 71.28, 82.8], ["M9", 71.28, 88.8],
  ["M9", 71.28, 120.0], ["M9", 71.28, 126.0], ["M9", 71.28, 132.0],
  ["M9", 71.28, 163.2], ["M9", 71.28, 169.2], ["M9", 71.28, 175.2],
  ["M9", 71.28, 206.4], ["M9", 71.28, 212.4], ["M9", 71.28, 218.4],
  ["M9", 71.28, 249.6], ["M9", 71.28, 255.6], ["M9", 71.28, 261.6],
  ["M9", 71.28, 292.8], ["M9", 71.28, 298.8], ["M9", 71.28, 304.8],
  ["M9", 71.28, 336.0], ["M9", 71.28, 342.0], ["M9", 71.28, 348.0],
  ["M9", 71.28, 379.2], ["M9", 71.28, 385.2], ["M9", 71.28, 391.2],
  ["M9", 114.48, 33.6], ["M9", 114.48, 39.6], ["M9", 114.48, 45.6],
  ["M9", 114.48, 76.8], ["M9", 114.48, 82.8], ["M9", 114.48, 88.8],
  ["M9", 114.48, 120.0], ["M9", 114.48, 126.0], ["M9", 114.48, 132.0],
  ["M9", 114.48, 163.2], ["M9", 114.48, 169.2], ["M9", 114.48, 175.2],
  ["M9", 114.48, 206.4], ["M9", 114.48, 212.4], ["M9", 114.48, 218.4],
  ["M9", 114.48, 249.6], ["M9", 114.48, 255.6], ["M9", 114.48, 261.6],
  ["M9", 114.48, 292.8], ["M9", 114.48, 298.8], ["M9", 114.48, 304.8],
  ["M9", 114.48, 336.0], ["M9", 114.48, 342.0], ["M9", 114.48, 348.0],
  ["M9", 114.48, 379.2], ["M9", 114.48, 385.2], ["M9", 114.48, 391.2],
  ["M9", 157.68, 33.6], ["M9", 157.68, 39.6], ["M9", 157.68, 45.6],
  ["M9", 157.68, 76.8], ["M9", 157.68, 82.8], ["M9", 157.68, 88.8],
  ["M9", 157.68, 120.0], ["M9", 157.68, 126.0], ["M9", 157.68, 132.0],
  ["M9", 157.68, 163.2], ["M9", 157.68, 169.2], ["M9", 157.68, 175.2],
  ["M9", 157.68, 206.4], ["M9", 157.68, 212.4], ["M9", 157.68, 218.4],
  ["M9", 157.68, 249.6], ["M9", 157.68, 255.6], ["M9", 157.68, 261.6],
  ["M9", 157.68, 292.8], ["M9", 157.68, 298.8], ["M9", 157.68, 304.8],
  ["M9", 157.68, 336.0], ["M9", 157.68, 342.0], ["M9", 157.68, 348.0],
  ["M9", 157.68, 379.2], ["M9", 157.68, 385.2], ["M9", 157.68, 391.2],
  ["M9", 200.88, 33.6], ["M9", 200.88, 39.6], ["M9", 200.88, 45.6],
  ["M9", 200.88, 76.8], ["M9", 200.88, 82.8], ["M9", 200.88, 88.8],
  ["M9", 200.88, 120.0], ["M9", 200.88, 126.0], ["M9", 200.88, 132.0],
  ["M9", 200.88, 163.2], ["M9", 200.88, 169.2], ["M9", 200.88, 175.2],
  ["M9", 200.88, 206.4], ["M9", 200.88, 212.4], ["M9", 200.88, 218.4],
  ["M9", 200.88, 249.6], ["M9", 200.88, 255.6], ["M9", 200.88, 261.6],
  ["M9", 200.88, 292.8], ["M9", 200.88, 298.8], ["M9", 200.88, 304.8],
  ["M9", 200.88, 336.0], ["M9", 200.88, 342.0], ["M9", 200.88, 348.0],
  ["M9", 200.88, 379.2], ["M9", 200.88, 385.2], ["M9", 200.88, 391.2],
  ["M9", 244.08, 33.6], ["M9", 244.08, 39.6], ["M9", 244.08, 45.6],
  ["M9", 244.08, 76.8], ["M9", 244.08, 82.8], ["M9", 244.08, 88.8],
  ["M9", 244.08, 120.0], ["M9", 244.08, 126.0], ["M9", 244.08, 132.0],
  ["M9", 244.08, 163.2], ["M9", 244.08, 169.2], ["M9", 244.08, 175.2],
  ["M9", 244.08, 206.4], ["M9", 244.08, 212.4], ["M9", 244.08, 218.4],
  ["M9", 244.08, 249.6], ["M9", 244.08, 255.6], ["M9", 244.08, 261.6],
  ["M9", 244.08, 292.8], ["M9", 244.08, 298.8], ["M9", 244.08, 304.8],
  ["M9", 244.08, 336.0], ["M9", 244.08, 342.0], ["M9", 244.08, 348.0],
  ["M9", 244.08, 379.2], ["M9", 244.08, 385.2], ["M9", 244.08, 391.2],
  ["M9", 287.28, 33.6], ["M9", 287.28, 39.6], ["M9", 287.28, 45.6],
  ["M9", 287.28, 76.8], ["M9", 287.28, 82.8], ["M9", 287.28, 88.8],
  ["M9", 287.28, 120.0], ["M9", 287.28, 126.0], ["M9", 287.28, 132.0],
  ["M9", 287.28, 163.2], ["M9", 287.28, 169.2], ["M9", 287.28, 175.2],
  ["M9", 287.28, 206.4], ["M9", 287.28, 212.4], ["M9", 287.28, 218.4],
  ["M9", 287.28, 249.6], ["M9", 287.28, 255.6], ["M9", 287.28, 261.6],
  ["M9", 287.28, 292.8], ["M9", 287.28, 298.8], ["M9", 287.28, 304.8],
  ["M9", 287.28, 336.0], ["M9", 287.28, 342.0], ["M9", 287.28, 348.0],
  ["M9", 287.28, 379.2], ["M9", 287.28, 385.2], ["M9", 287.28, 391.2],
  ["M9", 330.48, 33.6], ["M9", 330.48, 39.6], ["M9", 330.48, 45.6],
  ["M9", 330.48, 76.8], ["M9", 330.48, 82.8], ["M9", 330.48, 88.8],
  ["M9", 330.48, 120.0], ["M9", 330.48, 126.0], ["M9", 330.48, 132.0],
  ["M9", 330.48, 163.2], ["M9", 330.48, 169.2], ["M9", 330.48, 175.2],
  ["M9", 330.48, 206.4], ["M9", 330.48, 212.4], ["M9", 330.48, 218.4],
  ["M9", 330.48, 249.6], ["M9", 330.48, 255.6], ["M9", 330.48, 261.6],
  ["M9", 330.48, 292.8], ["M9", 330.48, 298.8], ["M9", 330.48, 304.8],
  ["M9", 330.48, 336.0], ["M9", 330.48, 342.0], ["M9", 330.48, 348.0],
  ["M9", 330.48, 379.2], ["M9", 330.48, 385.2], ["M9", 330.48, 391.2],
  ["M9", 373.68, 33.6], ["M9", 373.68, 39.6], ["M9", 373.68, 45.6],
  ["M9", 373.68, 76.8], ["M9", 373.68, 82.8], ["M9", 373.68, 88.8],
  ["M9", 373.68, 120.0], ["M9", 373.68, 126.0], ["M9", 373.68, 132.0],
  ["M9", 373.68, 163.2], ["M9", 373.68, 169.2], ["M9", 373.68, 175.2],
  ["M9", 373.68, 206.4], ["M9", 373.68, 212.4], ["M9", 373.68, 218.4],
  ["M9", 373.68, 249.6], ["M9", 373.68, 255.6], ["M9", 373.68, 261.6],
  ["M9", 373.68, 292.8], ["M9", 373.68, 298.8], ["M9", 373.68, 304.8],
  ["M9", 373.68, 336.0], ["M9", 373.68, 342.0], ["M9", 373.68, 348.0],
  ["M9", 373.68, 379.2], ["M9", 373.68, 385.2], ["M9", 373.68, 391.2],
  ["M9", 416.88, 33.6], ["M9", 416.88, 39.6], ["M9", 416.88, 45.6],
  ["M9", 416.88, 76.8], ["M9", 416.88, 82.8], ["M9", 416.88, 88.8],
  ["M9", 416.88, 120.0], ["M9", 416.88, 126.0], ["M9", 416.88, 132.0],
  ["M9", 416.88, 163.2], ["M9", 416.88, 169.2], ["M9", 416.88, 175.2],
  ["M9", 416.88, 206.4], ["M9", 416.88, 212.4], ["M9", 416.88, 218.4],
  ["M9", 416.88, 249.6], ["M9", 416.88, 255.6], ["M9", 416.88, 261.6],
  ["M9", 416.88, 292.8], ["M9", 416.88, 298.8], ["M9", 416.88, 304.8],
  ["M9", 416.88, 336.0], ["M9", 416.88, 342.0], ["M9", 416.88, 348.0],
  ["M9", 416.88, 379.2], ["M9", 416.88, 385.2], ["M9", 416.88, 391.2],
  ["M9", 460.08, 33.6], ["M9", 460.08, 39.6], ["M9", 460.08, 45.6],
  ["M9", 460.08, 76.8], ["M9", 460.08, 82.8], ["M9", 460.08, 88.8],
  ["M9", 460.08, 120.0], ["M9", 460.08, 126.0], ["M9", 460.08, 132.0],
  ["M9", 460.08, 163.2], ["M9", 460.08, 169.2], ["M9", 460.08, 175.2],
  ["M9", 460.08, 206.4], ["M9", 460.08, 212.4], ["M9", 460.08, 218.4],
  ["M9", 460.08, 249.6], ["M9", 460.08, 255.6], ["M9", 460.08, 261.6],
  ["M9", 460.08, 292.8], ["M9", 460.08, 298.8], ["M9", 460.08, 304.8],
  ["M9", 460.08, 336.0], ["M9", 460.08, 342.0], ["M9", 460.08, 348.0],
  ["M9", 460.08, 379.2], ["M9", 460.08, 385.2], ["M9", 460.08, 391.2],
  ["M9", 503.28, 33.6], ["M9", 503.28, 39.6], ["M9", 503.28, 45.6],
  ["M9", 503.28, 76.8], ["M9", 503.28, 82.8], ["M9", 503.28, 88.8],
  ["M9", 503.28, 120.0], ["M9", 503.28, 126.0], ["M9", 503.28, 132.0],
  ["M9", 503.28, 163.2], ["M9", 503.28, 169.2], ["M9", 503.28, 175.2],
  ["M9", 503.28, 206.4], ["M9", 503.28, 212.4], ["M9", 503.28, 218.4],
  ["M9", 503.28, 249.6], ["M9", 503.28, 255.6], ["M9", 503.28, 261.6],
  ["M9", 503.28, 292.8], ["M9", 503.28, 298.8], ["M9", 503.28, 304.8],
  ["M9", 503.28, 336.0], ["M9", 503.28, 342.0], ["M9", 503.28, 348.0],
  ["M9", 503.28, 379.2], ["M9", 503.28, 385.2], ["M9", 503.28, 391.2],
]
