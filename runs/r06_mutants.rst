r06: testbench against the mutant survivors
===========================================

The mutant check draws 30 mutants over all modules and 20 in control logic,
and the benches must catch 26 and 14 of them. On the RTL of e203752 the
testbench of c0d2fcb caught these (``signoff run signoff/NAME.toml --only
mutants -j 3``):

.. list-table::
   :header-rows: 1

   * - level
     - general, before
     - general, after
     - control, before
     - control, after
   * - cluster
     - 21 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - slice
     - 25 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20

"After" is the testbench of 4e06477. A second draw (``--seed 2``), which the
new tests were not written against, gave cluster 29 of 30 and 18 of 20, and
slice 28 of 30 and 19 of 20. All 11 runs pass on the unmutated design and take
3.2 s of simulation together.

What was added, and what it caught:

.. list-table::
   :header-rows: 1

   * - test
     - mutants caught
   * - a broadcast load while one slice is held by its lane data must wait for
       that slice, for each slice in turn (``load``)
     - slice 2 ``load_done``, loader ``pending[3]``
   * - a load at an idle slice holds ``quad_ready`` low for exactly one cycle
     - slice 12 (``load_slot_next``)
   * - resets with every stage full, then a BIST that must finish
       (``reset_core``)
     - FIFO pointers that skip the core reset
   * - BIST started one cycle after a wide quad's first access (``random``)
     - ``idle_seen[2]``, ``line_merge`` busy
   * - stuck bits added after the last write to word 127, found only by the
       final read pass (``bist_fault``)
     - collar compare mutants
   * - the ``edges`` case from the model: every level of detail for 14 sizes,
       derivatives around powers of two, eye-1 corners against every eye-0
       line, pairs across line-address boundaries, map words at every one-bit
       address
     - cluster 14, 16, 28; slice 2, 17, 20, 24

Survivors that no input sequence reaches:

* Cluster 17, ``leading_one`` ``value[22]`` stuck at 0 (slice 3, du/dy). It
  moves the top-bit index only when that index is 22, and the level of detail
  is then far above its cap of min(log2 w, log2 h) - 2 for the true and the
  mutated index alike.
* Cluster 24, the APB side of the BIST acknowledge armed without first seeing
  it low. An APB reset drops ``bist_request`` at its first ``pclk`` edge, and
  the core lowers ``start_ack`` within four ``clk`` cycles. The APB side needs
  at least four ``pclk`` edges to leave reset, so the acknowledge is always low
  by then. Only a stopped core clock would show the change.
* Cluster control 95, ``s10_lane_slot[0]`` bit 0 stuck at 1 (slice 2). Corner 0
  is always the first corner of lane 0, so the bit is 1 from the first quad on,
  and nothing reads it before.

The second draw left similar ones (leading-one bit 21, extra rate-map reads
for eye-0 quads that only happen while the pipeline advances, an always
enabled read-address clock gate of a FIFO bank, ``load_pending``,
``queues_quiet``, the reset of ``s8_valid``). Gate-level simulation and
coverage were run again on the new testbench in the whole sign-off runs
(``runs/r07``).
