r18: the cluster's hold repair on exact slice views, and the release run of release 1.2
=======================================================================================

Runs/r17 left the cluster with 2,155 hold buffers (release 1.1: 869) and with
port skew, IR drop and worst slew worse than release 1.1's. This record traces
the extra buffers to one line of the cluster's constraints, removes it,
lowers the cluster's hold margin to the slice's 5 ps, lets the routed
port-skew round aim below release 1.1's figure, and then builds release 1.2
from an empty build folder.

The machine is the 15-core one of runs/r15 to r17. The scratch cluster ran
in a worktree of its own with a build folder of its own, on a copy of the
slice views of runs/r17 (5c1aa33's slice).

Cause: the flow timed the slices' outputs 11.5 ps early
--------------------------------------------------------

In runs/r17's routed cluster the routed ECO session (``route_skew_eco.tcl``,
the flow's own session at FF) read its worst hold path at -4.33 ps, where
sign-off read the same path at +7.13 ps::

    flow (5_5_skew_eco.log, fast):
      u_l1_crossbar.g_port[4].u_queue.g_entry[0].entry[19]$_DFF_P_/D   required 348.10  arrival 343.78  -4.33
    sign-off (timing/func/FF/hold.rpt):
      u_slice2/clk 129.8 ps, u_slice2/req_line[19] 347.6 ps (view arc 217.8 ps), D 355.2 ps, required 348.1 ps, +7.13

The required times agree; the arrival differs by 11.46 ps. An sta session
with sign-off's netlist and SDC reads the same 217.8 ps arc with sign-off's
SPEF, whether one corner is loaded or both as in the flow, and with the
flow's own extraction (one corner), so neither the corners nor the
parasitics account for it. The cause is the flow mode of
``constraints/cluster.sdc``, which took the slices' cell arcs 10% early
(``set_timing_derate -early 0.90 -cell_delay`` on the slice instances) in
place of the common 5%, a stand-in written when each view held only the late
table. With the exact early view at FF that derate read every slice output
5% early: 217.8 / 0.95 x 0.90 = 206.3 ps, 11.5 ps earlier. The flow then
padded the slices' lane outputs into the spine's queues: the 166 endpoints
"from a slice" of runs/r17's table at 10 ps, and the 1,901 endpoints that
the global-route repair met there.

Fixes
-----

- ``constraints/cluster.sdc``: the flow mode gives the slices the common
  derates, as sign-off and flat timing do.
- ``flow/cluster/config.mk``: ``HOLD_SLACK_MARGIN`` 5 instead of 10. The
  10 ps were set while the views read the slices' edges 4 to 6 ps
  optimistic; with exact views the slice repairs to 5 ps as well, and the
  routed flat ECO (``flat_eco.sh``) takes what routing pushes under 3 ps at
  the slice edges.
- ``flow/scripts/route_skew_eco.tcl`` takes its target from
  ``TFE_PORT_SKEW_TARGET`` (a share of the limit, 0.9 when unset, as the
  slice keeps it); the cluster sets 0.45, 20.1 ps, below release 1.1's
  21.6 ps. On runs/r17's routed cluster, before the commit, the round made
  10 threshold swaps on leaf delay buffers and took the port registers from
  -23.0/+23.4 to -19.8/+20.1 ps at SS, with worst setup and hold in the
  session unchanged (+7.87 and -4.33 ps, the latter the derate above).

Judged at the tree and global route (scratch cluster)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - runs/r17 (10 ps, slices 10% early)
     - r18 (5 ps, common derates)
   * - hold buffers inserted at placement
     - 68
     - 0
   * - endpoints under the margin at the tree; buffers inserted
     - 1,034; 1,282
     - 528; 678
   * - endpoints under the margin at global route
     - 1,901, repair stopped at -7.1 ps (RSZ-0064)
     - 547, repair ended at +3.39 ps (RSZ-0064 against the 5 ps margin)
   * - setup at the end of the global-route repair
     - +0.02 ps
     - +1.20 ps
   * - global-route overflow
     - 0
     - 0
   * - hold buffers in the database at global route; cells
     - 2,155; 32,179
     - 856; 30,915

The scratch cluster was then detail-routed (0 router markers) and taken
through its ECO rounds: 172 threshold swaps for setup, one port-skew swap
(-20.2/+18.8 to -18.2/+18.8 ps at SS), and the flat ECO, which moved one
clock cell to SLVT for hold (flat hold +0.5 to +2.1 ps at FF) and two drivers
for slew (flat setup +5.0 ps).

The scratch cluster's own sign-off run (``signoff run signoff/cluster.toml
--record`` in its worktree) passed every group but ``levels``: its build
folder held a copy of the slice's views and no sign-off run of the slice, so
sign-off refused the slice's GDS ("no run of its own has judged this GDS")
and left the slices' power out of ``power_mw`` (6.12 mW, the spine alone).
Its IR figures, computed on that power, are not a measure either. Its
record was not committed; the figures below are the release run's.

The release run
---------------

``make signoff`` (``scripts/signoff.sh`` with ``--release``) ran from an
empty build folder (a new worktree at 0660743, ``build`` a link to a new
folder under ``/var/cache``), one invocation, 12:48:32 to 16:18:32 UTC
(3 h 30 min). Until about 16:05 it shared the machine with the scratch
cluster's route (6 threads, lowered priority) and its sign-off (6 jobs),
and from 16:10 with a CI run, so its time is an upper bound; release 1.1's
run (runs/r15) took 5 h 11 min on the same machine, the record run of
runs/r17 3 h 52 min beside scratch work.

Steps (end of each; every one PASS):

