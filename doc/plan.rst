Quahog-TFE plan
===============

Quahog-TFE is the texture-address front end of a headset GPU. One cluster
serves four shader cores. Each core has its own address slice, and the four
slices sit as mirrored pairs on either side of a spine. A slice takes one quad
a cycle (four lanes of FP32 texture coordinates, a tile position, an eye bit
and a descriptor index), looks up the tile's shading rate, computes the level
of detail and the bilinear footprint of every lane, merges the texel lines of
the two eyes, and issues up to two line requests a cycle toward the L1 banks.
Lane weights and line slots wait in a latency FIFO for the filter unit. The
spine holds the L1 crossbar, the lane-data queues, the APB registers, the
table loader and the BIST scheduler.

The ports and registers are specified in ``interface.rst``. This note covers
the structure, the clocks, the floorplan and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - slice
     - ``tfe_slice``
     - ``u_slice0`` to ``u_slice3``
     - 26,000
   * - cluster
     - ``tfe_cluster``
     - top
     - 14,000 of its own, 118,000 in all

The slice is hardened once and placed four times from one abstract. Slices 0
and 2 sit left of the spine unmirrored (R0), slices 1 and 3 right of it
mirrored about the vertical axis (MY). Slices 0 and 1 are the north pair.

``LANES`` (a parameter of ``tfe_slice``) is 4. Only 4 is implemented: at 2 a
quad would need two cycles and the cluster would fall to 8 lanes a cycle,
below the throughput target.

Clocks and modes
----------------

The core clock is the eye-buffer pixel rate: two eyes of 2,160 x 2,160 pixels
at 120 Hz are 1.12 G pixels a second, so ``clk`` runs at 1.12 GHz
(892.8 ps). ``pclk`` runs the APB at 100 MHz and is asynchronous to it.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - ``clk``
     - ``pclk``
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - 892.8 ps
     - 10 ns
   * - ``bist``
     - as ``func``, and every slice's ``bist_run`` = 1
     - 892.8 ps
     - 10 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - 4 ns
     - 4 ns

Setup uncertainty is 27 ps and hold 8 ps in every mode. Derates are 5% early
and late on cells and nets and 10% on the SRAM macros, which have only a
typical view. Setup is met at SS (0.63 V, 100 C, maximum RC) and hold at SS
and FF (minimum RC).

Each reset has one synchronizer in the spine with asynchronous assertion and
synchronous release. All other flops use a synchronous reset taken from it,
because ASAP7's scan flops have no asynchronous reset. The core reset reaches
each slice's ``rst_n`` port through a register next to the slice.

Crossings between ``pclk`` and ``clk`` are four-phase level handshakes through
two-flop synchronizers (``sync_cell``), with the data held until acknowledged.
A core reset raises a flag in the core domain that stays up until the APB side
acknowledges it, so a reset shorter than a ``pclk`` period is still seen.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - work
   * - S1
     - ``quad_input``
     - quad port registers, ``quad_ready``
   * - S2 to S3
     - ``rate_lookup``, ``descriptor_read``
     - map and descriptor addresses into the collars' pin registers, macro
       access, the tile's rate code selected in the cycle the word returns;
       FP32 to fixed point in parallel
   * - S4 to S6
     - ``derivative_lod``
     - lane differences, rate scaling, level of detail and its clamps
   * - S7 to S9
     - ``texel_address``
     - level base, texel coordinates at the level, bilinear footprint, the
       16 corner line addresses
   * - S10
     - ``line_merge``
     - unique lines of the quad and each corner's index
   * - S11
     - ``line_merge``
     - cross-view merge against the pairing buffer, slots, lane-data entry,
       the stall register
   * - S12
     - ``request_queue``, ``latency_fifo``
     - two line requests a cycle to the spine; the lane-data entry into the
       FIFO

