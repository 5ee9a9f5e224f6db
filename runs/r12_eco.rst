r12: the cluster's ECO, open reserved tracks and the cluster's timing views (release 1.1 work)
==========================================================================================

These runs start from the release-1.0 databases of runs/r11, kept under
/var/cache, whose stages an uninterrupted ``make signoff`` of eec2dbf on a
clean build folder later repeated with the same figures. They built and
checked the ECO stage (``eco/cluster``), its sign-off configuration
(``signoff/cluster_eco.toml``), the abstracts with the reserved M6 tracks
open and the cluster's Liberty views, one part at a time, between 02:35 and
08:55 UTC. The uninterrupted ``make signoff`` that releases 1.1 is not
part of this record.

The two router markers
----------------------

The cluster's detailed route (``5_2_route.log`` and ``5_route_drc.rpt`` of
runs/r11) ends with::

    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M6
    Metal Spacing        2

    violation type: Metal Spacing
        srcs: obstruction:  net:clknet_0_u_l1_crossbar.g_port\[0\].u_queue.g_entry\[1\].entry_clk
        bbox = (116.5140, 191.8400) - (116.5870, 191.8720) on Layer M6
    violation type: Metal Spacing
        srcs: obstruction:  net:clknet_0_u_l1_crossbar.g_port\[0\].u_queue.g_entry\[1\].entry_clk
        bbox = (116.5330, 176.0960) - (116.6020, 176.1280) on Layer M6

They are spacing markers, not end-of-line ones. The net is the root of one of
the crossbar queue's entry clocks, and the tree builder gave it the
non-default rule ``CTS_NDR_74``: the layer's width and twice its spacing on
every layer, 64 nm on M6. Its route climbs from M5 to an M7 run of 15.7 um
at x = 116.560 um (the M5 track below it is taken by the roots of the other
entries) and comes down again, so it crosses M6 only in the landings of
its two VIA56-VIA67 stacks, each 96 nm long. Each landing sits on the M6
track next to a reserved one, 32 nm from the reserved track's obstruction.
The bounding boxes above are exactly those 32 nm gaps.

No on-grid M6 shape can keep 64 nm from the reservation: with every third
track reserved, each free track lies one 64 nm pitch from a reserved one,
so 32 nm is all there is. The router therefore could not mend the two
markers in any later iteration, and no reroute of the net through M6 can.
Of the 222 nets with a tree rule only this one has an M6 shape; the other
10 clock nets with M6 wires have no rule and keep the layer's 32 nm.

Sign-off does not see the markers: its routing check holds nets with a
non-default rule to the LEF's spacing, and neither it nor the router's
checker (``drt::check_drc``) applies a net's rule. Nor does a chip wire on
the reserved track: its spacing to the landings is the layer's minimum.

Fix
~~~

The ECO (``eco/cluster/reserved_spacing.py``) gives ``CTS_NDR_74`` M6's own
spacing, 32 nm, and keeps its width and every other layer; no wire moves.
The rule is changed in place, because the net's wire names it segment by
segment; the only other net with it is the entry's gated clock before the
root buffer, which has no M6 shape beside a reserved track. The stage first finds the faulty nets
on the release-1.0 database, and fails if there are none::

    [INFO ECO] nets whose rule asks more M6 spacing than a reserved track leaves: 1
    [INFO ECO]   clknet_0_u_l1_crossbar.g_port\[0\].u_queue.g_entry\[1\].entry_clk (CTS_NDR_74, 64 nm on M6):
               M6 at x 116.533 to 116.587, y 176.128 to 176.160 um stands 32 nm from a reserved track
    ... (6 shapes, the two landings)
    [INFO ECO] CTS_NDR_74: M6 spacing 64 nm to 32 nm, width 32 nm kept; nets with this rule:
               clknet_0_u_l1_crossbar.g_port\[0\].u_queue.g_entry\[1\].entry_clk,
               u_l1_crossbar.g_port\[0\].u_queue.g_entry\[1\].entry_clk

The same script, run on the result, finds no such net. The flow's final
report and GDS steps then run on it unchanged (``FLOW_VARIANT=eco``); its
timing equals release 1.0's (setup +5.43 ps, hold +4.37 ps in the flow's
report, with the slices' views).

