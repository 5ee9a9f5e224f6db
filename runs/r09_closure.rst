r09: closure by class at the cluster
=====================================

r08 left the cluster with ir and drc failing and slack, clocks and
electrical open. r09 takes each class at its cause, in the order grid, tree,
RTL, routed rounds, and judges each change at the floorplan, the tree or the
global route. The slice is the r08 slice with its supply pins redrawn
(below); the cluster is rebuilt from synthesis as flow variant ``r09``.

Grid (ir, drc)
--------------

Sign-off in r08 read::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.7461 % (at most 2), 40.2 mV at u_slice2 (60.183, 89.552)
            fail drop/VSS: 6.8969 % (at most 2), 48.3 mV at u_slice3 (199.989, 89.552)
    FAIL  drc          7 markers of M9.W.5

We compared grids with ``flow/scripts/ir_estimate.tcl`` on the floorplan
(slices at 40.37 mW each, spine left out). It read 5.20% and 6.28% on the r08
grid, close to sign-off's figures. To find where the drop builds up, layers
were made ideal one group at a time on the new mesh (estimate, VDD):

.. list-table::
   :header-rows: 1

   * - layers made ideal
     - drop
   * - none
     - 3.27%
   * - M9, M8, V8
     - 2.47%
   * - and M7, V7
     - 2.42%
   * - and V6
     - 1.73%
   * - and M6
     - 0.00%

The M6 part is inside the slices' pins. The current file of the analysis
(``-enable_em``) showed each slice pin's whole share, about 1.4 mA, entering
at the centre of the pin box (x = 60.183 um for slices 0 and 2, the point
sign-off reported) and flowing along one 32 nm track to the nearest M7
landing. The analysis draws a pin box's current at the box's centre, so one
box per 107 um strap concentrated it there. The slice now draws each pin as
one box for each M5 strap that feeds the strap (``m6_straps.tcl``; the r08
slice database got the same boxes through ``make -C flow slice-pins``, with
its wires untouched), about 24 boxes a pin.

The cluster's M8 and M9 became a mesh of 1.44 um straps, VDD and VSS
alternating every 2.5 um, and the bump model a checkerboard of 17 pads a
rail, each landed on the three or four M9 straps of its rail below it
instead of a 16 um M9 shape. The derivation is in ``doc/plan.rst``.

.. list-table::
   :header-rows: 1

   * - grid (estimate, floorplan)
     - VDD
     - VSS
   * - r08 grid and pads
     - 5.20%
     - 6.28%
   * - mesh and pads, one box a slice pin
     - 3.27%
     - 3.32%
   * - mesh and pads, slice pins in segments (r09)
     - 0.44%
     - 0.37%

The slice was signed off again on its database with the new pin boxes
(``signoff run signoff/slice.toml -j 4 --record``)::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 1003 pin shapes on M6; VSS over its 973 pin shapes on M6
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own drop is 0.90% on both rails, within its 1.0% share; setup +8.26 ps
and hold +8.95 ps are those of r08. A first run of the same database failed
only ``exceptions``, because ``constraints/slice.sdc`` was edited while that
run read it.

Tree (hold, setup, port skew)
-----------------------------

The hold buffers of r08 were traced on its tree database (7,170 in all,
tree stage and global route):

.. list-table::
   :header-rows: 1

   * - paths
     - tree stage
     - global route
   * - spine register to spine shift input
     - 5,496
     - 183
   * - one output to a shift input and to logic
     - 519
     - 6
   * - ``quad_*`` inputs into the slices
     - 405
     - 0
   * - spine register to spine data or clock-gate enable
     - 184
     - 23
   * - slice ``lane_data`` into the lane-data queues
     - 21
     - 210
   * - slice ``req_*`` into the crossbar queues
     - 0
     - 115
   * - ``scan_in`` to the first shift input
     - 4
     - 4

Two causes stood behind the shift paths. The tree builder left the gated
branches later than the free-running ones (spine registers from 442 to
571 ps at SS), and the chains, stitched by location at placement, ran
between registers on different branches, whose common path ends near the
root. With 5% derates on some 250 ps of branch on each side, most of those
paths missed hold by 10 to 30 ps. Two steps now follow the tree:

