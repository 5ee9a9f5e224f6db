r16: the slice's hold buffers traced, and fixes judged at the tree and global route (release 1.2 work)
======================================================================================================

Release 1.1's slice carries 6,344 hold buffers: 524 from the repair after
placement, 5,565 from the tree stage's repair and 255 from the repair at
global route, 12.5% of its 50,722 routed cells. This record traces every one
of them to the pin it serves, the corner that asked for it and the place
where the launch and capture clock paths part, and judges four fixes at the
tree stage and global route. Nothing here was routed or signed off.

The databases are those of runs/r15 (``make signoff`` of release 1.1 from an
empty build folder, same content as runs/r11), read in place. The fixes ran
on copies in a scratch build folder from r15's detailed placement, with the
flow's thread count at 4 beside r15's run.

Method
------

``scripts/trace/hold_trace.sh`` runs, for each repair stage:

* ``hold_names.py``: the hold buffers (instances ``hold*``) in the
  databases before and after the stage; the stage's buffers are the new ones.
* ``hold_trace.tcl`` in the flow's own session (``make ... run``: the
  stage's constraints in the flow's mode, both corners, the flow's parasitic
  estimates): the pins each buffer reaches through further hold buffers;
  then the stage's buffers are removed (``remove_buffers``, with the count
  checked both ways, since the command removes every buffer of the design
  when given none) and each pin's worst hold path is timed at SS and FF as
  the repair found it. For a path between two clocked pins it walks both
  clock paths from the root and records where they part and whether either
  passes a clock gate.
* ``hold_modes.tcl``: the same pins on the database without the stage's
  buffers, in each sign-off mode (func, bist, shift) and corner, one session
  each. In shift the constant sits on the scan flops' SE pins
  (``scripts/handoff/shift_case.tcl``); with it on the ``scan_en`` port,
  4,504 of the tree stage's 4,535 pins read untimed.
* ``hold_table.py``: the tables below.

"asked" names the corner at which the flow's slack was under its 15 ps hold
margin (``HOLD_SLACK_MARGIN``); "sign-off miss" counts pins that miss hold
(below 0) in at least one sign-off mode and corner before repair; "within
margin only" counts the others. A buffer counts for its pin's class, or as
"shared" when its chain serves pins of two classes. Detailed placement after
each repair moved cells by a few sites, so the slack before repair is read
within a few ps. The global-route stage is timed on placement estimates,
not on the global route's wires, which is why most of its pins read above
the margin there.

Trace of release 1.1
--------------------

Tree stage, 5,565 buffers in front of 4,535 pins:

.. list-table::
   :header-rows: 1

   * - class of the pin
     - buffers
     - pins
     - asked at FF only
     - asked at SS and FF
     - sign-off miss
     - within margin only
   * - shift path, flop to flop (SI)
     - 3,218
     - 2,833
     - 2,308
     - 492
     - 545
     - 2,288
   * - input port to register (D)
     - 1,006
     - 630
     - 4
     - 626
     - 616
     - 14
   * - register to register (D)
     - 512
     - 780
     - 691
     - 53
     - 101
     - 679
   * - SRAM macro pin
     - 209
     - 287
     - 243
     - 0
     - 98
     - 189
   * - ``scan_in`` to the first flop (SI)
     - 9
     - 5
     - 3
     - 2
     - 3
     - 2
   * - shared by two classes
     - 611
     -
     -
     -
     -
     -

No clock-gate enable and no output port took a buffer. The sign-off misses
of the shift paths show in func and bist as well as in shift: the shift
input's hold check does not depend on SE.

Where the clock paths part, at FF, for the flop-to-flop pins of the tree
stage (capture-late minus launch-early is the clock's share of the hold
requirement):

.. list-table::
   :header-rows: 1

   * - class
     - clock paths
     - pins
     - capture late minus launch early, median (ps)
     - flow slack, median (ps)
   * - shift (SI)
     - parted above the gates, both behind clock gates
     - 2,147
     - 25.5
     - 3.8
   * - register to register
     - parted above the gates, both behind clock gates
     - 769
     - 31.2
     - 8.0
   * - shift (SI)
     - parted below their shared clock gate
     - 525
     - 24.9
     - 13.2
   * - SRAM macro pin
     - parted above the gates, launch gated, macro clock free-running
     - 262
     - 34.2
     - 11.7
   * - shift (SI)
     - parted at the root, one side gated
     - 123
     - 21.5 to 41.5
     - -10.3 to 1.0
   * - shift (SI)
     - same leaf net
     - 22
     - 24.7
     - 15.1

Placement stage, 524 buffers: 472 on SRAM pins (asked at FF; clocks still
ideal), 40 on input-port registers and 12 on ``scan_in`` to the first flop.
Global-route stage, 255 buffers: 147 on shift paths, 50 on register to
register, 35 on SRAM pins, 3 on inputs and 20 shared.

With all 6,089 buffers of placement and tree taken out of the tree's
database ("tree-all"), the SRAM pins become 597, of which 352 miss at
sign-off: 311 on the descriptor table's write data, 39 on FIFO bank 1's and
two enables. Both macros' clocks hung on gates behind the tree's delay
buffers (delaynet_5 and delaynet_14).

