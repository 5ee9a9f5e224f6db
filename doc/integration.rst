Integration notes
=================

These notes are for the chip team that places the cluster and for the test
team. Ports and registers are specified in ``interface.rst``.

Placing the cluster
-------------------

* The cluster is one block, ``tfe_cluster``. Inside it the slice is a hardened
  partition, placed four times from one abstract: ``u_slice0`` and ``u_slice2``
  left of the spine in R0, ``u_slice1`` and ``u_slice3`` right of it in MY.
* Slice origins lie on a y grid of 8.64 um so that MY instances keep every
  row and every M6 track.
* Routing: slices use M1 to M6, the cluster's own routing goes up to M7, and
  M8 and M9 carry power only.
* Every third M6 track (y = 16 nm + k x 192 nm from the cluster origin) is
  free of signal and supply metal over the whole cluster. The shader cores'
  load and store buses can use those tracks across the cluster, and both
  hand-off abstracts leave them open (Reserved M6 tracks, below).
* The cluster is fed from M9 at its bump model: VDD and VSS pads 16 um wide
  in a checkerboard on a 50 um grid, so that each rail repeats every 100 um
  along rows and columns, 17 pads a rail. Each pad lands on the three (VDD) or
  four (VSS) 1.44 um M9 straps of its rail that run under it; no M9 shape is
  wider than a strap. The pad centres are in ``flow/cluster/bumps.txt``
  (generated with the floorplan).

Clocks and timing
-----------------

* ``clk`` is 892.8 ps in functional operation and BIST, 4 ns in shift.
  ``pclk`` is 10 ns and asynchronous to ``clk``.
* Port budgets count from the mean clock arrival at the port registers, so
  the top must balance its tree to the slices' insertion delay for the slice
  budgets to hold.
* Cluster port budgets (from the specification): ``quad_`` 400 ps in and out,
  ``l1_`` 445 ps out and 400 ps in, ``filt_`` 355 ps out and 400 ps in,
  ``apb_`` 4 ns each way, scan 1.0 ns each way in shift. Inputs are driven by
  ``BUFx2_ASAP7_75t_R`` and outputs load 10 fF.
* Every output of the cluster comes from a flop. ``quad_ready`` is registered
  inside the slice next to its pin. Every output port, ``scan_out`` included,
  has a buffer of its own at the pin.
* ``scan_in`` and ``scan_out`` are timed for setup in shift mode only. In the
  functional modes ``scan_en`` is low, every scan flop then takes its
  functional input, and nothing samples ``scan_out``, so setup is not checked
  there; hold stays checked in every mode. ``scripts/checks/scan_shift.py``
  proves the first part on the final netlists: ``scan_in`` reaches only shift
  inputs, and every scan flop's shift select comes from ``scan_en`` without
  inversion.
* The cluster's tree gives each slice's ``clk`` pin its own branch from the
  trunk and delays the spine's tree until the middle register of every slice
  arrives with the spine's registers. A chip-level clock must reach
  ``clk`` with one insertion delay for the whole cluster.

Partition budgets
-----------------

The slice is timed alone against budgets at its pins, counted from the mean
clock arrival at its own registers. They follow from the cluster's budgets
and from what lies between a slice pin and a cluster pin.

.. list-table::
   :header-rows: 1

   * - slice edge
     - func and bist, in and out
     - shift, in and out
     - derivation
   * - outer (``quad_*``)
     - 500 ps
     - 2.0 ns
     - The cluster gives ``quad_*`` 400 ps each way. The top's port buffer
       into 10 fF and its short wire to the slice's outer edge take up to
       100 ps, which leaves the slice 500 ps.
   * - spine (``req_*``, ``lane_*``, ``load_*``, ``bist_*``)
     - 450 ps
     - 2.0 ns
     - The slice and the spine each get half of the 892.8 ps period; a spine
       path's own register and wires are in the other half.
   * - scan (``scan_in``, ``scan_out``)
     - hold only
     - 2.0 ns
     - The cluster gives scan 1.0 ns each way at 4 ns, and the run between
       the south edge and the slice's edge, up to the north slices, gets
       1.0 ns.