* ``flow/cluster/leaf_balance.tcl`` delays each early leaf by a buffer at its
  root, in four rounds: 2,021 buffers, spine registers from 364 to 486 ps
  before and 465 to 505 ps after at SS (228 to 294 and 285 to 312 ps at FF).
* ``flow/scripts/scan_reorder.tcl`` keeps each chain's flops and orders them
  by clock path. On the balanced tree, before repair, hold TNS fell from
  -17.5 ns to -0.24 ns and the endpoints below zero from 2,157 to 52.

Two attempts before these failed and were stopped. The first let the
repair run on the balanced tree without the reorder: it stalled at -19.3 ps
on a shift input for a thousand buffers that changed no slack. The second
delayed the scan inputs first (6 buffers) and capped the repair at 10% of
the instances; it stalled at -15.2 ps on ``u_l1_crossbar.g_bank[3].
skid_request[21]/SI`` and stopped at the cap (RSZ-0060). The path report
showed the launch on the tree of free-running registers and the capture
behind a clock gate, with the two trees parting 70 ps from the root. A
third stopped on EST-0104 because the reorder had removed idle buffers
without new parasitics.

.. list-table::
   :header-rows: 1

   * - tree stage
     - r08
     - r09
   * - spine registers, SS
     - 442 to 571 ps
     - 473 to 513 ps
   * - hold endpoints before repair
     - 4,304 (-117.2 ps)
     - 672
   * - hold buffers
     - 6,629
     - 702
   * - setup after repair
     - -19.1 ps
     - -0.01 ps
   * - port registers beyond 44.6 ps (SS / FF)
     - 348 / 0
     - 0 / 0 (-21.3 to +13.5 ps)

Slices' middle registers lie +0.3 to +6.1 ps from the spine's mean at SS and
+18 to +21 ps at FF.

Slice views
-----------

On slice 0's ``lane_data[19]`` into ``u_lane_output.g_slice[0]``, flat hold
read -25.9 ps (SS) and -19.1 ps (FF), sign-off on the views -7.5 and -9.9 ps.
The capture clock, pessimism removal, uncertainty and the cluster's wires
agreed within 0.5 ps; the whole gap was in the view's clock-to-output arc.
Rewriting the view one change at a time:

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - FF
   * - hand-off view (r08)
     - -7.46
     - -9.93
   * - written without the slice's derates
     - -29.21
     - -21.58
   * - and with the clock transition at the pin (96.4 / 88.0 ps)
     - -9.45
     - -11.03
   * - flat
     - -25.93
     - -19.06

The view carried the slice's late derate in every arc, the cluster then
applied its early derate on top, and it was written with an ideal clock
edge. The views are now written without the slice's derates
(``TFE_SDC_NO_DERATE``) and with the pin's transition. What remains,
16.5 ps at SS and 8 ps at FF, is the late analysis in a table that serves
both setup and hold. The flow therefore repairs hold against the slices'
arcs taken 10% early, and flat timing remains the measure of the slice
edges.

RTL: port-fed clock-gate enables
--------------------------------

r08's worst setup path ended at the enable of
``u_lane_output.g_slice[3].u_queue.u_head_gate``, fed from ``filt_ready[3]``
(-17.9 ps). The head gate now opens whenever an entry is stored and the
transfer selects the data; the bank output and skid gates of the crossbar
open on registered terms and the push, and ``l1_gnt`` selects the data. No
depth, credit or latency changed. All 11 bench runs, coverage (lines 99.78%,
branches 98.60%), mutants (28 of 30 and 19 of 20, the same survivors as
r08) and both Murphi models pass; the second reading is row R2-7 of
``doc/design_review.rst``. Synthesis grew from 20,129 to 22,192 cells with
the 128-bit and 70-bit data selects.

Slew
----

The five r08 nets over 320 ps were weak drivers on long runs to slice pins:
``_16950_`` (INVx1) drives ``u_slice3/req_credit[1]`` from the spine's
middle, and ``input1185`` (BUFx2) drives ``u_slice0/scan_in[0]`` from the
south edge to the north-west slice. On r08's global-route database the
estimate read 207 ps and 272 ps at their outputs; routed and extracted they
were 359 and 356 ps, so the estimate of these long runs fell short by 30 to
70%, well beyond the 20% margin. The second was already over the margin at
global route, and design repair left it. The tree stage now buffers every
net longer than 100 um (898 buffers on 686 nets in r09).