S1 to S11 advance or hold together on one registered stall, computed by the
merge stage from its decision and from the room left in the request queue, the
FIFO and the slot ring after the quad now in S10. ``quad_ready`` is a separate
register that is low for that stall, for a load's write slot, while BIST holds
the input and in reset. A quad that is accepted therefore always has room, and
no stage needs a skid buffer. The stage clock gates are enabled during reset,
so the stage valid bits clear.

Only an eye-0 quad opens a pair, and only with the eye-1 quad in the very next
slot. A stream that loses its alignment (for example through a load's empty
slot) therefore issues the stray eye-1 quad alone and pairs again from the next
eye-0 quad.

Latency
-------

Latency runs from the quad's transfer at the cluster pin to the cycle its last
line request is presented to its bank.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - S1 to S12 in the slice
     - 12
   * - crossbar (queue, merge and arbitration, output register)
     - 3
   * - last of 16 lines, two a cycle
     - 7
   * - total, worst case
     - 22
   * - limit
     - 24

The worst case is a pair of 8-line quads with no shared line, or a lone quad
of 16 lines.

Links and credits
-----------------

Every slice port is registered next to its pin and every spine end of a link
is registered in the spine, so no combinational path crosses a slice edge.
Flow control on the links is by credits. The round trip is five cycles (slice
port register, spine register, queue pop, credit register, slice credit
count), so each request-port queue and each lane-data queue in the spine has
six entries.

A slot of the slice's ring of 256 is freed only when the last lane-data entry
naming it has been taken at ``filt_``. The ring therefore covers the FIFO, the
link and the spine queue together. At two lines a cycle it wraps in 128 cycles
at the earliest, and the filter-unit rule in ``interface.rst`` keeps a slot
bound to its line until the entry that frees it is taken.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1

   * - in each slice
     - macro
     - size
     - ports
   * - rate map, one per eye
     - ``fakeram7_128x64``
     - 16.72 x 21.60 um
     - 1 rw
   * - descriptor table
     - ``fakeram7_64x256``
     - 33.25 x 46.80 um
     - 1 rw
   * - latency FIFO bank, two
     - ``fakeregfile_128x64``
     - 8.36 x 33.60 um
     - 1 r, 1 w

A rate map holds 34 x 34 four-bit codes, 16 to a word and 3 words to a tile
row (102 of 128 words). Every macro sits behind a wrapper and a BIST collar
(``sram_collar``). The collar's mux is ahead of the registers that drive the
macro pins, and a rate map's comparator reads the macro output through a
capture register that loads only during BIST, so neither adds to the
functional paths around the macro.

One March C- sequencer in each slice drives its five collars in parallel.
March C- is 10 operations a word, so the 128-word macros take 1,280 cycles and
the descriptor table finishes early. With the drain of the pipeline and
queues and the synchronizers both ways, a run takes about 1,350 core cycles
from the APB write to status, against the budget of 12,000.

Scan and clock gating
---------------------

Every flop but the two reset synchronizers is a scan flop. ASAP7's scan flop
(SDFH) has only an inverted output, so chains invert at every stage, and the
platform's scan replacement does not work on ASAP7, so a script swaps the flops
after synthesis and stitches the chains by placement order. Chains hold at
most 800 flops and one clock. A slice has 12 chains, enough for 9,600 flops,
stitched inside the slice so all four instances share one order. The spine
has 11 chains for its ``clk`` flops and one for its ``pclk`` flops.

Clock gates (``clock_gate``, an ICG cell with its test enable on ``scan_en``)
gate each pipeline register group on its valid bit, the queues, the FIFO write
registers and all BIST registers.

Floorplan
---------

The slice is 109.566 x 163.35 um, 1.5:1 with its long edge on the spine, at
54% utilization counting cells, taps and macros over the core. The outline is
sized from the first synthesis (runs/r01):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis (42,832 cells, 6,574 flops)
     - 5,783 um2
   * - scan flops in place of plain ones
     - 479 um2
   * - growth to placement repair
     - 1.02
   * - macros
     - 2,840 um2
   * - core at 54%
     - 107.406 x 161.19 um
   * - die, with a 1.08 um margin
     - 109.566 x 163.35 um

