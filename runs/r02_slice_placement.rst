r02: slice through placement
============================

The slice was taken from a clean synthesis through global and detailed
placement and timing repair (``make -C flow slice-ci``, then
``make -C flow slice-repair``) on 8 threads: 13 minutes to detailed placement,
about 16 with the checks. The outline came from the first synthesis (r01):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 5,783 um2
   * - scan flops in place of plain ones (6,574 at 0.0729 um2 more each)
     - 479 um2
   * - growth from synthesis to placement repair
     - 1.02
   * - macros
     - 2,840 um2
   * - utilization target
     - 54%
   * - core
     - 107.406 x 161.19 um
   * - die
     - 109.566 x 163.35 um, aspect 1.501

Figures of the placed database (func mode, ideal clocks, wires estimated from
placement, 5% OCV, 27 ps setup uncertainty):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after repair
     - 42,943
   * - utilization
     - 53.4%
   * - SLVT share
     - 9.9%
   * - setup WNS / TNS at SS
     - -2.5 ps / -2.5 ps, one endpoint
   * - hold at SS / FF
     - +11.6 ps / -0.08 ps (before the clock tree and hold repair)
   * - scan chains
     - 12 of 547 to 548 flops
   * - supply check
     - VDD and VSS connected

Every failing endpoint lies in ``line_merge`` S10, on the in-quad line
compare::

    u_line_merge.s10_lane_base[2][1] -> u_line_merge.s10_match[1][28]   -2.5 ps, 18 stages

The worst path fans ``s10_lane_base`` out to 17 and then 23 loads before the
compare. This is within the placement target of -45 ps, so the RTL was left as
it is. S10 is the stage to watch through the clock tree and routing, and
duplicating that register would give it about 50 ps.

``signoff run signoff/slice.toml --early`` on the placed database gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing.
