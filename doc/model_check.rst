Model checking of the request link
==================================

The ordering rules of the request link were checked with two small Murphi
models before the RTL of ``line_merge``, ``request_queue``, ``latency_fifo``,
``l1_crossbar`` and ``lane_output`` settled. ``formal/request_link.m`` holds the
messages between the slices, the spine, L1 and the filter unit.
``formal/merge_stage.m`` holds the merge stage of one slice cycle by cycle.
Both are checked with Rumur (Debian package ``rumur``) by ``make model``, which
fails when either model finds an error. The run is not part of CI.

Request link model
------------------

Two slices share two L1 banks over two line addresses (the bank is the low bit
of the line, as ``line[2:0]`` is in the cluster). Each slice has a ring of 4
slots. A step of the model is one message moving. A slice issues a lone quad or
a pair of one or two lines, takes their slots from the ring and sends one
request per line on either port, one credit each. The spine keeps a queue per
port (2 entries, 2 credits). The crossbar's arbiter for a bank picks any port
head on that bank, which covers every round-robin order, and the other slice
joins with a head that holds the same line. Two requests of one slice are never
merged. The bank output register is held until the grant, and the grant gives
the line to the filter unit of every slice in the mask. Lane-data entries go
through the latency FIFO, the lane link and ``lane_output`` in order. The filter
unit takes the head only when every line it names has returned, and the
transfer frees ``free_count`` slots of the ring.

We check:

* the ring never hands out a slot that is still named by an entry, queued as a
  request, or held by the filter unit (``slot reused before its last use``);
* no request is granted twice, and no line returns into a slot that still holds
  one;
* every slot with a request or a returned line is assigned, and an entry names
  only assigned slots;
* the filter unit reads, for every slot an entry names, the line requested with
  that slot (``filter read a line of another quad``);
* entries reach the filter unit in issue order (``slot_base`` equals the ring
  tail at each transfer);
* request credits are conserved and no port queue overflows;
* no deadlock. Without new quads every rule moves a message on, so the model
  ends in a state where nothing can move. We require that such a state has
  nothing in flight, which also catches a lost request (its entry waits for
  ever).

What the model leaves out:

* Link delays and credit return delays. Credits and ``lane_credit`` come back
  when the entry leaves its queue. A later return only narrows what the slice
  can do.
* The latency FIFO, the lane link and ``lane_output`` are one queue of 2
  entries. With 4 entries one slice alone has 108,548 states against 4,724,
  which puts two slices far past 5 minutes. Their credits are covered by the
  merge-stage model.
* The slice request queue. Requests go to a port at issue. The order in which
  the queue presents them is checked in the merge-stage model.
* L1 latency. A line reaches the filter unit when the bank grants it.
* The second entry of a pair names the whole union. Naming fewer shared lines
  changes nothing, because the first entry has already waited for them.

Merge stage model
-----------------

One rule is one rising edge of ``clk``. The front (S1 to S9) is not modelled.
When the pipeline advances, S10 takes whatever the front offers: an empty slot,
or a quad of either eye with its set of unique lines. The model holds S10, S11,
the pairing buffer, the stall register, the request queue with two sends a
cycle and a credit per send on each port, the latency FIFO, the lane link with
its credits, and the slot ring freed in entry order by ``free_count``. The
environment returns request credits and takes lane data at any cycle, the
latter only when every line the entry names has left the request queue.

* An eye-0 quad in S11 opens a pair when S10 holds an eye-1 quad and both have
  at most ``PAIR_MAX`` lines. Its entry gets ``free_count`` 0 and its lines go
  into the pairing buffer.
* The eye-1 quad issues only its lines that the buffer does not hold. Their
  slots follow the eye-0 slots, and its entry frees the union.
* Every other quad issues alone, so an empty slot or a quad of the same eye
  between them breaks the pair.
* The stall register is computed each cycle from the quad that will be in S11
  next cycle, at its full line count, and the room left after this edge. No
  credit is expected in the next cycle. There is no skid buffer and no bypass.