The planned outline of about 95 x 142 um assumed 26,000 cells. Data flows from the
outer (west) edge to the spine (east) edge of the R0 abstract. The rate maps
and the descriptor table sit on the outer half at the north and south ends, so
the middle of the outer edge stays open for the quad pins, with their pin edges
facing the logic. The FIFO banks sit near the spine edge with their pins facing
the logic. The channel in front of every macro's pin edge is kept free of other
macros for hold buffers. Edge pins are on M4 and M6.

The cluster is 260.172 x 353.43 um: two slices of 109.6 um and a spine of
30.24 um across, two slices of 163.4 um and a channel of 9.45 um down, inside
the 12 um limit. Slice
origins lie on a y grid of 8.64 um, the least common multiple of the 0.27 um
row and the 0.192 um M6 reservation pattern, so an MY instance keeps every
track.

Layers and the M6 reservation
-----------------------------

Slices route M1 to M6 and the top routes to M7. M8 and M9 carry power. Every
third M6 track (64 nm pitch, so one in each 192 nm) is kept free over the whole
cluster for the shader cores' load and store buses that cross it. Slices leave
those tracks empty of signal and supply metal, and so does the top's own M6
routing. M6 is horizontal and MY keeps y, so one pattern serves both
orientations. The crossbar runs north to south on M5 and M7 in the spine and
on M7 over the slices.

Power
-----

The slice has M1 and M2 follow-pins, M5 straps and one-track M6 straps outside
the reservation, which are its power pins. M5 straps over each macro reach its
M4 supply pins. The cluster lands M7 straps on the slices' and the spine's M6,
then M8 and M9, and is fed at a model of its bumps: VDD and VSS pads 16 um wide
on a 100 um pitch each, interleaved, on M9.

The static IR-drop limit of 3% of the supply is shared between the levels,
since their drops add: 1.3% to the slice, fed at its M6 pins, and 1.7% to the
cluster. At the TT supply of 0.7 V that is 9.1 mV and 11.9 mV. SRAM power for the
analysis is 2 mW per 128x64 macro and 4 mW per 64x256 macro, 12 mW a slice.

Cluster grid
~~~~~~~~~~~~

The workload draws 166.5 mW at TT (r08), so each rail carries about 240 mA,
and each slice about 58 mA of it (40.4 mW). We size the grid for that current
within 11.9 mV.

* Bumps. The pads form a checkerboard on a 50 um grid, so that like pads repeat
  every 100 um along rows and columns. The die holds 35 sites. The north-east
  corner site is left empty, which gives each rail 17 pads and about 14 mA a
  pad. The r08 model had 12 VDD and 6 VSS pads, and VSS dropped 6.9%.
