r08: both levels rebuilt from synthesis to GDS, with sign-off at both
=====================================================================

Every result of r05 and r07 was on a machine that was replaced, so both
levels were built again from the committed files (RTL 009b5f0, flow at
2c9e603 and later), to GDS, and signed off. Two changes went in first:

* ``SLEW_MARGIN = 20`` at both levels: design repair keeps slew 20% under
  the Liberty limit. In r05 three long slice nets read under 300 ps on
  global-route wires and 300 to 351 ps once routed (limit 320 ps). The
  named driver split of r05 (``slice-grt-split``) served only that build and
  was removed.
* The cluster's detailed route stops at iteration 24
  (``DETAILED_ROUTE_END_ITERATION``); in r07 it kept 2 violations through its
  stubborn iterations.

To let the cluster start before the slice was routed, the cluster was placed
on the slice's early abstract (``make -C flow slice-abstract``, from the
placed slice) and its clock tree was built on timing views written from the
slice's global route (``make -C flow slice-grt-views``). The LEF of the
placed abstract, the global-route views and the routed hand-off views are
identical (``diff``), so the cluster's database needed no new slice master.
The routed views replaced the global-route ones before the cluster's final
report and sign-off.

Slice
-----

``make -C flow slice-synth slice-floorplan slice-place slice-cts slice-grt
slice-route slice-eco slice-final slice-gds slice-views``, 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS
     - notes
   * - synthesis
     -
     -
     - 43,195 cells
   * - placement (ideal clocks, ``make -C flow slice-timing``)
     - +4.55 ps / 0
     - +11.5 ps SS, -0.07 ps FF
     - utilization 53.6%, aspect 1.501; slew repair 16 buffers on 6 nets; 524 hold buffers
   * - clock tree and repair
     - before repair -126.4 ps; after 0 TNS
     - +14.6 ps FF
     - 5,565 hold buffers; port registers -19.5 to +51.2 ps about the mean at SS (3 over 44.6)
   * - global route and repair
     - +1.12 ps / 0
     - +15.0 ps FF
     - no overflow, 414,952 um; 8 slew nets (14 buffers), 255 hold buffers
   * - detailed route, extracted
     - -19.22 ps / -193 ps
     - +7.77 ps
     - 14,224 / 2,117 / 1,674 / 47 / 11 / 11 / 0 violations, 94 min
   * - threshold-swap ECO
     - +8.26 ps / 0
     - +7.77 ps FF
     - 71 cells to a faster threshold, wires untouched

The detailed route took 94 minutes on 8 threads, against 46 in r05, with
more violations in its first iteration (14,224 against 14,984 in r05's
split trial); both figures are from this machine only.

The first whole sign-off run on this database (``signoff run
signoff/slice.toml -j 6``) ended::

    FAIL  clocks       13 of 15 items passed
            fail port_skew/func/SS/clk: 0.047565 ns (at most 0.04464), u_collar_map0.pin_enable$_SDFF_PN0_/CLK at 0.3554, mean 0.3079; 3 of 762 port registers over
            fail port_skew/bist/SS/clk: (the same)
    SIGNOFF FAIL slice (not signed off): 27 passed; failed: clocks

Electrical passed (19 of 19): the slew margin removed r05's miss, so its row
left ``signoff/pending``. Slack passed 54 of 54 (setup +8.26 ps, hold
+8.95 ps), gatesim 22 of 22, drc, lvs, equiv, rtl, mutants and coverage too.

The three late port registers are the ``pin_enable`` flops of both rate-map
collars, alone on ``clknet_leaf_18_clk_regs`` with a dummy load of the tree
builder (+47.6 ps), and ``u_collar_fifo0.g_fifo_bank.pin_read_address[6]``
on a gated branch (+45.2 ps). The flow's own report after the tree had
already shown the first two at +51.2 ps. A post-tree move of late
free-running registers onto other leaves within 25 to 80 um was tried on the
placed tree and dropped: the estimate ignored the added load and wire, and
the spread grew to +59.8 ps.