.. code-block:: text

    12:50:12 slice-synth done in 1 min
    12:51:05 slice-floorplan done in 0 min
    12:55:26 slice-place done in 4 min
    12:57:00 slice-cts done in 1 min
    13:00:41 slice-grt done in 3 min
    13:33:07 slice-route done in 32 min
    13:35:18 slice-eco done in 2 min
    13:36:25 slice-skew-eco done in 1 min
    13:36:26 slice-pins done in 0 min
    13:38:46 slice-final done in 2 min
    13:38:54 slice-gds done in 0 min
    13:40:21 slice-views done in 1 min
    13:41:03 cluster-synth done in 0 min
    13:42:00 cluster-floorplan done in 0 min
    13:47:22 cluster-place done in 5 min
    13:53:08 cluster-cts done in 5 min
    13:56:46 signoff-slice done in 16 min
    13:56:50 slice-check-final done in 0 min
    13:59:13 cluster-grt done in 6 min
    14:15:25 chip-wires-router-slice done in 18 min
    14:49:41 cluster-route done in 50 min
    14:57:16 cluster-eco done in 7 min
    14:58:46 cluster-skew-eco done in 1 min
    15:04:42 cluster-flat-eco done in 5 min
    15:08:46 cluster-final done in 4 min
    15:09:02 cluster-gds done in 0 min
    15:09:18 cluster-check done in 0 min
    15:09:20 reserved-spacing done in 0 min
    15:21:59 handoff done in 12 min
    15:34:56 chip-wires-router-cluster done in 25 min
    15:49:31 signoff-cluster done in 40 min
    15:50:08 handoff-check done in 28 min
    15:58:31 scan-shift done in 9 min
    16:00:03 reset-x done in 1 min
    16:06:39 flat-timing done in 6 min
    16:18:32 chip-wires-drc done in 43 min

The slice reproduced runs/r17's figures to the last digit (SIGNOFF PASS,
28 checks, with ``--release``): setup +8.24 ps, hold +2.53 ps, 44,778 cells,
40.284 mW. The cluster's tree and global route reproduced the scratch
cluster's (678 hold buffers at the tree, 547 endpoints at global route).
The cluster's ``--release`` sign-off compared its figures with runs/r17's
rows of ``runs/signoff.csv`` and passed (``record`` 19 of 19, each within
2%); the cluster's rows were then renewed from the release build with
``signoff run signoff/cluster.toml --only timing,layout --record`` (its own
``--out``), after the run.

Cluster, release 1.1 (r15), r17 and the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - r17
     - release 1.2 (r18)
   * - hold buffers (at the tree; in all)
     - 482; 869
     - 1,282; 2,155
     - 678; 856
   * - own cells, cell area (um2)
     - 30,710, 5,290.1
     - 32,179, 5,418.0
     - 30,915, 5,324.6
   * - power at TT, bench workload (mW)
     - 167.56
     - 167.34
     - 167.26
   * - setup at SS, hold at FF (ps)
     - +7.25, +4.37
     - +8.04, +4.40
     - +6.32, +3.80
   * - port skew at SS (ps)
     - 21.6
     - 23.4
     - 18.8
   * - IR drop, VDD and VSS
     - 0.662%, 0.634%
     - 0.734%, 0.749%
     - 0.723%, 0.747%
   * - worst slew at SS (ps)
     - 278.2
     - 289.9
     - 305.8
   * - SLVT share of own cells
     - 11.9%
     - 11.2%
     - 11.7%
   * - flat setup SS, hold FF (ps)
     - +6.8, +3.2
     - +4.1, +1.2
     - +5.0, +2.1
   * - router markers at the end of detailed route
     - 2
     - 0
     - 0

IR drop did not follow the hold buffers: both worst points are the clock
root's own cells at the spine's centre, ``slice_clock_3`` (VDD, 5.06 mV at
129.3, 166.6 um) and the root's third wire buffer ``wire9482``, a
BUFx12f_ASAP7_75t_SL (VSS, 5.23 mV at 116.6, 131.8 um). In release 1.1 the
same buffer was a BUFx6f at 116.4, 126.9 um (4.44 mV). It stays a miss
against release 1.2's rule (README, Open).

Own checks of the release run: scan shift (12 slice chains of at most 548
flops, 60 cluster chains of at most 636, every chain shifts), four-state
reset (7 and 18 control bits known), ``slice-check-final`` and
``cluster-check`` (0 failed; SLVT 12.8% and 11.7%), ``reserved-spacing``
(0 router markers), the router's checker on the chip wires (0 of 368
markers on the cluster and 0 of 605 on the slice name them), the chip-wire
DRC (drc 3 of 3 items, 0 markers beyond the 219,684 stock markers in 18 rules), and ``make handoff-check`` (hand-off SDC 0.0000 ps at both
levels, Liberty views 14,544 figures at 0.00 ps and 57,000 at 0.01 ps,
abstracts' tracks). ``lef_compare.py`` against release 1.1's hand-off:
both abstracts have release 1.1's outline and pins (611 pins and 2,585
shapes; 2,413 pins and 2,513 shapes).

Flat timing (``make flat-timing``)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS      timed flops  untimed unclocked  (slack in ns)
      func   SS         0.0055     0.0000     0.0098     0.0000  33630 of 33632         0         0
      func   FF              -          -     0.0021     0.0000  33630 of 33632         0         0
      bist   SS         0.0050     0.0000     0.0098     0.0000  33630 of 33632         0         0
      bist   FF              -          -     0.0021     0.0000  33630 of 33632         0         0
      shift  SS         2.2516     0.0000     0.0098     0.0000  33630 of 33632         0         0
      shift  FF              -          -     0.0021     0.0000  33630 of 33632         0         0
    flat_timing PASS tfe_cluster: 6 sessions, worst setup 0.0050 ns (bist SS), worst hold 0.0021 ns (func FF)
