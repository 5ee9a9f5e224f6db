Integration notes
=================

These notes are for the chip team that places the cluster and for the test
team. Ports and registers are specified in ``interface.rst``.

Placing the cluster
-------------------

* The cluster is one block, ``tfe_cluster``. Inside it the slice is a hardened
  partition, placed four times from one abstract: ``u_slice0`` and ``u_slice2``
  left of the spine in R0, ``u_slice1`` and ``u_slice3`` right of it in MY.
* Slice origins lie on a y grid of 8.64 um so that MY instances keep every
  row and every M6 track.
* Routing: slices use M1 to M6, the cluster's own routing goes up to M7, and
  M8 and M9 carry power only.
* Every third M6 track (y = 16 nm + k x 192 nm from the cluster origin) is
  free of signal and supply metal over the whole cluster. The shader cores'
  load and store buses can use those tracks across the cluster.
* The cluster is fed from M9 at its bump model: VDD and VSS pads 16 um wide
  on a 100 um pitch for each rail, interleaved. The pad centres are in
  ``flow/cluster/bumps.txt`` (generated with the floorplan).

Clocks and timing
-----------------

* ``clk`` is 892.8 ps in functional operation and BIST, 4 ns in shift.
  ``pclk`` is 10 ns and asynchronous to ``clk``.
* Port budgets count from the mean clock arrival at the port registers, so
  the top must balance its tree to the slices' insertion delay for the slice
  budgets to hold.
* Cluster port budgets (from the specification): ``quad_`` 400 ps in and out,
  ``l1_`` 445 ps out and 400 ps in, ``filt_`` 355 ps out and 400 ps in,
  ``apb_`` 4 ns each way, scan 1.0 ns each way in shift. Inputs are driven by
  ``BUFx2_ASAP7_75t_R`` and outputs load 10 fF.
* Every output of the cluster comes from a flop. ``quad_ready`` is registered
  inside the slice next to its pin. Every output port, ``scan_out`` included,
  has a buffer of its own at the pin.
* ``scan_in`` and ``scan_out`` are timed for setup in shift mode only. In the
  functional modes ``scan_en`` is low, every scan flop then takes its
  functional input, and nothing samples ``scan_out``, so setup is not checked
  there; hold stays checked in every mode. ``scripts/checks/scan_shift.py``
  proves the first part on the final netlists: ``scan_in`` reaches only shift
  inputs, and every scan flop's shift select comes from ``scan_en`` without
  inversion.
* The cluster's tree gives each slice's ``clk`` pin its own branch from the
  trunk and delays the spine's tree until the middle register of every slice
  arrives with the spine's registers. A chip-level clock must reach
  ``clk`` with one insertion delay for the whole cluster.

Bring-up sequence
-----------------

#. Release ``presetn`` and ``rst_n``.
#. Poll ``STATUS`` until ``core_reset`` is 0.
#. Write ``BIST_CTRL`` with ``start`` set, poll ``STATUS`` until ``bist_done``
   is 1, and read ``BIST_FAIL`` (0 on a good part).
#. Load the rate maps and the descriptor table: write ``LOAD_DATA0`` to
   ``LOAD_DATA7`` and then ``LOAD_CMD`` for each word, with the slice mask
   set to broadcast identical words. ``STATUS.tables_valid`` shows which tables
   have been loaded since the last BIST run.
#. Start traffic on ``quad_``.

Memory BIST
-----------

Every slice has one March C- sequencer (``u_bist``) and a collar with a
comparator on each of its five macros. One APB start runs all 20 macros at
once.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - macro
     - instance in slice ``s``
   * - ``5s``
     - rate map, eye 0 (``fakeram7_128x64``)
     - ``u_sliceS.u_collar_map0``
   * - ``5s+1``
     - rate map, eye 1 (``fakeram7_128x64``)
     - ``u_sliceS.u_collar_map1``
   * - ``5s+2``
     - descriptor table (``fakeram7_64x256``)
     - ``u_sliceS.u_collar_desc``
   * - ``5s+3``
     - latency FIFO bank 0 (``fakeregfile_128x64``)
     - ``u_sliceS.u_collar_fifo0``
   * - ``5s+4``
     - latency FIFO bank 1 (``fakeregfile_128x64``)
     - ``u_sliceS.u_collar_fifo1``

The sequence is ⇑(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇑(r0) with
all-zero and all-one words, one operation a cycle. The FIFO banks write through
the write port and read through the read port. A run takes 1,286 core cycles
in the slice and 1,379 from the APB write to the status read in the bench. A
run overwrites the tables and the FIFO, so the tables must be loaded again
afterwards.

Scan
----

Every flop except the two reset synchronizers is a scan flop (``SDFHx*``),
and ``test_mode`` bypasses those synchronizers. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 4 ns. ``scan_en`` is also the test
enable of every clock gate, so all flops shift.

.. list-table::
   :header-rows: 1

   * - cluster chain
     - contents
     - length
   * - ``12s`` to ``12s+11``
     - slice ``s``, its own chains in one order shared by all four slices
     - 547 to 548 flops
   * - 48 to 58
     - the spine's ``clk`` flops
     - 633 to 635 flops
   * - 59
     - the spine's ``pclk`` flops
     - 355 flops

ASAP7's scan flop has only an inverted output, so every stage inverts and a
chain of odd length returns the pattern inverted. The order and parity of
each chain are written by the stitching step (``scan_chains.txt`` in the
level's build folder) and traced again from the netlist by
``scripts/checks/scan_shift.py``.
