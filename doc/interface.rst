Quahog-TFE interface
====================

This note specifies what is seen at the ports and registers of the cluster
(``tfe_cluster``) and of the address slice (``tfe_slice``). The testbench and
the reference model in ``model/`` are written from it. Sizes come from
``rtl/common/tfe_pkg.sv``.

Conventions
-----------

* Every transfer on a valid/ready pair happens at a rising edge of ``clk``
  where both are high. A valid never waits for its ready, and a valid with its
  data is held until taken.
* At the cluster, per-slice fields are packed with the slice index outermost
  (slice ``s`` of ``quad_valid[3:0]`` is bit ``s``; of ``filt_data`` it is
  ``[128*s +: 128]``). Per-bank fields are packed with the bank outermost.
* Line addresses are 34 bits: a 40-bit byte address without its six low bits.
  A line holds a 4 x 4 tile of 32-bit texels. The L1 bank of a line is
  ``line[2:0]``.
* Bit fields are given LSB first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.12 GHz (892.8 ps)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion; synchronized in the spine
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``; may stop between APB accesses, while the core domain keeps working
   * - ``presetn``
     - in
     - APB reset, active low; synchronized in the spine

The spine is reset at every ``clk`` edge from the first after ``rst_n`` falls
to the fourth after it rises. The slices, behind their two reset registers,
are reset from the third edge after the fall to the same fourth edge after the
rise. A pulse may fall and rise between two edges, and the next edge then
counts as the first after both. So ``l1_req_valid`` and ``filt_valid`` are low
from the first edge after ``rst_n`` falls, ``quad_ready`` is low from the third,
and ``quad_ready`` rises again at the fifth edge after ``rst_n`` rises. Data
outputs (``l1_req_line``, ``l1_req_mask``, ``l1_req_slot``, ``filt_data``) are
only meaningful with their valid. After a core reset every slice is empty, its
slot ring starts at slot 0, and a BIST run that was in progress is aborted. The
SRAM contents are kept. L1 and the filter unit must be reset with ``rst_n``, so
that lines and entries in flight at a core reset are dropped. The ring restarts
at slot 0, so a line returned for a request made before the reset would
otherwise fill a new slot.

While ``presetn`` is low the core domain keeps running on its last
configuration, and a load already handed to the core domain is completed there.

Quad input (``quad_``)
----------------------

One quad of one eye per transfer. Lanes are the pixels of the 2 x 2 quad:
lane 0 top left, 1 top right, 2 bottom left, 3 bottom right.

.. list-table::
   :header-rows: 1

   * - port (slice)
     - cluster width
     - description
   * - ``quad_valid``
     - 4
     - a quad is offered
   * - ``quad_coord[255:0]``
     - 1024
     - lane ``l``: ``u`` at ``[64l +: 32]``, ``v`` at ``[64l+32 +: 32]``, IEEE FP32
   * - ``quad_tile_x[5:0]``, ``quad_tile_y[5:0]``
     - 24, 24
     - full-resolution 64 x 64-pixel tile of the quad in its eye buffer (0 to 33)
   * - ``quad_view``
     - 4
     - eye: 0 left, 1 right
   * - ``quad_desc[5:0]``
     - 24
     - descriptor index
   * - ``quad_ready``
     - 4, out
     - registered; low in reset, while the pipeline holds, for the write slot of a load, and while BIST holds the input

The shader core sends the position as the full-resolution tile index, so the
rate map is indexed without any scaling. Eye 0 is sent first: an eye-0 quad
followed in the next cycle by the eye-1 quad of the same pixels is the normal
stream.

Address computation
-------------------

Each quad gives exactly one lane-data entry and one request per line that it
issues. The arithmetic is exact and is the reference model's.

**Rate.** The map of eye ``quad_view`` is read at word
``(3 * tile_y + tile_x[5:4]) mod 128``. The code is nibble ``tile_x[3:0]`` of
that word (bits ``[4n +: 4]``). ``rate_x = min(code[1:0], 2)`` and
``rate_y = min(code[3:2], 2)`` are log2 of the coarse pixel size.