A later rebuild keeps the markers away if the cluster's tree stage gives the
tree's non-default rules M6's own spacing on M6 once the tree is built
(``flow/cluster/cts_repair.tcl``), or keeps the roots below M6. This release
leaves the cluster's build scripts as they are.

What was tried first
~~~~~~~~~~~~~~~~~~~~

The first ECO rerouted the net on M2 to M5 (``reroute.py``, removed in
0a5b855). A copy of the database held every other net as special wiring,
the router routed the net and the 118 nets within 1 um of its old route,
and their new wires replaced the old ones in the released database. The
router reached 0 violations at its seventh iteration (6 min on 8 threads),
and the flow's final report read setup +1.82 ps, 3.6 ps below release 1.0.
Sign-off then failed the result:

.. list-table::
   :header-rows: 1

   * - check
     - reroute of 119 nets
   * - routing
     - 116 corner-spacing and 8 end-of-line markers on M2 to M5, each
       between a rerouted and a held net; one open (``_01212_``)
   * - lvs
     - the same open
   * - parasitics
     - ``_01212_`` partly unannotated
   * - frozen
     - wires changed on M1 to M7, as intended

The router takes special wiring as fixed metal and did not hold the corner
spacing rules against it, so the rerouted nets broke them wherever they met a
held net. Each further round would move that seam rather than close it, and
a full detailed route (69 min) would reroute every net of the cluster. The
rule fix above is the change that the markers' cause calls for.

ECO sign-off
------------

``signoff run signoff/cluster_eco.toml -j 10 --record`` (35 min)::

    PASS  frozen       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11)
     - ECO (r12)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 0
   * - setup, hold (ns)
     - 0.007252, 0.004372
     - 0.007252, 0.004372
   * - router violations (sign-off)
     - 0
     - 0
   * - drc, lvs
     - 3 of 3, 7 of 7
     - 3 of 3, 7 of 7
   * - power (mW), IR drop (%)
     - 167.56, 0.662
     - 167.56, 0.662

The frozen table keeps the netlist, the clock tree, placement, base layers,
pins, outline and the wires of every layer from M1 to M9.

Chip wires on the reserved tracks
---------------------------------

``eco/cluster/chip_wires.py`` copies a GDS and draws a 32 nm M6 wire on each
of the 1,841 reserved tracks across the die (x 0 to 260.172 um) in its top
cell. Sign-off's DRC ran on each copy with the ECO's configuration
(``--only drc -D layout_gds=...``; the 1.0 copy with
``-D layout_odb=`` the release-1.0 database).

.. list-table::
   :header-rows: 1

   * - copy
     - drc
     - markers beyond the stock rules
     - stock markers
     - time (-j)
   * - release 1.0 with chip wires
     - PASS, 3 of 3
     - 0
     - 220,502
     - 35 min (4)
   * - ECO with chip wires
     - PASS, 3 of 3
     - 0
     - 220,502
     - 20 min (8)
   * - ECO, no chip wires (its sign-off)
     - PASS, 3 of 3
     - 0
     - 220,502
     - in the 35 min run

The wires add no marker at all, not even in the stock rules.

The deck ran on 195 of the die's 972 windows of 10 um. Every window of the
spine's column was among them, the two landings' too, and it reported no M6
rule there on either copy: the landings are 32 nm from the chip wire, the
layer's minimum. Sign-off's routing check and the router's checker do not
apply the net's rule either. The router's checker, run tile by tile with the
chip wires drawn as the wires of a net of their own
(``eco/cluster/chip_wires_router.py``; a run over the whole die took more
than 30 GB), found no marker that names them:

.. list-table::
   :header-rows: 1

   * - layout
     - tiles of 20 um
     - markers
     - naming the chip wires
   * - cluster, release 1.0, slices left out
     - 140 (those not wholly inside a slice)
     - 327
     - 0
   * - cluster, release 1.0, the two landings' tiles
     - 2
     - 11
     - 0
   * - cluster, ECO, slices left out
     - 140
     - 327
     - 0
   * - slice, alone
     - 54
     - 618
     - 0

The other markers are the checker's own on a layout that sign-off's routing
check passes, with the slices' pins left out at the cluster; they are the
same on both releases and not read further.

What shows the two markers and their fix is therefore the rule check above:
one net with six M6 shapes at 32 nm under a 64 nm rule on release 1.0, none
on the ECO's database.