Sizes are scaled from the slice. Quads have 1 or 2 lines over 2 addresses and
pair only when both have a single line (8 of 16 in the slice). The ring has 4
slots, the request queue 2 entries, each port 2 credits, the FIFO 2 entries and
the lane link 2 credits. Quads of up to 3 lines over 3 addresses, pairing at
2 lines, did not finish: with a ring of 5 and a request queue of 3 the run had
5.6 million states after 5 minutes on 2 threads, and with one credit per port,
one lane credit and a ring of 4 a single thread had 1.8 million after
2 minutes, both still going.

We check that no quad is lost, repeated or reordered (a tag that alternates
with every accepted quad is compared at the filter), that a slot is used only
after it is assigned and freed only after its last use, that slots free in
ring order, that a pair is always completed by the quad right behind its eye-0
quad, that a quad let into S11 always finds room in the request queue, the FIFO
and the ring, and that the stall never holds with nothing left below it to
drain.

Results
-------

Both runs use 4 threads, with the C code compiled at ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - time
     - result
   * - ``request_link``
     - 8,872,754
     - 42,755,892
     - 190 bits
     - 171 s
     - no error
   * - ``merge_stage``
     - 670,040
     - 11,389,168
     - 109 bits
     - 24 s
     - no error

Neither model found a fault in the rules as specified. To show that the checks
can fail, we changed one rule at a time in a copy of a model. Each change gave a
counterexample within a few steps.

.. list-table::
   :header-rows: 1

   * - change
     - check that failed
     - steps
     - case it represents
   * - two requests of one slice for one line merge at the bank
     - no deadlock (one slot never returns)
     - 4
     - one slice, one line on both request ports at once
   * - the filter unit keeps the lines of slots it has freed
     - slots in flight are assigned
     - 4
     - a slot reused after the ring wraps, its new line late
   * - a pair frees its slots with its first entry
     - slots in flight are assigned
     - 4
     - a pair whose second entry is held at ``filt_``
   * - the stall ignores the slot ring
     - slot ring overflow
     - 7
     - lone wide quads with ``filt_ready`` low
   * - the stall lets the FIFO fill one entry too far
     - latency FIFO overflow
     - 7
     - narrow quads with ``filt_ready`` low
   * - request queue shallower than the widest quad
     - no deadlock (permanent hold)
     - 2
     - a lone 16-line quad

Rules the models had to fix
---------------------------

The interface note did not state these. The models assume them, and the RTL
must follow them.

* The filter unit forgets the line of every slot that an entry frees (slots
  ``slot_base`` to ``slot_base + free_count - 1``) when it takes that entry. The
  filter-unit rule counts a line as returned only if it came back after its
  slot was last freed. Without this the filter unit takes an entry on the line
  of the slot's previous use.
* L1 returns a line once per slice in the mask of a granted request.
* The crossbar merges only port-queue heads that meet at the arbiter. A request
  already in a bank output register takes no other slice's request. When both
  heads of a slice hold the winning line, exactly one of them joins. Which one
  is free.
* Every request that leaves a spine port queue returns its credit, a joined
  request as well as the winner.
* A pair's slots are contiguous. The eye-1 quad's new lines take the slots
  right after the eye-0 lines, with no other issue between, so ``slot_base``
  plus an index reaches every line of the union.
* The first entry of a pair names only eye-0 lines, and the filter-unit rule
  applies to it alone, so it can be taken before the eye-1 lines return. The
  second entry frees the whole union.
* The slice keeps the ``free_count`` of every entry it has sent until that
  entry's ``lane_credit`` pulse, up to the 6 lane credits, and frees the ring in
  that order.
* The pair is decided while the eye-0 quad is in S11, from the quad in S10. A
  hold keeps both in place and does not break the pair.
* The stall is computed from the quad that will be in S11 in the next cycle,
  at its full unique-line count even when it will merge as an eye-1 quad, and
  from the room left after the current edge (this cycle's sends, FIFO read and
  ring frees included). It counts no credit for the next cycle.
* Because of that rule the request queue must hold at least 16 entries (the
  widest quad) and the ring at least 16 slots, or a lone 16-line quad holds
  the pipeline for ever.
* The request queue sends up to two requests a cycle from its head, in order,
  the older one on port 0 when port 0 has a credit. The request-link model
  allows any port, so other orders are equally safe.

Running
-------

``make model`` builds both verifiers under ``build/murphi/`` and runs them with
4 threads. It needs ``rumur`` and a C compiler. Each run writes its log next to
the verifier, and a run that finds an error prints the trace and fails.
