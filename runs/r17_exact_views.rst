r17: the slice routed at a 5 ps hold margin on exact views, the cluster's tree rules, every flop timed flat, and the record run of release 1.2's content
=======================================================================================================================================================

This record carries release 1.2's work from runs/r16 to a full build. The
slice of r16's variant F was detail-routed and signed off for timing in a
scratch build folder, which showed one hold miss that the routed repair now
mends. The slice's timing views are now written the cluster's way and are
exact at the slice's edges. The cluster's tree rules keep M6's own spacing,
flat timing times every flop in every mode, the cluster's ECO left main, and
``make signoff`` gives each level one sign-off pass. A ``scripts/signoff.sh
--record`` run from an empty build folder then built and signed off the
content of commit 8a1d48c and recorded its figures; the release run is still
to come.

The machine is the 15-core one of runs/r15 and r16. The scratch runs used
``/var/cache`` folders of their own, the record run a new empty build folder.

The slice at a 5 ps hold margin, routed
---------------------------------------

The global-route database of r16's variant F at 5 ps was detail-routed
(0 violations after 64 iterations, 45 min at 8 threads) and put through the
slice's ECO rounds, final report, GDS and views (``make -f flow/Makefile
slice-route`` to ``slice-views``). Sign-off's timing group on it (``signoff
run signoff/slice.toml --only timing``) found one miss::

    fail hold/func/FF: -0.001401 ns (at least 0), u_quad_input.s1_tile_x[2]$_DFF_P_/QN
      to u_rate_lookup.s2_nibble[2]$_DFF_P_/D; 1 of 13764 endpoints miss, by 0.001401 ns in all

The path runs between two registers behind different clock gates through
one inverter. The global-route stage had repaired it to its 5 ps on
estimated wires; extracted, it lost 6.4 ps. The flow's own final report read
the same -1.40 ps.

Fix: the slice's ECO round (``make -C flow slice-eco``) now ends with a hold
round in an OpenSTA session (``flow/scripts/route_hold_swap.tcl``), on the
round's extracted netlist and SPEF with its setup swaps applied. Each hold
path under 1 ps gets its drivers, the launching register first, moved to the
next slower threshold, one at a time; a swap stays only where the endpoint's
hold slack rises and the worst setup through the cell stays above the
round's 8 ps. The flavours share one layout, so the swaps are applied to the
routed database by ``route_eco_swap.py`` like the setup swaps. The first
version ran inside the flow's session: there the global router drops the
wires of every swapped cell's nets, and the slacks read after a swap were
not the routed ones (it reported -950 ps of setup where every path met), so
the round moved to sta. In sta, ``worst_slack`` is not kept up to date across
``replace_cell`` (it read -953 ps where every path met), so the round
searches the worst paths afresh for its last line::

    HOLD_SWAP 65 setup swaps applied; worst setup 8.57 ps, worst hold -1.40 ps
    HOLD_SWAP u_quad_input.s1_tile_x[2]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
      hold at u_rate_lookup.s2_nibble[2]$_DFF_P_/D -1.40 to 5.78 ps, setup through it 702.80 ps
    ...
    HOLD_SWAP 4 cells slowed; worst setup 8.57 ps, worst hold 1.09 ps