Abstracts
---------

``make handoff`` writes both abstracts and then opens their reserved tracks
(``scripts/handoff/open_tracks.py``)::

    open_tracks tfe_slice: 1 M6 obstruction rectangles cut into 1700 strips, 851 reserved tracks opened,
        2138 M6 pin shapes clear of the bands (0.1 s)
    open_tracks tfe_cluster: 3 M6 obstruction rectangles cut into 11041 strips, 1841 reserved tracks opened,
        552 M6 pin shapes clear of the bands (0.2 s)

Cutting the tracks out of the obstructions alone was not enough. The
technology LEF sets ``USEMINSPACING OBS OFF``, so the router keeps the wide
metal spacing (72 nm) from an obstruction wider than a wire, and the 96 nm
strips left between reserved tracks still shut them. Five nets routed across
the slice abstract on M5 and M6 in a trial database:

.. list-table::
   :header-rows: 1

   * - slice abstract
     - how the nets crossed
     - router violations
   * - release 1.0, M6 blocked
     - 4 off the reserved tracks
     - 99 shorts
   * - reserved tracks cut out, 96 nm strips
     - 5 on reserved tracks
     - 10 metal spacing
   * - one 32 nm strip a track (release 1.1)
     - 5 on reserved tracks
     - 0
   * - cluster, one strip a track, 2 nets
     - both across the whole width on reserved tracks
     - 0

``scripts/checks/lef_tracks.py`` in ``make handoff-check``, on the ECO's
layout:

.. list-table::
   :header-rows: 1

   * - abstract
     - tracks
     - drawn M6 shapes
     - obstructed
     - uncovered
     - wide shape within 72 nm
     - result
   * - slice, blocked (release 1.0)
     - 851
     - 5,807
     - 851
     - 0
     - 851
     - fails, as it must
   * - slice, opened
     - 851
     - 5,807
     - 0
     - 0
     - 0
     - pass
   * - cluster, blocked (release 1.0)
     - 1,841
     - 70,594
     - 1,841
     - 0
     - 1,841
     - fails, as it must
   * - cluster, opened
     - 1,841
     - 70,594
     - 0
     - 0
     - 0
     - pass

``make checks-bad`` keeps the release-1.0 slice abstract and a text copy of
the slice's M6 shapes under ``tests/cases/bad_lef``, and shows the check
failing on it, passing on it once opened, and failing for coverage when one
strip is taken out of the opened one.

Timing views
------------

``make handoff`` writes the cluster's views from the ECO's database read
flat, one OpenSTA session a corner and mode (3 to 4 min each for ``func``,
2 to 2.5 min for ``shift``, 2.9 GB at most). ``bist`` needs no view: views
written in ``bist`` equal the ``func`` ones in every one of their 40,309
numbers, since ``bist_run`` moves only the collars' muxes inside the slices.

Two methods were tried before the one kept. Views written without the input
driver, as the slice's are, missed the flat figures by up to 12 ps on late
clock-to-output, 7.5 ps on the ``apb_`` inputs and 31 ps on early
clock-to-output, which ``write_timing_model`` does not keep (it writes one
late table). The views are now pairs, late and early (``_min.lib``), written
with the driver and the 10 fF loads in place and then shifted arc by arc so
that the view, driven and loaded as the constraints say, gives the flat
figure.

In ``shift`` no ``scan_in`` was timed at first, on the netlist or in the
view: the constraints hold ``scan_en`` at 1, OpenSTA takes the constant
through each clock gate's SE pin and drops the gate's rising arc, so every
flop behind a gate goes unclocked. Holding the scan flops' SE pins instead
(``scripts/handoff/shift_case.tcl``) times all 60 ``scan_in`` and
``scan_out`` ports.

``scripts/checks/liberty_check.py`` in ``make handoff-check`` (23 min for
the whole target, 4 jobs)::

    liberty_check PASS: 57000 figures in 2 modes and 3 corners, largest difference 0.00 ps (at most 1.0 ps)

The agreement is exact partly by construction, since each arc was set from
the same flat timing. What the check shows on its own is that every port of
every group is timed on both sides, that the late and early views carry the
same setup and hold arcs, and that the views are not older than the netlist
they came from. It fails on a view with one arc moved: ``l1_req_valid[3]``
late clock-to-output raised by 1.5 ps failed with +1.50 ps, a hold arc
raised by 1.5 ps in the late view only failed on the pair check, and the
small case of ``make checks-bad`` fails on its 2.00 ps.

