# Guastalla-PRB

Guastalla-PRB is the probe separator and channel estimator of a cable headend's upstream
OFDMA receiver. Up to eight cable modems send one probe symbol together, each on its own
staggered subcarrier comb at its own power. For each OFDMA channel the block removes the
probe's BPSK pattern, assigns every FFT bin to its modem, scales it by the modem's power
setting, accumulates the repetitions, and interpolates each modem's comb to every active
subcarrier. It serves eight channels, one hardened partition `prb_channel` each with eight
256x64 SRAMs, and a top `prb_top` that holds the register port, the descriptor router and
the 256-bit result packer. It is built in the ASAP7 PDK at 1.024 GHz and closes with aged
timing for a fifteen-year service life.

<img src="doc/images/prb_channel.png" width="220" alt="prb_channel after routing">

*`prb_channel` of release 1.0 (83bef53): SRAM columns in the north half, the monitor keep-out
at the north-east corner, standard cells in blue, ports on the south edge.*

The design is **not signed off**. Release 1.0 is commit 83bef53, built by `make signoff` from
an empty build folder at 8 threads ([runs/release_1_0.rst](runs/release_1_0.rst)). The
partition of that build is routed with no router violation and meets aged setup (+11.0 ps)
and hold (+2.4 ps) in every mode, every data transition (worst 74.7 ps) and IR drop (0.29%), but
one register clock pin reads 52.2 ps at TT against 45 ps, so its `signoff` run is OPEN, not
PASS. The top of the same build left three column taps of its clock trunk shorted to M7
supply straps after detailed route, and its repair stage was off. Run once more from an empty
build folder at the same commit, the partition's `signoff` run is again OPEN (clocks only) and
the top's is FAIL: the shorts (lvs, drc, routing), hold -6.9 ps on 4 endpoints, 42 data pins
over 75 ps and a reset crossing not yet diagnosed, while its clocks and IR drop pass
([runs/release_1_0.rst](runs/release_1_0.rst)). Since the release, the top's grid leaves room
for the trunk at each partition clk pin, and a top routed with it has no router violation
([runs/top_strap_gap.rst](runs/top_strap_gap.rst)); that top has not yet been repaired or
signed off. Each miss is listed in `signoff/pending`.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.0: the eight partitions in two rows about the spine, the top's cells in
the spine, the west strip, the east head and the central channel.*

## Targets and results

Partition figures are from the `signoff` run with `--record` on the partition of release 1.0
([runs/partition_repair_order.rst](runs/partition_repair_order.rst)); flat partition figures
from `scripts/flat_timing.tcl` on the same layout. Top figures are the flow's own reports of
release 1.0 after detailed route, with extracted parasitics. Bench, coverage and mutant figures are from that partition
run; `make ci` passed on e778d02 (10 steps, 16 minutes).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +11.0 ps (`rst_n` into the store); top +14.3 ps routed; flat +2.3 ps | signoff slack, flow, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +2.4 ps; top -6.8 ps on 4 endpoints routed; flat +6.1 ps at FF in `func`, and at SS -26.8 ps in `func_aged` on 21 descriptor port inputs | signoff slack, flow, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 74.7 ps; top 42 pins over, worst 107.1 ps routed | signoff electrical, flow |
| Max transition, clock | 45 ps at SS | partition 59.4 ps on 6 pins at SS aged (52.2 ps at TT on 1 pin, `u_store.ram_wdata[206]`); top's own tree 50.0 ps (`clkbuf_leaf_1_clkbranch10_tile_net/A`) | flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 555.4 ps flat; trunk to the partition pins 292.6 ps against its 306 ps budget, inside a partition 244.1 ps against 294 | `scripts/flat_timing.tcl` |
| Skew | 100 ps aged | 75.9 ps flat; 4.4 ps between partition pins, 52.7 ps inside a partition; partition port register skew 27.8 ps against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 8.8%; top 9.9% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.1% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 81.5 of 3,388 um off M5-M6, in 74 pin approaches of at most 7.3 um on M4; top 97.7 um off M6-M7 in 50 pieces, at most 13.0 um on M5 (557.2 um at freeze) | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | partition clean; top 3 shorts after detailed route | signoff, flow |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.8 mW, SRAMs charged 3 mW each on top of their model | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 354 to 355; top 104 chains of at most 483 own flops | `scripts/check_floorplan.py` |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,922 synthesized, 28,743 without buffers and ties | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition workload, at most 17 on spans of 1 to 9 bins | bench workload, `latency` |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.3%, 98.7% | signoff coverage |
| Mutants killed | as locked | partition 30 of 30, 20 of 20 in control logic | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model; the
RTL of both levels at full size with `TAPS` 3; both self-checking benches with power-up and
short-span runs; the accumulator schedule proof; the constraints for all four modes and the
aging derate script, with a case that shows it refuses a looser value; the flow at both levels
from synthesis through scan, clock tree, routing, a repair stage on the routed database, fill,
GDS and timing views written one session a corner; `make handoff`, `make timing-reports` and
`make signoff`. The partition meets every target but the clock transition and the trunk
layers.

