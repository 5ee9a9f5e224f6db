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

The final cluster of release 1.2 (runs/r18): four slices, left R0 and right
MY, around the spine (`make -C flow cluster-routed-image`). The slice's
routed layout is in `doc/slice_routed.png`.

**Status: releases 1.0, 1.1 and 1.2 are signed off; release 1.3 is not yet.**
Main holds release 1.3's content: three reset fixes in the spine (the
interface specification gives the reset edges under Clocks and resets), the
bench run `reset_races` that shows them, and two new rounds in the
cluster's flat ECO (runs/r19). No `make signoff` has yet completed on this
content, so main is not signed off, and the figures below are release
1.2's. Release 1.2 (commit
0660743, runs/r18) is one uninterrupted `make signoff` from an empty build
folder, 12:48 to 16:18 UTC (3 h 30 min) on the 15-core machine of
release 1.1's run (5 h 11 min): SIGNOFF PASS at the slice (28 checks) and
the cluster (30 with `--release`), every own check, the chip-wire checks and
the hand-off check passing, with `signoff/pending` empty. The slice repairs
hold to 5 ps on exact timing views and carries 393 hold buffers and 44,778
cells (release 1.1: 6,344 and 50,722); the cluster needs no ECO, carries
856 hold buffers (869) and times the slices as sign-off does; flat timing
times every flop in every mode; power is lower at both levels. The
cluster's IR drop and worst slew and the slice's SLVT share are worse than
release 1.1's, within their limits (Open). Release 1.1 is commit 85b02ba (runs/r15), release 1.0 commit
eec2dbf (runs/r11).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`--release`) | `make signoff`, runs/r18 (figures recorded in runs/r17) |
| clock, slice routed | 892.8 ps at SS | setup +8.24 ps, hold +2.53 ps (every mode and corner; release 1.1 +8.25 and +8.89) | sign-off, runs/r18 |
| slice electrical | Liberty limits | 19 of 19 items; worst slew 273.2 ps at SS | sign-off, runs/r18 |
| slice port skew | 44.6 ps | 34.8 ps at SS, 0 of 765 port registers over (release 1.1 39.1 ps) | sign-off, runs/r18 |
| slice IR drop | 1.3% share of 3% | 0.903% (release 1.1 0.903%) | sign-off, runs/r18 |
| slice outline | 17,900 um2 | 17,898 um2, pins and outline of release 1.1 (`lef_compare.py`) | sign-off `goals`, runs/r18 |
| slice power | lower than release 1.1 | 40.284 mW at TT, bench workload (release 1.1 40.374 mW; logic without the SRAMs 6.652 against 6.742 mW) | sign-off, runs/r18 |
| sign-off, cluster | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` (29 and the record) | `make signoff`, runs/r18 |
| clock, cluster routed | 892.8 ps at SS | setup +6.32 ps at SS; hold +3.80 ps at FF, +9.4 ps at TT, +16.2 ps at SS (every mode), on the slices' exact views, early at FF (release 1.1 +7.25 and +4.37) | sign-off, runs/r18 |
| cluster electrical | Liberty limits | 19 of 19 items; worst slew 305.8 ps at SS (release 1.1 278.2 ps; Open) | sign-off, runs/r18 |
| cluster port skew | 44.6 ps | 18.8 ps at SS (release 1.1 21.6 ps) | sign-off, runs/r18 |
| cluster IR drop | 1.7% share of 3% | 0.723% VDD, 0.747% VSS (release 1.1 0.662% and 0.634%; a miss, Open) | sign-off, runs/r18 |
| cluster DRC | no marker | drc 3 of 3, lvs 7 of 7 | sign-off, runs/r18 |
| cluster outline | 94,000 um2 | 91,953 um2, pins and outline of release 1.1 (`lef_compare.py`) | sign-off `goals`, runs/r18 |
| cluster power | lower than release 1.1 | 167.26 mW at TT, bench workload (release 1.1 167.56 mW) | sign-off, runs/r18 |
| cluster hold repair | a few hundred buffers | 678 at the tree, 856 hold buffers in all (release 1.1 482 and 869; r17 1,282 and 2,155) | flow, runs/r18 |
| flat timing, both levels | every flop timed, met in func, bist and shift at SS and FF | 33,630 of 33,632 flops timed in every mode and corner (the other two are reset synchronizers' first stages on tie cells); setup +5.0 ps (bist SS), +5.5 ps (func SS), hold +2.1 ps (FF), shift setup +2.25 ns; all four slice placements in one flat netlist (release 1.1: +6.8 and +3.2 ps, with 32,341 flops untimed in shift and 252 unclocked in bist) | `make flat-timing`, runs/r18 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload`, sign-off `goals`, runs/r18 |
| quad to last L1 request | 24 cycles | 21 | bench `latency`, sign-off `goals`, runs/r18 |
| BIST, APB start to status | 12,000 cycles | 1,379 in the bench and on the cluster's final netlist; `bist_fault` passes on it too | sign-off `goals` and `gatesim`, runs/r18 |
| mutants, general and control | 85% and 70% | cluster 28 of 30, 19 of 20; slice 30 of 30, 20 of 20 | sign-off, runs/r18 |
| coverage, lines and branches | 90% | cluster 99.78%, 98.60%; slice 100%, 99.53% | sign-off, runs/r18 |
| scan chains, slice | 800 flops a chain | 12 chains of 547 to 548, 6,574 flops; shift passes on the final netlist | `scan_shift.py`, `slice-check-final`, runs/r18 |
| scan chains, cluster | 800 flops, every chain shifts | 60 chains, 33,628 flops, longest 636; all shift on the final netlists | `scan_shift.py`, runs/r18 |
| four-state reset | no unknown control output | slice 7, cluster 18 control bits known | `reset_x.py` on the final netlists, runs/r18 |
| slice utilization, aspect | 54%, 1.5:1 | 54.9% routed (fill left out; release 1.1 57.5%), 1.501 | `make -C flow slice-check`, `slice-check-final`, runs/r18 |
| SLVT share | 28% | slice 12.8% of 44,778 cells; cluster 11.7% of 30,915 own cells (release 1.1: 11.2% and 11.9%) | `slice-check-final`, `cluster-check`, runs/r18 |
| channels | 12 um | 9.45 um west and east | `cluster-check`, runs/r18 |
| M6 reservation | every third M6 track free over slices, spine and channels | 1,841 reserved tracks obstructed and free of top-level metal; slice 851 | `cluster-check`, `slice-check-final`, runs/r18 |
| routing layers | slice to M6, cluster to M7, M8 and M9 for power | as planned; sign-off `routing` 6 of 6 at both levels | `cluster-check`, sign-off, runs/r18 |
| router markers, cluster, without an ECO | 0 | 0 at the end of detailed route (release 1.1: 2, mended by its ECO); tree rules keep M6's 32 nm, 0 nets closer to a reserved track than their rule | `make reserved-spacing`, runs/r18 |
| hold buffers, slice | at most 600 | 393: 0 at placement, 293 at the tree, 100 at global route (release 1.1: 6,344); 10 threshold swaps after routing | flow, `route_hold_swap.tcl`, runs/r18 |
| chip wires on the reserved tracks | no marker | sign-off's DRC with a 32 nm M6 wire on each of the 1,841 reserved tracks of the rebuilt cluster: drc 3 of 3, 0 markers beyond the stock rules (219,684 stock markers in 18 rules); router's checker: 0 markers name the wires, on the cluster and on the slice alone | `make chip-wires-drc chip-wires-router`, runs/r18 |
| abstracts, reserved M6 tracks | every reserved track open, every drawn M6 shape covered | slice 851 and cluster 1,841 tracks open, every drawn M6 shape covered; the blocked abstracts fail on every track; outlines and pins equal release 1.1's | `lef_tracks.py` in `make handoff-check`, `lef_compare.py`, runs/r18 |
| timing views of both levels | within 1 ps of the netlist | slice 14,544 and cluster 57,000 figures of every port group in func and shift at SS, TT and FF: largest difference 0.00 ps at the slice and 0.01 ps at the cluster (release 1.1's slice views: 51.8 ps); one clock-to-output arc moved by 2 ps fails the check (`make checks-bad`) | `liberty_check.py` in `make handoff-check`, runs/r18 |
| cells | slice at most 45,000 routed | slice 43,190 after synthesis, 44,778 routed (release 1.1: 50,722); spine 22,188 after synthesis, 30,915 routed (release 1.1: 30,710) | sign-off, checks, runs/r18 |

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
| `make -C flow slice-cts slice-grt slice-route slice-eco slice-skew-eco slice-pins slice-final slice-gds slice-views` | the slice from placement to GDS and its views (`slice-eco` swaps thresholds for setup and then for hold on the routed database; `slice-pins` redraws the supply pins of a database routed before they were drawn in segments; `slice-views` writes the exact timing views, late and early, in func and shift) |
| `make -C flow slice-abstract`, `slice-grt-views` | early slice views from the placed slice and from its global route, so the cluster can start before the slice is routed |
| `make -C flow slice-check`, `slice-check-final` | floorplan, reservation, pin, layer, scan-chain and SLVT checks on the placed and the routed slice |
| `make -C flow cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-skew-eco`, then `bash flow/cluster/flat_eco.sh`, then `make -C flow cluster-final cluster-gds` | the cluster from synthesis to GDS with its threshold-swap, port-skew and flat ECO rounds, on the slice's views (`CLUSTER_VARIANT=final`, the build of runs/r11; `flat_eco.sh` reads `NUM_CORES` and `CLUSTER_VARIANT` from the environment) |
| `make -C flow cluster-check` | floorplan, reservation, pin, layer and SLVT checks on the routed cluster |
| `make scan-shift reset-x-final flat-timing` | the own checks on the final netlists and SPEF that the sign-off runs leave in `build/signoff`; flat timing fails on a clocked flop without a timed data input in any mode |
| `make checks-bad` | shows each own check failing on its bad input under `tests/cases` |
| `make chip-wires-drc chip-wires-router reserved-spacing` | a copy of the cluster's layout with a wire on every reserved M6 track, judged by sign-off's DRC and by the router's checker (the slice's layout alone too), and the tree rules and route markers beside the reserved tracks |
| `make hold-trace` | the slice's hold buffers by the pin each serves, the corner and mode that ask for them and where the clock paths part (runs/r16) |
| `make signoff` | rebuilds both levels from synthesis to GDS with their ECO rounds, runs `signoff run --release` once at each level, the own checks on the final databases, the chip-wire checks and the hand-off, and prints one line per level and check (`scripts/signoff.sh`). `scripts/signoff.sh --record` runs the sign-off passes with `--record` instead, after a change that moves the figures. It resumes: a step whose inputs' content is unchanged since it passed is skipped |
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
| 11dffbb | the core reset synchronizer has four stages: the slices' reset tree takes the second, the spine's units and the core reset flag the fourth | bench `reset_races`, case `short_pulse`, at 1cc3bdd: lane data from before a `rst_n` pulse that no edge saw left on `filt_` |
| cdda780 | the APB side's synchronizer of the core reset flag is not reset by `presetn` | bench `reset_races`, case `status_after_apb_reset`: `STATUS.core_reset` read 0 and then 1 after `presetn` |
| c9e7b3f | the map loader finishes a load whose request fell after the take without an acknowledge | bench `reset_races`, case `load_after_apb_reset`: a `LOAD_CMD` after an APB reset completed on the acknowledge of the load taken before it |

