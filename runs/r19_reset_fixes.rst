r19: three reset fixes in the spine, and the cluster laid out again
===================================================================

Three reset-handling faults in the spine broke rules of the interface
specification. We added a bench run that shows each, mended the RTL, and laid
the cluster out again from synthesis. The slice's RTL and build are unchanged.

The machine is the 15-core one of runs/r15 to r18, replaced since r18, so
every build here started from an empty folder. The scratch builds ran in a
worktree of their own with a build folder of their own.

Bench run ``reset_races``
-------------------------

The run has three cases, each selectable with ``+part=NAME``. At 1cc3bdd,
the RTL of release 1.2 with the new bench, each fails on its own:

.. list-table::
   :header-rows: 1

   * - case
     - failure at 1cc3bdd
     - passes from
   * - ``short_pulse``: ten ``rst_n`` pulses in random traffic, eight missing every rising edge
     - ``reset pulse 0: slice 1 presents lane data (slot_base 57, free_count 6) 5 edges after rst_n fell, before any quad was accepted after the reset``
     - 11dffbb
   * - ``status_after_apb_reset``: both resets released in three orders, STATUS polled from the first ``pclk`` edge
     - ``rst_n 5 cycles before presetn, presetn 0.7 ns after pclk: STATUS.core_reset read 01, set again after it read clear``
     - cdda780
   * - ``load_after_apb_reset``: ``presetn`` pulsed while a taken descriptor load waits for slots, a second load to the same word at once
     - ``slice 0 quad 100, accepted at cycle 4022 after its table word's load completed, read the old word``
     - c9e7b3f

Each case was also run at the two commits in between: after 11dffbb only
``short_pulse`` passes, after cdda780 ``load_after_apb_reset`` still fails
(at cycle 4044). The first version of ``short_pulse`` also failed at 11dffbb,
on its last pulse, because slice 3's stream had run out before that pulse and
the case demanded lane data from every slice. The streams were lengthened and
the case now fails a slice that takes quads but gives no lane data, and one
that takes no quad at all, before it was committed.

At c9e7b3f all twelve runs pass in 5.8 s together, and ``signoff run
signoff/cluster.toml --only lock,design,bench,coverage,mutants`` passed
(bench 16 of 16, coverage 3 of 3, mutants 2 of 2, 7 min 35 s). The four-state
reset simulation of the RTL passes with 18 control bits known.

Causes and mends
----------------

* Short core reset (11dffbb). ``reset_sync`` clears its stages
  asynchronously, so a pulse that ends before the next rising edge held
  ``core_reset_n`` low at only two edges. The slices, two reset registers
  further out, were reset at edges 3 and 4, after the spine had left reset,
  and the spine took what the slices had registered at edge 2. The core
  synchronizer now has four stages. The slices' reset tree takes the
  second, the spine's units and the core reset flag the fourth, so both
  leave reset at the fifth edge after ``rst_n`` rises. A Verilator probe of
  ``tfe_cluster`` showed the edges that the interface now states (spine
  reset at edges 1 to 4 and slices at 3 and 4 for a pulse between edges 0
  and 1, ``quad_ready`` high again after edge 5; for a reset rising after
  edge 3, spine and slices reset through edge 7).
* STATUS after ``presetn`` (cdda780). The APB side's synchronizer of the
  core reset flag was reset with the APB reset and showed 0 for two
  ``pclk`` edges while the flag was set. It now runs through an APB reset.
* Load after an APB reset (c9e7b3f). The loader acknowledged a load whose
  request had fallen after the take, and the reset APB side took that
  acknowledge as the end of its next command. Such a load now ends without
  an acknowledge, and the waiting request is taken afterwards.

The cluster laid out again
--------------------------

The scratch build of c9e7b3f (slice from the same content, build from an
empty folder) reproduced exactly in the first release attempt as far as that
went (741 hold buffers at the tree in both). Compared with runs/r18:

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - c9e7b3f
   * - endpoints under the hold margin at the tree; buffers inserted
     - 528; 678
     - 619; 741
   * - hold endpoints at global route; repair ended at
     - 547; +3.39 ps
     - 1,227; +3.03 ps (RSZ-0064 against the 5 ps margin)
   * - setup at the end of the global-route repair
     - +1.20 ps
     - +0.24 ps
   * - cells after global route
     - 30,915 (final)
     - 31,960
   * - detailed route
     - 0 markers, 50 min
     - 0 markers, 71 min (machine shared)
   * - routed threshold round (``cluster-eco``)
     - 172 swaps
     - 171 swaps, flow setup -17.2 ps left (RSZ-0062)
   * - port-skew round
     - 1 swap, 18.8 ps
     - 104 swaps, -19.0 to +17.2 ps about the mean at SS
   * - flat ECO, flat setup at SS
     - +5.0 ps
     - -13.1 ps, stage failed