``make -C flow slice-skew-eco`` (``flow/scripts/route_skew_eco.tcl``) works
on the routed, extracted database: it swaps the clock buffer nearest a late
port register to SLVT, one a branch a round, until every port register lies
within 90% of the limit. Three swaps (``clkbuf_leaf_18_clk_regs``,
``clkbuf_1_1__f_...read_address_clk``, ``clkbuf_0_...read_address_clk``)
took the spread at SS from -23.0 to +47.6 ps to -22.9 to +39.1 ps, with
setup +8.26 ps and hold +7.77 ps in the flow's report unchanged. The
flavours share one layout, so no wire changed.

Cluster
-------

``make -C flow cluster-synth cluster-floorplan cluster-place cluster-cts
cluster-grt cluster-route cluster-final cluster-gds CLUSTER_VARIANT=final``,
6 threads to global route and 10 for the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS
     - notes
   * - placement (ideal clocks, flow mode)
     - -3.65 ps / -85.9 ps, 66 endpoints
     -
     - all on clock-gate SE pins from ``scan_en``, timed only in shift
   * - clock tree and repair
     - before repair -198.4 ps; after -19.1 / -21.7 ps, 3 endpoints
     - +9.0 ps
     - clock-gate enables; 6,629 hold buffers; slices' middle register -8.6 to +1.6 ps from the spine's mean
   * - global route and repair
     - +0.59 ps / 0
     - +10.0 ps
     - no overflow, 498,450 um; 541 hold buffers
   * - detailed route, flow's final report
     - -29.88 / -2,481.6 ps
     - -9.93 ps FF, -7.46 ps SS
     - 12,648 / 2,072 / 1,284 / 43 / 6 / 3 / 3 / 0 violations, 139 min on 10 threads
   * - threshold-swap ECO (``cluster-eco``)
     - -20.36 / -20.36 ps, 1 endpoint
     - -9.93 ps FF, -7.46 ps SS
     - 141 cells to a faster threshold, wires untouched; 32,150 own cells, SLVT 6.7%

Synthesis gave 20,133 cells with the four slices. The detailed route ended
with no violation at its eighth iteration, so the stop at iteration 24 was
not reached.

Setup. The worst path at global route had +0.59 ps; after routing the spine
read -29.9 ps with 2.5 ns of TNS, mostly crossbar paths whose launch flops sit
behind clock gates clocked about 210 ps after the free-running capture
registers (``u_l1_crossbar.g_port[5].u_queue.head_data[14]`` to
``u_l1_crossbar.req_credit[0]``, with an ``AO21x1`` driving 10.6 fF at
171 ps of slew). The threshold-swap round cleared all but the clock-gate
enable of ``u_lane_output.g_slice[3].u_queue.u_head_gate``, the same kind of
miss that r07 found: an enable fed from the ``filt_ready`` port through gates
that are already SLVT, on a gate clocked at the head of its branch.

Hold. Eight lane-data queue entries of slice 0 miss hold by up to 9.9 ps at
FF and 7.5 ps at SS. The spine's tree was built on the slices' global-route
views, whose registers sit 13 to 21 ps (SS) and 9 to 15 ps (FF) later than
the routed slice's (``max_clock_tree_path`` 341.3 against 320.0 ps at SS,
210.8 against 196.0 ps at FF), so the slices launch earlier than the spine's
hold repair allowed for. No hold round on the routed database is scripted at
this level.

Port skew. The flow's routed report reads 407 of 1,496 spine port registers
beyond 44.6 ps of the mean at SS (-75.8 to +58.6 ps) and 130 at FF. After the
tree it was 348 at SS and none at FF. No port-skew round is scripted at this
level; the slice's one swaps clock buffers toward SLVT, which cannot make
branches later, and here both early and late registers are out.

Electrical. Five nets exceed 320 ps of slew at SS in the flow's report, the
worst ``_16950_/Y`` at 358.8 ps and the input buffer ``input1185`` at
356.2 ps, despite the 20% margin at global route.

Own checks on the routed cluster
--------------------------------

* ``make -C flow cluster-check CLUSTER_VARIANT=final`` on ``6_final.odb``:
  PASSED. Channels 9.45 um (limit 12), slices R0 on the west and MY on the
  east, 1,841 reserved M6 tracks obstructed and free of top-level metal,
  ports on their planned edges, signal routing up to M7, straps on M8 and
  M9, SLVT 6.7% of 32,150 own cells.
