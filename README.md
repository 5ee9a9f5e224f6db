# Quahog-TFE

Quahog-TFE is the texture-address front end of a headset GPU. One cluster
serves four shader cores with four hardened address slices around a spine.
Each slice takes one quad of one eye per cycle, looks up the tile's shading
rate, computes the level of detail and the bilinear footprint of every lane,
merges the texel lines of the two eyes and issues up to two line requests a
cycle. The spine holds the crossbar to the eight L1 banks, the lane-data
queues, the APB registers, the table loader and the BIST scheduler. The
design is SystemVerilog in ASAP7 at 1.12 GHz, with 20 SRAM macros, memory
BIST and full scan.

<img src="doc/cluster_routed.png" width="180" alt="routed cluster">

The final cluster of runs/r11: four slices, left R0 and right MY, around the
spine (`make -C flow cluster-routed-image`). The slice's routed layout is in
`doc/slice_routed.png`.

**Status: releases 1.0 and 1.1 are signed off.** Release 1.0 (commit
eec2dbf, runs/r11) ends SIGNOFF PASS at the slice (28 checks) and at the
cluster (29 checks), with `signoff/pending` empty, and every own check
passes. Release 1.1 (commit 85b02ba, runs/r15) adds the cluster's ECO
(`eco/cluster`), hand-off abstracts with the reserved M6 tracks open, and
the cluster's Liberty views. One uninterrupted `make signoff` from an empty
build folder at 85b02ba passed every step in 5 h 11 min: SIGNOFF PASS at the
slice (28 checks), the cluster (29) and the cluster's ECO (30; its release
run 31), the own checks on both databases, the chip-wire checks and the
hand-off check, with release 1.0's figures throughout.