**Descriptor.** Word ``quad_desc`` of the descriptor table:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - ``[33:0]``
     - ``base_line``
     - line address of texel (0, 0) of level 0
   * - ``[37:34]``
     - ``width_log2``
     - ``w = clamp(field, 2, 11)``
   * - ``[41:38]``
     - ``height_log2``
     - ``h = clamp(field, 2, 11)``
   * - ``[45:42]``
     - ``min_lod``
     -
   * - ``[49:46]``
     - ``max_lod``
     -
   * - ``[255:50]``
     - reserved
     - ignored

Level ``L`` is ``2^(w-L) x 2^(h-L)`` texels, stored row by row of lines
(``2^(w-L-2)`` lines a row), and the levels follow each other, so level ``L``
starts at ``base_line + sum(2^(w+h-4-2k) for k < L)``.

**Fixed point.** ``fx(f) = floor(f * 2^16)`` as a 32-bit signed value,
saturated to ``[-2^31, 2^31-1]``. Denormals count as zero, NaN gives 0, and
infinities saturate.

**Derivatives.** ``dux = fx(u1) - fx(u0)``, ``duy = fx(u2) - fx(u0)``, and
``dvx``, ``dvy`` likewise, as 33-bit signed values. Their magnitudes are scaled
by the coarse rate: ``mux = |dux| >> rate_x``, ``mvx = |dvx| >> rate_x``,
``muy = |duy| >> rate_y``, ``mvy = |dvy| >> rate_y``.

**Level of detail.** For each nonzero magnitude ``m`` of ``mux``, ``muy`` (with
``s = w``) and ``mvx``, ``mvy`` (with ``s = h``), ``e = msb(m) + s - 16``, where
``msb`` is the index of the highest set bit. ``lod_raw`` is the largest ``e``,
or minus infinity if all four are zero. Then
``lod = min(min(max(lod_raw, min_lod), max_lod), min(w, h) - 2)``, so every
level used is at least 4 x 4 texels. ``wl = w - lod`` and ``hl = h - lod``.

**Footprint.** For each lane, ``X = fx(u) * 2^wl - 2^15`` (exact, signed),
``x0 = floor(X / 2^16)`` and ``frac_x = floor(X / 2^12) mod 16``; ``Y``, ``y0``
and ``frac_y`` likewise from ``v`` and ``hl``. Addressing repeats:
``xa = x0 mod 2^wl``, ``xb = (x0 + 1) mod 2^wl``, ``ya = y0 mod 2^hl``,
``yb = (y0 + 1) mod 2^hl``. The texel position in its line is
``tex_x = xa mod 4``, ``tex_y = ya mod 4``. With
``line(x, y) = (level_base + ((y >> 2) << (wl - 2)) + (x >> 2)) mod 2^34`` the
footprint is ``TL = line(xa, ya)``, ``TR = line(xb, ya)``,
``BL = line(xa, yb)``, ``BR = line(xb, yb)``. The filter unit finds the other
three texels at ``((tex_x + 1) mod 4, tex_y)`` and so on.

**Unique lines.** The 16 corners in the order lane 0 TL, TR, BL, BR, lane 1 TL
and so on, with repeats removed, keeping the first: ``n`` lines, 1 to 16.

Pairing and line requests
-------------------------

Quads move through the slice in the order they were accepted, and a cycle with
no quad accepted leaves an empty slot in that order.

* An eye-0 quad with ``n <= 8`` whose next slot holds an eye-1 quad with
  ``n <= 8`` forms a pair with it. The pair issues the union of their lines:
  the eye-0 quad's lines in its order, then the eye-1 quad's lines that the
  eye-0 quad does not have, in its order.
* Every other quad is issued alone: an eye-1 quad with no eye-0 quad in the
  slot before it, an eye-0 quad followed by an eye-0 quad or an empty slot,
  and both quads of a would-be pair where either has more than 8 lines.