Sign-off's timing group on the result: 54 of 54 items pass. Worst slacks
(ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func, bist
     - +0.0086
     - +0.0045
     - +0.0050
     - +0.0001
   * - shift
     - +1.5807
     - +0.0045
     - +0.0050
     - +0.0001

The worst hold at FF is now an input, ``load_data[6]`` to
``u_descriptor_read.load_word_data[6]``, at +0.1 ps. The sta session read it
at 1.09 ps: it loads both corners, and the constraints' reference register
for the port budgets is chosen on both at once there, one at a time in
sign-off.

The routed slice has 44,728 cells (``slice-check-final``; release 1.1:
50,722) and 326 hold buffers (release 1.1: 6,344), and 342 of the input
ports' buffers are HB delay cells. Its LEF has release 1.1's outline and
pins: ``scripts/checks/lef_compare.py`` on ``build/flow/slice/views/tfe_slice.lef``
of both builds passes (611 pins, 2,585 shapes, SIZE 109.566 BY 163.35).

Exact slice views
-----------------

Release 1.1 wrote the slice's Liberty views with ``write_timing_model`` in
the flow's session, with no input driver and the cluster's clock transition
at ``clk``. ``make -C flow slice-views`` now writes them with the cluster's
method (``scripts/handoff/exact_liberty.tcl``, renamed from
``cluster_liberty.tcl``): one corner and mode an sta session, a late view and
an early one for ``read_liberty -min``, in ``func`` (which serves BIST too)
and ``shift``, each arc set so that the view under ``slice.sdc``'s input
driver and 10 fF loads gives the flat figure. In shift the wrapper session
stopped on the sign-off SDC helper's input-delay guard, which keeps ports by
the pin handles of the netlist unlinked before; the script clears that
record once the wrapper is linked.

``liberty_check.py`` now takes the slice too (its port groups, and
``--untimed none``, since the slice times ``scan_in`` and ``scan_out`` in
func), and ``make handoff-check`` runs it on the hand-off's slice views. On
release 1.1's slice (r15's build), func, SS and FF:

.. list-table::
   :header-rows: 1

   * - views
     - largest difference from the netlist
     - worst group
   * - release 1.1 (``route_views.tcl``)
     - 51.78 ps
     - ``lane`` outputs, early clock-to-output at SS; setup 11 to 18 ps
       optimistic and hold 8 to 15 ps pessimistic at every input group
   * - exact (``exact_liberty.tcl``)
     - 0.00 ps
     - every group, 4,848 figures; shift at SS 2,424 figures, 0.00 ps

On the routed scratch slice above the check passes with 14,544 figures in
func and shift at SS, TT and FF, largest difference 0.00 ps.

Each view holds one clock-to-output table an arc. The early one is 7 to
9 ps shorter at FF and 15 to 17 ps at SS on every output, from the early
pin capacitances and rise or fall (lane_data[19] at FF: 263.8 ps late,
253.5 ps early). Sign-off's ``[[macro]]`` takes one Liberty a corner, so
``signoff/cluster.toml`` gives it the early view at FF, where hold binds, and
the late views at SS and TT; the cluster's flow reads the same
(``FAST_LIB_FILES``, ``read_corner.tcl``). Hold at SS at the slices'
outputs and setup at FF are then read 15 to 17 ps and 7 to 9 ps optimistic
by both; flat timing covers them.

With exact views the slice's hold margin has no view error left to cover,
and ``HOLD_SLACK_MARGIN`` is 5 ps, the loss from global-route to extracted
wires (4.5 ps in release 1.1, 6.4 ps on the one path above).

The cluster
-----------

Tree rules. ``flow/cluster/cts_repair.tcl`` gives every tree rule M6's own
spacing (32 nm) on M6 right after the tree is built, so that no root net can
land a via beside a reserved track under a 64 nm rule (runs/r12).
``scripts/checks/reserved_spacing.py`` (moved from the ECO) fails on release
1.1's cluster::

    [INFO RESERVED SPACING] nets whose rule asks more M6 spacing than a reserved track leaves: 1
    [INFO RESERVED SPACING]   clknet_0_u_l1_crossbar.g_port\[0\].u_queue.g_entry\[1\].entry_clk
      (CTS_NDR_74, 64 nm on M6): M6 at x 116.540 to 116.576, y 176.128 to 176.160 um stands 32 nm from a reserved track

and passes on the ECO's. ``make reserved-spacing`` also counts the markers
at the end of the cluster's detailed route (2 in release 1.1), which must be
0; sign-off's ``router_violations`` reads 0 on release 1.1's cluster as on the
ECO, since neither it nor the router's checker applies a net's rule.

