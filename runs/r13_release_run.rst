r13: make signoff from an empty build folder at def0290 (release 1.1 attempt)
=============================================================================

The release of 1.1 needs one uninterrupted ``make signoff`` from an empty
build folder at its commit. This run is that attempt, at commit def0290
(``eco/cluster``, the abstracts and the cluster's Liberty of runs/r12, and
the side-by-side tail of ``scripts/signoff.sh``). The machine had been
replaced and the build folder was gone, so every stage ran from the start.
The machine: 15 cores (Intel Xeon at 2.0 GHz), 47 GiB, the flow's thread
count pinned at 8 as in every earlier run.

``make signoff`` started at 11:48 UTC. The session that ran it ends at most
eight hours after it began, and every run ends with it. At this machine's
pace the whole run needs about ten hours (below), so it cannot end inside
the session, and **release 1.1 is not released by this run**. What it
reached by the time this record was written:

* Every slice stage from synthesis to the views, 11:48 to 13:57 (2 h 9 min),
  each PASS.
* ``signoff-slice``: SIGNOFF PASS, 28 checks (13:57 to 14:37, beside the
  cluster's placement and tree).
* The cluster's synthesis, floorplan, placement, tree and global route, each
  PASS; its detailed route from 14:40 was still in its 6th (stubborn tiles)
  iteration at 17:10 with 6 violations, after 13,481, 2,292, 1,750, 46 and 6
  in the iterations before, and by 17:34 its later iterations were down to
  2, the count at which r11's route ended (the two M6 markers of runs/r12)
  after 69 min; the step had not yet ended.

The run was left going after this record landed; it is cut when the session
ends, and no later step of it is recorded here.

Pace against runs/r11
---------------------

The slice's stages repeat r11's to the figure (below), but every stage
took 1.3 to 2.8 times as long:

.. list-table::
   :header-rows: 1

   * - step
     - r11 (minutes)
     - r13 (minutes)
   * - slice synthesis, floorplan, placement, tree
     - 2, 1, 6, 2
     - 3, 1, 8, 3
   * - slice global route, detailed route
     - 5, 37
     - 9, 86
   * - slice ECO rounds, final, GDS, views
     - 9
     - 13
   * - slice sign-off (-j 4)
     - 18 (r12: 22)
     - 40
   * - cluster synthesis, floorplan, placement, tree
     - 1, 1, 4, 6
     - 1, 2, 11, 11
   * - cluster global route, detailed route
     - 6, 69
     - 15, more than 150

The slice's detailed route ran its 0th iteration in 20 min (cpu 2 h 32 min,
7.6 cores busy) and ended with 0 violations after 79 min of routing, as
r11's did in 37. The slice's sign-off ran beside the cluster's
placement and tree. The CI dry run below shared the machine with the slice's
route from 13:13 to 13:39, which accounts for part of that step's time.

At this pace the release-1.0 stages alone take about seven hours (r11 and
the later rebuild of eec2dbf: 3 h 20 min to 3 h 52 min), and the ECO, its
sign-off and release run and the chip-wire and hand-off checks about four
more (about two at r11's pace). An 8-hour session cannot hold that. On a
machine at r11's pace the whole run takes five to five and a half hours.

Figures so far
--------------

* Slice: detailed route 0 violations, as in r11. ``slice-skew-eco``: 3
  swaps, worst slack 8.25 ps (max) and 7.85 ps (min) in the flow, 762 port
  registers within -22.9 to +39.1 ps of the mean at SS (limit 44.6; r11's
  sign-off read 39.1 ps). The flow's other step figures were not compared
  with r11's logs, which this machine does not have.
* ``signoff run signoff/slice.toml -j 4 --record``: SIGNOFF PASS, 28 passed;
  setup +8.247 ps, hold +8.889 ps, 41,937 timed endpoints, power 40.374 mW,
  die 17,898 um2, cell area 7,044.5 um2, 43,190 cells after synthesis. The
  ``--record`` left ``runs/signoff.csv`` unchanged.
* Cluster, so far: the detailed route's violation counts above; the
  later stages and the cluster's sign-off had not run when this record was
  written.

CI dry run
----------

``.ci/run`` on a fresh clone of def0290 with an empty HOME and a cleared
environment (``env -i`` with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE), at
``nice 5`` beside this run from 13:13 UTC: 9 of 9 steps passed in 26 min
(user time 81 min). In ``checks-bad`` every bad input failed its check:
scan shift (gated, leaky and described chains), reset in four states, flat
timing and the hand-off SDC (1 problem each), the Liberty check (2.00 ps
against 1.0) and the LEF check (release 1.0's slice LEF obstructed on 851 of
851 tracks; a cut cover uncovered on 3 shapes), while the good Liberty and
LEF inputs passed. ``eco-config``: ``signoff/cluster_eco.toml is current``
and valid.

Not run
-------

* Everything after the step this record ends at, above: the cluster's
  sign-off, the ECO stage and its sign-off and release run, flat timing,
  the chip-wire checks, the hand-off and its checks. Their last figures are
  those of runs/r12 on the release-1.0 build.
* The side-by-side tail of ``scripts/signoff.sh`` (the router checks, the
  two DRC copies and the hand-off beside the ECO's release run) has still not
  run as a whole; its parts ran one after the other in runs/r12.
