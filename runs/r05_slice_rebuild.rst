r05: slice rebuilt for the sign-off misses of r04
=================================================

The slice was built again from synthesis at e203752 (``make -C flow
slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route
slice-eco slice-final slice-gds slice-views``, 8 threads), with three fixes
for the misses of the r04 sign-off run:

* ``line_merge`` declares its S10 and entry register arrays packed. The
  netlist then names their flops as the RTL reading does, and the ``rtl``
  check matches every register (507 of 6,623 were unmatched in r04).
* The chain stitching puts a ``BUFx2_ASAP7_75t_L`` on every ``scan_out``
  port, placed at its pin (``electrical/port_buffers`` failed on all 12).
* The clock-tree stage hangs the SRAM clock pins first and then moves a clock
  gate off the tree builder's balancing buffer when its port registers arrive
  more than three quarters of the port-skew limit late. It prints the spread
  of the port registers before and after repair
  (``flow/scripts/port_skew.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - cells, area, utilization, SLVT
     - notes
   * - synthesis
     -
     -
     - 43,342 cells, 8,582 um2
     - r04: 42,549 cells
   * - placement (ideal clocks)
     - +6.52 ps / 0
     - +11.5 / -0.11 ps
     - 43,645, 9,237 um2, 53.4%, 12.3%
     - 480 hold buffers
   * - clock tree and repair
     - +0.08 ps / 0
     - +29.65 / +13.61 ps
     - 51,005, 9,907 um2, 57.2%, 10.9%
     - 6,069 hold buffers
   * - global route and repair
     - +0.27 ps / 0
     - +28.0 / +14.5 ps
     - 51,152, 9,919 um2, 57.3%, 10.9%
     - no overflow, 412,810 um
   * - detailed route, extracted
     - -24.88 ps / -436 ps
     - +28.43 / +9.65 ps
     - as above
     - 0 DRC after 7 iterations, 46 min
   * - threshold-swap ECO
     - +8.19 ps / 0
     - +28.43 / +9.65 ps
     - 51,152, 9,919 um2, 57.3%, 11.1%
     - 74 cells to SLVT, wires untouched

Clock tree. With the SRAM clock pins moved, the port registers at SS spread
from -22.2 to +54.4 ps about their mean against the limit of 44.6 ps. The five
late ones were the check and expect registers of ``u_collar_fifo1``, whose BIST
clock gate sat behind the balancing buffer ``delaybuf_17_clk``. The step moved
that gate and the one of ``u_collar_desc`` onto their buffers' input nets. The
spread then was -22.2 to +33.8 ps at SS and -12.9 to +24.1 ps at FF, and after
routing -30.5 to +35.2 ps at SS and -17.4 to +29.3 ps at FF. Two other trials
were dropped: moving the ungated root as well, and moving the SRAM pins with
their gate, which pulled 50 fF up the tree and made the next net 71 ps late.

After routing the S10 line compare of ``line_merge`` (``s10_lane_base`` to
``s10_match``) was again the worst path. The threshold-swap round of r04
brought it to +8.19 ps. The worst hold path at FF is
``u_line_merge.entry_data[79]``, a flop and an inverter that already use the
slowest threshold, at +9.65 ps.

The sign-off run on this database (``signoff run signoff/slice.toml --out
build/signoff/slice-r05``) ended SIGNOFF FAIL. Lock, placement, size, grid,
structure, design, lvs, equiv, crossings, macros, routing, power, bench, ir,
parasitics, slack (54 of 54), corners, coverage, drc, exceptions,
constrained and sdc passed. The others were::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 9 pins over; worst _52404_/A2 0.3351 ns (at most 0.32)
    OPEN  gatesim      20 of 22 items passed
            fail final/test=bist_fault: BENCH FAIL APB read of 00c gave 00000000, expected 00089102
    FAIL  rtl, mutants, clocks: nothing fails under the pending row: remove the row
    OPEN  record       runs/signoff.csv has no row for slice

Port skew, port buffers and register naming therefore pass. The rows for
them left ``signoff/pending``. The run read the testbench while it was being
extended, so its mutant figure is not quoted here.

The slew miss is one net (``net6137``, a ``BUFx6f_ASAP7_75t_SL`` driving 35
loads over 125 um). The repair at global route had sized it on estimated
wires. An ECO that upsized the driver and rerouted its two nets on the routed
database made the detailed router take up every net again (715,004
violations early in its first iteration), so it was stopped.

The gate-level ``bist_fault`` run failed because the faults were never
injected. The flattener of the gate-level netlists names each macro instance
``u_`` followed by its hierarchical name (``u_u_collar_desc.g_descriptor...``),
which the fault package did not match. The package now reads ``.u_u_`` as
``.u_``, and the gate-level simulation of both netlists passes (22 of 22
runs, ``signoff run signoff/slice.toml --only gatesim``).

A repair at global route was tried for the next build. On the routed SPEF
three nets exceed 288 ps, 90% of the limit (``net6137`` 351 ps, ``net6590``
308 ps and ``net7768`` 301 ps at FF). The routed wires read 5% to over 25%
worse than the global-route estimate, and upsizing does not help because the
slew is in the wire (``net6137`` estimated at 276 ps with ``BUFx6f``, 262 ps
with ``BUFx24``). ``make -C flow slice-grt-split`` therefore gives each of
the three drivers a twin on the same input and halves its loads by position,
then repairs the one S10 path that the twin's load cost (-18.84 ps to
+0.27 ps). Its detailed route was stopped by a stray kill after its first
iteration (15,008 violations, close to the 14,984 of the build above) and was
not run again in this session, so the signed-off slice is the unsplit
database of the table and the slew miss stays in ``signoff/pending``. The
step names the three drivers, so it serves only this build and is not yet
part of ``slice-grt``.

Whole sign-off run
------------------

``signoff run signoff/slice.toml -j 8`` on this database and the RTL of
009b5f0 ended::

    OPEN  electrical   10 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN slice (not signed off): 27 passed; open: electrical

Its figures are recorded in ``runs/signoff.csv``: setup slack 8.2 ps, hold
slack 9.6 ps, 43,337 cells after synthesis, 7,079 um2 of cell area,
323,991 um of wire and 40.4 mW at the typical corner with the bench's
workload. The ``rtl`` check rests 4 of its 20,678 compare points
(``u_line_merge.s10_lane_slot``) on 20,000 random cycles rather than a proof.
