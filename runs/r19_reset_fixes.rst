r19: three reset fixes in the spine, and the cluster laid out again
===================================================================

Three reset-handling faults in the spine broke rules of the interface
specification. A new bench run shows each; the RTL is mended and the cluster
laid out again from synthesis. The slice's RTL and build are unchanged.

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
  4c75347, which changes the flat ECO once more (below). The run was stopped
  with its machine during ``cluster-route``, and gave no release result.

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

It took about 30 minutes (nine sta sessions) beside other runs.

Sign-off after the clock-slew round
-----------------------------------

The scratch worktree, with the content of 3cfc9e3, then ran
``scripts/signoff.sh`` (``--release``) in the same build folder, 04:34 to
06:12 UTC. Every build step up to ``cluster-skew-eco`` was skipped by its
stamp; ``cluster-flat-eco`` ran again from the database kept after
``cluster-skew-eco`` and gave the same 13 swaps, and every later step ran.
So did ``signoff-slice``, whose stamp came from a ``--record`` pass. Both
levels passed, and so did every own check::

    PASS  clocks       24 of 24 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - runs/r18
     - scratch, 84655be
     - scratch, 3cfc9e3
   * - setup at SS, hold at FF (ps)
     - +6.32, +3.80
     - +2.28, +3.47
     - +2.10, +3.47
   * - worst clock pin slew at TT (ps, limit 60)
     -
     - 69.99
     - 58.69
   * - port skew of ``clk`` at SS (ps, limit 44.6)
     - 18.8
     -
     - 19.1
   * - IR drop, VDD and VSS
     - 0.723%, 0.747%
     -
     - 0.789%, 0.673%
   * - flat setup at SS, hold at FF (ps)
     - +5.0, +2.1
     - -13.1, +2.5 (flat ECO)
     - +4.1, +2.5
   * - power (mW)
     - 167.262
     - 167.031
     - 167.031

The worst setup path is now ``l1_gnt[6]`` to
``u_l1_crossbar.g_bank[6].out_request[12]``, on the same input budget as
before. The VDD drop's worst point is ``clkbuf_0_clk``, the clock root, at
123.4, 173.1 um.

CI (``.ci/run`` with an empty HOME, clone of 6b72586): 8 passed, 0 failed,
17 min 16 s. On a clean clone of 3cfc9e3, 06:13 to 06:27 UTC beside the
second release start: 8 passed, 0 failed, 13 min 17 s. On a clean clone of
47319ec, 13:48 to 14:02 beside the last sign-off pass below: 8 passed, 0
failed, 829 s.

The release run
---------------

* ``make signoff`` from an empty build folder at 3cfc9e3, started 04:34 UTC
  beside the scratch sign-off. The kernel stopped ``slice-route``'s router
  for lack of memory at 05:13 (openroad at 18.3 GB); no result.
* ``make signoff`` from the emptied folder at 3cfc9e3, started 05:21. It
  built both levels, with the same step results as the scratch's, passed
  ``signoff-slice`` and had begun ``signoff-cluster`` when the machine was
  shut down, about 08:45. The build folder went with the machine.
* ``make signoff`` from an empty build folder at 3cfc9e3 on the replacement
  machine (15 cores, 48 GiB), started 08:57:40, with nothing else running
  until 13:08. Step times (minutes): slice synthesis to views 66, cluster
  synthesis 1, floorplan 1, place 5, cts 11, global route 11, detailed route
  63, ``cluster-eco`` 7, ``cluster-skew-eco`` 1, ``cluster-flat-eco`` 26
  (13 swaps: flat hold at FF +2.5 ps, setup at SS +3.8 ps, 0 clock pins over
  60 ps at TT), ``cluster-final`` 3; sign-off and the checks ran from 12:18.
  Every step passed but ``signoff-cluster``, which failed one check::

      FAIL  record       18 of 19 items passed, 0 s
              fail excepted_endpoints: 3594, recorded as 3582 (within 0.02)
      SIGNOFF FAIL cluster (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

  ``runs/signoff.csv`` still held release 1.2's cluster figures. The record
  compares the two exception figures exactly; the mended spine has the same
  14 exceptions over 12 more endpoints (3,594), and sign-off's
  ``exceptions`` check passed (each has a reason and matches a path, none is
  a blanket). Which 12 endpoints are new was not traced.
* ``signoff run signoff/cluster.toml -j 8 --record`` on the same build
  folder, 13:08 to 13:41, beside the release run's last step
  (``chip-wires-drc``, to 13:19)::

      SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  The record is not compared in a ``--record`` pass. It wrote the cluster's
  rows of ``runs/signoff.csv``, committed as 47319ec, which changes nothing
  else.
* ``make signoff`` at 47319ec in the same folder, 13:48 to 14:36. Every
  build step and every check before it is skipped by its stamp (``runs/``
  keys no step) but ``signoff-cluster``, which had failed and left none, and
  which ran with ``--release``; the own checks that follow it in the script
  (``scan-shift``, ``reset-x``, ``flat-timing``) ran again with it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 is 47319ec: the build from empty at 3cfc9e3 and the sign-off pass
at 47319ec, whose inputs differ only in ``runs/signoff.csv``. Its own checks,
from the same run::

    scan_shift PASS tfe_slice: 12 chains, 6574 flops, longest 548, shift isolated by scan_en, 612 shift cycles
    scan_shift PASS tfe_cluster: 60 chains, 33630 flops, longest 637, shift isolated by scan_en, 701 shift cycles
    reset_x PASS tfe_slice (netlist): 7 control bits known in 12 samples, 3.571 to 14.284 ns
    reset_x PASS tfe_cluster (netlist): 18 control bits known in 147 samples, 40.000 to 160.000 ns
    flat_timing PASS tfe_cluster: 6 sessions, worst setup 0.0041 ns (func SS), worst hold 0.0025 ns (func FF)
    handoff_sdc PASS tfe_cluster: 9 modes and corners, largest difference 0.0000 ps (at most 0.1 ps)
    liberty_check PASS: 14544 figures in 2 modes and 3 corners, largest difference 0.00 ps (at most 1.0 ps)
    liberty_check PASS: 57000 figures in 2 modes and 3 corners, largest difference 0.01 ps (at most 1.0 ps)
    [INFO RESERVED SPACING] nets whose rule asks more M6 spacing than a reserved track leaves: 0
    [INFO CHIP WIRES] router markers in 140 tiles of 20 um: 372, of which 0 name the chip wires
    [INFO CHIP WIRES] router markers in 54 tiles of 20 um: 605, of which 0 name the chip wires

The chip-wire DRC (sign-off's ``drc`` alone, with a 32 nm M6 wire on each of
the 1,841 reserved tracks): ``PASS drc 3 of 3 items``, 220,682 markers in the
18 rules that stock blocks break too. The run ended at 13:18:59 with
``make: *** [Makefile:246: signoff] Error 1``, for ``signoff-cluster`` alone.

Its figures equal the scratch's of 3cfc9e3 (table above) in every figure
read: setup +2.10 ps at SS, hold +3.47 ps at FF, worst clock pin slew
58.689 ps at TT, IR drop 0.789%, power 167.031 mW, cell area 5,409.37 um2,
wire 460,068 um, 31,960 placed cells; the slice's setup +8.24 ps, hold
+2.53 ps, power 40.186 mW. The cluster's hold buffers (cells named
``hold*``): 741 after the tree, 1,332 after global route and in the final database (an openroad session that counts them in each database).
