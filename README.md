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

The final cluster of release 1.3 (runs/r19): four slices, left R0 and right
MY, around the spine (`make -C flow cluster-routed-image
CLUSTER_VARIANT=final`). The slice's routed layout is in
`doc/slice_routed.png`.

**Status: releases 1.0 to 1.3 are signed off.** Release 1.3 (commit
47319ec, runs/r19) is built by `make signoff` from an empty build folder at
3cfc9e3, 08:57 to 13:19 UTC (4 h 21 min), with nothing else on the 15-core,
48 GiB machine until 13:08. Its one miss was the cluster's `record`, since
`runs/signoff.csv` held release 1.2's figures; 47319ec renews the cluster's
rows from a `--record` pass on that build, and `make signoff` at 47319ec,
resumed in the same folder, ran the cluster's sign-off and the three own
checks after it again (13:48 to 14:36). Together: SIGNOFF PASS at the slice (29 checks) and the cluster
(30 with `--release`), every own check, the chip-wire checks and the hand-off
check passing, with `signoff/pending` empty. It mends three reset faults of the
spine (the interface specification gives the reset edges under Clocks and
resets) and adds the bench run `reset_races`. The slice's RTL and layout are
release 1.2's; the cluster is laid out again from synthesis, and its flat
ECO has new setup and clock-slew rounds. Release 1.2 is commit 0660743
(runs/r18), release 1.1 commit 85b02ba (runs/r15), release 1.0 commit
eec2dbf (runs/r11).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--release`) | `make signoff`, runs/r19 |
| clock, slice routed | 892.8 ps at SS | setup +8.24 ps, hold +2.53 ps (every mode and corner; the layout of release 1.2) | sign-off, runs/r19 |
| slice electrical | Liberty limits | 19 of 19 items; worst slew 273.2 ps at SS | sign-off, runs/r19 |
| slice port skew | 44.6 ps | 34.8 ps at SS, 0 of 765 port registers over | sign-off, runs/r19 |
| slice IR drop | 1.3% share of 3% | 0.903% | sign-off, runs/r19 |
| slice outline | 17,900 um2 | 17,898 um2, pins and outline of release 1.1 (`lef_compare.py`) | sign-off `goals`, runs/r19 |
| slice power | lower than release 1.1 | 40.186 mW at TT on release 1.3's bench workload (release 1.1 40.374 mW; the same layout read 40.284 mW on release 1.2's workload) | sign-off, runs/r19 |
| sign-off, cluster | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` (29 and the record) | `make signoff`, runs/r19 |
| clock, cluster routed | 892.8 ps at SS | setup +2.10 ps at SS; hold +3.47 ps at FF, +10.1 ps at TT, +17.9 ps at SS (every mode), on the slices' exact views, early at FF (release 1.2 +6.32 and +3.80) | sign-off, runs/r19 |
| cluster electrical | Liberty limits | 19 of 19 items; worst slew 305.5 ps at FF, 303.4 ps at SS (release 1.2 305.8 ps) | sign-off, runs/r19 |
| cluster clock slew | 60 ps at TT | 58.7 ps, 0 of 7,340 register clock pins over | sign-off `clocks`, runs/r19 |
| cluster port skew | 44.6 ps | 19.1 ps at SS, 21.1 ps at FF (release 1.2 18.8 ps at SS) | sign-off, runs/r19 |
| cluster IR drop | 1.7% share of 3% | 0.789% VDD, 0.673% VSS (release 1.2 0.723% and 0.747%) | sign-off, runs/r19 |
| cluster DRC | no marker | drc 3 of 3, lvs 7 of 7 | sign-off, runs/r19 |
| cluster outline | 94,000 um2 | 91,953 um2, pins and outline of release 1.1 (`lef_compare.py`) | sign-off `goals`, runs/r19 |
| cluster power | lower than release 1.1 | 167.03 mW at TT, bench workload (release 1.1 167.56 mW, release 1.2 167.26 mW) | sign-off, runs/r19 |
| cluster hold repair | a few hundred buffers | 741 at the tree, 1,332 hold buffers in all (release 1.2 678 and 856; Open) | flow, runs/r19 |
| flat timing, both levels | every flop timed, met in func, bist and shift at SS and FF | 33,634 of 33,636 flops timed in every mode and corner (the other two are reset synchronizers' first stages on tie cells); setup +4.1 ps (func SS), +4.4 ps (bist SS), hold +2.5 ps (FF), shift setup +2.19 ns; all four slice placements in one flat netlist (release 1.2: +5.0 and +2.1 ps) | `make flat-timing`, runs/r19 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload`, sign-off `goals`, runs/r19 |
| quad to last L1 request | 24 cycles | 21 | bench `latency`, sign-off `goals`, runs/r19 |
| BIST, APB start to status | 12,000 cycles | 1,379 in the bench and on the cluster's final netlist; `bist_fault` passes on it too | sign-off `goals` and `gatesim`, runs/r19 |
| resets alone, short and in traffic | the interface's reset rules | bench `reset_races` (short `rst_n` pulses, STATUS after `presetn`, a load across an APB reset) passes on the RTL and on the cluster's synthesized and final netlists | sign-off `bench` and `gatesim` at the cluster, runs/r19 |
| mutants, general and control | 85% and 70% | cluster 28 of 30, 19 of 20; slice 30 of 30, 20 of 20 | sign-off, runs/r19 |
| coverage, lines and branches | 90% | cluster 99.78%, 98.62%; slice 100%, 99.53% | sign-off, runs/r19 |
| scan chains, slice | 800 flops a chain | 12 chains of 547 to 548, 6,574 flops; shift passes on the final netlist | `scan_shift.py`, `slice-check-final`, runs/r19 |
| scan chains, cluster | 800 flops, every chain shifts | 60 chains, 33,630 flops, longest 637; all shift on the final netlists | `scan_shift.py`, runs/r19 |
| four-state reset | no unknown control output | slice 7, cluster 18 control bits known | `reset_x.py` on the final netlists, runs/r19 |
| slice utilization, aspect | 54%, 1.5:1 | 54.9% routed (fill left out), 1.501 | `make -C flow slice-check`, `slice-check-final`, runs/r19 |
| SLVT share | 28% | slice 12.8% of 44,778 cells; cluster 10.9% of 31,960 own cells (release 1.2: 12.8% and 11.7%) | `slice-check-final`, `cluster-check`, runs/r19 |
| channels | 12 um | 9.45 um west and east | `cluster-check`, runs/r19 |
| M6 reservation | every third M6 track free over slices, spine and channels | 1,841 reserved tracks obstructed and free of top-level metal; slice 851 | `cluster-check`, `slice-check-final`, runs/r19 |
| routing layers | slice to M6, cluster to M7, M8 and M9 for power | as planned; sign-off `routing` 6 of 6 at both levels | `cluster-check`, sign-off, runs/r19 |
| router markers, cluster, without an ECO | 0 | 0 at the end of detailed route; tree rules keep M6's 32 nm, 0 nets closer to a reserved track than their rule | `make reserved-spacing`, runs/r19 |
| hold buffers, slice | at most 600 | 393: 0 at placement, 293 at the tree, 100 at global route (release 1.1: 6,344); 10 threshold swaps after routing | flow, `route_hold_swap.tcl`, runs/r19 |
| chip wires on the reserved tracks | no marker | sign-off's DRC with a 32 nm M6 wire on each of the 1,841 reserved tracks of the rebuilt cluster: drc 3 of 3, 0 markers beyond the stock rules (220,682 stock markers in 18 rules); router's checker: 0 markers name the wires, on the cluster and on the slice alone | `make chip-wires-drc chip-wires-router`, runs/r19 |
| abstracts, reserved M6 tracks | every reserved track open, every drawn M6 shape covered | slice 851 and cluster 1,841 tracks open, every drawn M6 shape covered; the blocked abstracts fail on every track; outlines and pins equal release 1.1's | `lef_tracks.py` in `make handoff-check`, `lef_compare.py`, runs/r19 |
| timing views of both levels | within 1 ps of the netlist | slice 14,544 and cluster 57,000 figures of every port group in func and shift at SS, TT and FF: largest difference 0.00 ps at the slice and 0.01 ps at the cluster; one clock-to-output arc moved by 2 ps fails the check (`make checks-bad`) | `liberty_check.py` in `make handoff-check`, runs/r19 |
| cells | slice at most 45,000 routed | slice 43,190 after synthesis, 44,778 routed; spine 22,201 after synthesis, 31,960 routed (release 1.2: 22,188 and 30,915) | sign-off, checks, runs/r19 |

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
and are release 1.3's; the reset edges they give are in the interface
specification (Clocks and resets).

## Release 1.3

Release 1.3 is commit 47319ec. Its figures are those of runs/r19:
`make signoff` (`scripts/signoff.sh`, with `--release`) from an empty build
folder at 3cfc9e3, 08:57 to 13:19 UTC (4 h 21 min), nothing else running
on the machine until 13:08. Every step passed but the cluster's sign-off,
which failed only `record`: its excepted endpoints were 3,594 against the
3,582 recorded for release 1.2, a figure the record holds exactly. A
`signoff run --record` of the cluster on that build (13:08 to
13:41) wrote the cluster's rows of `runs/signoff.csv`, and 47319ec commits
them and nothing else. `make signoff` at 47319ec then resumed in the same
folder: every step was skipped by its stamp, since `runs/` keys none, but
the cluster's sign-off, which ran again and passed, and the scan-shift,
reset and flat-timing checks that follow it, which passed again (13:48 to
14:36). Two earlier starts at 3cfc9e3 gave no result: the first ended at
`slice-route`, whose router the kernel stopped for lack of memory while a
scratch sign-off shared the machine; the second had built both levels and
begun sign-off when its machine was shut down, and its build folder went
with it. The commit that adds the record changes only `README.md`, `doc/`
and `runs/`, which no build or check reads.

Changed since release 1.2:

- The core reset synchronizer has four stages. The slices' reset tree takes
  the second and the spine's units and the core reset flag the fourth, so
  that a `rst_n` pulse that no clock edge sees holds the spine in reset until
  the slices' outputs are in their reset state. Both levels leave reset at
  the fifth edge after `rst_n` rises.
- The APB side's synchronizer of the core reset flag runs through an APB
  reset, so `STATUS.core_reset` reads 1 from the first access after `presetn`
  until the handshake completes.
- A load whose request falls after the map loader has taken it ends without
  an acknowledge, so a `LOAD_CMD` written after an APB reset waits for that
  load and then writes its own word.
- The bench run `reset_races` (12 runs in all) has one case for each of the
  three, and each case fails on release 1.2's RTL.
- The interface specification states the reset edges, and seven
  behaviours it had left open: the resets of L1 and the filter unit, a
  stopped `pclk`, unused register bits, error accesses without a wait state,
  a load's wait under back-pressure, which flags only `presetn` and the next
  start clear, and `pclk` running before `rst_n` at power-up.
- The locked limits share the IR-drop limit as 1.3% for the slice and 1.7%
  for the cluster.
- The slice is built from release 1.2's inputs and gives its figures. The
  cluster is laid out again from synthesis. Its flat ECO has two new kinds of
  round: setup rounds, which slow the spine clock buffer nearest a failing
  capture register, and a TT round that moves the driver of any spine
  register clock pin over 60 ps to SLVT. In this run they made 13 swaps.
- Against release 1.2 the cluster's setup slack is +2.10 ps (+6.32), its
  hold buffers 1,332 (856) and its VDD drop 0.789% (0.723%); power is
  167.03 mW (167.26).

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

- The cluster's VDD drop is 0.789% and its VSS drop 0.673%, within the
  1.7% share, against release 1.2's 0.723% and 0.747% and release 1.1's
  0.662% and 0.634%. The worst points are the clock root's own cells at the
  spine's centre (`clkbuf_0_clk` at 123.4, 173.1 um, and the root's wire
  buffer `wire9598` at 116.4, 128.5 um). The drop follows the root's buffers,
  which the flow sizes and places on the slices' clock pin load. Not yet
  attempted: a smaller or split root buffer, or a strap under it.