The budgets hold in all four placements only if the cluster balances each
slice's middle register to the spine's mean arrival, which its tree does
(``doc/plan.rst``, Cluster clock). Flat timing (``make flat-timing``) times
the routed cluster with the slice's own netlist and SPEF under each of the
four instances, R0 and MY, north and south. In runs/r11 it passes in every
mode and corner: setup +6.8 ps (func and bist, SS), hold +3.2 ps (func and
bist, FF), shift setup +2.22 ns and hold +9.9 ps (FF).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, from
the slice's ``base`` build and the cluster build named by ``CLUSTER_VARIANT``
(``final`` by default, the build of ``make signoff``). The slice's LEF, GDS, Liberty
and SPEF are the files that ``make -C flow slice-views`` wrote from the
slice's final database, and the target stops if they are older than that
database. It also stops if a level's scan record is newer than its final
database, because the record is written again whenever that build's chains
are stitched or reordered. The cluster keeps one record a variant, beside its
databases. A kept copy of a record can be given instead
(``HANDOFF_SLICE_SCAN``, ``HANDOFF_CLUSTER_SCAN``). Nothing in
``build/handoff`` is committed, and
``manifest.json`` there names the source of every file.

The run column gives the build that the views were last written from.
Release 1.1's views came from runs/r15, the cluster's from its ECO database.
From release 1.2 on both levels are rebuilt. The views of release 1.3 come
from its release run (runs/r19), which laid the cluster out again.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - written by
     - run
   * - slice abstract, reserved M6 tracks open
     - ``tfe_slice.lef``
     - ``make -C flow slice-views``, then ``make handoff``
     - r19
   * - slice layout
     - ``tfe_slice.gds``
     - ``make -C flow slice-gds slice-views``
     - r19
   * - slice timing, ``func`` and ``shift``, SS, TT and FF, late and early
     - ``tfe_slice_slow.lib``, ``_slow_min.lib``, ...,
       ``tfe_slice_shift_fast_min.lib``
     - ``make -C flow slice-views``
     - r19
   * - slice netlist
     - ``tfe_slice.v``
     - ``make -C flow slice-final``
     - r19
   * - slice parasitics, each corner
     - ``tfe_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``make -C flow slice-views``
     - r19
   * - slice constraints
     - ``tfe_slice_MODE_CORNER.sdc``
     - ``make handoff``
     - r19
   * - cluster abstract, reserved M6 tracks open
     - ``tfe_cluster.lef``
     - ``make handoff``
     - r19
   * - cluster layout
     - ``tfe_cluster.gds``
     - ``make -C flow cluster-gds``
     - r19
   * - cluster netlist
     - ``tfe_cluster.v``
     - ``make -C flow cluster-final``
     - r19
   * - cluster timing, ``func`` and ``shift``, SS, TT and FF, late and early
     - ``tfe_cluster_slow.lib``, ``_slow_min.lib``, ...,
       ``tfe_cluster_shift_fast_min.lib``
     - ``make handoff``
     - r19
   * - cluster parasitics, each corner
     - ``tfe_cluster_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``make handoff``
     - r19
   * - cluster constraints
     - ``tfe_cluster_MODE_CORNER.sdc``
     - ``make handoff``
     - r19
   * - scan and BIST description
     - ``tfe_test.json``
     - ``make handoff``
     - r19

Corners ``slow``, ``typical`` and ``fast`` are the kit's SS, TT and FF
libraries. The kit has one set of extraction rules, so the three SPEF files of
a level hold the same parasitics. The cluster's LEF and SPEF come from its
final database (``write_abstract_lef`` and OpenRCX). The cluster's GDS
contains the slice layout under its four instances.

Modes are ``func``, ``bist`` and ``shift``. The committed constraints place
each port budget against the clock arrival at the register nearest the mean
arrival, which they find through a helper of the sign-off command. The
hand-off SDC has no such helper. It was written from an OpenSTA session that
read the committed constraints on the final netlist and SPEF, and it names
that register with ``-reference_pin``. The register nearest the mean is not
the same at every corner, so each mode has one file per corner. Timed at TT
and FF with the SS file, the slice's worst setup slack moved by 1.1 to 4.1 ps
in ``func`` and ``shift`` (r08). Values are in ps and fF (``set_units`` at the
head of each file), and the clocks are propagated.

The cluster's SDC was written on the flat cluster: its netlist with the
slice netlist under the four instances, and the slice SPEF under each of
them. It names registers inside the slices (the ``clk`` budgets refer to a
register in ``u_slice1``, and ``bist`` holds the four ``bist_run``
registers), so it must be read with both netlists.

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

