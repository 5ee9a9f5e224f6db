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

<img src="doc/cluster_placed.png" width="180" alt="placed cluster">

The placed cluster: four slices, left R0 and right MY, around the spine. The
slice layouts are in `doc/slice_placed.png` and `doc/slice_routed.png`.

**Status: not signed off.** The slice is routed and its whole sign-off run
ends SIGNOFF OPEN: 27 checks pass and one is open, the slew of one routed net
(runs/r05). The cluster has its clock tree and global route, and its
detailed route was down to 2 violations but not finished (runs/r07); it has
no GDS and no sign-off run yet. Open items are listed below and in
`signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock, slice routed | 892.8 ps at SS | setup +8.2 ps, hold +9.6 ps (every mode and corner) | sign-off, runs/r05 |
| slice electrical | Liberty limits | one net at 335 ps of slew at SS (351 at FF) against 320 ps | sign-off, runs/r05 |
| slice port skew | 44.6 ps | 35.2 ps | sign-off, runs/r05 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload` |
| quad to last L1 request | 24 cycles | 21 | bench `latency` |
| BIST, APB start to status | 12,000 cycles | 1,379 | bench `bist` |
| mutants, general and control | 26 of 30, 14 of 20 | cluster 28, 19; slice 30, 20 | runs/r06 |
| coverage, lines and branches | 90% | passes at both levels | sign-off |
| slice cells | 26,000 planned | 43,337 after synthesis, 51,152 routed | runs/r05 |
| spine cells of its own | 14,000 planned | 20,129 after synthesis | runs/r01 |
| SLVT share | 28% at each level | slice 11.1% | runs/r05 |
| scan chain length | 800 flops | slice 548 (final netlist, `make scan-shift`) | runs/r05 |
| slice utilization, aspect | 54%, 1.5:1 | 53.4% placed (57.3% routed), 1.501 | runs/r05 |
| slice IR drop | sign-off limit | passes | sign-off, runs/r05 |
| slice power | | 40.4 mW at TT, bench workload | sign-off, runs/r05 |
| clock, cluster | 892.8 ps at SS | -12.0 ps at global route (2 endpoints), hold +10.0 ps | runs/r07 |
| SLVT share, cluster | 28% | 6.4% at global route | runs/r07 |
| sign-off | SIGNOFF PASS at both levels | slice OPEN; cluster not run | runs/r05 |

The bench and mutant figures come from `signoff run` on the committed
testbench (runs/r06). The slice figures come from its whole sign-off run
(`signoff run signoff/slice.toml`, recorded in `runs/signoff.csv`).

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
| `make -C flow slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-views` | the slice from placement to GDS and its views |
| `make -C flow cluster-place cluster-cts cluster-grt cluster-route cluster-final cluster-gds` | the cluster from placement to GDS, on the slice's views (`CLUSTER_VARIANT=final` for the build of runs/r07) |
| `make scan-shift reset-x-final flat-timing` | the own checks on the final netlists and SPEF that the sign-off runs leave in `build/signoff` |
| `make checks-bad` | shows each own check failing on its bad input under `tests/cases` |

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

Neither changes the logic. The slice's `equiv` and `rtl` checks compare its
netlist, synthesized before 009b5f0, with the RTL after it.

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

- Slice electrical: one routed net (`net6137`, 35 loads over 125 um) reaches
  335 ps of slew at SS and 351 ps at FF against 320 ps. A driver split at
  global route for it and two more long nets is scripted (`make -C flow
  slice-grt-split`) but its detailed route was not completed (runs/r05).
- The slice's hold at FF is +9.6 ps, under the flow's 15 ps margin that was
  meant to cover flat timing at the cluster.
- The cluster's detailed route, final report, GDS and whole sign-off run,
  and with them cluster IR drop, flat timing across the levels and the scan
  shift of the cluster's final netlist, are not done (runs/r07). The
  targets `make -C flow cluster-route cluster-final cluster-gds
  CLUSTER_VARIANT=final`, then `signoff run signoff/cluster.toml` and `make
  checks`, take it there.
- The cluster's timing misses at global route are clock-gate enables fed
  straight from the `filt_ready` and `l1_gnt` ports, whose gates are clocked
  about 190 ps ahead of the registers. Port skew after the tree was over the
  limit on 73 of 1,495 registers at SS.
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
