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

**Status: not signed off.** The slice is routed with 0 DRC and positive slack
at SS and FF (flow report), and its hand-off views are written. The cluster is
placed. The cluster's clock tree and routing, a whole sign-off run at either
level, and the mutant bar are open (see below and `signoff/pending`).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock at SS, slice routed | 892.8 ps | WNS +8.18 ps, hold +29.1 ps SS, +9.5 ps FF (flow report) | runs/r04 |
| clock at SS, cluster placed | 892.8 ps | WNS +2.5 ps (ideal clocks, slice abstract) | runs/r03 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload` |
| quad to last L1 request | 24 cycles | 21 | bench `latency` |
| BIST, APB start to status | 12,000 cycles | 1,379 | bench `bist` |
| slice cells | 26,000 planned | 42,832 | runs/r01 |
| spine cells of its own | 14,000 planned | 20,129 (23,358 placed) | runs/r03 |
| SLVT share | 28% at each level | slice 9.9%, cluster 7.7% | runs/r02, r03 |
| scan chain length | 800 flops | slice 548, spine 635 | runs/r02, r03 |
| slice utilization, aspect | 54%, 1.5:1 | 53.4%, 1.501 | runs/r02 |
| channel between slices | 12 um | 9.45 um | runs/r03 |
| slice sign-off slack, LVS, IR drop, routing | pass, 1.0% drop | passed on the final routed slice (`--only timing,layout,decks`, partial) | runs/r04 |
| cluster IR drop | 2.0% | not run | |
| mutants | 85% general, 70% control | cluster 20 of 30, 18 of 20 | signoff/pending |
| sign-off | SIGNOFF PASS at both levels | not run in whole | |

The bench figures come from `signoff run signoff/cluster.toml --only
lock,design,bench,mutants` on commit c0d2fcb. The flow figures are those of
the flow's own reports, read with each corner's SPEF.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS counts), Yosys with its built-in slang front end, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5, Icarus Verilog,
OpenSTA, KLayout and Python 3 with its standard library. `make model` also
needs the Debian package `rumur`, which it installs when missing.

## Use

The test command, which CI runs:

    make test

It runs the function checks (bench and mutants) and the slice flow through
placement side by side, then `signoff run --early` on both levels and the
own checks, and ends with a count of passed and failed steps.

Other targets:

| target | what it does |
|---|---|
| `make sim TEST=workload` | builds the Verilator bench and runs one test |
| `make cases` | writes the bench vectors in `tests/cases` from the reference model |
| `make model` | runs the two Murphi models of the request link |
| `make -C flow slice-ci` | the slice from a clean synthesis through placement and its checks |
| `make -C flow slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-views` | the slice from placement to GDS and its views |
| `make -C flow cluster-place` | the cluster through placement (needs `slice-abstract`) |

## RTL freeze

The RTL is frozen at commit e203752 (`rtl/` and `models/sram/`). A later RTL
change needs a reason from a report, a review finding or a failing test, and
its commit message names that reason. From the freeze on, CI also runs the
coverage check (90% of lines and branches over all bench runs) at both
levels.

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

- The cluster's clock tree, routing and GDS are not built, so the cluster has
  no sign-off run, and flat timing, cluster IR drop and the scan shift of the
  final netlists are not measured.
- A whole sign-off run of the routed slice did not finish. Its misses before
  the ECO are listed in `signoff/pending` (port skew at the FIFO read-address
  registers, unbuffered `scan_out` ports, gate-level simulation of the final
  netlist, register naming of `line_merge`'s 2-D arrays against the RTL).
- Mutants: 20 of 30 caught in the general draw (26 needed). The survivors
  need better tests and new vectors.
- `LANES` is 4 and only 4 is implemented. The slice and the spine are larger
  than planned (runs/r01).
- The shader core sends the full-resolution tile index, which indexes the
  rate map directly. The slice forms no full-resolution pixel position,
  because no output carries one and the 128-bit lane-data entry has no room
  for it.