Both abstracts leave every reserved M6 track open over the whole macro, and
cover every other M6 track with an obstruction strip of its own, one wire
(32 nm) wide. All other layers and every pin are as ``write_abstract_lef``
wrote them. The kit's technology LEF sets ``USEMINSPACING OBS OFF``, so a
router takes an obstruction wider than a wire as wide metal and keeps 72 nm
from it. Cutting only the reserved tracks out of one large obstruction
therefore leaves 96 nm strips between them that still shut the tracks, and
the strips are made one track each for that reason. A chip wire on a
reserved track then sees a 32 nm strip 32 nm away on each side, as it would
see a neighbouring wire.

``scripts/handoff/open_tracks.py`` rewrites the M6 obstructions of
``tfe_slice.lef`` and ``tfe_cluster.lef`` after they are written. The
abstracts as ``write_abstract_lef`` leaves them, which block M6 everywhere as
in release 1.0, are kept in ``build/handoff/logs`` as
``tfe_slice_blocked.lef`` and ``tfe_cluster_blocked.lef``. The slice abstract
that the cluster's own flow reads (``build/flow/slice/views/tfe_slice.lef``)
stays blocked, so that the cluster routes nothing over a slice below M7.

``make handoff-check`` holds each abstract to its layout with
``scripts/checks/lef_tracks.py``. It reads every drawn M6 shape of the GDS,
flattened (the cluster's GDS holds the slice layout under all four
instances, R0 and MY), and fails if an obstruction or pin comes within 48 nm
of a reserved track's centre line, if an M6 shape wider than a wire comes
within 72 nm of it, or if a drawn M6 shape lies outside the abstract's M6
obstructions and pins. The check must fail on both blocked abstracts, and
``make checks-bad`` shows it failing on the release-1.0 slice abstract and
on an opened abstract that leaves three drawn shapes uncovered.

``make handoff-check`` times each final netlist with the committed
constraints and with the hand-off SDC in every mode and corner, and fails if
the worst setup or hold slack differs by more than 0.1 ps. It then runs
``scripts/checks/scan_shift.py`` on both netlists against ``tfe_test.json``.
On the views of runs/r19 (``make handoff-check`` in its release run):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - result
   * - slice
     - SDC, 3 modes x 3 corners
     - pass, largest difference 0.0000 ps
   * - cluster
     - SDC, 3 modes x 3 corners
     - pass, largest difference 0.0000 ps
   * - slice
     - chains against ``tfe_test.json``
     - 12 chains match, shift simulation passes
   * - cluster
     - chains against ``tfe_test.json``
     - 60 chains match, shift simulation passes
   * - slice
     - Liberty views, 2 modes x 3 corners
     - pass, 14,544 figures, largest difference 0.00 ps
   * - cluster
     - Liberty views, 2 modes x 3 corners
     - pass, 57,000 figures, largest difference 0.01 ps
   * - slice, cluster
     - abstracts against the reserved M6 tracks and the layouts
     - pass, 851 and 1,841 tracks open; the blocked abstracts fail

Slice timing views
~~~~~~~~~~~~~~~~~~

The slice's views are written the same way, by ``make -C flow slice-views``
from the slice's final netlist and SPEF (``scripts/handoff/exact_liberty.tcl``,
one corner and mode an sta session): ``tfe_slice_CORNER.lib`` and
``tfe_slice_shift_CORNER.lib``, each with its ``_min.lib``. They are exact at
``slice.sdc``'s boundary, the ``BUFx2_ASAP7_75t_R`` driver on every input,
``clk`` included, and 10 fF on every output. In the cluster the ``clk`` pins
see a transition of 88 to 96 ps from the cluster's tree (r08) instead of the
buffer's 81 ps at SS, which moves the slice's insertion delay by a few ps;
flat timing reads the real one. ``make handoff-check`` holds the views to the
slice's netlist and SPEF in func and shift at SS, TT and FF, in the port
groups ``quad``, ``request``, ``lane``, ``load``, ``bist`` (with ``rst_n``)
and ``scan``.

The early clock-to-output is 7 to 9 ps shorter than the late one at FF and
15 to 17 ps at SS. Sign-off takes one Liberty file a corner for a macro, so
``signoff/cluster.toml`` and the cluster's flow read the early view at FF,
where hold binds, and the late views at SS and TT.

Cluster timing views
~~~~~~~~~~~~~~~~~~~~

The chip places the cluster twice and times it through Liberty views of
``tfe_cluster``, written by ``make handoff`` from the final cluster read
flat: its netlist with the slice netlist under the four instances, the
cluster SPEF, and the slice SPEF under each instance. Each view is a pair.
The late view serves setup, and both analyses when it is read alone. The
early view (``_min.lib``) holds the early clock-to-output and the early input
capacitances, and is read with ``read_liberty -min``. Without it, hold at the
cluster's outputs is optimistic by up to 31 ps at SS, because
``write_timing_model`` keeps a single, late, clock-to-output table. Library
names are the file names without ``.lib``.