Stages
------

``make -C flow cluster-synth cluster-floorplan cluster-place cluster-cts
cluster-grt cluster-route CLUSTER_VARIANT=r09``, 4 to 6 threads to
placement, 8 for the tree and global route, 12 for the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold
     - notes
   * - synthesis
     -
     -
     - 22,192 cells (r08: 20,129)
   * - placement (flow mode)
     - -13.8 ps / -26.4 ps
     -
     - on scan_en SE pins, timed only in shift
   * - tree and repair
     - -0.01 ps / -0.01 ps
     - met with the 10 ps margin
     - 2,021 balance, 898 long-net and 702 hold buffers
   * - global route and repair
     - +0.007 ps / 0
     - met with the 10 ps margin
     - no overflow, 523,310 um; 119 setup and 88 hold buffers (r08: 541)
   * - detailed route
     -
     -
     - 10,802 / 2,161 / 1,504 / 171 / 151 violations after iterations 0
       to 4, 151 to iteration 11, 20 at iteration 20, 11 at iteration 24

Of the 151 violations at iteration 5, 147 lay on M7 at y = 352.80 um, between the
north pins' wires and the ends of the VSS M7 straps. pdngen had put the last
VSS M8 strap of the new mesh across the core's north edge (351.36 to
352.80 um against a core top of 352.35 um), and every VSS M7 strap ran up to
it. ``flow/cluster/strap_trim.tcl`` removes such a strap with the vias that
touch it and ends M7 at the core; ``post_pdn.tcl`` now runs it, and ``make -C
flow cluster-strap-trim`` applies it to r09's routed database (1 strap,
135 vias, 84 M7 straps). A first version also removed the rail vias of the
top rows in that height, which left their VSS unconnected (PSM-0069 in the
estimate); it was caught before the final stage and corrected. The route
itself ended at iteration 24 with 11 violations, all at those strap ends
(2 h 31 min on 12 threads). On the trimmed routed database the grid estimate
reads 0.43% (VDD) and 0.37% (VSS).

Routed, before any round
------------------------

``make -C flow cluster-strap-trim cluster-final cluster-gds
CLUSTER_VARIANT=final`` (r09 was renamed ``final``; r08's build is now
variant ``r08``). The flow's final report, on the routed and extracted
database::

    worst slack max -41.58
    worst slack min 6.69
    tns max -2228.51
    Port skew routed clk slow: 1489 port registers -32.1 to +19.4 ps about the mean, limit 44.6, 0 over
    Port skew routed clk fast: 1489 port registers -33.3 to +19.8 ps about the mean, limit 44.6, 0 over

The worst setup paths run from the crossbar queues' ``head_data`` flops
(``SDFHx1``, whose output now also feeds its own hold select and reaches
196 ps of slew on 15 fF) through the line compare into the bank output
registers, -41.6 ps at ``u_l1_crossbar.g_bank[4].out_request[65]``. Global
route had read them at +0.007 ps; routing cost them about 40 ps, as it cost
r08's crossbar paths about 30 ps.

Flat timing (``make flat-timing`` with the flow's ``6_final.v`` and
``6_final.spef`` and the slice's sign-off netlist and SPEF in each instance,
before the threshold swaps)::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ns)
      func   SS        -0.0416    -1.7835     0.0173     0.0000
      func   FF              -          -     0.0006     0.0000
      bist   SS        -0.0416    -1.7871     0.0173     0.0000
      bist   FF              -          -     0.0006     0.0000
      shift  SS         2.2330     0.0000     0.0309     0.0000
      shift  FF              -          -     0.0098     0.0000
    flat_timing FAIL tfe_cluster: 2 problems in 6 sessions; worst setup -0.0416 ns (func SS), worst hold 0.0006 ns (func FF)

Hold is met flat in every mode and corner (r08: -25.9 ps at SS and
-19.1 ps at FF); setup misses by the crossbar paths above.
``make -C flow cluster-check CLUSTER_VARIANT=final`` passes (reserved M6
tracks, pins, layers, straps on M8 and M9, SLVT 10.5% of 30,838 own cells).