The cluster's ECO (``eco/cluster``, ``signoff/cluster_eco.toml``) left main,
since its start database is no longer built; 85b02ba builds it. Its checks
moved: ``make chip-wires-drc``, ``chip-wires-router`` and ``reserved-spacing``
judge the rebuilt cluster, ``lef_compare.py`` the abstracts.

Hold at the cluster's tree. The scratch cluster on the scratch slice's views
(NUM_CORES 6) inserted 1,490 hold buffers at the tree, against 482 in
release 1.1. Counted on its balanced tree before the repair, in the flow's
session (endpoints under the margin):

.. list-table::
   :header-rows: 1

   * - margin (ps)
     - endpoints
     - into a slice
     - from a slice
     - spine shift
   * - 0
     - 342
     - 312
     - 0
     - 30
   * - 3
     - 496
     - 399
     - 44
     - 53
   * - 5
     - 684
     - 492
     - 108
     - 84
   * - 10 (the cluster's)
     - 1,274
     - 786
     - 166
     - 322

Every endpoint into a slice that misses at 0 is a ``quad_coord`` bit, fed
from the cluster's port through one input buffer. The slice's view asks
121 ps of hold after its ``clk`` pin at FF; the cluster's input arrives at
its own mean register arrival, 103 ps after that pin, because the slices'
middle registers sit 11 to 27 ps after the spine's mean at FF (balanced at
SS). Release 1.1's slices carried 1,006 hold buffers each on these input
registers under their 15 ps margin; now the cluster pads the feedthroughs
once for all four. The cluster's 10 ps margin predates exact views and was
left as it is in this release.

Flat timing of every flop
-------------------------

``make flat-timing`` now counts, in each mode and corner, the flops with a
clock at their active edge and a timed data input, and fails on a clocked
flop left untimed or a flop that no clock reaches. In shift the constant
sits on the scan flops' SE pins (``shift_case.tcl``), not on ``scan_en``. The
count found a second hole: in bist the constraints hold the ``bist_run``
registers at 1, the BIST clock gates' enables then read a constant 1 and
OpenSTA drops their rising arcs too. Flat timing sets those registers free
in bist, so the gates pass the clock and each collar's mux is timed on both
sides, a superset of the mode's paths. On release 1.1's databases:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - timed flops before
     - after
     - worst setup, hold (ns) after
   * - func SS, FF
     - 33,630 of 33,632
     - 33,630
     - +0.0068, +0.0032
   * - bist SS, FF
     - 33,366 and 33,378 (252 unclocked)
     - 33,630
     - +0.0068, +0.0032
   * - shift SS, FF
     - 1,288 (32,341 unclocked)
     - 33,630
     - +2.2248, +0.0032 (before +0.0099)

The two flops left are the reset synchronizers' first stages, whose D is a
tie cell; they are listed, not failed. ``make checks-bad`` runs a clock gate
with two scan flops (``tests/cases/bad_flat_shift``): with no input delay the
check fails with ``shift SS: flops with a clock and no timed data input, 1:
launch_reg``, with one it passes.

The record run
--------------

``scripts/signoff.sh --record`` ran from an empty build folder at 8a1d48c,
starting 07:21 UTC, beside the scratch cluster until 08:31 (killed then, to
leave the machine to this run) and beside the slice's second pass below. Its
times are therefore no measure of the release run.

The slice was synthesized and placed afresh, so its routed paths are not the
scratch slice's. Its hold round (then at a 1 ps margin) met a shift path
that no threshold of its own could mend::

    HOLD_SWAP 102 setup swaps applied; worst setup 8.24 ps, worst hold -10.84 ps
    HOLD_SWAP u_texel_address.s8_row[115]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R:
      hold at u_request_queue.next_slot[3]$_SDFF_PP0_/SI -10.84 to -0.12 ps, setup through it 256.53 ps
    HOLD_SWAP round 2: 1 endpoints under 1.0 ps (worst -0.12 ps), 0 cells swapped

