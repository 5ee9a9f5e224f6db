Runs
====

One row per run that decided something. Slack is at SS in ps against the
892.8 ps clock, hold at FF. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 8,542
     - ``r01_first_synthesis.rst``
   * - r02
     - slice
     - placement
     - -2.5
     - -2.5
     - -0.08
     -
     -
     - 9,283
     - ``r02_slice_placement.rst``
   * - r03
     - cluster
     - placement
     - +2.5
     - 0
     - +14.8
     -
     -
     -
     - ``r03_cluster_placement.rst``
   * - r04
     - slice
     - routed, ECO
     - +8.18
     - 0
     - +9.5
     - 0
     - 0
     -
     - ``r04_slice_route.rst``
   * - r05
     - slice
     - routed, ECO
     - +8.19
     - 0
     - +9.65
     - 0
     - 0
     - 9,919
     - ``r05_slice_rebuild.rst``
   * - r06
     - both
     - mutants
     -
     -
     -
     -
     -
     -
     - ``r06_mutants.rst``
   * - r07
     - cluster
     - global route
     - -12.0
     - -23.1
     - +10.0
     - 0
     -
     - 5,151
     - ``r07_cluster_route.rst``
   * - r08
     - slice
     - signed off (routed, ECOs)
     - +8.26
     - 0
     - +8.95
     - 0
     - 0
     - 7,045
     - ``r08_full_pass.rst``
   * - r08
     - cluster
     - routed, ECO, sign-off run
     - -20.4
     - -20.4
     - -9.9
     - 0
     - 0 (router)
     - 5,153
     - ``r08_full_pass.rst``
   * - r09
     - slice
     - r08 slice with segmented supply pins, signed off
     - +8.26
     - 0
     - +8.95
     - 0
     - 0
     - 7,045
     - ``r09_closure.rst``
   * - r09
     - cluster
     - detailed route (151 violations, 147 at strap ends, trimmed after)
     - +0.007 (global route)
     - 0
     - met (global route, 10 ps margin)
     - 0
     - 151 (router)
     -
     - ``r09_closure.rst``
   * - r09
     - cluster
     - routed after 144 threshold swaps; flat timing passes; whole sign-off stopped by the machine's shutdown before clocks and drc
     - +8.66 (flow)
     - 0
     - +6.69 (flow)
     - 0
     - not measured (clocks and drc unfinished)
     -
     - ``r09_closure.rst``
   * - r10
     - slice
     - clean rebuild by make signoff, SIGNOFF PASS, release run PASS
     - +8.25
     - 0
     - +8.89
     - 0
     - 0
     - 7,045
     - ``r10_make_signoff.rst``
   * - r10
     - cluster
     - clean rebuild by make signoff, SIGNOFF FAIL on two slew pins; flat hold -5.1 ps at FF
     - pass (sign-off)
     - 0
     - pass on the views; -5.1 flat
     - 0
     - 0 (drc passes)
     -
     - ``r10_make_signoff.rst``
   * - r11
     - slice
     - make signoff from a clean build, SIGNOFF PASS, release run PASS (release 1.0)
     - +8.25
     - 0
     - +8.89
     - 0
     - 0
     - 7,045
     - ``r11_release.rst``
   * - r11
     - cluster
     - make signoff with the flat ECO applied, SIGNOFF PASS, release run PASS, flat timing PASS (release 1.0)
     - +7.25
     - 0
     - +4.37; +3.2 flat
     - 0
     - 0
     - 5,290
     - ``r11_release.rst``
   * - r12
     - cluster
     - ECO on the r11 build (rule only, no wire moved), SIGNOFF PASS of ``cluster_eco``; chip-wire DRC clean; abstracts and timing views checked
     - +7.25
     - 0
     - +4.37
     - 0
     - 0
     - 5,290
     - ``r12_eco.rst``
   * - r12
     - cluster
     - first ECO, reroute of 119 nets on M2 to M5 (dropped): sign-off FAIL on routing, lvs and parasitics
     - +1.82 (flow)
     -
     -
     - 0
     - 124 (sign-off routing)
     - 5,290
     - ``r12_eco.rst``
   * - r13
     - slice
     - make signoff from an empty build at def0290 (release 1.1 attempt): SIGNOFF PASS, r11's figures; run cut by the session's end at the cluster's detailed route
     - +8.25
     - 0
     - +8.89
     - 0
     - 0
     - 7,045
     - ``r13_release_run.rst``
   * - r14
     - cluster
     - r13's build resumed at the cluster's detailed route: every cluster stage and the release-1.0 own checks PASS, cluster SIGNOFF PASS with r11's figures; ECO tail cut by the session's end
     - +7.25
     - 0
     - +4.37
     - 0
     - 0
     - 5,290
     - ``r14_resumed_run.rst``
   * - r15
     - slice
     - make signoff from an empty build folder at 85b02ba, one uninterrupted run: SIGNOFF PASS with r11's figures (release 1.1)
     - +8.25
     - 0
     - +8.89
     - 0
     - 0
     - 7,045
     - ``r15_release_run.rst``
   * - r15
     - cluster
     - the same run: SIGNOFF PASS of the cluster (29 checks) and of its ECO (30; release run 31), own checks, chip-wire checks and hand-off check PASS (release 1.1)
     - +7.25
     - 0
     - +4.37; +3.2 flat
     - 0
     - 0
     - 5,290
     - ``r15_release_run.rst``
   * - r16
     - slice
     - hold-buffer trace of release 1.1 (6,344 buffers by pin, corner, mode and clock split); tree-stage fixes judged at the tree and global route: 1,560 hold buffers at the 15 ps margin, 326 at 5 ps (not routed)
     - +17.4 (global route, F at 5 ps)
     -
     - +2.8 (global route, F at 5 ps)
     - 0
     -
     -
     - ``r16_hold_trace.rst``
   * - r17
     - slice
     - routed at a 5 ps hold margin on exact views; record run from an empty build folder (8a1d48c), slice's routed rounds to sign-off again at 5c1aa33 with the hold round's clock-buffer swap: SIGNOFF PASS, 393 hold buffers, 44,778 cells
     - +8.24
     - 0
     - +2.53
     - 0
     - 0
     - 6,604
     - ``r17_exact_views.rst``
   * - r17
     - cluster
     - the record run's cluster on the exact slice views: 0 router markers without an ECO, SIGNOFF PASS (29 checks), flat timing of every flop, chip-wire and hand-off checks
     - +8.04
     - 0
     - +4.40; +1.2 flat
     - 0
     - 0
     - 5,418
     - ``r17_exact_views.rst``
   * - r18
     - cluster
     - cause of the spine's extra hold buffers (the flow mode's 10% early slice derate); scratch cluster at a 5 ps margin with the common derates: 678 hold buffers at the tree, 856 in all (r17: 1,282 and 2,155)
     - +1.20 (global route)
     - 0
     - +3.39 (global route)
     - 0
     -
     -
     - ``r18_cluster_hold.rst``
   * - r18
     - slice
     - make signoff from an empty build folder at 0660743, one uninterrupted run, 3 h 30 min on a shared machine: SIGNOFF PASS with r17's figures (release 1.2)
     - +8.24
     - 0
     - +2.53
     - 0
     - 0
     - 6,604
     - ``r18_cluster_hold.rst``
   * - r18
     - cluster
     - the same run: SIGNOFF PASS (30 with the record), port skew 18.8 ps, 856 hold buffers, flat timing of every flop, own, chip-wire and hand-off checks PASS (release 1.2)
     - +6.32
     - 0
     - +3.80; +2.1 flat
     - 0
     - 0
     - 5,325
     - ``r18_cluster_hold.rst``
   * - r19
     - cluster
     - spine reset fixes, scratch build of c9e7b3f: 741 hold buffers at the tree, 1,227 hold endpoints at global route; flat ECO failed at flat setup -13.1 ps (``l1_gnt[5]`` to bank 5's output registers)
     - -17.2 (routed, flow)
     - -151.6 (flow)
     - +2.5 flat
     - 0
     - 0
     -
     - ``r19_reset_fixes.rst``
   * - r19
     - cluster
     - the same database after the flat ECO's setup rounds (84655be): sign-off failed only clocks, one clock pin at 69.987 ps at TT (limit 60)
     - +2.28
     - 0
     - +3.47; +2.5 flat
     - 0
     - 0
     - 5,409
     - ``r19_reset_fixes.rst``
   * - r19
     - slice
     - make signoff from an empty build folder at 3cfc9e3, alone on the machine until 13:08: SIGNOFF PASS, 29 checks, with release 1.2's layout and figures (release 1.3)
     - +8.24
     - 0
     - +2.53
     - 0
     - 0
     - 6,604
     - ``r19_reset_fixes.rst``
   * - r19
     - cluster
     - the same run: every step passed but sign-off's record (excepted endpoints 3,594 against 3,582); record renewed by ``--record`` on the build and sign-off run again at 47319ec: SIGNOFF PASS (30 with the record), 1,332 hold buffers, flat timing of every flop, own, chip-wire and hand-off checks PASS (release 1.3)
     - +2.10
     - 0
     - +3.47; +2.5 flat
     - 0
     - 0
     - 5,409
     - ``r19_reset_fixes.rst``
