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

*`prb_channel` of release 1.3: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

**Both levels pass `signoff`, but the design is not signed off**, because two of the project's
own checks still fail. Release 1.3 is commit e0cde50
([runs/release_1_3.rst](runs/release_1_3.rst)): one `make signoff` from an empty build folder
at that commit, with these verdicts:

| Level or check | Result |
|---|---|
| `signoff`, `prb_channel` | `SIGNOFF PASS` (29 checks), and `SIGNOFF PASS` with `--release` |
| `signoff`, `prb_top` | `SIGNOFF PASS` (30 checks), and `SIGNOFF PASS` with `--release` |
| scan shift, four-state reset, bump sources | PASS at both levels |
| flat timing | FAIL on clock transitions only (61.6 ps in the partition, 49.4 ps on the top's tree); setup and hold pass in all eight runs |
| layout check | FAIL on trunk pieces off the trunk layers (84.0 um in the partition, 96.0 um at the top) |

Every miss stands in `signoff/pending` with its figure. Releases 1.0 (83bef53), 1.1 (5ad58b1)
and 1.2 (eade57f) did not pass `signoff` at the top. Figures below are from the release 1.3
build unless a row says otherwise. Since then the top's flow widens its trunk guides and ends
its repair stage with a setup repair by resizing (6607580). A build with the widening alone
(b55f694) failed the top's aged setup by 4.0 ps; the resizing, run on that build's routed top,
passed setup (+13.5 ps aged), hold and transitions at sign-off
([runs/trunk_guides.rst](runs/trunk_guides.rst),
[runs/top_eco_sizing.rst](runs/top_eco_sizing.rst)). No `make signoff` has run at 6607580
yet.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.3: the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the central channel.*

## Targets and results

Sign-off and flat figures are from the release's `make signoff`
([runs/release_1_3.rst](runs/release_1_3.rst)). The excerpts of `make timing-reports` on the
release 1.3 layouts are in [runs/timing_release_1_3.rst](runs/timing_release_1_3.rst). `make ci` passed on a clean
clone of 6607580 with an empty HOME (10 steps, 0 failed, about 15 min).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +0.9 ps (`rst_n` into `u_result.skid_valid`); top +10.4 ps (`bin_valid[5]` into its port register); flat +1.4 ps | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +5.8 ps; top +9.5 ps; flat +5.9 ps, and +9.5 ps at SS aged | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 71.1 ps; top 0 over, worst 74.5 ps (`place28748/A`) | signoff electrical |
| Max transition, clock | 45 ps at SS | partition 61.6 ps at SS aged on 9 pins (`clkbuf_2_2_0_clk_regs/A`); top 49.4 ps at SS aged (`clkbuf_leaf_55_clkbranch10_tile_net/A`), 27.0 ps at TT | flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 550.0 ps flat; inside a partition 245.6 ps against 294 | flat timing |
| Skew | 100 ps aged | 71.7 ps flat; 1.9 ps between partition pins, 55.1 ps inside a partition; top port register skew 25.2 ps against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 9.0%; top 9.4% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.2% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 84.0 of 3,429 um off M5-M6 in 60 pieces, at most 7.34 um on M4; top 96.0 um off M6-M7 in 59 pieces, at most 10.30 um on M5 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.77 mW; top 1.33% VDD and 1.09% VSS at 491.4 mW | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 354 to 355; top 104 chains of 85 to 483 flops, all shifted | scan shift |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,922 synthesized, 28,743 without buffers and ties | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition, 19 block on the workload | bench workload |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.3%, 98.7% | signoff coverage |
| Mutants killed | as locked | partition 30 of 30, 20 of 20 in control logic | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model; the
RTL of both levels at full size with `TAPS` 3; both self-checking benches with power-up and
short-span runs; the accumulator schedule proof; the constraints for all four modes and the
aging derate script, with a case that shows it refuses a looser value; the flow at both levels
from synthesis through scan, clock tree, routing, a repair stage on the routed database, fill
and GDS; the hand-off views of both levels from `make handoff` (GDS, LEF, Liberty at SS, TT and
FF, aged Liberty at SS and FF, netlist, SPEF, SDC per mode); the sign-off of both levels by
`signoff`, also with `--release` on the release build; setup and hold of the block timed flat
in all eight runs.

Open:

- The design is not signed off while the project's flat timing and layout checks fail, on
  the clock transitions and trunk layers below.
- Top clock transition at SS: 49.4 ps at SS aged on `clkbuf_leaf_55_clkbranch10_tile_net/A`,
  a leaf driver of branch 10, where one BUFx12 drives 18 leaf buffers (45.9 ps in release
  1.2; the cause of the rise was not looked into). Sizing the top's clock drivers met it on a
  routed layout (44.0 ps) but the repair stage's buffers then cost a scan input 18 ps, and flat
  setup read -10.3 ps
  ([runs/top_clock_sizing.rst](runs/top_clock_sizing.rst),
  [runs/top_clock_transition.rst](runs/top_clock_transition.rst)). With the trunk guides
  widened (build of b55f694) it read 43.1 ps; the flow at 6607580 keeps the widening.
- Partition clock transition at SS. The level-0 net `clknet_0_clk_regs` is routed 106 um round
  to one of its four loads, which reads 61.6 ps at SS aged (under 45 ps at TT, where `signoff`
  reads clock pins). A shorter buffer distance, wide trunk wires on every trunk net or on the
  11 slowest, and sizing, clustering and twinning tries each missed
  ([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst),
  [runs/partition_repair_order.rst](runs/partition_repair_order.rst),
  [runs/partition_clock_eco.rst](runs/partition_clock_eco.rst)).
- Trunk layers: short pieces below the trunk layers at both levels (figures above). The long
  ones lie under trunk guides whose gcells have every track on the trunk layer under a supply
  strap, so the router takes the layer below. Guides widened by one gcell took the partition
  to 28.5 um and the routed top to 49.8 um, but a build with them (b55f694) missed the top's
  aged setup by 4.0 ps through a buffer that the repair stage's transition repair put on
  `res_ready`'s fanout, which the resizing at the end of the repair stage now wins back. The
  partition's widened trunk cost it 0.4 ps of aged setup, so its guides are not widened
  ([runs/trunk_guides.rst](runs/trunk_guides.rst)). What is left after widening are joins
  between pins of one trunk net less than about 3 um apart, and at the top the repair stage's
  reroutes (49.8 um routed, 80.8 um final in the b55f694 build).
- At global route the clock nets carry about 1.6 times the wire capacitance that extraction
  gives them (0.119 fF per um extracted on M5 against the estimate's 0.172), so hold repair
  there buffers paths for clock skew that the routed layout does not have; eight such buffers
  on the partition's `rst_n` nets leave its worst aged setup path 0.9 ps of slack.
- The top's setup repair on the routed database stopped with GRT-0703 on a net into a
  partition pin, so the top's repair stage repairs transitions and hold only; the cause in the
  router was not found ([runs/top_flat_margins.rst](runs/top_flat_margins.rst)).
- Every make run streams the GDS again, with a new date in its header, so `make signoff` runs
  no build beside or after a sign-off run.
- The top's repair stage takes 35 to 60 minutes, since each router attempt and each round is a
  detailed route over the whole die (2,116 s for one round in release 1.3, 3,642 s in release
  1.2 with a restart and a second round, [runs/top_eco_rounds.rst](runs/top_eco_rounds.rst)).
- The flow's worst setup after the top's repair stage is -10.9 ps on `scan_in[9]` into
  `u_channel0`, a path that the flow times with 30 ps more input delay than sign-off; flat it
  passes.
- The aged timing views shift each port's checks and delays by one figure measured from that
  port's worst path; the tables' dependence on slew and load is that of the plain view.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl`, the
  timing reports and `signoff`.
- The thread count is part of every stage's stamp, so a make target run at another thread
  count than the build folder's rebuilds the layouts it depends on.
- The accumulator schedule proof has a wall-clock limit of 55 s a case, and it failed once
  with "time limit reached" while a top sign-off run loaded the machine.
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