A few of the paths (func, FF, tree database without hold buffers)::

    quad_coord[13] -> u_quad_input.s1_coord[13]/D                 -21.7 ps
      input delay 0 at the reference register's early clock (166.4 ps);
      capture clock 187.4 ps late through u_quad_input.u_gate_s1;
      uncertainty 8.0, hold 5.1, input buffer 10.4
    u_collar_desc.pin_write_data[191]/QN -> descriptor macro wd_in[191]
      launch clock 163.4 ps behind u_gate_write_data; macro clock 196.5 ps
      behind delaybuf_6, _7, _5 (the gate it was hung on sits on the tree's
      delay chain); library hold 50.0 ps
    u_request_queue.g_segment[0].low_line[231]/QN -> next_slot[0]/SI  -47.3 ps
      chain neighbours whose clock paths part at the root, one gated
    u_texel_address.s8_lane_field[4]/QN -> s9_lane_fields[4]/D       +10.3 ps
      two gates, parted above them; under the 15 ps margin only

Causes
------

1. The chains run across clock gates. The slice's chains are stitched by
   location at placement and, unlike the spine's since r09, never reordered
   after the tree: 2,147 of 2,833 shift pins join flops behind different
   gates, whose clock paths carry 5% derates on both branches.
2. The 15 ps hold margin. 2,290 shift pins, 679 register-to-register pins
   and 189 SRAM pins meet hold in every sign-off mode and corner before
   repair and took buffers only for the margin. The margin was set because
   the slice's views read 4 to 6 ps optimistic at the cluster (README,
   Open); exact views (the cluster's method) would remove its reason.
3. Input budgets. The inputs' minimum delay is 0 at the reference
   register's early clock; an input register behind a gate is some 20 ps
   later at FF with the late derate, so about 620 input registers miss by 15
   to 25 ps, each behind the port's own BUFx2 and then one or two hold
   buffers.
4. SRAM clocks. ``cts_macro_clocks.tcl`` hangs each SRAM clock on the feed
   of the nearest clock gate; for the descriptor table that gate sat behind
   three of the tree's delay buffers, 33 ps after its write-data registers,
   against the macro's 50 ps hold, and FIFO bank 1's write clock likewise.
5. Hold repaired before the tree. With ideal clocks the placement stage's
   repair put 472 buffers on SRAM pins; once the macro clocks lead their
   registers (4), most are not needed.

Fixes judged at the tree stage
------------------------------

Each row starts from r15's detailed placement; "no placement hold" starts
the tree from the placement without its hold repair. Hold buffers inserted
by each stage:

.. list-table::
   :header-rows: 1

   * - variant
     - placement
     - tree
     - global route
     - hold pins at the tree before repair
   * - release 1.1 (r15), margin 15
     - 524
     - 5,565
     - 255
     - 3,946
   * - A: chains reordered along the tree, margin 15
     - 524
     - 2,466
     -
     - 1,483
   * - B: A, margin 5
     - 524
     - 1,091
     -
     - 565
   * - C: B without placement hold
     - 0
     - 1,999
     -
     - 844
   * - D: B, SRAM clocks on their own registers' gate
     - 524
     - 950
     -
     - 522
   * - E: D without placement hold
     - 0
     - 1,023
     -
     - 493
   * - F: E, input buffers as delay cells (354 swapped)
     - 0
     - 188
     - 138
     - 139
   * - F at margin 15
     - 0
     - 1,378
     - 182
     - 1,212

The trace of B (1,091 buffers) put 749 of them on input-port registers,
of which 597 missed at sign-off, which led to the delay cells of F.

Variant F against release 1.1 on the global-route database (placement
estimates, sign-off constraints, one mode and corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - F (margin 5)
   * - hold buffers, placement to global route
     - 6,344
     - 326
   * - logic cells after global route
     - 50,722
     - 44,728
   * - func setup at SS (ps)
     - +14.0
     - +17.4
   * - func hold at SS, FF (ps)
     - +24.2, +13.4
     - +11.0, +2.8
   * - shift hold at SS, FF (ps)
     - +24.2, +14.6
     - +11.0, +5.0
   * - global-route wire length (um)
     - 414,622
     - 415,152, no overflow
   * - port registers at the tree, SS
     - -19.5 to +51.2 ps, 3 over 44.6
     - -18.3 to +45.1 ps, 2 over (the skew ECO after routing mends these)

The fixes in the flow (not yet routed):

* ``flow/scripts/cts_repair.tcl`` reorders the slice's chains along the tree
  (``flow/scripts/scan_reorder.tcl``, the spine's script) before the repair.
* ``flow/scripts/cts_macro_clocks.tcl`` hangs each SRAM clock on the feed of
  the gate that clocks most of its port's input registers (a write clock's
  ``w*`` pins, a read clock's ``r*``).
* ``flow/scripts/port_hold.tcl`` makes an input port's buffer the slowest
  delay cell (HB1 to HB4) its hold needs, when setup from the port stays
  met, before the repair.
* ``flow/scripts/place_no_hold.tcl`` takes hold out of the stock repair
  after placement (it then reports no hold violation and no setup one).

The hold margin stays at 15 ps in ``flow/slice/config.mk`` until the
slice's views are exact: at 15 ps the fixes leave 1,560 buffers, at 5 ps
326.

Not done here
-------------

* No variant was detail-routed, extracted or signed off; the figures above
  are the tree's and the global route's.
* The slice's views are not yet written the cluster's way, so the 5 ps
  margin has no footing yet.
* The input delay cells trade the port's setup room (hundreds of ps) for
  hold; the cluster's flat timing and sign-off on the new views have not
  seen them.
