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

The routed cluster of runs/r09 (before its threshold-swap round): four
slices, left R0 and right MY, around the spine (`make -C flow
cluster-routed-image`). The slice layouts are in
`doc/slice_placed.png` and `doc/slice_routed.png`.

**Status: the slice is signed off; the cluster is not.** The slice's whole
sign-off run ends SIGNOFF PASS (runs/r08, and again in runs/r09 with its
supply pins drawn in segments). The cluster's last whole sign-off run is
r08's (SIGNOFF FAIL). The r09 rebuild of the cluster, which takes each r08
miss at its cause (grid, tree, scan order, slice views, port-fed clock-gate
enables, long nets), is routed to GDS before its threshold-swap round and
has a partial sign-off run only (runs/r09).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/slice.toml --record`, runs/r09 (27 checks in runs/r08) |
| clock, slice routed | 892.8 ps at SS | setup +8.26 ps, hold +8.95 ps (every mode and corner) | sign-off, runs/r08 |
| slice electrical | Liberty limits | 19 of 19 items pass | sign-off, runs/r08 |
| slice port skew | 44.6 ps | within the limit (flow: -22.9 to +39.1 ps at SS) | sign-off, `slice-skew-eco`, runs/r08 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload` |
| quad to last L1 request | 24 cycles | 21 | bench `latency` |
| BIST, APB start to status | 12,000 cycles | 1,379 | bench `bist` |
| mutants, general and control | 26 of 30, 14 of 20 | cluster 28, 19; slice 30, 20 | runs/r06; slice mutants pass again in r08 |
| coverage, lines and branches | 90% | passes at both levels | sign-off |
| slice cells | 26,000 planned | 43,190 after synthesis, 50,722 routed (without fill and taps) | sign-off, `slice-check-final`, runs/r08 |
| spine cells of its own | 14,000 planned | 20,129 after synthesis; 32,150 routed | runs/r01, runs/r08 |
| SLVT share, slice | 28% | 11.2% | `make -C flow slice-check-final`, runs/r08 |
| scan chain length | 800 flops | slice 548, 12 chains (final netlist, scan shift passes) | `scan_shift.py`, runs/r08 |
| slice utilization, aspect | 54%, 1.5:1 | 53.6% placed (57.5% routed, fill left out), 1.501 | `make -C flow slice-check`, runs/r08 |
| slice IR drop | 1.0% share of 3% | 0.90% on each rail | sign-off, runs/r09 |
| slice power | | 40.4 mW at TT, bench workload | sign-off, runs/r08 |
| slice four-state reset | no unknown control output | 7 control bits known | `reset_x.py` on the final netlist, runs/r08 |
| sign-off, cluster | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; ir and drc fail, slack, clocks and electrical open under their rows (rows for ir and drc were added after the run) | `signoff run signoff/cluster.toml --record`, runs/r08 |
| clock, cluster routed | 892.8 ps at SS | setup -17.9 ps (one clock-gate enable from `filt_ready[3]`), hold -9.9 ps at FF (65 endpoints), -7.5 ps at SS, -4.5 ps at TT, on the slices' Liberty views | sign-off, runs/r08 |
| cluster electrical | Liberty limits | 16 of 19 items; five pins over 320 ps of slew at SS, worst `_16950_/Y` 358.8 ps | sign-off, runs/r08 |
| cluster port skew | 44.6 ps | 75.8 ps at SS, 72 of 1,144 port registers over (r08 sign-off); after the r09 tree every port register lies within -21.3 to +13.5 ps of the mean (flow) | sign-off, runs/r08; flow, runs/r09 |
| cluster hold repair at the tree | a few hundred buffers | 702 buffers and hold met with the 10 ps margin, then 88 at global route (r08: 6,629 and 541) | flow, runs/r09 |
| cluster IR drop | 2% | 0.71% VDD, 0.73% VSS on the r09 routed database (r08: 5.75% and 6.90%) | `signoff run --only ir,...`, runs/r09 |
| cluster slew and hold on the views | Liberty limits; 0 ps | pass on the r09 routed database (r08: five nets up to 358.8 ps; hold -9.9 ps at FF) | `signoff run --only slack,electrical,...`, runs/r09 |
| cluster DRC | no marker | 7 markers of M9.W.5 (M9 wider than 2 um) at the modelled bump sites | sign-off, runs/r08 |
| cluster power | | 166.5 mW at TT, bench workload | sign-off, runs/r08 |
| cluster routing | no DRC violation, M7 top signal layer | 0 violations after 8 iterations; signal routing up to M7, straps on M8 and M9 | runs/r08, `cluster-check` |
| channels | 12 um | 9.45 um west and east | `make -C flow cluster-check`, runs/r08 |
| M6 reservation | every third M6 track free over slices, spine and channels | 1,841 reserved tracks obstructed and free of top-level metal; slice 851 | `cluster-check`, `slice-check-final`, runs/r08 |
| SLVT share, cluster | 28% | 6.7% of 32,150 own cells | `cluster-check`, runs/r08 |
| scan chains, cluster | 800 flops, every chain shifts | 60 chains, longest 637, all pass on the final netlists | `scan_shift.py`, runs/r08 |
| cluster four-state reset | no unknown control output | 18 control bits known | `reset_x.py` on the final netlists, runs/r08 |
| flat timing, both levels | met in func, bist and shift at SS and FF | r09 routed, before the threshold swaps: hold met in every mode and corner (worst +0.6 ps, func FF); setup -41.6 ps in func and bist at SS (TNS -1.78 ns) on the crossbar's compare paths; shift met. r08: hold -25.9 ps at SS and -19.1 ps at FF | `make flat-timing`, runs/r09, runs/r08 |