The path is the register's QN through one hold buffer (already RVT) into
the next chain flop's SI; routing took 15.8 ps from it. Its capture clock
runs through a leaf buffer (``clkbuf_leaf_17_clk_regs``, 8 registers and a
dummy load) that sees 59 fF above it. Sign-off read the slice's hold at
+1.3 ps all the same and passed it (28 checks), but the round was extended
(commit 5c1aa33): where no driver can go slower, the clock buffer above the
capturing register goes one threshold faster, kept only if hold from and
setup into every register below it hold their margins; and the margin is
2 ps, since the two-corner sta session read inputs about 1 ps better than
sign-off on the scratch slice. On the same routed slice::

    HOLD_SWAP clkbuf_leaf_17_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (clock buffer of
      8 registers): hold at u_request_queue.next_slot[3]$_SDFF_PP0_/SI -0.12 to 3.77 ps, hold from
      the leaf 22.18 ps, setup into it 109.26 ps
    HOLD_SWAP 10 cells swapped; worst setup 8.24 ps, worst hold 2.53 ps

Every step of the slice before its ECO round reads only files that
5c1aa33 left as they were, so the slice's routed database of the record run
was copied to a folder of its own, and ``slice-eco`` to ``slice-views`` and
``signoff run signoff/slice.toml -j 4 --record`` ran there at 5c1aa33. Its
figures are the slice's rows of ``runs/signoff.csv``. The cluster of the
record run was built on 8a1d48c's slice views; they differ from 5c1aa33's by
four threshold swaps inside the slice (the leaf buffer and three launching
registers).

Slice, release 1.1 (r15) against 5c1aa33:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 content
   * - hold buffers (placement, tree, global route)
     - 6,344 (524, 5,565, 255)
     - 393 (0, 293, 100)
   * - input buffers made HB delay cells
     - 0
     - 342
   * - cells, routed (``slice-check-final``)
     - 50,722
     - 44,778
   * - cell area (um2)
     - 7,044.5
     - 6,603.5
   * - power at TT, bench workload (mW)
     - 40.374
     - 40.284
   * - of it: SRAMs, clock, registers, logic, leakage (mW)
     - 33.632, 2.389, 2.342, 2.010, 0.757
     - 33.633, 2.406, 2.363, 1.882, 0.757
   * - setup at SS, hold at FF (ps)
     - +8.25, +8.89
     - +8.24, +2.53
   * - port skew at SS (ps)
     - 39.1
     - 34.8
   * - worst slew at SS (ps), clock slew at TT (ps)
     - 280.4, 53.5
     - 273.2, 53.9
   * - IR drop
     - 0.903%
     - 0.903%
   * - SLVT share
     - 11.2%
     - 12.8%
   * - wire length (um)
     - 326,704
     - 331,907

SIGNOFF PASS, 28 checks, as in release 1.1.

The cluster on the new slice:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 content (r17)
   * - router markers at the end of detailed route
     - 2 (mended by the ECO)
     - 0
   * - tree rules against the reserved tracks (``reserved-spacing``)
     - 1 net
     - 0
   * - hold buffers in the spine, in the final database
     - 869
     - 2,155
   * - of them reported inserted at placement and the tree
     - 102, 482
     - 68, 1,282
   * - own cells, cell area (um2)
     - 30,710, 5,290.1
     - 32,179, 5,418.0
   * - power at TT, bench workload (mW)
     - 167.56
     - 167.34 (slices 161.14, spine 6.20 against 6.07)
   * - setup at SS, hold at FF (ps)
     - +7.25, +4.37
     - +8.04, +4.40
   * - port skew at SS (ps)
     - 21.6
     - 23.4
   * - IR drop, VDD and VSS
     - 0.662%, 0.634%
     - 0.734%, 0.749%
   * - worst slew at SS (ps)
     - 278.2
     - 289.9
   * - flat ECO swaps; flat setup SS, hold FF (ps)
     - 31; +6.8, +3.2
     - 1; +4.1, +1.2

