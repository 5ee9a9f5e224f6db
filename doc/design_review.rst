Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
failing case. A second reading of the plan added the cases R2-1 to R2-6. The
last column names the bench run (``+test=NAME``) or flow run that covers the
fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With single-register links, a request that loses arbitration is known
       to the slice 4 to 5 cycles later, after more requests have overwritten
       it. Waiting for each grant gives 0.4 lines a cycle, not 2.
     - high
     - Credit-based links with 6-entry queues in the spine (5-cycle round trip
       plus one).
     - ``backpressure`` (random ``l1_gnt`` and ``filt_ready``, every request
       and entry once)
   * - DR2
     - Two pairs of one slice need line X on one bank. The crossbar merges
       them, and a merged request has one slot per slice, so one slot is
       never filled.
     - high
     - Requests merge only across slices. A second request of one slice for a
       line takes its own bank cycle.
     - ``merge`` (back-to-back pairs of one slice on one line and bank)
   * - DR3
     - Slots freed at the FIFO pop are reissued while popped entries still
       wait in the links, so the filter unit reads another quad's line.
     - high
     - A slot is freed only when the last entry naming it is taken at
       ``filt_``. A line shared by a pair is freed with the second entry.
     - ``backpressure`` (long ``filt_ready`` stalls, filter-rule assertion),
       request-link model
   * - DR4
     - A pair of 16-line quads needs 32 lines at two a cycle and misses the
       24-cycle limit.
     - high
     - Pairing only when both quads have at most 8 lines. Wider quads issue
       alone.
     - ``latency`` (figure ``quad_latency_cycles``)
   * - DR5
     - A queue of every in-flight quad at the merge stage (5,440 flops) does
       not fit the slice.
     - high
     - S1 to S11 hold together on one registered stall. No merge queue.
     - first synthesis count, utilization script
   * - DR6
     - A registered ready stays high one cycle after the last credit is
       taken, so one quad too many is accepted and lost.
     - medium
     - Removed with DR5: a quad is accepted only when the pipeline will
       advance.
     - ``backpressure``, ``merge`` (stalls at the input, no quad lost)
   * - DR7
     - Core reset alone during a load leaves the APB request high, and the
       core acts on it after reset. APB reset alone creates a false request.
       A BIST run cut by a core reset never shows done.
     - high
     - Four-phase handshake, each side acting only after seeing the request
       low after its reset. The core reset is seen from APB and aborts
       waiting accesses and BIST with status.
     - ``reset_core``, ``reset_apb``, ``bist``
   * - DR8
     - BIST started during traffic overwrites FIFO entries, takes the maps
       from quads in flight, and leaves the tables zero with no error.
     - high
     - BIST holds the input, waits for the slices and queues to empty, and
       marks the tables invalid until reloaded. Loads and a second start
       answer ``apb_pslverr``.
     - ``bist`` (start in mid-traffic, reload, traffic again)
   * - DR9
     - The slice took more of the cluster's outer-edge budget than the top's
       port buffer leaves, and the scan budget left nothing for the top.
     - medium
     - Slice outer edge 0.50 ns, spine edge 0.45 ns, shift 2.0 ns.
     - flat timing across both levels in all three modes

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - One flop served as both ``quad_ready`` and the stall. A BIST start
       under traffic lowers ready, which stops every stage, so the slice
       never empties. The same coupling keeps stage clocks off in reset.
     - high
     - ``quad_ready`` and the stall are separate registers. Ready is low for
       the stall, a load slot, BIST and reset. Stage valid bits clear in
       reset with their clocks enabled.
     - ``bist`` (start in mid-traffic), ``reset_core``
   * - R2-2
     - Lane data carried only slots and weights, so two lanes at different
       texels of one line with equal fractions looked the same to the filter
       unit.
     - high
     - Each lane carries its texel position in the line (2 + 2 bits) and
       four corner indices into the issue list, with 4-bit fractions, in
       the 128-bit entry.
     - every run (lane data compared field by field)
   * - R2-3
     - A filter unit that took lane data before its lines returned freed a
       slot that was then reused while the first line was still outstanding.
     - high
     - The filter-unit rule in the interface: an entry is taken only when all
       its lines have returned. The bench's filter model holds the rule and
       asserts it.
     - ``backpressure`` (filter-rule assertion)
   * - R2-4
     - A core reset shorter than a ``pclk`` period was never seen by the APB
       side, and a waiting access hung.
     - high
     - The core reset sets a flag that stays up until the APB side
       acknowledges it.
     - ``reset_core`` (short reset during a waiting access)
   * - R2-5
     - One empty slot between the eyes misaligned every later pair and
       halved throughput.
     - medium
     - Only an eye-0 quad opens a pair. A stray eye-1 quad is issued alone.
     - ``merge`` (lone eye-1 quad, then aligned pairs again)
   * - R2-6
     - The rate map was indexed with a coarse screen position.
     - high
     - The position at the port is the full-resolution tile index, which
       indexes the map directly.
     - every run (rate taken from the tile's map word)
   * - R2-7
     - Second reading of an RTL change. In r08 the worst setup path at SS
       (-17.9 ps) ended at the enable of the head-register clock gate of a
       lane-data queue, fed from ``filt_ready[3]``, and ``l1_gnt`` fed the
       enables of the bank output and skid gates. The change opens the head
       gate while an entry is stored, the output gate on
       ``skid_held || push_valid`` and the skid gate on
       ``out_held && push_valid``, with ``take`` and ``out_load`` selecting
       the data behind them.
     - medium
     - No change at the ports or registers was found. ``take`` and
       ``out_load`` imply the new enables, so every load of the old RTL still
       happens, and the head holds while ``head_valid`` is high without a
       pop. A push taken by the skid register while the output is free is
       never selected, because ``skid_held`` stays low then and rises only at
       an edge where the skid register takes that same push. Reset values,
       credits, scan and BIST idle are as before. Timing of the new paths
       from the ports to the data registers is not yet measured.
     - all eleven bench runs, whose L1 grants, lane-data transfers and
       accepted quads equal those of the previous RTL cycle for cycle once
       the bench's random draws no longer depend on process order; sign-off
       bench, coverage and mutants (99.8% of lines, 98.6% of branches, 28 of
       30 and 19 of 20 mutants caught); ``make model``