The first two do not change the logic. Since r10 both
levels are synthesized from the RTL after all three. The
third changes no port behaviour, depth or latency; its second reading is
row R2-7 of `doc/design_review.rst`. The last three change only the spine
and are for release 1.3; the reset edges they give are in the interface
specification (Clocks and resets).

## Release 1.2

Release 1.2 is commit 0660743. Its figures are those of runs/r18, one
uninterrupted `make signoff` (`scripts/signoff.sh`, with `--release`) from
an empty build folder at 0660743, 12:48 to 16:18 UTC (3 h 30 min). The
machine was shared for part of it (a scratch cluster's build and its
sign-off until about 16:05, and a CI run from about 16:10), so the time is an
upper bound; release 1.1's run took 5 h 11 min on the same machine. The
commit that adds its record changes only `README.md`, `doc/` and `runs/`,
which no build or check reads. The slice's figures equal runs/r17's to the
last digit.

Changed since release 1.1, with the RTL and testbench of release 1.1:

- Slice hold repair traced by pin, corner, mode and clock split
  (`make hold-trace`, runs/r16) and fixed at its causes: chains ordered
  along the slice's tree, the input buffers as delay cells, a 5 ps margin
  instead of 15, and a hold round on the routed database
  (`route_hold_swap.tcl`). Hold buffers 6,344 to 393, cells 50,722 to
  44,778, power 40.374 to 40.284 mW.
