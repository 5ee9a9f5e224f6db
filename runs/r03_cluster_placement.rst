r03: cluster through placement
==============================

The cluster was floorplanned around four copies of the slice's early abstract
(written from the placed slice of r02) and taken through placement and timing
repair (``make -C flow NUM_CORES=4 cluster-floorplan cluster-place``, 12
minutes).

The first run stopped in detailed placement at the supply check::

    [ERROR PSM-0069] Check connectivity failed on VDD.

The report listed only M1 to M4 shapes of the spine rows, which pointed at the
spine's own straps. Those were sound: the spine and channel rows have M5
straps with via stacks down to M2 and one-track M6 straps outside the
reservation, and M7 lands on them and on the slices' M6 pins. The cause was
one level up. pdngen starts each stripe layer with ground unless told
otherwise, so the M9 straps lay VSS under the VDD bumps and VDD under the VSS
bumps, and neither rail had a feed. The report stops at 10,000 shapes, which
is why only the lowest layers appeared.

The M9 stripes now start with power, and ``flow/scripts/m7_landing.tcl``
stops with an error when a bump does not sit on a strap of its own net::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - figure (func, ideal clocks, slices by their early abstract)
     - value
   * - SS setup WNS / TNS
     - +2.5 ps / 0
   * - FF setup WNS
     - +158.0 ps
   * - hold WNS at FF / SS
     - +14.8 ps / +40.1 ps
   * - own cells after repair (after synthesis)
     - 23,358 (20,129), 7,336 flops
   * - SLVT share
     - 7.7%
   * - die
     - 260.172 x 353.43 um, spine 30.24 um, channel 9.45 um

The worst path is ``scan_in[23]`` to ``u_slice1/scan_in[11]`` at +2.5 ps, a
300 um run from the south edge to the north-east slice that matters only in
the functional mode's 400 ps input budget. The next are ``filt_ready[1]``
into ``lane_output`` and the crossbar's bank output, both at +32.5 ps.

``signoff run signoff/cluster.toml --early`` on this database gave SIGNOFF
PARTIAL with lock, placement, sdc, constrained and exceptions passing.
These figures rest on an abstract of the placed, not routed, slice and are
estimates.
