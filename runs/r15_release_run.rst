r15: make signoff from an empty build folder at 85b02ba (release 1.1)
=====================================================================

The machine had been replaced (15 cores, AMD EPYC, 47 GiB) and the build
folder of r13 and r14 was gone with it, so the resumed run that r13 began
and r14 carried on could not be finished. This run is a new ``make signoff``
from an empty build folder at commit 85b02ba, whose stage keys equal
def0290's (85b02ba differs from def0290 only in ``README.md`` and
``runs/``, which no stage key reads). The flow's thread counts stay pinned
(8 for the slice, 10 for the cluster). It ran in one invocation, from
00:14:27 to 05:25:19 UTC, without a stop: **it is the uninterrupted run that
releases 1.1.**

On this machine the stages ran at r11's pace (slice detailed route 40 min
against 37, cluster detailed route 69 against 69), about twice as fast as
on r13's and r14's machine.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - build folder
     - start and end (UTC)
     - steps it ran
     - cut by
   * - r13
     - def0290
     - A, empty at start (machine of r13 and r14)
     - 11:48 to the end of its session
     - slice-synth to signoff-slice, cluster-synth to cluster-grt
     - the session's end, in cluster-route
   * - r14
     - b92ee09
     - A, r13's stamps
     - 18:13 to the end of its session
     - cluster-route to signoff-cluster-eco, flat-timing-eco,
       cluster-check-eco, handoff
     - the session's end, in release-cluster-eco, chip-wires-router and
       handoff-check
   * - r15
     - 85b02ba
     - B, empty at start (this machine)
     - 00:14:27 to 05:25:19
     - every step
     - none