A slot is a cycle in which the slice's pipeline advances. When the pipeline
holds, ``quad_ready`` is low and no slot passes. A load's write cycle is a slot
with no quad. Seen at the port, an eye-0 quad and an eye-1 quad accepted in
consecutive cycles are in adjacent slots, and if a cycle between them had
``quad_ready`` high and ``quad_valid`` low they are not. Where only cycles with
``quad_ready`` low lie between them, the port alone does not tell, and the
lane data does (``free_count`` 0 marks the first quad of a pair).

Each issued line takes the next slot of the slice's ring of 256 (slots are
given in issue order, starting at 0 after reset or BIST) and makes one request
``(line, slot)``. A slice presents at most two requests a cycle.

Lane data
---------

The lane-data entry of a quad is 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[7:0]``
     - ``slot_base``
     - slot of the first line of the quad's issue (the pair's union, or the lone quad)
   * - ``[12:8]``
     - ``free_count``
     - slots freed when this entry is taken: ``n`` of a lone quad, 0 for the first quad of a pair, the union's size for the second
   * - ``[13]``
     - ``view``
     - the quad's eye
   * - ``[15:14]``
     -
     - zero
   * - ``[16+28l +: 28]``
     - lane ``l``
     - see below

Lane fields, at offsets within the lane's 28 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[1:0]``, ``[3:2]``
     - ``tex_x``, ``tex_y``
   * - ``[7:4]``, ``[11:8]``
     - ``frac_x``, ``frac_y``
   * - ``[15:12]``, ``[19:16]``, ``[23:20]``, ``[27:24]``
     - ``index_tl``, ``index_tr``, ``index_bl``, ``index_br``

The corner's line has slot ``(slot_base + index) mod 256``. Lane data of a
slice leaves on ``filt_`` in the order its quads were accepted.

.. list-table::
   :header-rows: 1

   * - port (cluster)
     - width
     - description
   * - ``filt_valid[3:0]``
     - 4, out
     - registered
   * - ``filt_data[511:0]``
     - 512, out
     - registered; slice ``s`` at ``[128s +: 128]``
   * - ``filt_ready[3:0]``
     - 4, in
     -

**Filter-unit rule.** The filter unit raises ``filt_ready`` for an entry only
when every line that the entry names has been returned to it by L1, and it
reads those lines at that transfer. A slot is reused only after the entry that
frees it has been taken, so the lines that an entry names are always the ones
requested with those slots. When it takes an entry, the filter unit forgets
the lines of the slots that the entry frees (``slot_base`` to
``slot_base + free_count - 1``), so "returned" means returned since the slot
was last freed. L1 returns a granted line once for each slice in its mask. The testbench's filter model holds this rule and
checks it with an assertion.

L1 requests (``l1_``)
----------------------

One merged request per bank and cycle at most, from an output register per
bank. A request carries the line, a mask of the slices that asked for it and
one slot per slice (zero where the mask bit is clear).

.. list-table::
   :header-rows: 1

   * - port (cluster)
     - width
     - description
   * - ``l1_req_valid[7:0]``
     - 8, out
     - bank ``b`` at bit ``b``
   * - ``l1_req_line[271:0]``
     - 272, out
     - bank ``b`` at ``[34b +: 34]``; ``line[2:0] == b``
   * - ``l1_req_mask[31:0]``
     - 32, out
     - bank ``b`` at ``[4b +: 4]``, slice ``s`` at bit ``4b+s``
   * - ``l1_req_slot[255:0]``
     - 256, out
     - bank ``b``, slice ``s`` at ``[32b+8s +: 8]``
   * - ``l1_gnt[7:0]``
     - 8, in
     - the bank takes the request at an edge where valid and grant are high

Every request ``(line, slot)`` of slice ``s`` appears exactly once at bank
``line[2:0]`` with mask bit ``s`` set and slot ``s`` equal to ``slot``.
Requests of different slices for the same line are merged when their port
queue heads meet at the bank's arbiter. A request already in the bank's output
register takes no joiners. When both heads of one slice hold the winning line,
exactly one of them joins, and which one is free. Two requests of one slice are never merged, even for the
same line: each takes its own bank cycle. The order of requests, within a
slice and across slices and banks, is free.