The bench and mutant figures come from `signoff run` on the committed
testbench (runs/r06, and the whole slice run of r08). The slice figures come
from its whole sign-off run, recorded in `runs/signoff.csv`.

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
| `make -C flow cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-skew-eco cluster-final cluster-gds` | the cluster from synthesis to GDS with its threshold-swap and port-skew rounds, on the slice's views (`CLUSTER_VARIANT=final` for the build of runs/r08, `r09` for runs/r09; `cluster-strap-trim` after `cluster-route` for a grid built before `strap_trim.tcl`) |
| `make -C flow cluster-check` | floorplan, reservation, pin, layer and SLVT checks on the routed cluster |
| `make scan-shift reset-x-final flat-timing` | the own checks on the final netlists and SPEF that the sign-off runs leave in `build/signoff` |
| `make checks-bad` | shows each own check failing on its bad input under `tests/cases` |
| `make signoff` | rebuilds both levels from synthesis to GDS with their ECO rounds, runs `signoff run` at both levels and the own checks on the final databases, and prints one line per level and check (`scripts/signoff.sh`) |
| `make handoff`, `make handoff-check` | writes the hand-off views of both levels into `build/handoff` and checks its constraints and scan description against the final netlists (`doc/integration.rst`) |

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

The first two do not change the logic. The slice's `equiv` and `rtl` checks
compare its netlist, synthesized before 009b5f0, with the RTL after it. The
third changes no port behaviour, depth or latency; its second reading is
row R2-7 of `doc/design_review.rst`.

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
| `doc/` | plan, interface, design review, model check |
| `runs/` | the run table and the records of the runs |

## Open

- The cluster is not signed off. Its last whole sign-off run (r08) failed
  ir and drc, with setup, hold, slew and port skew open. A partial sign-off
  of the r09 routed database (runs/r09) passes ir (0.71% and 0.73%), grid,
  slew, hold, corners and parasitics; setup misses by 41.6 ps at SS on the
  crossbar's compare paths before the threshold-swap round, and drc and
  clocks were not measured. `signoff/pending` holds rows for setup, port
  skew and the M9 width rule.
- The r09 rebuild addresses each of those at its cause (runs/r09): a mesh on
  M8 and M9 with 17 pads a rail and the slices' pins in segments (estimate
  0.44% and 0.37%), leaves balanced and scan chains ordered along the tree
  (702 hold buffers, port registers within -21.3 to +13.5 ps), the slice
  views written without derates and with the real clock edge, the port-fed
  enables taken out in the RTL, and long nets buffered. Its detailed route
  ended at 151 router violations, 147 of them at M7 strap ends on the
  north edge that `make -C flow cluster-strap-trim` removes; the threshold
  swaps, final database, GDS, sign-off and flat timing of r09 are the next
  steps.
- Flat timing (`make flat-timing`) failed on hold at slice 0's lane-data
  paths in r08 (-25.9 ps at SS). The 18 ps between it and sign-off's reading
  on the views was traced to the views (runs/r09); the views are now written
  without the slice's derates and with the pin's clock edge, and the flow
  repairs against the slices' arcs taken 10% early. A view still holds the
  late delay in each table, so flat timing remains the measure at the slice
  edges.
- No hold or slew round with rerouting exists at the cluster: the one tried
  on r08's routed database lost the routing (runs/r09). The port-skew round
  (`cluster-skew-eco`) swaps clock cells both ways and has not run on a
  routed cluster yet.
- `make signoff` rebuilds both levels serially; on this machine that is
  more than one session, and it has not been run end to end.
- The bench's random draws come from one shared generator in several models,
  so a change that reorders the simulator's processes changes the stimulus
  of a seed (seen on the r09 RTL change); the checks stay valid, but two
  builds do not see identical traffic.
- Four of 20,678 compare points of the slice's `rtl` check rest on 20,000
  random cycles rather than a proof (`u_line_merge.s10_lane_slot`).
- Mutant survivors that no input reaches are listed with their reasons in
  runs/r06.
- `LANES` is 4 and only 4 is implemented. The slice and the spine are larger
  than planned (runs/r01).
- The shader core sends the full-resolution tile index, which indexes the
  rate map directly. The slice forms no full-resolution pixel position,
  because no output carries one and the 128-bit lane-data entry has no room
  for it.
- The detailed route took 94 minutes at the slice and 139 at the cluster on
  this machine, about twice the times of r05 and r07.
