r14: make signoff of r13 resumed at the cluster's detailed route (release 1.1 work)
==================================================================================

The session after r13 found r13's build folder again, on the same machine
(15 cores, Intel Xeon at 2.0 GHz, 47 GiB; up since before r13 began). r13 had
started from an empty build folder at def0290 and was cut by the end of its
session in the cluster's detailed route. This run is ``make signoff`` at
commit b92ee09, which differs from def0290 only in ``README.md`` and
``runs/``, files that no stage key reads; every stamp that r13 left
therefore matched, and the run went on from ``cluster-route``. The flow's
thread counts stay pinned (8 for the slice, 10 for the cluster).

It is not the uninterrupted run that release 1.1 needs, and **release 1.1
is not released by it**. Its purpose was to take the build made from an
empty folder at def0290 through the cluster and into the side-by-side tail
of ``scripts/signoff.sh``, which had not yet run as a whole.

``make signoff`` started at 18:13 UTC. The session that ran it has to end
before the run can; the run was left going when this record landed, and
no later step of it is recorded here.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes here (r11)
   * - slice-synth to slice-views, signoff-slice, cluster-synth to cluster-grt
     - stamps of r13 matched, skipped
     - 0
   * - cluster-route
     - PASS; 2 violations after iteration 24 (13,481, 2,292, 1,750 in the
       first three), as in r11
     - 161 (69)
   * - cluster-eco, cluster-skew-eco
     - PASS; 196 threshold swaps, 0 port-skew swaps, as in r11
     - 10, 1 (10)
   * - cluster-flat-eco
     - PASS; 31 swaps, flat setup after the swaps +6.8 ps, as in r11
     - 9 (5)
   * - cluster-final, cluster-gds
     - PASS
     - 5, 0 (4)
   * - cluster-eco-rule, cluster-eco-final (beside signoff-cluster)
     - PASS
     - 0, 6 (0, 4)
   * - signoff-cluster (``-j 12``)
     - SIGNOFF PASS, 29 checks
     - 59 (27 to 30)
   * - eco-config
     - PASS, ``signoff/cluster_eco.toml`` is current
     - 0
   * - scan-shift, reset-x, flat-timing, slice-check-final, cluster-check
       (release 1.0, beside the ECO's sign-off)
     - PASS each; 60 chains of 33,628 flops (longest 636); 18 control bits
       known; flat setup +6.8 ps (func SS), hold +3.2 ps (func FF)
     - 10, 2, 11, 0, 0 (9, 1, 5, 0, 0)
   * - signoff-cluster-eco (``-j 12``)
     - SIGNOFF PASS, 30 checks; frozen 23 of 23, goals 5 of 5
     - 62 (30)
   * - release-cluster-eco, flat-timing-eco, handoff and the steps beside
       them (the side-by-side tail)
     - started 23:24; see "Not reached"
     -
   * - flat-timing-eco, cluster-check-eco (tail)
     - PASS; flat setup +6.8 ps (func SS), hold +3.2 ps (func FF); 0 of the
       cluster checks failed
     - 9, 0 (5, 0)
   * - handoff (tail)
     - PASS; 1,841 reserved tracks opened in ``tfe_cluster.lef``, 18 SDC
       files, test description with 12 slice and 60 cluster chains
     - 19 (10)

The cluster's detailed route took 23, 33, 24 and 19 minutes for its first
four iterations, against 36, 51, 30 and 20 in r13, when other work shared
the machine with it; the violation counts of each iteration were the same.

Figures
-------

``signoff run signoff/cluster.toml -j 12 --record`` on the rebuilt cluster::

    figures: ... synth_cells=22188 die_area_um2=91953 core_area_um2=90632 cell_area_um2=5290.1
      wire_length_um=4.5683e+05 power_mw=167.56 period_ns=0.8928 setup_slack_ns=0.007252
      hold_slack_ns=0.004372 timed_endpoints=52063 exceptions=14 excepted_endpoints=3582 max_delays_ns=4.8928
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These are r11's figures (setup +7.25 ps, hold +4.37 ps at FF, 52,063 timed
endpoints, 167.56 mW). Its ``--record`` left ``runs/signoff.csv`` unchanged,
as r13's slice sign-off had. Its mutants check leaves the same survivors as
r11 (2 of 30 general, 1 of 20 control; README, Open).

``signoff run signoff/cluster_eco.toml -j 12 --record`` on the ECO of the
rebuilt cluster gave the same figures, and::

    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``frozen`` check passed all 23 items against the rebuilt release
database, and its goals (0 router markers among them) all 5. Its
``--record`` too left ``runs/signoff.csv`` unchanged.

Not reached
-----------

The side-by-side tail of ``scripts/signoff.sh`` (the ECO's release run,
flat timing on the ECO's parasitics, the ECO's floorplan check, the router
and DRC copies with chip wires, the hand-off and its check) started at
23:24 UTC, 35 minutes before the session had to land. What it had done
by then is in the table above: ``flat-timing-eco``, ``cluster-check-eco``
and ``handoff`` passed beside the release run. At 23:44, when this record
was written, ``release-cluster-eco``, ``chip-wires-router`` and
``handoff-check`` were running and ``chip-wires-drc`` had not started; the
session's end cuts them, and their results are not recorded. The tail has
still not run as a whole.

Pace
----

With r13's slice stages, the release-1.0 part of ``make signoff`` takes
about 7 h on this machine when run from an empty folder: the slice 2 h 9 min
(r13), the cluster to global route 43 min (r13, beside the slice's
sign-off), its detailed route 2 h 41 min and the rest to GDS 25 min (this
run). r11's machine did the same part in 3 h 20 min to 3 h 52 min. The
cluster's sign-off took 59 min here against 27 to 30 there. The ECO's
sign-off, release run and the chip-wire and hand-off checks took about
1 h 55 min on r11's build (runs/r12) and about twice that here. One
uninterrupted ``make signoff`` from an empty folder therefore needs about
ten hours on this machine and five to five and a half on r11's; a session
lasts at most eight.