A slice issues its lines in issue order (the union order of a pair), up to
two a cycle, so lines ``2k`` and ``2k+1`` of an issue normally leave together.

**Latency.** With no earlier quad in the slice's queues, no other slice on
its banks, ``l1_gnt`` high, and every two lines of the issue that leave
together on different banks, the last request of a quad is presented
(``l1_req_valid`` high with it) at most 24 cycles after the quad's transfer at
the cluster pin.

**Throughput.** With ``l1_gnt`` and ``filt_ready`` held high, a stream of
eye-0/eye-1 pairs whose unions have at most 4 lines and whose requests fall on
eight different banks across the cluster in each cycle is accepted at one quad
per cycle in every slice: 16 lanes a cycle.

APB (``apb_``)
--------------

APB3 slave in ``pclk``, 12-bit byte address, 32-bit data. Reads and writes of
plain registers complete in the access phase (``apb_pready`` high, no wait
state). Accesses that need the core domain wait, as given below.

.. list-table::
   :header-rows: 1

   * - port
     - direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54464531
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``core_reset``, [1] ``bist_busy``, [2] ``bist_done``, [3] ``bist_aborted``, [19:8] ``tables_valid`` (bit ``8+3s+t``)
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - [0] ``start``
   * - 0x00C
     - ``BIST_FAIL``
     - RO
     - [19:0] fail bit of macro ``m`` of slice ``s`` at bit ``5s+m``
   * - 0x010
     - ``LOAD_CMD``
     - WO
     - [3:0] slice mask, [5:4] target, [14:8] word address
   * - 0x020 to 0x03C
     - ``LOAD_DATA0`` to ``LOAD_DATA7``
     - RW
     - staged load data; ``LOAD_DATAk`` is bits ``[32k +: 32]``

Write-only registers read as zero, and bits outside a register's fields read
0. A write to ``BIST_CTRL`` with ``start``
clear completes at once and does nothing. In the first ``pclk`` cycles after
``presetn`` rises an access can see a wait state. Macro numbers ``m``: 0 rate map of eye 0,
1 rate map of eye 1, 2 descriptor table, 3 and 4 latency FIFO banks 0 and 1.
Load targets ``t``: 0 map of eye 0, 1 map of eye 1, 2 descriptor table.

**Loads.** A write to ``LOAD_CMD`` writes one word into the selected table of
every slice in the mask: a map word from ``LOAD_DATA0``/``1`` (64 bits), or a
descriptor from ``LOAD_DATA0`` to ``7`` (256 bits). The access waits
(``apb_pready`` low) until every selected slice has written the word, then
sets ``tables_valid`` for those slices and that target. The write takes an
input slot of each selected slice, so the access waits for as long as
``l1_gnt`` or ``filt_ready`` hold that slice's pipeline. Waits of several
thousand ``clk`` cycles occur under back-pressure. Quads accepted at a
slice before the ``LOAD_CMD`` access starts read the old word; quads accepted
after its ``apb_pready`` read the new one. For quads accepted in between the
order is free, but every such quad reads either the old or the new word of
each table, and once one quad has read the new word every later quad does.
In the core domain a load takes one input cycle of each selected slice, with
``quad_ready`` low.

**BIST.** A write with ``start`` set waits until the core domain has taken the
start, then sets ``bist_busy`` and clears ``bist_done``, ``bist_aborted``,
``BIST_FAIL`` and all of ``tables_valid``. The core domain lowers
``quad_ready`` of every slice, waits until the slices, the crossbar and the
lane-data queues are empty, and runs March C- on all 20 macros at once. When
all slices have finished, ``bist_done`` is set, ``bist_busy`` is cleared and
``BIST_FAIL`` shows the result. The input stays held until then. The run
overwrites every table and the FIFO. Afterwards the slices start again from
slot 0 with an empty FIFO, and the tables must be loaded again. From the
``BIST_CTRL`` write to ``bist_done`` takes at most 12,000 core cycles.