Open:

- Partition clock transitions. One leaf of the register tree (`clkbuf_leaf_81_clk_regs`, eight
  sinks over 33 um) reads 59.4 ps at its far load at SS aged, and five level-5 inputs of one
  BUFx24 net 72 um tall read 46 to 52 ps. The clock stage sizes drivers against placement
  wires, which leave out the routed leaves' via stacks. Two tries (sizing again at global route,
  a 20 um sink cluster) did not help ([runs/partition_repair_order.rst](runs/partition_repair_order.rst)).
- Trunk layers: the partition has 81.5 um of trunk on M4 in pin approaches of at most 7.3 um,
  the top 97.7 um on M5 in 50 pieces of at most 13.0 um.
- Top routing (release 1.0). The trunk guides lifted onto M7 ran three column taps into the M7
  supply straps at the partition pins, and detailed route left those shorts. The top's grid
  now leaves 1.2 um between those straps and the repair stage is on again; that top routed
  clean but is not yet signed off. The repair stage gives such nets
  new global routes, but they stay on M7 there: its router stopped on a scan enable pin without
  an access point (DRT-1231), and its next attempts stayed at 6 violations on M7. The top's
  repair stage is therefore off (`ECO_REPAIR=0`), and the top keeps hold -6.8 ps on 4 endpoints
  and 42 data pins over 75 ps (worst 107.1 ps) that the round had fixed on the database.
- Flat hold at SS. The descriptor port's registers (`u_desc_route.u_port`) are clocked 129 ps
  after the arrival that the flat port budgets count from, so their inputs miss hold by up to
  26.8 ps in `func_aged` and 31.7 ps in `shift_aged` at SS; flat hold at FF in `func` passes
  (+6.1 ps).
- The top's `signoff` run of release 1.0 fails `crossings` on the core reset synchronizer
  (`u_reset.core_rst_n`), whose first stage feeds more than its second stage. Not yet
  diagnosed.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl` and
  `signoff`. A third attempt at the partition's clock transitions, sizing and twinning the
  drivers on the routed database, made them worse and cost setup and hold
  ([runs/partition_clock_eco.rst](runs/partition_clock_eco.rst)), and is not kept.
- The timing reports of both routed levels of release 1.0 were not rerun on this machine.
- The repair stage on the partition stops on a pin without access
  (`u_cfg.coef_active[36]/D`) on the layout of `partition_forward`; the release partition needed
  no repair.
- `PARTITION_CLOCK_LATENCY` was 240 ps in release 1.0 and is now the partition's measured mean
  register latency, 229 ps; no routed top with it has been judged.
- The top's seven `clk` chains hold about 485 flops each, little room under 500.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the accumulator schedule proof |
| `tb/` | the two self-checking benches and the simulation models of the SRAM and clock gate |
| `constraints/` | SDC of both levels for the modes `func`, `func_aged`, `shift`, `shift_aged`, and the generated aging derates |
| `flow/` | synthesis settings and the Tcl stages: floorplan, power grid, scan, placement, clock tree, routing, repair on the routed database, fill, views |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | the specification, the interface specification, integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools needed are OpenROAD-flow-scripts with OpenROAD and yosys, Verilator, Icarus
Verilog, KLayout's Python module and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` is signed off.

    make ci          # the test command: function checks, own checks, partition to global placement, early runs
    make channel     # partition to GDS and its timing views
    make top         # top to GDS
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels
    make signoff     # both levels from the committed files, signoff at each, the project's checks
    make timing-reports   # aged setup, fresh and aged hold, transitions of both routed levels, flat timing
    make cell-census      # cells of each level by kind, synthesized and routed
    make pictures    # the layout pictures above

`make ci` prints `N passed, M failed` and fails on any failed step. Open items stand in
`signoff/pending` with their figures, the bench's runs among them.