* M9 and M8 carry no signals. Both are a mesh of 1.44 um straps, VDD and VSS
  alternating every 2.5 um, so each rail has 29% of each layer (a sheet of
  about 1.4 ohm a square per rail at M7's 0.40 ohm a square, since the kit
  gives M8 and M9 none). A pad lands on the three VDD or four VSS straps that
  run under it. No M9 shape is wider than its strap, below the 2 um maximum
  (M9.W.5 failed on r08's 16 um pad shapes). A strap that would cross the
  core's edge is left out, and M7 ends at the core, so that the pins on the
  north and south edges stay reachable on M7.
* M7 keeps its 0.544 um straps at 3.072 um a rail, because M7 is also the top's
  signal layer over the slices. A strap only carries current across the
  2.5 um between M8 straps of its rail.
* M6 landing. One V6 cut joins each M7 strap to each slice pin of its rail,
  about 1,470 cuts a rail in a slice, or 40 uA a cut.
* Slice pins. A slice has 42 VDD and 41 VSS pins, each one M6 track (32 nm)
  by 107 um, about 12 ohm per um. Grid analysis draws a pin box's current at
  the box's centre, so with one box a pin each strap's 1.4 mA entered at one
  point up to 1.5 um of single track from the nearest landing. On the r09
  floorplan that track alone was 1.7% of the drop. The pins are now drawn as
  one box for each M5 strap that feeds them, about 24 a pin, so each box
  carries about 60 uA.

``flow/scripts/ir_estimate.tcl`` compares grids on a floorplan, with the
slices at the power of their own run and the spine left out. It read 5.2%
(VDD) and 6.3% (VSS) on the r08 grid, against 5.75% and 6.90% in r08's
sign-off. With the mesh and pads above but one box a slice pin it read 3.3%
on both rails. With the pins in segments it reads 0.44% and 0.37% on the
r09 floorplan. The estimate is only used to compare grids; sign-off's ``ir``
is the measurement.

Cluster clock
-------------

The ``clk`` pin sits on the south edge. Its trunk (the port buffers that
placement leaves on the long net) ends at the first buffer of the tree. From
there:

* The spine's registers hang on the tree that the tree builder makes, with
  its 101 clock gates as sinks. The builder balances the gated branches
  against the free-running ones only coarsely (r08: 442 to 571 ps at SS), so
  ``flow/cluster/leaf_balance.tcl`` delays every leaf net that arrives early
  by a buffer at its root, in up to four rounds, until each leaf lies within
  20 ps below the late end of the spine's registers (the 98th percentile).
* Each slice's ``clk`` pin has a branch of its own from the trunk
  (``slice_clocks.tcl``). A slice's registers lie between its minimum and
  maximum clock tree paths behind the pin, 207 to 341 ps at SS and 126 to
  207 ps at FF in the routed slice's views. A branch gets buffers until the
  slice's middle register lies within 12 ps of the spine's mean at SS; where
  the slices are late instead, the spine's tree gets the buffers.
* The spine's port registers are ordinary sinks of that tree. The port-skew
  limit (5% of the period, 44.6 ps) is measured against the mean of the
  spine's own registers, so after the balance every port register lies
  within it. ``flow/scripts/route_skew_eco.tcl`` moves any that the routing
  pushes out, by swapping the clock cells above them to a faster or slower
  threshold.

The views are written without the slice's derates, one corner a session,
exact at the slice's constraints' boundary (``scripts/handoff/exact_liberty.tcl``),
each with an early companion. The cluster's flow and sign-off read the early
view at FF and the late one at SS and TT, and the slices take the common
derates there (runs/r17, runs/r18). Flat timing (``make flat-timing``)
remains the measure of the slice edges.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - measured by
   * - period at SS with scan flops, gates, OCV and uncertainty
     - 892.8 ps
     - signoff, flat timing script
   * - cells
     - slice 26,000, top 14,000 of its own
     - synthesis
   * - quad to its last L1 request
     - 24 cycles, 22 planned worst case
     - bench figure ``quad_latency_cycles``
   * - throughput
     - 16 lanes a cycle
     - bench figure ``lanes_per_cycle``
   * - BIST
     - 12,000 cycles, about 1,350 planned
     - bench figure ``bist_cycles``
   * - IR drop
     - slice 1.3%, cluster 1.7%
     - signoff ``ir``
   * - SLVT
     - 28% of cells at each level
     - own script
   * - scan
     - 800 flops a chain
     - own script
   * - slice utilization, aspect
     - 54%, 1.5:1
     - own script
   * - channels
     - 12 um
     - own script

Port budgets at the slice, counted from the mean clock arrival at the
registers:

.. list-table::
   :header-rows: 1

   * - slice edge
     - func and bist
     - shift
   * - outer (``quad_``)
     - 0.50 ns in and out
     - 2.0 ns
   * - spine
     - 0.45 ns in and out
     - 2.0 ns

On the outer edge this leaves 100 ps of the cluster's 400 ps budgets for the
top's port buffer into 10 fF and its short wire. On the spine edge each side
gets half the period. In shift the slice leaves 1.0 ns of the 4 ns period for
the run between its edge and the cluster pin. The same budgets hold for all
four placements, and they hold only if the top balances its tree to the
slices' insertion delay.