**Errors.** These accesses complete without a wait state, with
``apb_pslverr``, and have no effect:

* ``LOAD_CMD`` or ``BIST_CTRL`` with ``start`` while ``core_reset`` is set, or
  while ``bist_busy`` is set;
* ``LOAD_CMD`` with an empty mask, target 3, or a descriptor address above 63;
* a write to ``ID``, ``STATUS`` or ``BIST_FAIL``, and any access to an address
  not in the table or not a multiple of 4.

**Core reset seen from APB.** A core reset sets a flag in the core domain that
stays set until the APB side has acknowledged it, however short the reset.
``STATUS.core_reset`` shows that flag. When the APB side sees it, a waiting
``LOAD_CMD`` or ``BIST_CTRL`` access completes with ``apb_pslverr``, a BIST
run in progress ends with ``bist_aborted`` set and ``bist_busy`` clear, and
``tables_valid`` is kept. A load cut by the reset may have written some of its
slices. The result of an ended BIST run (``bist_done``, ``bist_aborted``,
``BIST_FAIL``) is kept through a later core reset. Only ``presetn`` and the
next start clear it. Every core reset leaves ``STATUS.core_reset`` set for a
few ``pclk`` cycles until the handshake completes, so software polls it low
before a load or a BIST start. At power-up this holds only if ``pclk`` runs
before ``rst_n`` is released. If it does not, the APB side's acknowledge
register may power up high and clear the core's flag before the APB side has
seen it. Nothing is waiting at power-up, so only the status is lost. After each reset a side acts on the other's request only once it has
seen that request low, so a reset of one side never starts a load or a run.

**APB reset alone.** ``presetn`` clears every APB register (``tables_valid``
and the BIST flags included) and drops a waiting access. The core domain
finishes a load or a BIST run that it had taken, and a ``LOAD_CMD`` or
``BIST_CTRL`` start made meanwhile waits until it has. The APB master is
expected to be reset with ``presetn``.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - slice
     - cluster
     - description
   * - ``scan_in``, ``scan_out``
     - 12 each
     - 60 each
     - chain ends; cluster chains 0 to 47 are slice ``s`` chain ``c`` at ``12s+c``, 48 to 58 the spine's ``clk`` flops, 59 its ``pclk`` flops
   * - ``scan_en``
     - in
     - in
     - shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - in
     - bypasses the two reset synchronizers

``scan_out`` is driven low until the chains are stitched after synthesis.

Slice ports toward the spine
----------------------------

Every slice port is registered next to its pin inside the slice, and every
spine end is registered in the spine. The links use credits.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``req_valid[1:0]``, ``req_line[67:0]``, ``req_slot[15:0]``
     - out
     - two request ports; port ``p`` at ``[34p +: 34]`` and ``[8p +: 8]``
   * - ``req_credit[1:0]``
     - in
     - one pulse per entry leaving the port's queue in the spine (6 credits each)
   * - ``lane_valid``, ``lane_data[127:0]``
     - out
     - lane-data entry
   * - ``lane_credit``
     - in
     - one pulse per entry taken at ``filt_``; returns a credit (6) and frees the entry's slots
   * - ``load_valid``, ``load_target[1:0]``, ``load_addr[6:0]``, ``load_beat[1:0]``, ``load_data[63:0]``
     - in
     - one beat; a map word is one beat (``load_beat`` 0), a descriptor four beats 0 to 3 in consecutive cycles, beat ``b`` carrying bits ``[64b +: 64]``
   * - ``load_done``
     - out
     - one pulse when the word has been written; the spine sends the next word only after it
   * - ``bist_hold``
     - in
     - level: keep ``quad_ready`` low
   * - ``bist_start``
     - in
     - one-cycle pulse: run March C- on the slice's five macros
   * - ``bist_idle``
     - out
     - level: no quad in the slice, request queue and FIFO empty, all credits back
   * - ``bist_done``, ``bist_fail[4:0]``
     - out
     - level, from the end of the run until the next ``bist_start`` or reset