.. list-table::
   :header-rows: 1

   * - mode
     - views, each with its ``_min.lib``
     - the chip times
   * - ``func``
     - ``tfe_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - functional operation and BIST, ``clk`` at 892.8 ps and ``pclk`` at 10 ns
   * - ``shift``
     - ``tfe_cluster_shift_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - scan shift, both clocks at 4 ns with ``scan_en`` and ``test_mode`` at 1

BIST needs no view of its own. Its constraints hold the four ``bist_run``
registers at 1, which moves only the collars' muxes inside the slices, and
the ``bist`` views we wrote equal the ``func`` views at all three corners,
in each of the 40,309 numbers of a view. Shift needs its own, because
``scan_en`` and ``test_mode`` change the paths at the ports, and only shift
times ``scan_in`` and ``scan_out`` for setup. Corners ``slow``, ``typical``
and ``fast`` are the kit's SS, TT and FF libraries, one OpenSTA session each.

The views leave out derates and clock uncertainty, which the chip applies,
and take source latency 0 with propagated clocks. ``write_timing_model``
writes a draft with the constraints' input driver (``BUFx2_ASAP7_75t_R``)
and 10 fF loads in place. Each arc is then set so that the view, driven and
loaded the same way, gives the flat figure. This removes the driver's delay
into each port net, which the chip adds again at the pin, and the 10 fF that
the draft's output tables count twice. Views written without the driver, as
the slice's were up to release 1.1, differed from the flat timing by up to 12 ps on late
clock-to-output (wire to the pin under 10 fF) and 7.5 ps on the ``apb_``
inputs (the 12.5 fF ``pclk`` port net driven by the buffer).

``make handoff-check`` runs ``scripts/checks/liberty_check.py``. For each
mode and corner it times every port of the interface's groups with a port
delay of 0 against its clock, on the flat netlist and on a wrapper holding
the view pair, both with the buffer on every input (the clock included),
10 fF on every output and no derates or uncertainty. It fails on a setup,
hold or clock-to-output figure that differs by more than 1 ps, on a port
missing on either side, on an arc timed on one side only, on a group without
a timed port, on a late and an early view whose setup or hold arcs differ,
and on a session that does not finish. The figures below come from the
ECO's database (runs/r12), whose wires and so whose timing are release
1.0's. The view and the flat timing agree to 0.00 ps on every port, in
57,000 figures over both modes and three corners. In shift every ``scan_in``
and ``scan_out`` is timed: at SS, ``scan_in`` setup 114.6 ps and hold
398.8 ps, ``scan_out`` late 985.5 ps and early 624.0 ps. Times are in ps from the edge at the input of the
clock port's buffer. Each entry is the largest setup, hold or late
clock-to-output over the group's ports, or the smallest early
clock-to-output.

.. list-table::
   :header-rows: 1

   * - ``func``
     - SS
     - TT
     - FF
   * - ``quad_`` in, setup / hold
     - -105.2 / 355.5
     - -100.7 / 290.9
     - -93.6 / 255.4
   * - ``quad_ready``, late / early
     - 777.9 / 726.4
     - 587.0 / 549.9
     - 485.8 / 449.3
   * - ``l1_gnt``, setup / hold
     - -120.6 / 367.9
     - -97.6 / 293.5
     - -78.0 / 251.5
   * - ``l1_req_``, late / early
     - 856.1 / 616.1
     - 622.3 / 460.1
     - 489.0 / 370.5
   * - ``filt_ready``, setup / hold
     - -115.6 / 381.4
     - -86.9 / 290.4
     - -65.1 / 240.1
   * - ``filt_`` out, late / early
     - 871.0 / 641.4
     - 636.0 / 482.6
     - 501.3 / 392.9
   * - ``apb_`` in, setup / hold
     - 494.0 / 126.1
     - 376.5 / 88.0
     - 311.0 / 72.6
   * - ``apb_`` out, late / early
     - 478.1 / 370.3
     - 326.5 / 260.7
     - 243.4 / 198.4
   * - ``scan_in``, hold
     - 398.8
     - 300.1
     - 251.1
   * - ``scan_out``, early
     - 624.0
     - 469.8
     - 382.5