Main after release 1.1 carries the first work toward release 1.2 (runs/r16):
the slice's 6,344 hold buffers traced by the pin each serves
(`make hold-trace`), and four fixes at the slice's tree stage, judged at the
tree and global route (1,560 hold buffers at the 15 ps margin, 326 at 5 ps)
but not yet routed or signed off. `make signoff` at main's head therefore
builds a slice that is not release 1.1's; 85b02ba builds release 1.1. What
is still open is listed under Open.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run 29 passed | `signoff run signoff/slice.toml --record`, runs/r15; `--release`, runs/r11 |
| clock, slice routed | 892.8 ps at SS | setup +8.25 ps, hold +8.89 ps (every mode and corner) | sign-off, runs/r15 |
| slice electrical | Liberty limits | 19 of 19 items; worst slew 280.4 ps at SS | sign-off, runs/r15 |
| slice port skew | 44.6 ps | 39.1 ps at SS, 0 of 762 port registers over | sign-off, runs/r15 |
| slice IR drop | 1.0% share of 3% | 0.902% VDD, 0.903% VSS | sign-off, runs/r15 |
| slice outline | 17,900 um2 | 17,898 um2 | sign-off `goals`, runs/r15 |
| slice power | | 40.4 mW at TT, bench workload | sign-off, runs/r15 |
| sign-off, cluster | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run 30 passed | `signoff run signoff/cluster.toml --record`, runs/r15; `--release`, runs/r11 |
| clock, cluster routed | 892.8 ps at SS | setup +7.25 ps at SS; hold +4.37 ps at FF, +9.6 ps at TT, +14.1 ps at SS (every mode), on the slices' views | sign-off, runs/r15 |
| cluster electrical | Liberty limits | 19 of 19 items; worst slew 278.2 ps at SS (r10: two pins up to 324.7 ps) | sign-off, runs/r15 |
| cluster port skew | 44.6 ps | 21.6 ps at SS, 0 of 1,144 port registers over (r08: 75.8 ps) | sign-off, runs/r15 |
| cluster IR drop | 2% | 0.662% VDD, 0.634% VSS (r08: 5.75% and 6.90%) | sign-off, runs/r15 |
| cluster DRC | no marker | drc 3 of 3 (258 rules), lvs 7 of 7 | sign-off, runs/r15 |
| cluster outline | 94,000 um2 | 91,953 um2 | sign-off `goals`, runs/r15 |
| cluster power | | 167.6 mW at TT, bench workload | sign-off, runs/r15 |
| cluster hold repair at the tree | a few hundred buffers | 482 at the tree, 4 at global route (r08: 6,629 and 541) | flow, runs/r15 |
| flat timing, both levels | met in func, bist and shift at SS and FF | setup +6.8 ps (func and bist, SS), hold +3.2 ps (func and bist, FF), shift met (setup +2.22 ns, hold +9.9 ps); all four slice placements in one flat netlist (r10: hold -5.1 ps at FF) | `make flat-timing`, runs/r15 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload`, sign-off `goals`, runs/r15 |
| quad to last L1 request | 24 cycles | 21 | bench `latency`, sign-off `goals`, runs/r15 |
| BIST, APB start to status | 12,000 cycles | 1,379 in the bench and on the cluster's final netlist; `bist_fault` passes on it too | sign-off `goals` and `gatesim`, runs/r15 |
| mutants, general and control | 85% and 70% | cluster 28 of 30, 19 of 20; slice 30 of 30, 20 of 20 | sign-off, runs/r15 |
| coverage, lines and branches | 90% | cluster 99.78%, 98.60%; slice 100%, 99.53% | sign-off, runs/r15 |
| scan chains, slice | 800 flops a chain | 12 chains of 547 to 548, 6,574 flops; shift passes on the final netlist | `scan_shift.py`, `slice-check-final`, runs/r15 |
| scan chains, cluster | 800 flops, every chain shifts | 60 chains, 33,628 flops, longest 636; all shift on the final netlists | `scan_shift.py`, runs/r15 |
| four-state reset | no unknown control output | slice 7, cluster 18 control bits known | `reset_x.py` on the final netlists, runs/r15 |
| slice utilization, aspect | 54%, 1.5:1 | 53.6% placed (57.5% routed, fill left out), 1.501 | `make -C flow slice-check`, `slice-check-final`, runs/r15 |
| SLVT share | 28% | slice 11.2% of 50,722 cells; cluster 11.9% of 30,710 own cells | `slice-check-final`, `cluster-check`, runs/r15 |
| channels | 12 um | 9.45 um west and east | `cluster-check`, runs/r15 |
| M6 reservation | every third M6 track free over slices, spine and channels | 1,841 reserved tracks obstructed and free of top-level metal; slice 851 | `cluster-check`, `slice-check-final`, runs/r15 |
| routing layers | slice to M6, cluster to M7, M8 and M9 for power | as planned; sign-off `routing` 6 of 6 at both levels | `cluster-check`, sign-off, runs/r15 |
| sign-off, cluster ECO (release 1.1) | SIGNOFF PASS | SIGNOFF PASS, 30 checks; frozen against release 1.0: 0 cells added, removed, resized or moved, 0 nets rerouted, wires of M1 to M9 unchanged; setup +7.25 ps, hold +4.37 ps | `signoff run signoff/cluster_eco.toml --record`, `--release` (31 passed), runs/r15 |
| ECO: router markers | 0 | tree rule against the reservation: 1 net, 2 via landings at 32 nm under a 64 nm rule in release 1.0; none after the ECO | `eco/cluster/reserved_spacing.py`, runs/r12; sign-off `goals`, runs/r15 |
| chip wires on the reserved tracks | no marker | sign-off's DRC with a 32 nm M6 wire on each of the 1,841 reserved tracks: drc 3 of 3, 0 markers beyond the stock rules (220,502 stock markers, as without the wires), on release 1.0 and on the ECO; router's checker: no marker naming the wires | `make -f eco/cluster/Makefile chip-wires-drc chip-wires-router`, runs/r15 |
| abstracts, reserved M6 tracks | every reserved track open, every drawn M6 shape covered | slice 851 and cluster 1,841 tracks open, 5,807 and 70,594 drawn M6 shapes covered; the blocked abstracts of release 1.0 fail on every track | `lef_tracks.py` in `make handoff-check`, runs/r15 |
| cluster timing views | within 1 ps of the netlist | 57,000 figures of every port group in func and shift at SS, TT and FF: largest difference 0.00 ps; in shift every `scan_in` and `scan_out` is timed; one clock-to-output arc moved by 2 ps fails the check (`make checks-bad`) | `liberty_check.py` in `make handoff-check`, runs/r15 |
| cells | slice 26,000, spine 14,000 planned | slice 43,190 after synthesis, 50,722 routed; spine 22,188 after synthesis, 30,710 routed | sign-off, checks, runs/r15 |

The bench and mutant figures come from `signoff run` on the committed
testbench inside the whole sign-off runs. The sign-off figures are recorded
in `runs/signoff.csv`.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS counts), Yosys with its built-in slang front end, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5, Icarus Verilog,
OpenSTA, KLayout and Python 3 with its standard library. `make model` also
needs the Debian package `rumur`, which it installs when missing.

## Use

The test command, which CI runs:

    make test

It runs the function checks (bench, coverage and mutants) and the flows of
both levels through placement and synthesis side by side, then `signoff run
--early` on both levels, the four-state reset simulation of the RTL and the
own checks on their bad inputs, and ends with a count of passed and failed
steps. The routed results and the whole sign-off runs take hours and are not
part of CI.

Other targets:

| target | what it does |
|---|---|
| `make sim TEST=workload` | builds the Verilator bench and runs one test |
| `make cases` | writes the bench vectors in `tests/cases` from the reference model |
| `make model` | runs the two Murphi models of the request link |
| `make -C flow slice-ci` | the slice from a clean synthesis through placement and its checks |
| `make -C flow slice-cts slice-grt slice-route slice-eco slice-skew-eco slice-pins slice-final slice-gds slice-views` | the slice from placement to GDS and its views (`slice-pins` redraws the supply pins of a database routed before they were drawn in segments) |
| `make -C flow slice-abstract`, `slice-grt-views` | early slice views from the placed slice and from its global route, so the cluster can start before the slice is routed |
| `make -C flow slice-check`, `slice-check-final` | floorplan, reservation, pin, layer, scan-chain and SLVT checks on the placed and the routed slice |
| `make -C flow cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-skew-eco`, then `bash flow/cluster/flat_eco.sh`, then `make -C flow cluster-final cluster-gds` | the cluster from synthesis to GDS with its threshold-swap, port-skew and flat ECO rounds, on the slice's views (`CLUSTER_VARIANT=final`, the build of runs/r11; `flat_eco.sh` reads `NUM_CORES` and `CLUSTER_VARIANT` from the environment) |
| `make -C flow cluster-check` | floorplan, reservation, pin, layer and SLVT checks on the routed cluster |
| `make scan-shift reset-x-final flat-timing` | the own checks on the final netlists and SPEF that the sign-off runs leave in `build/signoff` |
| `make checks-bad` | shows each own check failing on its bad input under `tests/cases` |
| `make -f eco/cluster/Makefile rule final` | the cluster's ECO on the release-1.0 database, to `build/flow/cluster/results/asap7/cluster/eco` |
| `make -f eco/cluster/Makefile chip-wires-drc chip-wires-router` | copies of the ECO's and release 1.0's layouts with a wire on every reserved M6 track, judged by sign-off's DRC and by the router's checker |
| `make signoff` | rebuilds both levels from synthesis to GDS with their ECO rounds, then the cluster's ECO, runs `signoff run` at both levels and on the ECO (and `--release` on the ECO), the own checks on the final databases and the hand-off, and prints one line per level and check (`scripts/signoff.sh`; about 3 h 20 min to the release-1.0 databases on 15 cores from a clean build folder, and about 2 h more). It resumes: a step whose inputs' content is unchanged since it passed is skipped |
| `make handoff`, `make handoff-check` | writes the hand-off views of both levels into `build/handoff` and checks their constraints, abstracts, timing views and scan description against the final netlists and layouts (`doc/integration.rst`) |

## RTL freeze

The RTL is frozen at commit e203752 (`rtl/` and `models/sram/`). A later RTL
change needs a reason from a report, a review finding or a failing test, and
its commit message names that reason. From the freeze on, CI also runs the
coverage check (90% of lines and branches over all bench runs) at both
levels.

Changes since the freeze:

| commit | change | reason |
|---|---|---|
| de28eb3 | the fault package of the macro models finds macros in a flattened gate-level netlist | gate-level `bist_fault` read `BIST_FAIL` as 0 on both netlists |
| 009b5f0 | `line_merge` reads element-then-bit selects of its packed registers through unpacked copies | the four-state reset simulation stopped, since Icarus refuses those selects |
| 1ff1132 | the spine's lane-data head gates and the crossbar's bank output and skid gates open on registered terms; `filt_ready` and `l1_gnt` select the data behind them | r08 sign-off: worst setup path -17.9 ps at SS into the enable of `u_lane_output.g_slice[3].u_queue.u_head_gate` from `filt_ready[3]` |

The first two do not change the logic. Since r10 both
levels are synthesized from the RTL after all three. The
third changes no port behaviour, depth or latency; its second reading is
row R2-7 of `doc/design_review.rst`.

## Release 1.1

Release 1.1 is commit 85b02ba. Its figures are those of runs/r15, one
uninterrupted `make signoff` from an empty build folder at 85b02ba on a
15-core machine, 00:14 to 05:25 UTC (5 h 11 min); the commit that adds its record,
f9b246e, changes only `README.md` and `runs/`, which no build or check reads. 85b02ba
has the content of def0290, where the ECO's parts were first built and
checked (runs/r12); an earlier attempt at def0290 (runs/r13, resumed in
runs/r14) went with its machine before it ended. Both levels and the ECO
end SIGNOFF PASS in that run, the ECO's `--release` run passes 31 checks,
its `--record` runs left `runs/signoff.csv` unchanged, and `make handoff`
wrote the views of `doc/integration.rst` from the ECO's database.

Changed since release 1.0, with the release-1.0 RTL and build scripts
left as they are:

- The cluster's ECO (`eco/cluster`), a scripted stage on the released
  cluster's final database: the tree rule of one crossbar root net asks M6's
  own spacing, since no M6 shape can keep its 64 nm beside a reserved track;
  no cell, pin or wire moves. Its sign-off configuration
  `signoff/cluster_eco.toml` is the release's with the ECO's database, a
  `[frozen]` table against the released one and a goal of 0 router markers.
- Copies of the layout with a wire on every reserved M6 track, judged by
  sign-off's DRC and by the router's checker.
- Hand-off abstracts `tfe_slice.lef` and `tfe_cluster.lef` with every
  reserved M6 track open, and their check against the layouts.
- The cluster's Liberty views, `tfe_cluster_{slow,typical,fast}.lib` and
  `tfe_cluster_shift_*.lib`, each with an early view, and their check against
  the flat netlist and SPEF.
- `make signoff` runs the ECO, its sign-off and release run, the chip-wire
  checks and the hand-off from the ECO's database.

## Release 1.0

Release 1.0 is commit eec2dbf. Its figures are those of runs/r11, whose last
part ran at commit 84c9fa7; eec2dbf differs from 84c9fa7 only in `README.md`,
`doc/` and `runs/`, which no build or check reads. One uninterrupted
`make signoff` of eec2dbf on a fresh clone with an empty build folder, on a
15-core machine, later passed every step in 3 h 52 min with the figures of
runs/r11, and its `--record` left `runs/signoff.csv` unchanged; its logs are
not kept here. Both levels end SIGNOFF PASS in the record run and in
`signoff run --release`, and `make handoff` wrote the views of
`doc/integration.rst` from that run.

Changed since the RTL freeze (e203752):

- RTL: the three commits in the table above; only 1ff1132 changes logic
  (the port-fed clock-gate enables).
- Cluster grid: an M8/M9 mesh of 1.44 um straps with 17 bump sites a rail,
  pads landed on strap groups, the slices' supply pins in segments
  (IR drop from 5.75%/6.90% to 0.66%/0.63%).
- Cluster clock: the slices on their own trunk branches, leaves balanced
  after the tree, scan chains reordered along the tree, slice views written
  one corner a session without derates (hold repair from 6,629 to 482
  buffers, port skew from 75.8 to 21.6 ps).
- Scripted rounds on the routed databases: threshold swaps, port skew, and
  at the cluster a flat ECO judged with the slice's own netlist and SPEF
  (`flow/cluster/flat_eco.sh`).
- `make signoff`, `make handoff` and `make handoff-check`.

Known open items are listed under Open.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/`, `slice/` (`tfe_slice`), `spine/` (`tfe_cluster`) |
| `models/sram/` | behavioural models of the three SRAM macros with stuck-at injection |
| `tb/` | the self-checking cluster testbench |
| `model/` | the Python reference model and the vector generator |
| `formal/` | Murphi models of the request link and the merge stage |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configuration, hooks and floorplan generators |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/checks/` | the own checks: reset in four states, scan shift, flat timing |
| `scripts/trace/` | the slice's hold-buffer trace (`make hold-trace`) |
| `doc/` | plan, interface, design review, model check |
| `runs/` | the run table and the records of the runs |

## Open

- The cluster's build scripts still give the tree's root nets a rule of
  64 nm on M6, so a rebuild brings the router's two markers back until the
  cluster's tree stage sets M6's own spacing in those rules (runs/r12); the
  ECO does it on the released database.
- In shift the constraints hold `scan_en` at 1, which OpenSTA takes through
  each clock gate's SE pin and then drops the gate's rising arc: flops behind
  a gate are untimed in shift in `make flat-timing` and in the hand-off SDC
  check. Sign-off times them. The cluster's shift Liberty views and their
  check hold the scan flops' SE pins instead (`scripts/handoff/shift_case.tcl`);
  flat timing in shift has not been rerun that way.
- The slices' views hold one late table an arc, so hold at the slice edges
  is judged by flat timing (+3.2 ps at FF after the flat ECO), not by
  sign-off on the views. Held against the flat slice by the cluster views'
  check, `tfe_slice_slow.lib` differs by up to +33 ps on late and +52 ps on
  early clock-to-output, -18 ps on setup and +15 ps on hold.
- The chip-wire DRC is sign-off's, which runs the deck on 195 of the
  cluster's 972 windows (every window of the spine's column among them); the
  rest of the die is covered by the abstracts' check and the router's
  checker, not by the deck.
- Release 1.2 is under way (runs/r16). The slice's tree stage now reorders
  the chains along the tree, hangs each SRAM clock on its own registers'
  gate, makes the input ports' buffers delay cells for hold and no longer
  repairs hold before the tree. These were judged at the tree and global
  route only: the slice has not been routed, signed off or put into the
  cluster with them, and its views are still written the release-1.1 way.
  The hold margin stays 15 ps until the views are exact; at 15 ps the fixes
  leave 1,560 hold buffers against the target of 600, at 5 ps 326.
- The inputs' minimum delay is 0 at the mean clock arrival at both levels,
  so each input register behind a gate needs some 20 ps of delay at FF; the
  slice now takes it in its port buffers (runs/r16). The hold side of the
  budgets has not been split between sender and receiver.
- The bench's random draws come from one shared generator in several models,
  so a change that reorders the simulator's processes changes the stimulus
  of a seed (seen on the r09 RTL change); the checks stay valid, but two
  builds do not see identical traffic.
- Four of 20,678 compare points of the slice's `rtl` check rest on 20,000
  random cycles rather than a proof (`u_line_merge.s10_lane_slot`).
- Mutant survivors: the cluster leaves 2 of 30 general and 1 of 20 control
  mutants alive in r11, the counts of runs/r06, which lists its survivors
  with their reasons.
- `LANES` is 4 and only 4 is implemented. The slice and the spine are larger
  than planned (runs/r01).
- The shader core sends the full-resolution tile index, which indexes the
  rate map directly. The slice forms no full-resolution pixel position,
  because no output carries one and the 128-bit lane-data entry has no room
  for it.