* ``scripts/checks/scan_shift.py`` on the cluster's ``6_final.v`` (before
  the threshold-swap round; the swaps change no connection) with the slice's
  final netlist: PASS, 60 chains, 33,628 flops, longest 637, shift isolated
  by ``scan_en``; the four reset-synchronizer flops are off the chains.
* ``scripts/checks/reset_x.py`` on the same netlists: PASS, 18 control bits
  known after reset.
* Slice, on sign-off's final netlist: scan shift PASS (12 chains, 547 to 548
  flops), four-state reset PASS (7 control bits), ``make -C flow
  slice-check-final`` PASSED (SLVT 11.2%, 851 reserved M6 tracks, routing to
  M6, utilization 57.5% routed without fill; 53.6% and aspect 1.501 placed).

Flat timing across the levels
-----------------------------

``make flat-timing`` with the cluster's routed ``6_final.v`` and
``6_final.spef`` (after the threshold-swap round) and the slice's sign-off
netlist and SPEF under each of the four instances, one ``sta`` session per
mode and corner::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ns)
      func   SS         0.0020     0.0000    -0.0259    -0.4371
      func   FF              -          -    -0.0191    -2.2501
      bist   SS         0.0017     0.0000    -0.0259    -0.4371
      bist   FF              -          -    -0.0191    -2.2501
      shift  SS         2.2042     0.0000     0.0314     0.0000
      shift  FF              -          -     0.0010     0.0000
      note: 2616 drivers without load and without parasitics left out
    flat_timing FAIL tfe_cluster: 4 problems in 6 sessions; worst setup 0.0017 ns (bist SS), worst hold -0.0259 ns (func SS)

Setup is met flat in every mode, the clock-gate enable that sign-off reads
at -17.9 ps on the slices' Liberty views included (+2.0 ps flat). Hold is
not: the worst paths run from slice 0's ``u_latency_fifo.lane_data`` and
``u_request_queue.port0_line`` registers into the spine's lane-data queue
(``u_lane_output.g_slice[0].u_queue.g_entry[*].entry``), -25.9 ps at SS
against -7.5 ps in sign-off's reading on the slice's Liberty views. The
views' reading of these paths is 18 ps more optimistic at SS; the cause of
that difference was not traced in this run. Both readings point the same
way: slice 0 launches too early for the spine's lane-data queue, and the
spine's hold repair, made against the global-route views, left too little
margin. Only slice 0 appears among the worst paths; the others were not
listed one by one.

Cluster sign-off
----------------

``signoff run signoff/cluster.toml -j 12 --record`` on the routed database
after the threshold-swap round, with the routed slice's views (a first
whole run was stopped after its crossings check failed with 348 unlisted
crossings; the entries were then written and ``--only crossings`` passed
10 of 10 items before this run)::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.7461 % (at most 2), 40.2 mV at u_slice2 (60.183, 89.552)
            fail drop/VSS: 6.8969 % (at most 2), 48.3 mV at u_slice3 (199.989, 89.552)
    FAIL  drc          3 of 4 items passed
            fail rule/M9.W.5: 7 of 'Max. width of M9 : 2000nm' at (130.09, 126.72) in tfe_cluster, ...
    OPEN  slack        43 of 54 items passed   (setup -17.9 ps at filt_ready[3] to a clock-gate enable; hold -9.9 ps FF, -7.5 ps SS, -4.5 ps TT)
    OPEN  electrical   16 of 19 items passed   (five pins over 320 ps at SS, worst _16950_/Y 358.8 ps)
    OPEN  clocks       18 of 24 items passed   (port skew 75.8 ps SS, 61.0 TT, 52.4 FF; 72, 50 and 28 of 1,144 port registers over)
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL cluster (not signed off): 24 passed; failed: ir, drc; open: slack, clocks, electrical

Lock, placement, size, structure, design, grid, crossings, macros,
parasitics, equiv, corners, bench, coverage, gatesim, power, routing,
mutants, lvs, rtl, exceptions, constrained, sdc, levels and goals passed.
Figures (``runs/signoff.csv``): 20,129 cells after synthesis, 5,152.6 um2 of
cell area, 432,870 um of wire, 166.5 mW at TT with the bench's workload.
Rows for the ir and drc misses were added to ``signoff/pending`` after the
run, so the recorded verdict stays FAIL.