In shift the constraints hold ``scan_en`` at 1, and it reaches the SE pin of
every clock gate (``ICGx2_ASAP7_75t_R``) too. OpenSTA then keeps only the
kit's conditional falling arc from CLK to GCLK, so every flop behind a clock
gate would be unclocked, and the chains begin on such flops: no ``scan_in``
and only 13 of the 60 ``scan_out`` ports were timed that way. The shift
views, and the check's shift sessions, therefore hold the scan flops' SE pins
at 1 and leave ``scan_en`` free (``scripts/handoff/shift_case.tcl``). That
selects the same shift paths, the gates pass the clock as they do on the
tester, and every port is timed. A chip that times the cluster in shift
with ``scan_en`` held at its pin gets the same arcs, since the views carry
no condition on ``scan_en``.

Bring-up sequence
-----------------

#. Release ``presetn`` and ``rst_n``.
#. Poll ``STATUS`` until ``core_reset`` is 0.
#. Write ``BIST_CTRL`` with ``start`` set, poll ``STATUS`` until ``bist_done``
   is 1, and read ``BIST_FAIL`` (0 on a good part).
#. Load the rate maps and the descriptor table: write ``LOAD_DATA0`` to
   ``LOAD_DATA7`` and then ``LOAD_CMD`` for each word, with the slice mask
   set to broadcast identical words. ``STATUS.tables_valid`` shows which tables
   have been loaded since the last BIST run.
#. Start traffic on ``quad_``.

Memory BIST
-----------

Every slice has one March C- sequencer (``u_bist``) and a collar with a
comparator on each of its five macros. One APB start runs all 20 macros at
once.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - macro
     - instance in slice ``s``
   * - ``5s``
     - rate map, eye 0 (``fakeram7_128x64``)
     - ``u_sliceS.u_collar_map0``
   * - ``5s+1``
     - rate map, eye 1 (``fakeram7_128x64``)
     - ``u_sliceS.u_collar_map1``
   * - ``5s+2``
     - descriptor table (``fakeram7_64x256``)
     - ``u_sliceS.u_collar_desc``
   * - ``5s+3``
     - latency FIFO bank 0 (``fakeregfile_128x64``)
     - ``u_sliceS.u_collar_fifo0``
   * - ``5s+4``
     - latency FIFO bank 1 (``fakeregfile_128x64``)
     - ``u_sliceS.u_collar_fifo1``