- Exact slice timing views, one corner and mode a session with an early
  view (`scripts/handoff/exact_liberty.tcl`), checked within 1 ps of the
  slice's netlist and SPEF in `make handoff-check` (release 1.1's: 51.8 ps).
  The cluster is built and signed off on them, and its flow times the
  slices with the common derates (runs/r18: the 10% early derate of the
  inexact views had padded 1,286 extra hold buffers). The cluster's hold
  margin is 5 ps: 856 hold buffers, power 167.56 to 167.26 mW.
- The cluster's tree rules keep M6's own spacing: 0 router markers without
  an ECO. `eco/cluster` and `signoff/cluster_eco.toml` left main;
  85b02ba builds them.
- The port-skew round aims at 45% of the limit at the cluster: 18.8 ps
  (21.6 in release 1.1).
- Flat timing times every flop in shift and bist and fails on a clocked flop
  left untimed (`make checks-bad` shows it).
- `make signoff` runs one sign-off pass per level, with the cluster's
  build, sign-off, own checks, chip-wire checks and hand-off side by side.
- Abstracts' pins and outlines equal release 1.1's (`lef_compare.py`).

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

The ECO and `signoff/cluster_eco.toml` left main after release 1.1, since
the cluster that main builds keeps the reserved tracks' spacing itself and
the ECO's start database is no longer built; 85b02ba builds both.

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

