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

<img src="doc/slice_placed.png" width="200" alt="placed slice">

The placed slice (R0): descriptor table and rate maps on the outer (west)
edge, FIFO banks on the spine (east) edge.

**Status: not signed off.** Both levels are designed and the slice is placed
at the target clock. The cluster's detailed placement, the clock trees,
routing and the sign-off runs are open (see below).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock at SS, slice placed | 892.8 ps | WNS -2.5 ps (ideal clocks) | runs/r02 |
| throughput | 16 lanes a cycle | 16.00 | bench `workload` |
| quad to last L1 request | 24 cycles | 21 | bench `latency` |
| BIST, APB start to status | 12,000 cycles | 1,379 | bench `bist` |
| slice cells | 26,000 planned | 42,832 | runs/r01 |
| spine cells of its own | 14,000 planned | 20,129 | cluster synthesis |
| SLVT share, slice | 28% | 9.9% | runs/r02 |
| scan chain length | 800 flops | slice 548, spine 635 | runs/r02 |
| slice utilization, aspect | 54%, 1.5:1 | 53.4%, 1.501 | runs/r02 |
| channel between slices | 12 um | 9.45 um | cluster floorplan |
| IR drop | slice 1.0%, cluster 2.0% | not run | |
| sign-off | SIGNOFF PASS at both levels | not run | |

The bench figures come from `signoff run signoff/slice.toml --only
lock,design,bench` on commit caf3cb8.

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
| `make -C flow cluster-place` | the cluster through placement (needs `slice-abstract`) |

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

- The cluster's detailed placement stops at the supply check of the spine rows.
- Clock trees, routing, GDS and hand-off views of both levels are not built,
  so no full sign-off has run, and IR drop, flat timing and the scan shift of
  the final netlists are not measured.
- Mutants: 19 of 30 caught in the general draw (26 needed), 18 of 20 in
  control logic. The survivors need better tests.
- `LANES` is 4 and only 4 is implemented.
- The slice and the spine are larger than planned (runs/r01).