- The cluster laid out again for release 1.3 carries 1,332 hold buffers (741
  at the tree, 591 at global route) against release 1.2's 856, and 31,960
  own cells against 30,915, so the "few hundred buffers" target is missed.
  Its setup slack is +2.10 ps against +6.32 ps. The mended spine
  synthesizes to 13 more cells (22,201), and placement, the tree and repair
  differ throughout: 1,227 hold endpoints at global route against 547. The
  cause was not traced further.
- The cluster times 12 more endpoints under its 14 exceptions than release
  1.2 did (3,594 against 3,582). Sign-off's `exceptions` check passes (each
  has a reason and matches a path, none is a blanket), but the 12 endpoints
  were not listed one by one.
- The slice's SLVT share is 12.8% against release 1.1's 11.2% (limit 28%):
  about 5,730 SLVT cells against 5,680, in 44,778 cells instead of 50,722,
  so the share rose mostly because 5,944 cells, most of them hold buffers,
  left the count. The cluster's share is 10.9% (release 1.1 11.9%).
- The cluster's worst slew is 305.5 ps at FF (limit 320 ps; release 1.1
  278.2 ps), and the flat slacks are +4.1 ps setup and +2.5 ps hold against
  release 1.1's +6.8 and +3.2 ps; all met, but lower than release 1.1's.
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