Worst port of each group, SS and FF, ``func``, in ps from the edge at the
clock port's driver input:

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS
     - FF
   * - ``quad_`` in
     - setup / hold
     - -105.2 / 355.5
     - -93.6 / 255.4
   * - ``quad_ready``
     - late / early
     - 777.9 / 726.4
     - 485.8 / 449.3
   * - ``l1_gnt``
     - setup / hold
     - -120.6 / 367.9
     - -78.0 / 251.5
   * - ``l1_req_``
     - late / early
     - 856.1 / 616.1
     - 489.0 / 370.5
   * - ``filt_ready``
     - setup / hold
     - -115.6 / 381.4
     - -65.1 / 240.1
   * - ``filt_`` out
     - late / early
     - 871.0 / 641.4
     - 501.3 / 392.9
   * - ``apb_`` in
     - setup / hold
     - 494.0 / 126.1
     - 311.0 / 72.6
   * - ``apb_`` out
     - late / early
     - 478.1 / 370.3
     - 243.4 / 198.4
   * - ``scan_in`` (``shift``)
     - setup / hold
     - 114.6 / 398.8
     - 95.8 / 251.1
   * - ``scan_out`` (``shift``)
     - late / early
     - 985.5 / 624.0
     - 620.1 / 382.5

The same check run on ``tfe_slice_slow.lib`` against the flat slice found
the slice's views off by up to +33 ps on late and +52 ps on early
clock-to-output, -18 ps on setup and +15 ps on hold. The slice's views are
release 1.0's and were not changed; flat timing judges the slice edges.

make signoff, resumed
---------------------

``make signoff`` at commit f1ec356 then ran on the same build folder from
05:36 UTC. Every build stage of both levels matched its stamp and was
skipped; the slice's and the cluster's sign-off ran again because the
checked files had changed. Step times:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - signoff-slice (-j 4)
     - SIGNOFF PASS, 28 checks
     - 22
   * - cluster-eco-rule, cluster-eco-final
     - pass
     - 0, 4
   * - signoff-cluster (-j 12, beside the ECO)
     - SIGNOFF PASS, 29 checks
     - 30
   * - signoff-cluster-eco (-j 12)
     - SIGNOFF PASS, 30 checks
     - 30
   * - scan-shift, reset-x, flat-timing, slice-check-final, cluster-check
       (release 1.0, beside the ECO's sign-off)
     - pass
     - 9, 1, 5, 0, 0
   * - release-cluster-eco (``--release``, -j 6)
     - SIGNOFF PASS, 31 checks
     - 52
   * - flat-timing-eco
     - pass; setup +6.8 ps (func SS), hold +3.2 ps (func FF)
     - 5
   * - cluster-check-eco
     - pass
     - 0
   * - chip-wires-router
     - pass
     - 46
   * - chip-wires-drc
     - pass; both copies PASS, 0 markers beyond the stock rules
     - 33
   * - handoff, handoff-check
     - pass; SDC 0.0000 ps, Liberty 0.00 ps, abstracts open, blocked ones fail
     - 10, 19

Every step passed, and the summary of ``scripts/signoff_summary.py`` lists
no failure; the run ended at 08:55, 3 h 18 min after it started.
``runs/signoff.csv`` was left unchanged by the three ``--record`` runs. The
chip-wire and hand-off steps ran one after the other here; ``make signoff``
now runs the three router checks, the two DRC copies, and the chip-wire and
hand-off steps side by side, which the run's step times allow. Run so on
its own afterwards, ``make -f eco/cluster/Makefile -j3 chip-wires-router``
took 20 min with the same results; the two DRC copies side by side were
not run.

Not run or not checked
----------------------

* The uninterrupted ``make signoff`` of release 1.1.
* The router's checker sees the slices as their abstract at the cluster, so
  their own M6 was checked against the chip wires in the slice's database
  alone (R0); MY keeps every y, so the same shapes meet the same tracks.
* The chip-wire DRC covers a fifth of the die's windows (the spine's column
  whole); the LEF check covers every drawn M6 shape against the tracks'
  48 nm and 72 nm clearances, and the router's checker every tile that holds
  the cluster's own metal.