- Release 1.3 is not signed off. The cluster laid out again with the
  spine's reset fixes missed flat setup by 13.1 ps. With the flat ECO's new
  setup rounds its sign-off failed only one clock pin's slew at TT
  (69.987 ps against 60), left by a port-skew swap to RVT. The flat ECO
  now treats both (runs/r19), but no build has yet run sign-off after the
  second of these rounds, and no `make signoff` has completed on this
  content. Release 1.2's figures stand in the table above until one has.
- The cluster's IR drop is 0.723% (VDD) and 0.747% (VSS) against release
  1.1's 0.662% and 0.634%, within the 1.7% limit but a miss against release
  1.2's "at or better" rule. Both worst points are the clock root's own
  cells at the spine's centre (`slice_clock_3` at 129.3, 166.6 um and the
  root's third wire buffer, a BUFx12f, at 116.6, 131.8 um; in release 1.1 a
  BUFx6f at 116.4, 126.9 um). The drop follows the root's buffers, which
  the flow sizes and places on the slices' clock pin load; it did not move
  with the hold fixes of runs/r18 (r17: 0.734% and 0.749%). Not yet
  attempted: a smaller or split root buffer, or a strap under it.
- The slice's SLVT share is 12.8% against release 1.1's 11.2% (limit 28%):
  about 5,730 SLVT cells against 5,680, in 44,778 cells instead of 50,722,
  so the share rose mostly because 5,944 cells, most of them hold buffers,
  left the count. A miss against the "at or better" rule as written; the
  cluster's share fell from 11.9% to 11.7%.
- The cluster's worst slew is 305.8 ps at SS (limit 320 ps; release 1.1
  278.2 ps), and the flat slacks are +5.0 ps setup and +2.1 ps hold against
  release 1.1's +6.8 and +3.2 ps; all met, and not release targets, but
  lower than release 1.1's.
- The cluster has 30,915 own cells against release 1.1's 30,710: the
  `quad_coord` feedthroughs into the slices are now padded once in the
  spine, where release 1.1's slices carried 1,006 hold buffers each on
  their input registers.
- Release 1.2's run shared the machine for part of its time (Release 1.2),
  so a clean timing of `make signoff` on a quiet machine is still to be
  taken.
- The slices' views hold one clock-to-output table an arc. Sign-off and the
  cluster's flow read the early view at FF and the late one at SS and TT, so
  hold at the slices' outputs at SS (15 to 17 ps) and setup at FF (7 to
  9 ps) are read optimistic there; flat timing judges both (runs/r17). The
  views are exact at `slice.sdc`'s boundary, whose input buffer gives `clk`
  81 ps of transition at SS where the cluster's tree gives 88 to 96 ps.
- The hand-off SDC check still holds `scan_en` at its port in shift, as the
  committed constraints do, so behind a clock gate it compares two untimed
  flops; flat timing and the Liberty checks hold the SE pins instead.
- The chip-wire DRC is sign-off's, which runs the deck on 195 of the
  cluster's 972 windows (every window of the spine's column among them); the
  rest of the die is covered by the abstracts' check and the router's
  checker, not by the deck.
- The inputs' minimum delay is 0 at the mean clock arrival at both levels,
  so each input register behind a gate needs some 20 ps of delay at FF; the
  slice takes it in its port buffers (runs/r16), and the cluster adds more
  where the slices' registers sit after the spine's mean (runs/r17). The
  hold side of the budgets has not been split between sender and receiver.
- The slice's hold slack at FF is +2.5 ps, against +8.9 ps in release 1.1,
  since its margin fell from 15 to 5 ps; the routed round's hold swaps take
  the paths that routing pushed under 2 ps (10 cells in runs/r17).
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