SIGNOFF PASS, 29 checks. Cluster and slice abstracts of the hand-off have
release 1.1's outlines and pins (``lef_compare.py`` against r15's
``build/handoff``: 611 pins and 2,585 shapes, 2,413 pins and 2,513 shapes).
``make handoff-check`` passes: hand-off SDC within 0.0000 ps at both levels,
both scan descriptions, the slice's views in 14,544 figures and the
cluster's in 57,000, each at 0.00 ps, and the abstracts' tracks. The
router's checker finds no marker naming a chip wire (0 of 320 on the
cluster, 0 of 605 on the slice).

The cluster's port skew, IR drop, worst slew and flat slacks are worse than
release 1.1's, though within their limits. They follow from the spine's
extra 1,286 hold buffers, which its 10 ps margin asks for now that the
slice views are exact (the table of endpoints above). At global route the
repair met 1,901 endpoints under the margin, worst -24.7 ps, in the slices'
lane outputs into the spine's queues, and stopped at -7.1 ps (RSZ-0064, as
in release 1.1 at -12.4 ps of 509); routed and extracted, hold at FF is
+4.40 ps.

Own checks of the record run: scan shift (12 slice chains of at most 548
flops, 60 cluster chains of at most 636, every chain shifts), four-state
reset (7 and 18 control bits known), the floorplan and cluster checks (0
failed), ``reserved-spacing`` (0 nets, 0 router markers), the router's
checker on the chip wires (0 markers name them) and flat timing::

      mode   corner  setup WNS  setup TNS   hold WNS   hold TNS      timed flops  untimed unclocked  (slack in ns)
      func   SS         0.0041     0.0000     0.0098     0.0000  33630 of 33632         0         0
      func   FF              -          -     0.0012     0.0000  33630 of 33632         0         0
      bist   SS         0.0041     0.0000     0.0098     0.0000  33630 of 33632         0         0
      bist   FF              -          -     0.0012     0.0000  33630 of 33632         0         0
      shift  SS         2.2594     0.0000     0.0098     0.0000  33630 of 33632         0         0
      shift  FF              -          -     0.0012     0.0000  33630 of 33632         0         0
    flat_timing PASS tfe_cluster: 6 sessions, worst setup 0.0041 ns (func SS), worst hold 0.0012 ns (func FF)

Flat timing and the checks of the cluster read the record run's slice
(8a1d48c), on which the cluster was built.

Sign-off passes
---------------

``scripts/signoff.sh`` now runs one sign-off pass a level, ``--release`` (or
``--record`` with ``scripts/signoff.sh --record``), and the cluster's
sign-off beside the own checks, the chip-wire checks and the hand-off. The
ECO's build, sign-off and release run are gone with it.

The record run took 3 h 52 min, 07:21:12 to 11:13:11, against 5 h 11 min
for r15's release run of release 1.1 on this machine; for the first 70
minutes it shared the machine with the scratch cluster and then with the
slice's second pass, so the figure is an upper bound, not the release run's
time. Its steps, in minutes: slice 59 (route 37), cluster build 105 (route
62, each ECO round 1 to 7), then side by side the cluster's sign-off 38, the
hand-off 12 and its check 26, the chip-wire router check 25 and DRC copy
41, scan shift 8, reset 1 and flat timing 6. The slice's sign-off (18) and
router check (21) ran beside the cluster's build. The tail after the
cluster's GDS took 68 min, against about 2 h 15 min in r15 (the cluster's
sign-off 30 min, the ECO's 33 and then a tail of 71). Every step
passed; ``scripts/signoff_summary.py`` ended ``slice verdict PASS`` and
``cluster verdict PASS`` with every own step PASS.

Not done here: the release run from an empty build folder with
``--release`` (this run recorded, so its record check was not compared); a
clean timing of it; and any lower hold margin at the cluster.