The sequence is ⇑(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇑(r0) with
all-zero and all-one words, one operation a cycle. The FIFO banks write through
the write port and read through the read port. A run takes 1,286 core cycles
in the slice and 1,379 from the APB write to the status read in the bench
(sign-off's ``bench_bist_cycles`` goal, runs/r11, against 12,000). The same
``bist`` and ``bist_fault`` tests pass on the cluster's final netlist
(sign-off's ``gatesim``, runs/r11, four seeds each). On that netlist the
``bist`` runs take 1,379 cycles too (``FIGURE bist_cycles 1379`` in each of
the four logs); the bench fails a run over 12,000 cycles. ``bist_fault``
prints no cycle figure; it injects several sets of stuck bits and passes when
``BIST_FAIL`` holds exactly the bits of the faulty macros after each run. A run overwrites the tables and the FIFO, so the tables must be
loaded again afterwards.

Scan
----

Every flop except the two reset synchronizers is a scan flop (``SDFHx*``),
and ``test_mode`` bypasses those synchronizers. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 4 ns. ``scan_en`` is also the test
enable of every clock gate, so all flops shift.

.. list-table::
   :header-rows: 1

   * - cluster chain
     - contents
     - length
   * - ``12s`` to ``12s+11``
     - slice ``s``, its own chains in one order shared by all four slices
     - 547 to 548 flops
   * - 48 to 58
     - the spine's ``clk`` flops
     - 631 to 637 flops
   * - 59
     - the spine's ``pclk`` flops
     - 355 flops

ASAP7's scan flop has only an inverted output, so every stage inverts and a
chain of odd length returns the pattern inverted. The order and parity of
each chain are written by the stitching step (``scan_chains.txt`` in the
level's build folder) and traced again from the netlist by
``scripts/checks/scan_shift.py``.

Scan and BIST tests
-------------------

The test team works from ``build/handoff/tfe_test.json``, which ``make
handoff`` writes from both levels' scan records, the RTL and the final slice
netlist. Flop and macro names are the netlist's instance names, and a name
inside a slice instance is given as ``u_sliceS/NAME``.

.. list-table::
   :header-rows: 1

   * - key
     - contents
   * - ``scan_cell``
     - the scan flop, its shift pins and its inverting output
   * - ``shift``, ``capture``
     - input values and clocks of each procedure
   * - ``slice``
     - the slice's 12 chains, each with its ports, clock, length, parity and flops in shift order, and the four instances that share this order (``shared_by``)
   * - ``cluster``
     - the cluster's 60 chains, where a chain of a slice instance names the instance and the slice chain, and a spine chain lists its own flops
   * - ``bist``
     - March C- elements, words, cycle figures, the registers, the APB sequence and the 20 fail bits with their collar and macro instances

``scripts/checks/scan_shift.py --description`` compares the chains traced in
a netlist with the description (ports, clock, parity, length and every flop
in order) and fails on any difference. ``make handoff-check`` runs it on both
levels.

Shift
~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - ``scan_en``, ``test_mode``
     - 1
   * - ``rst_n``, ``presetn``
     - 1
   * - ``clk``, ``pclk``
     - 4 ns (250 MHz), in phase
   * - ``scan_in``
     - changes at most 1.0 ns after an edge
   * - ``scan_out``
     - valid from 1.0 ns before the next edge

The budgets at the cluster pins count from the mean clock arrival, as in
``shift`` timing. Flops shift on the rising edge. The bit driven on
``scan_in[k]`` appears on ``scan_out[k]`` after as many edges as the chain
has flops, inverted when the chain's parity is odd. Chain 59 runs on
``pclk`` and all others on ``clk``.

Capture
~~~~~~~

* ``scan_en`` goes to 0 and ``test_mode`` stays at 1. Every scan flop then
  takes its functional input, and every clock gate follows its functional
  enable.
* ``test_mode`` bypasses the two reset synchronizers, so ``rst_n`` and
  ``presetn`` reach the reset logic of the flops without synchronization.
  They are held at 1 for a functional capture. The four synchronizer flops are on no chain.
* The 20 macros are on no chain, so their read data is not set by shifting
  and must be treated as unknown.
* Hold is not timed between ``clk`` and ``pclk`` in any mode, so a capture
  pulses one of the two clocks only.
* ``scan_en`` is held by case analysis in every signed-off mode, so its own
  delay to the flops is not timed. It must change while the clocks are
  stopped.
* Capture is not a signed-off mode. The functional paths are timed at
  892.8 ps in ``func``, so a capture at 4 ns has margin on them, but the
  reset paths through the bypass are not covered there, because
  ``test_mode`` is 0 in ``func``.

BIST from APB
~~~~~~~~~~~~~

#. Poll ``STATUS`` (0x004) until ``core_reset`` is 0.
#. Write ``BIST_CTRL`` (0x008) with ``start`` (bit 0) set. The access waits
   until the core domain has taken the start. ``bist_busy`` is then set, and
   ``bist_done``, ``bist_aborted``, ``BIST_FAIL`` and ``tables_valid`` are
   cleared.
#. Poll ``STATUS`` until ``bist_done`` is 1, with ``bist_busy`` back at 0.
#. Read ``BIST_FAIL`` (0x00C). A set bit ``5s+m`` marks macro ``m`` of slice
   ``s`` as failing (table under Memory BIST), and 0 is a pass.
#. Load the tables again.

The core domain starts the test only after the slices, the crossbar and the
lane-data queues have drained, so ``l1_gnt`` and ``filt_ready`` must let the
traffic in flight leave. The run times are given under Memory BIST, against
a limit of 12,000 core cycles.

A ``BIST_FAIL`` of 0 is a pass only with ``bist_done`` at 1 and
``bist_aborted`` at 0, because the start clears it and an aborted run leaves
it cleared.

.. list-table::
   :header-rows: 1

   * - during a run
     - effect
   * - second ``BIST_CTRL`` write with ``start``
     - completes with ``apb_pslverr`` and has no effect, and the run goes on
   * - ``LOAD_CMD`` write
     - completes with ``apb_pslverr`` and has no effect
   * - ``BIST_CTRL`` write with ``start`` clear
     - completes and does nothing
   * - core reset (``rst_n``)
     - aborts the run. ``STATUS.core_reset`` is set until the APB side has seen the reset, and that side then ends the run with ``bist_aborted`` 1 and ``bist_busy`` 0. ``tables_valid`` stays cleared, and the macros keep what the test wrote.
   * - APB reset (``presetn``)
     - clears every APB register (``BIST_FAIL`` and the BIST flags included) and drops a waiting access. The core domain finishes its run, and a start made meanwhile waits until it has. The test must be started again for a result.