Partial sign-off on the same database (``signoff run signoff/cluster.toml
--only ir,grid,slack,electrical,corners,parasitics,drc --out ... -j 10``, not
recorded)::

    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row cluster:electrical:slew/*: remove the row
    FAIL  slack        52 of 55 items passed
            fail pending/hold/*: nothing fails under the pending row cluster:slack:hold/*: remove the row
            fail setup/func/SS: -0.041576 ns (at least 0), u_l1_crossbar.g_port[6].u_queue.head_data[17]$_DFFE_PP_/QN to u_l1_crossbar.g_bank[4].out_request[65]$_DFFE_PP_/D; 169 of 16189 endpoints miss, by 1.868 ns in all
            fail setup/bist/SS: (the same)
    PASS  corners      14 of 14 items passed

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row cluster:ir:*: remove the row
            note: static, with ideal supplies: VDD at the 153 points of power.sources; VSS at the 204 points of power.sources

The static drop is 0.71% on VDD and 0.73% on VSS (r08: 5.75% and 6.90%;
limit 2%), with the slice's own 0.90% within its 1.0% share. Slew, hold and
IR drop now pass, so their rows left ``signoff/pending``; the setup row now
describes the crossbar paths. The drc check was still running when this
record was written, so the M9.W.5 row stays until it is measured.

A hold and slew round with rerouting (``route_repair_eco.tcl``) was tried on
r08's routed database: it placed 188 hold buffers and resized one cell, but
the incremental route that followed reported 501,573 violations 30% into its
first iteration and was stopped. The script was removed.

Threshold-swap round
--------------------

``make -C flow cluster-eco CLUSTER_VARIANT=final NUM_CORES=12`` on the
trimmed routed database (the database before the round kept as
``5_2_route_before_eco.odb``), then ``cluster-final cluster-gds
cluster-routed-image``. The round swapped 144 cells between thresholds and
resized none, so no wire changed. The flow's final report::

    worst slack max 8.66
    worst slack min 6.69
    tns max 0.00

Setup went from -41.58 ps to +8.66 ps at SS; hold at FF stayed +6.69 ps.
``make -C flow cluster-check CLUSTER_VARIANT=final`` passed on the final
database: SLVT 11.0% of 30,838 own cells, 1,841 reserved M6 tracks
obstructed and clear, pins on their edges, signal routing up to M7, straps
on M8 and M9. ``doc/cluster_routed.png`` is this database.

Flat timing on it (``make flat-timing`` with the flow's ``6_final.v`` and
``6_final.spef`` and the slice's sign-off netlist and SPEF)::

      mode   corner  setup WNS   hold WNS  (ps)
      func   SS          +7.7      +17.3
      func   FF             -       +0.6
      bist   SS          +7.7      +17.3
      bist   FF             -       +0.6
      shift  SS      +2,233.0      +30.9
      shift  FF             -       +9.8
    flat_timing PASS

Whole sign-off runs
-------------------

The slice's release run (``signoff run signoff/slice.toml -j 4 --release``,
on the database with segmented pins, compared with its recorded figures)::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The cluster's whole run (``signoff run signoff/cluster.toml -j 10
--record``, ``signoff/pending`` empty) on the database after the swaps had
passed lock, placement, size, structure, design, equiv, grid (7 of 7),
crossings (10 of 10), parasitics (3 of 3), electrical (19 of 19), slack (54
of 54), corners (14 of 14), macros (7 of 7), bench (15 of 15), coverage,
power, gatesim (22 of 22), routing (6 of 6), ir (2 of 2), lvs (7 of 7), rtl
(6 of 6) and mutants after 2,833 s, with clocks and drc still running,
when the machine that ran it was shut down. That stopped the run before its
verdict and its record, and the build folder, with every database of r08 and
r09, was lost with the machine. These figures therefore stand without a
report on disk; the scan shift of the cluster's final netlist (the slice's
passed: 12 chains, 6,574 flops, longest 548) had not finished either.

Open
----

* The cluster's whole sign-off on r09 has no verdict: clocks and drc were
  still running when the machine stopped. The rebuild of runs/r10 repeats
  it from a clean build.
* The slices' views are still late-analysis tables, so flat timing is the
  measure of hold at the slice edges; the 10% early derate in the flow is a
  margin, not a proof.
* The tree stage still spends about 2,900 buffers on balance and long nets.
