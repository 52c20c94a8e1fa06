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

*`prb_channel` of release 1.4: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

**Both levels pass `signoff`, but the design is not signed off**, because two of the project's
own checks still fail. Release 1.4 is commit c38f164
([runs/release_1_4.rst](runs/release_1_4.rst)): one `make signoff` from an empty build folder
at that commit, with these verdicts:

| Level or check | Result |
|---|---|
| `signoff`, `prb_channel` | `SIGNOFF PASS` (29 checks), and `SIGNOFF PASS` with `--release` |
| `signoff`, `prb_top` | `SIGNOFF PASS` (30 checks), and `SIGNOFF PASS` with `--release` |
| scan shift, four-state reset, bump sources | PASS at both levels |
| flat timing | FAIL on the partition's clock transitions only (61.6 ps); setup and hold pass in all eight runs, and the top's own tree passes at 43.1 ps |
| layout check | FAIL on trunk pieces off the trunk layers (84.0 um in the partition, 171.6 um at the top) |

Every miss stands in `signoff/pending` with its figure. Release 1.3 (e0cde50) passed `signoff`
at both levels as well; releases 1.0 (83bef53), 1.1 (5ad58b1) and 1.2 (eade57f) did not pass
it at the top. Figures below are from the release 1.4 build unless a row says otherwise.

**The RTL has changed since release 1.4.** Three faults of its RTL were mended at 04aa4ee
([runs/rtl_faults.rst](runs/rtl_faults.rst)): a first bin that waited for its estimate set took
SPAN and SEED written after it was accepted, `bin_ready` fell for a cycle after a group of one
bin with no group behind it, and a fall of `rst_n` at a `reg_clk` edge could hang the register
port. The layouts and sign-off figures of release 1.4 are of the RTL before these mends; the
mended RTL has not yet been laid out and signed off. The repair stage also sets placement
estimates again after its setup repair (a22c217) and its hold repair (2087500), which changes no
database of the release 1.4 build.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.4: the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the central channel.*

## Targets and results

Sign-off and flat figures are from the release's `make signoff`
([runs/release_1_4.rst](runs/release_1_4.rst)). The excerpts of `make timing-reports` on the
release 1.4 layouts are in [runs/timing_release_1_4.rst](runs/timing_release_1_4.rst). `make ci`
passed on a clean clone of c4e7714, with the mended RTL and its tests (11 steps, 0 failed).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +0.9 ps (`rst_n` into `u_result.skid_valid`); top +13.5 ps (`res_ready` into `u_pack.u_port.out_data[53]`); flat +18.6 ps | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +5.8 ps; top +10.0 ps; flat +5.9 ps, and +9.4 ps at SS aged | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 71.1 ps; top 0 over, worst 74.9 ps (`place28748/A`) | signoff electrical |
| Max transition, clock | 45 ps at SS | partition 61.6 ps at SS aged on 9 pins (`clkbuf_2_2_0_clk_regs/A`); top 43.1 ps at SS aged (`clkbuf_leaf_55_clkbranch10_tile_net/A`), 27.0 ps at TT | flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 552.7 ps flat; inside a partition 245.6 ps against 294 | flat timing |
| Skew | 100 ps aged | 69.3 ps flat; 1.9 ps between partition pins, 55.1 ps inside a partition; top port register skew 22.2 ps against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 9.0%; top 9.4% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.2% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 84.0 of 3,429 um off M5-M6 in 60 pieces, at most 7.34 um on M4; top 171.6 of 3,768 um off M6-M7 in 92 pieces, at most 16.95 um on M4 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.77 mW; top 1.33% VDD and 1.09% VSS at 491.4 mW | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 354 to 355; top 104 chains of 85 to 483 flops, all shifted | scan shift |
| Block cells | about 206,000 placed cells and 64 SRAM macros | **Miss**: 352,255 routed cells at RTL freeze (390,625 with taps), 71% over, and 64 SRAMs. Synthesis gives 261,354 and the flow adds hold, repair and port buffers and clock trees (11,057 a partition, 20,653 at the top) | cell census (specification, Size) |
| Partition cells | about 24,000, the estimate's share | 39,672 routed at RTL freeze, 65% over, and 30,922 synthesized in release 1.4 (28,743 without buffers and ties) | cell census, signoff size |
| Top's own cells | about 14,000, the estimate's share | 34,879 routed at RTL freeze, 149% over | cell census |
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
in all eight runs; the top's own clock transitions at SS (43.1 ps, with its trunk guides
widened).

