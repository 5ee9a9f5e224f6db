r07: cluster clock tree and routing on the routed slice
=========================================================

The cluster was taken from placement through the clock tree, global and
detailed routing on the routed slice's views (``make -C flow cluster-cts
cluster-grt cluster-route cluster-final cluster-gds``). A first pass used the
views of r04; the final pass used the slice rebuilt afterwards, whose LEF has
the same pins and obstructions, so only the stages from the clock tree on were
redone for it.

Clock tree
----------

The tree builder takes the slices as macro sinks and balances the spine's
registers to the latest register in their views (the ``max_clock_tree_path``
arc). The spine's registers then arrived 110 ps after the slices' middle
register at SS, and 520 to 706 ps after the clock edge::

    ARRIVAL slow spine registers: 6979, 519.5 to 706.0 ps, mean 606.8 ps
    ARRIVAL slow u_slice0/clk: 250.8 ps, registers 425.4 to 569.0 ps (middle -109.7 ps from the spine mean)

The slices' clock pins now leave the clock net before the tree is built
(``flow/cluster/cts_setup.tcl``). Afterwards each gets a buffer of its own on
the trunk, the net that feeds the tree's first buffer, and delay buffers go
between the trunk and the spine's tree until no slice is late by more than
6 ps (``flow/cluster/slice_clocks.tcl``). Tapping the slices off nets of the
built tree served the r04 views but left them 36 to 89 ps late once the
rebuilt slice's insertion delay grew by 30 ps. Clusters of at most four clock
gates within 20 um narrowed the gated branches' spread.

Ports
-----

Each input port's first buffer had been placed up to 60 um from its pin, so
the port's BUFx2 drove 27 fF at 212 ps of slew into a clock gate's enable.
``flow/cluster/port_buffers.tcl`` moves each one to its pin and gives any
output port a buffer of its own. In the functional modes setup is no longer
checked from ``scan_in`` or to ``scan_out``: those paths carry shift data only,
run from the south edge to the north slices, and are timed at 4 ns in shift.
Hold stays checked.

Placement
---------

On the r04 pass one enable net missed by 269 ps after global routing. Its
clock gate had been placed in the south margin under a slice, and the router
took it 400 um round through the channel and the east margin, since only M7
crosses a slice. The margins beside the slices now carry 20% density
blockages for global placement, which took the cells there from 2,019 to 880.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold
     - notes
   * - placement (ideal clocks, flow mode)
     - -21.1 ps, 218 endpoints
     -
     - mostly ``scan_en`` into SE, not timed in sign-off; 23,200 cells, 7.4% SLVT
   * - clock tree and repair
     - -52.4 / -140 ps
     - +9.2 ps
     - 5 clock-gate enables; 6,043 hold buffers; 31,083 cells
   * - global route and repair
     - -12.0 / -23.1 ps
     - +10.0 ps
     - no overflow, 502,273 um; 771 more hold buffers; 32,018 cells
   * - detailed route
     -
     -
     - 12,131 / 1,962 / 1,236 / 57 / 6 / 6 violations after iterations 0 to 5 (on 6 threads)

The r04 pass was routed up to its third iteration (1,480 violations) and then
stopped to free the threads for the final pass, so no routed cluster exists on
the r04 views.

The final pass's detailed route was lost in its seventh iteration, with 2
violations left, when the session that had started it ended. It was started
again from the same global route on 14 threads
(``make -C flow cluster-route CLUSTER_VARIANT=final``) and repeated the first
run's counts exactly: 12,131 / 1,962 / 1,236 / 57 / 6 / 6 / 2 / 2 after
iterations 0 to 7, in 46 minutes. Two violations were still left in its
stubborn-tile iterations when this record was written, so the cluster has no
routed database, final report or GDS yet, and its routed timing, DRC, IR drop,
flat timing, scan shift and sign-off are not measured.

Open from this run:

* The worst setup endpoints after the tree and at global route are clock-gate
  enables driven straight from the ``filt_ready`` and ``l1_gnt`` ports through
  two or three gates. Each gate sits at the head of its branch, about 190 ps
  ahead of the registers' mean, and needs 80 to 96 ps of setup, so the 400 ps
  input budget leaves these enables 12 to 52 ps short after the tree. The
  cells are already SLVT. Registering those inputs before they reach a gate
  enable would remove the paths, at the cost of an RTL change and a new
  synthesis.
* After the tree, 73 of 1,495 port-path registers lay more than 44.6 ps from
  their mean at SS (-49.1 to +41.6 ps), none at FF, so sign-off's port-skew
  item is likely to fail.
* No hold repair after routing is scripted at this level; ``cluster-eco``
  swaps thresholds only.