The netlist changes by a few cells, but placement, the tree and repair
differ throughout. The worst flat setup paths run from ``l1_gnt[5]`` to
``u_l1_crossbar.g_bank[5].out_request[*]`` through SLVT cells only, with the
capture registers clocked 74 ps before the slice register that the port
budget follows::

    input external delay (after u_slice3 ... s10_fields[44] CLK, 534.5 ps)   0.9345
    _31835_/Y (AND2x2_ASAP7_75t_SL, fanout 30)                              1.1561
    u_l1_crossbar.g_bank[5].out_request[11]$_DFFE_PP_/D                     1.3241
    capture CLK through leaf_delay_1 to _4 (BUFx4_ASAP7_75t_L)             1.3535
    slack                                                                  -0.0131

The flat ECO now has setup rounds that swap the nearest spine clock buffer
above each failing capture register to the next slower flavour (84655be). On
the scratch database two rounds moved seven leaf delay buffers from LVT to
RVT: flat setup at SS -13.1 to +3.8 ps, flat hold at FF +2.5 ps unchanged.

Sign-off of the scratch cluster
-------------------------------

With the setup rounds the scratch build went on through ``cluster-final``
and ``cluster-gds`` and was signed off (``scripts/signoff.sh --record`` in
its worktree, on a slice signed off in the same folder, SIGNOFF PASS with 28
checks). The cluster failed one group of 31::

    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 69.987 ps (at most 60), u_reset_flag.u_ack_sync.first_stage$_DFF_P_/CLK; 1 of 7340 pins over
    SIGNOFF FAIL cluster (not signed off): 28 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - runs/r18
     - scratch, 84655be
   * - setup, hold (ps)
     - +6.32, +3.80
     - +2.28, +3.47
   * - cell area (um2)
     - 5,324.65
     - 5,409.37
   * - power (mW)
     - 167.262
     - 167.031
   * - wire length (um)
     - 454,104
     - 460,068
   * - synthesized cells
     - 22,188
     - 22,201
   * - timed endpoints
     - 52,063
     - 52,087

The pin hangs on leaf net ``clknet_leaf_36_clk_regs``, 64 um from its
driver ``leaf_delay_2_69710298``, which the port-skew round had swapped from
BUFx4 LVT to RVT to delay ``core_reset_root_n``. An sta session at TT on the
flat ECO's extraction reads the pin at 69.987 ps with RVT, as sign-off does,
62.8 ps with LVT and 58.7 ps with SLVT. The flat ECO now has a TT round that
swaps the driver of every register clock pin over the limit less 1% to SLVT,
and fails on any pin over the limit at the end (084bd31).

Every other group passed, among them slack (54 items), electrical, ir,
gatesim (``reset_races`` on both netlists), equiv, crossings and mutants
(the survivors are the ones listed under Open). The figures of the table are
the scratch's ``--record`` output; they are not committed to
``runs/signoff.csv``, since the layout they describe is not the one of the
release commit.

Release runs
------------

* ``make signoff`` from an empty build folder at c9e7b3f, started 23:53 UTC.
  Stopped by hand at 01:51, during ``cluster-route``, once the scratch build
  of the same content had failed ``cluster-flat-eco`` (its tree matched the
  scratch's: 741 hold buffers). ``signoff-slice`` had passed (29 checks).
* ``make signoff`` from an emptied build folder at 84655be, started 02:12.
  Stopped by hand at 03:38, during ``cluster-cts``, to move to 084bd31; the
  slice was built, views included, and every step before ``cluster-cts``
  passed.
* ``make signoff`` at 084bd31 in the same folder, from 03:38. Every step
  before ``cluster-cts`` is skipped by its stamp, since none of its inputs
  differ between the two commits (the flat ECO's scripts key only their own
  step). Its steps up to ``cluster-skew-eco`` have the same inputs at
  4c75347, which changes the flat ECO once more (below). The run had not
  reached ``cluster-flat-eco`` when this record was written, and no release
  result is part of this record.

The first TT round, on the scratch database, also listed the slices' macro
clock pins (80 to 133 ps at TT on the FIFO and descriptor macros), which the
slice's sign-off judges; the last TT session would have failed the stage on
them. From 4c75347 both TT rounds judge the spine's register clock pins
only.

The flat ECO of 4c75347 on the scratch database (restored to its state
after ``cluster-skew-eco``)::

    FLAT_ECO clock slew u_reset_flag.u_ack_sync.first_stage$_DFF_P_/CLK 0.0700 driven by leaf_delay_2_69710298
    FLAT_ECO clock slew pins over: 1, 1 drivers to SLVT
    FLAT_ECO skew round: 16 endpoints under 0.0020, 4 clock buffers slower
    FLAT_ECO skew round: 4 endpoints under 0.0020, 3 clock buffers slower
    flat_eco: 13 swaps; flat hold at FF +2.5 ps, setup at SS +3.8 ps, 0 clock pins over 60 ps at TT

It took about 30 minutes (nine sta sessions) beside other runs. Sign-off was
not run on its result, so port skew, the slews and sign-off's own slacks
after these swaps are not yet known.

CI (``.ci/run`` with an empty HOME, clone of 6b72586): 8 passed, 0 failed,
17 min 16 s. The later commits change only the flat ECO, which CI does not
run.