Open:

- The design is not signed off while the project's flat timing and layout checks fail, on
  the partition's clock transitions and the trunk layers below.
- Partition clock transition at SS. The level-0 net `clknet_0_clk_regs` is routed 106 um round
  to one of its four loads, which reads 61.6 ps at SS aged (under 45 ps at TT, where `signoff`
  reads clock pins), and eight level-5 inputs read 46.6 to 51.1 ps. A shorter buffer distance,
  wide trunk wires on every trunk net or on the 11 slowest, sizing, clustering and twinning on
  the routed database, and twinned drivers or a new stage in the clock stage each missed
  ([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst),
  [runs/partition_repair_order.rst](runs/partition_repair_order.rst),
  [runs/partition_clock_eco.rst](runs/partition_clock_eco.rst),
  [runs/partition_clock_twins.rst](runs/partition_clock_twins.rst)). The twins showed that the
  upper levels need buffers at fixed tap points of the outline, as the top's trunk has.
- Trunk layers: pieces below the trunk layers at both levels (figures above). The long ones in
  the partition lie under trunk guides whose gcells have every track on the trunk layer under a
  supply strap, so the router takes the layer below. Guides widened by one gcell took the
  partition to 28.5 um, but cost it 0.4 ps of aged setup, so its guides are not widened
  ([runs/trunk_guides.rst](runs/trunk_guides.rst)). At the top the widened guides give 49.8 um
  as routed, and the repair stage's two full detailed routes redraw the tile trees' level-0
  nets in the spine off their guides: 80.8 um after its first round and 171.6 um after its
  second in release 1.4. What is left besides are joins between pins of one trunk net less
  than about 3 um apart.
- At global route the clock nets above the leaves carry about 1.45 times the capacitance that
  extraction gives them (0.119 fF per um extracted on M5 against the estimate's 0.172), because
  the estimate does not see their double spacing. Scaling them to the extracted figure took the
  partition's hold buffers at global route from 287 to 238, but the routed partition then
  missed setup by 7.9 ps on the `rst_n` fan-out, so the flow keeps the plain estimate
  ([runs/partition_ndr_cap.rst](runs/partition_ndr_cap.rst)).
- The partition's aged setup at sign-off is +0.9 ps, on the `rst_n` fan-out into
  `u_result.skid_valid`; small changes to the partition's flow have moved it by several ps
  either way.
- The top's setup repair on the routed database with buffering stopped with GRT-0703 on a net
  into a partition pin, so the top's repair stage repairs setup by resizing only
  (`ECO_SETUP_SIZING`); the cause in the router was not found
  ([runs/top_flat_margins.rst](runs/top_flat_margins.rst)).
- Every make run streams the GDS again, with a new date in its header, so `make signoff` runs
  no build beside or after a sign-off run.
- The top's repair stage takes about an hour, since each router attempt and each round is a
  detailed route over the whole die (3,123 s for two rounds in release 1.4).
- The aged timing views shift each port's checks and delays by one figure measured from that
  port's worst path; the tables' dependence on slew and load is that of the plain view.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl`, the
  timing reports and `signoff`.
- The thread count is part of every stage's stamp, so a make target run at another thread
  count than the build folder's rebuilds the layouts it depends on.
- The accumulator schedule proof has a wall-clock limit of 55 s a case, and it failed once
  with "time limit reached" while a top sign-off run loaded the machine.
- The top's seven `clk` chains hold 482 or 483 flops each in release 1.4, little room under
  500.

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