Folder A went with its machine, so r13 and r14 stay a record of an attempt
that did not end; no stamp of theirs reached this run. r15 alone is the
release run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes (r11)
   * - slice-synth, slice-floorplan, slice-place, slice-cts, slice-grt
     - PASS each
     - 1, 1, 5, 2, 4 (2, 1, 6, 2, 5)
   * - slice-route
     - PASS; 0 violations
     - 40 (37)
   * - slice-eco, slice-skew-eco, slice-pins, slice-final, slice-gds,
       slice-views
     - PASS each; 58 threshold swaps, 3 port-skew swaps
     - 1, 1, 0, 2, 0, 3 (9 together)
   * - signoff-slice (``-j 4``, beside the cluster's first stages)
     - SIGNOFF PASS, 28 checks
     - 24 (18)
   * - cluster-synth, cluster-floorplan, cluster-place, cluster-cts,
       cluster-grt
     - PASS each; 482 hold buffers at the tree, 4 at global route
     - 1, 1, 5, 8, 7 (1, 1, 4, 6, 6)
   * - cluster-route
     - PASS; 2 violations (the two M6 markers of runs/r12)
     - 69 (69)
   * - cluster-eco, cluster-skew-eco
     - PASS; 196 threshold swaps, 0 port-skew swaps
     - 5, 1 (10)
   * - cluster-flat-eco
     - PASS; 31 swaps, flat hold at FF +3.2 ps, setup at SS +6.8 ps
     - 5 (5)
   * - cluster-final, cluster-gds
     - PASS
     - 3, 0 (4)
   * - cluster-eco-rule, cluster-eco-final (beside signoff-cluster)
     - PASS
     - 0, 4 (0, 4)
   * - signoff-cluster (``-j 12``)
     - SIGNOFF PASS, 29 checks
     - 30 (27 to 30)
   * - eco-config
     - PASS, ``signoff/cluster_eco.toml`` is current
     - 0
   * - scan-shift, reset-x, flat-timing, slice-check-final, cluster-check
       (release 1.0's checks, beside the ECO's sign-off)
     - PASS each; 60 chains of 33,628 flops (longest 636); 7 and 18
       control bits known; flat setup +6.8 ps (func SS), hold +3.2 ps (func
       FF), shift setup +2.22 ns and hold +9.9 ps (FF); 0 of the floorplan
       and cluster checks failed
     - 8, 1, 6, 0, 0 (9, 1, 5, 0, 0)
   * - signoff-cluster-eco (``-j 12``)
     - SIGNOFF PASS, 30 checks; frozen 23 of 23, goals 5 of 5
     - 33 (30)
   * - flat-timing-eco, cluster-check-eco (tail)
     - PASS; flat setup +6.8 ps, hold +3.2 ps on the ECO's parasitics; 0 of
       the cluster checks failed
     - 6, 0
   * - handoff (tail)
     - PASS; 851 and 1,841 reserved tracks opened in ``tfe_slice.lef`` and
       ``tfe_cluster.lef``, 18 SDC files, 12 cluster timing views, test
       description with 12 slice and 60 cluster chains and 20 BIST fail bits
     - 13 (10)
   * - chip-wires-router (tail, three layouts side by side)
     - PASS; router markers naming the chip wires: 0 of 327 (slice), 0 of
       618 (the ECO's cluster), 0 of 11 (release 1.0's cluster, the two
       markers' box)
     - 27
   * - handoff-check (tail)
     - PASS; hand-off SDC within 0.0000 ps at both levels (9 modes and
       corners each); scan shift on both netlists; Liberty check 57,000
       figures, largest difference 0.00 ps; LEF check: 851 and 1,841 tracks
       open, 5,807 and 70,594 drawn M6 shapes covered, and the blocked
       release-1.0 abstracts fail as expected
     - 27
   * - release-cluster-eco (tail, ``--release -j 6``)
     - SIGNOFF PASS, 31 checks
     - 61
   * - chip-wires-drc (tail, two layouts side by side)
     - PASS; sign-off's DRC (drc 3 of 3) on the ECO's cluster and on
       release 1.0's, each with a 32 nm M6 wire on every one of the 1,841
       reserved tracks: 0 markers beyond the stock rules, 220,502 in the
       19 rules that stock blocks break too, as without the wires
     - 37

The whole run took 5 h 11 min, against r11's 3 h 20 min to 3 h 52 min for
the release-1.0 part alone. The side-by-side tail (from 04:14, after the
ECO's sign-off) took 71 min, of which the ECO's release run took 61 and the
DRC copies, which waited for the router checks, 37.

Figures
-------

``signoff run signoff/slice.toml -j 4 --record``::

    figures: bench_lanes_per_cycle=16 bench_cycles=338 bench_quad_latency_cycles=21 bench_bist_cycles=1379
      synth_cells=43190 die_area_um2=17898 core_area_um2=17313 cell_area_um2=7044.5 wire_length_um=3.267e+05
      power_mw=40.374 period_ns=0.8928 setup_slack_ns=0.008247 hold_slack_ns=0.008889 timed_endpoints=41937
      exceptions=5 excepted_endpoints=0
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/cluster.toml -j 12 --record``::

    figures: ... synth_cells=22188 die_area_um2=91953 core_area_um2=90632 cell_area_um2=5290.1
      wire_length_um=4.5683e+05 power_mw=167.56 period_ns=0.8928 setup_slack_ns=0.007252
      hold_slack_ns=0.004372 timed_endpoints=52063 exceptions=14 excepted_endpoints=3582 max_delays_ns=4.8928
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/cluster_eco.toml -j 12 --record`` gave the same
figures and::

    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

and ``signoff run signoff/cluster_eco.toml --release -j 6 --out
build/release/cluster_eco``::

    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

These are r11's and r12's figures to the last digit: slice setup +8.25 ps
and hold +8.89 ps, cluster setup +7.25 ps and hold +4.37 ps at FF (+9.6 at
TT, +14.1 at SS), 40.37 and 167.56 mW, port skew 39.1 ps (slice, SS) and
21.6 ps (cluster), IR drop 0.902% and 0.903% (slice) and 0.662% and 0.634%
(cluster), worst slew 280.4 ps and 278.2 ps at SS, mutants 30 of 30 and 20
of 20 (slice) and 28 of 30 and 19 of 20 (cluster), coverage 100% and 99.53%
(slice lines and branches) and 99.78% and 98.60% (cluster). The three
``--record`` runs left ``runs/signoff.csv`` unchanged.

``scripts/signoff_summary.py``, as ``make signoff`` printed it at the end
(every step; the three sign-off reports first)::

    slice    lock         PASS     3 of 3 items
    slice    design       PASS     14 of 14 items
    slice    bench        PASS     14 of 14 items
    slice    coverage     PASS     3 of 3 items
    slice    mutants      PASS     2 of 2 items
    slice    gatesim      PASS     22 of 22 items
    slice    size         PASS     2 of 2 items
    slice    equiv        PASS     6 of 6 items
    slice    rtl          PASS     7 of 7 items
    slice    structure    PASS     7 of 7 items
    slice    crossings    PASS     4 of 4 items
    slice    frozen       N/A      0 of 0 items
    slice    placement    PASS     4 of 4 items
    slice    macros       PASS     15 of 15 items
    slice    grid         PASS     7 of 7 items
    slice    routing      PASS     6 of 6 items
    slice    antenna      N/A      0 of 0 items
    slice    power        PASS     3 of 3 items
    slice    ir           PASS     2 of 2 items
    slice    drc          PASS     3 of 3 items
    slice    lvs          PASS     7 of 7 items
    slice    corners      PASS     14 of 14 items
    slice    parasitics   PASS     3 of 3 items
    slice    slack        PASS     54 of 54 items
    slice    clocks       PASS     15 of 15 items
    slice    electrical   PASS     19 of 19 items
    slice    sdc          PASS     29 of 29 items
    slice    constrained  PASS     26 of 26 items
    slice    exceptions   PASS     3 of 3 items
    slice    rebuilt      N/A      0 of 0 items
    slice    levels       N/A      0 of 0 items
    slice    goals        PASS     1 of 1 items
    slice    faults       N/A      0 of 0 items
    slice    record       N/A      0 of 0 items
    slice    verdict      PASS
    cluster  lock         PASS     3 of 3 items
    cluster  design       PASS     14 of 14 items
    cluster  bench        PASS     15 of 15 items
    cluster  coverage     PASS     3 of 3 items
    cluster  mutants      PASS     2 of 2 items
    cluster  gatesim      PASS     22 of 22 items
    cluster  size         PASS     2 of 2 items
    cluster  equiv        PASS     6 of 6 items
    cluster  rtl          PASS     6 of 6 items
    cluster  structure    PASS     6 of 6 items
    cluster  crossings    PASS     10 of 10 items
    cluster  frozen       N/A      0 of 0 items
    cluster  placement    PASS     4 of 4 items
    cluster  macros       PASS     7 of 7 items
    cluster  grid         PASS     7 of 7 items
    cluster  routing      PASS     6 of 6 items
    cluster  antenna      N/A      0 of 0 items
    cluster  power        PASS     4 of 4 items
    cluster  ir           PASS     2 of 2 items
    cluster  drc          PASS     3 of 3 items
    cluster  lvs          PASS     7 of 7 items
    cluster  corners      PASS     14 of 14 items
    cluster  parasitics   PASS     3 of 3 items
    cluster  slack        PASS     54 of 54 items
    cluster  clocks       PASS     24 of 24 items
    cluster  electrical   PASS     19 of 19 items
    cluster  sdc          PASS     30 of 30 items
    cluster  constrained  PASS     26 of 26 items
    cluster  exceptions   PASS     3 of 3 items
    cluster  rebuilt      N/A      0 of 0 items
    cluster  levels       PASS     1 of 1 items
    cluster  goals        PASS     4 of 4 items
    cluster  faults       N/A      0 of 0 items
    cluster  record       N/A      0 of 0 items
    cluster  verdict      PASS
    cluster_eco lock         PASS     2 of 2 items
    cluster_eco design       PASS     14 of 14 items
    cluster_eco bench        PASS     15 of 15 items
    cluster_eco coverage     PASS     3 of 3 items
    cluster_eco mutants      PASS     2 of 2 items
    cluster_eco gatesim      PASS     22 of 22 items
    cluster_eco size         PASS     2 of 2 items
    cluster_eco equiv        PASS     6 of 6 items
    cluster_eco rtl          PASS     6 of 6 items
    cluster_eco structure    PASS     6 of 6 items
    cluster_eco crossings    PASS     10 of 10 items
    cluster_eco frozen       PASS     23 of 23 items
    cluster_eco placement    PASS     4 of 4 items
    cluster_eco macros       PASS     7 of 7 items
    cluster_eco grid         PASS     7 of 7 items
    cluster_eco routing      PASS     6 of 6 items
    cluster_eco antenna      N/A      0 of 0 items
    cluster_eco power        PASS     4 of 4 items
    cluster_eco ir           PASS     2 of 2 items
    cluster_eco drc          PASS     3 of 3 items
    cluster_eco lvs          PASS     7 of 7 items
    cluster_eco corners      PASS     14 of 14 items
    cluster_eco parasitics   PASS     3 of 3 items
    cluster_eco slack        PASS     54 of 54 items
    cluster_eco clocks       PASS     24 of 24 items
    cluster_eco electrical   PASS     19 of 19 items
    cluster_eco sdc          PASS     30 of 30 items
    cluster_eco constrained  PASS     26 of 26 items
    cluster_eco exceptions   PASS     3 of 3 items
    cluster_eco rebuilt      N/A      0 of 0 items
    cluster_eco levels       PASS     1 of 1 items
    cluster_eco goals        PASS     5 of 5 items
    cluster_eco faults       N/A      0 of 0 items
    cluster_eco record       N/A      0 of 0 items
    cluster_eco verdict      PASS
    own      slice-synth  PASS
    own      slice-floorplan PASS
    own      slice-place  PASS
    own      slice-cts    PASS
    own      slice-grt    PASS
    own      slice-route  PASS
    own      slice-eco    PASS
    own      slice-skew-eco PASS
    own      slice-pins   PASS
    own      slice-final  PASS
    own      slice-gds    PASS
    own      slice-views  PASS
    own      cluster-synth PASS
    own      cluster-floorplan PASS
    own      cluster-place PASS
    own      cluster-cts  PASS
    own      cluster-grt  PASS
    own      signoff-slice PASS
    own      cluster-route PASS
    own      cluster-eco  PASS
    own      cluster-skew-eco PASS
    own      cluster-flat-eco PASS
    own      cluster-final PASS
    own      cluster-gds  PASS
    own      cluster-eco-rule PASS
    own      cluster-eco-final PASS
    own      signoff-cluster PASS
    own      eco-config   PASS
    own      scan-shift   PASS
    own      reset-x      PASS
    own      flat-timing  PASS
    own      slice-check-final PASS
    own      cluster-check PASS
    own      signoff-cluster-eco PASS
    own      flat-timing-eco PASS
    own      cluster-check-eco PASS
    own      handoff      PASS
    own      chip-wires-router PASS
    own      handoff-check PASS
    own      release-cluster-eco PASS
    own      chip-wires-drc PASS
