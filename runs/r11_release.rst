r11: make signoff to SIGNOFF PASS at both levels (release 1.0)
==============================================================

``make signoff`` (``scripts/signoff.sh``) rebuilt both levels from a clean
build folder (the machine had been replaced again), from synthesis to GDS
with every ECO round, signed both off, ran the own checks and wrote the
hand-off views. The run started at commit 364b5af (``signoff/pending``
emptied) at 16:49 UTC and took three invocations of ``make signoff``; the
second and third resumed from the stamps of the first, so no stage ran
twice except the flat ECO.

#. 16:49 to 19:33: every slice stage, the slice's sign-off, and the cluster
   from synthesis to ``cluster-skew-eco``. ``cluster-flat-eco`` then stopped
   in ``route_eco_swap.py``: ``no clkbuf_2_2__f_u_l1_crossbar.g_port[4]...``.
   OpenSTA writes an instance name as the netlist has it, and the database
   escapes the brackets (``g_port\[4\]``). The stage had been run by hand in
   r10 for its analysis only, so its swap list had never been applied.
   Fix (fcdf396): ``flat_eco.py`` writes the list with the database's names,
   and ``flat_eco.tcl`` stops if a listed swap cannot be found.
#. 19:43: the flat ECO ran again and applied its 31 swaps, then stopped at
   the fill: ``flat_eco.sh`` re-split the flow's command line with ``eval``,
   which took the quotes off ``DONT_USE_CELLS`` (``No rule to make target
   '*xp*_ASAP7*'``). Fix (84c9fa7): the fill and the routed result run
   through the flow's own command line, as ``cluster-eco`` does.
#. 19:57 to 21:17 (the hand-off check's end): flat ECO, final database, GDS, the cluster's sign-off,
   the own checks and the hand-off, at commit 84c9fa7.

Both fixes touch only the flat ECO's scripts. Until fcdf396 the cluster's
stage key covered every file under ``flow/cluster``, so they would have
rebuilt the cluster from synthesis (about two hours). fcdf396 keys the flat
ECO's scripts (and ``scripts/checks/flat_timing.py``, which it imports) at
that step only. The stamps of ``cluster-synth`` to ``cluster-skew-eco`` were
then rewritten once by a one-off script to the new key. That script first
recomputed the old key from the committed files and found it equal to each
stamp, so the rewrite records only the new key definition. A clean
``make signoff`` at 84c9fa7 runs the same stages.

The resume defect of r10 was found in the same run: the floorplan checks
were steps named ``slice-floorplan`` and ``cluster-floorplan``, the names of
two build steps, so their stamps overwrote the build stamps, and the next
``make signoff`` started the slice again at its floorplan. They are now the
steps ``slice-check-final`` and ``cluster-check`` (b51d9a1). Keys recomputed
by hand after slice-place matched the stamps.

Stage times: slice synthesis 2 min, floorplan 1, placement 6, tree 2,
global route 5, detailed route 37 (0 violations), ECO rounds and views 9;
cluster synthesis 1, floorplan 1, placement 4, tree 6 (482 hold buffers),
global route 6 (4 hold buffers), detailed route 69, ECO rounds 10 (196
threshold swaps, no port-skew swap), flat ECO 5, final and GDS 4. Slice
sign-off 18 min (-j 4), cluster sign-off 27 min (-j 12). The stages repeat
r10's to the figure (the same logs and swap counts), since the thread
counts are pinned.

Flat ECO
--------

``flow/cluster/flat_eco.sh``, on the routed cluster after ``cluster-skew-eco``::

    FLAT_ECO hold before: -0.0051
    FLAT_ECO hold round 1: 12 endpoints under 0.0030, 11 clock cells to SLVT, worst hold now -0.0026
    ...
    FLAT_ECO hold round 6: 2 endpoints under 0.0030, 2 clock cells to SLVT, worst hold now 0.0032
    FLAT_ECO slew output2271/A 0.3247 (limit 0.3072 with the margin) driven by _20808_
    FLAT_ECO slew _20808_/Y 0.3218 (limit 0.3072 with the margin) driven by _20808_
    FLAT_ECO slew pins left: 0
    FLAT_ECO setup after: 0.0068
    flat_eco: 31 swaps; flat hold at FF +3.2 ps, setup at SS +6.8 ps
    route_eco_swap: 31 cells swapped

Cause and fix, by class:

* Hold at the slice edges (flat, FF): five paths from slice 2's
  ``u_request_queue.port0_*`` and ``u_latency_fifo.lane_data[75]`` straight
  into spine entry registers whose clock the leaf balance had made late
  (r10). The views hold one late table an arc, so only flat timing sees
  these. Fix: 30 spine clock cells above those capture registers to SLVT,
  which moves the capture edge earlier; -5.1 ps to +3.2 ps.
* Slew at SS: ``_20808_`` drove ``output2271`` at 321.8 ps, 324.7 ps at the
  buffer's input (limit 320 ps). Fix: ``_20808_`` to SLVT. Sign-off's worst
  slew at SS is now 278.2 ps (``output1961/A``).

Results
-------

* Slice, ``signoff run signoff/slice.toml -j 4 --record`` (first
  invocation): SIGNOFF PASS slice, 28 passed; setup +8.25 ps
  (``u_texel_address.s9_lines[20]`` to ``u_line_merge.match_of[53]``), hold
  +8.89 ps; IR drop 0.902% VDD and 0.903% VSS (share 1.0%); port skew
  39.1 ps at SS (limit 44.6); slew 280.4 ps at SS; power 40.37 mW at TT;
  die 17,898 um2 (goal 17,900). Release run (``--release --out
  build/release/slice``, at 364b5af): SIGNOFF PASS slice, 29 passed, record
  18 of 18.
* Cluster, ``signoff run signoff/cluster.toml -j 12 --record`` (third
  invocation, ``signoff/pending`` empty): SIGNOFF PASS cluster, 29 passed.
  Setup +7.25 ps at SS (``filt_ready[2]`` to
  ``u_lane_output.g_slice[2].u_queue.head_data[90]``), hold +4.37 ps at FF,
  +14.1 ps at SS; electrical 19 of 19 (worst slew 278.2 ps at SS); port
  skew 21.6 ps at SS, 0 of 1,144 port registers over 44.6 ps; IR drop
  0.662% VDD and 0.634% VSS (limit 2%); drc 3 of 3 (258 rules); lvs 7 of
  7; gatesim 22 of 22 (``bist`` and ``bist_fault`` on the final netlist);
  crossings 10 of 10; power 167.6 mW at TT; die 91,953 um2 (goal 94,000).
  Release run (``--release --out build/release/cluster``, -j 8, beside the
  own checks): SIGNOFF PASS cluster, 30 passed.
* Own checks (make signoff, on the final databases and sign-off's netlists
  and SPEF):

  * scan shift: slice 12 chains, 6,574 flops, longest 548; cluster 60
    chains, 33,628 flops, longest 636; PASS.
  * four-state reset: slice 7 and cluster 18 control bits known; PASS.
  * flat timing (``make flat-timing``), PASS::

        mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ns)
        func   SS         0.0068     0.0000     0.0109     0.0000
        func   FF              -          -     0.0032     0.0000
        bist   SS         0.0068     0.0000     0.0115     0.0000
        bist   FF              -          -     0.0032     0.0000
        shift  SS         2.2248     0.0000     0.0304     0.0000
        shift  FF              -          -     0.0099     0.0000

  * ``slice-check-final``: 12 chains of 547 to 548, 851 reserved M6 tracks
    free, SLVT 11.2% of 50,722 cells, utilization 57.5% routed (53.6%
    placed, ``make -C flow slice-check`` run by hand on the placed
    database); PASS.
  * ``cluster-check``: channels 9.45 um, 1,841 reserved M6 tracks free,
    signal routing to M7, straps on M8 and M9, SLVT 11.9% of 30,710 own
    cells; PASS.
  * hand-off: ``make handoff`` wrote every view; ``make handoff-check``:
    stand-alone SDC equal to the source SDC in 9 modes and corners at each
    level (largest difference 0.0000 ps), and the scan shift simulation of both final
    netlists against ``tfe_test.json`` (12 and 60 chains match, shift
    passes); PASS.

The summary ends with every sign-off check and every own step PASS (make
signoff's exit status 0).

The cluster's detailed router ended with 2 M6 spacing markers of its own,
both between a wire of ``clknet_0_u_l1_crossbar.g_port[0].u_queue.
g_entry[1].entry_clk`` and the obstruction of a reserved M6 track (at x =
116.5 um, y = 176.1 and 191.8 um). The obstructions are not drawn in the
layout, so sign-off's ``routing`` (0 violations) and ``drc`` do not see
them, and ``cluster-check`` finds the reserved tracks free. The markers are
end-of-line spacing of a wire on the neighbouring track, so a chip-level
wire on those two reserved tracks may meet a spacing rule there: listed as
open in the README.

Open
----

* The two router markers against the M6 reservation above.
* The slice's tree stage inserts 5,565 hold buffers; their paths were not
  traced in this run.

The summary that ``make signoff`` printed is in ``r11_summary.txt``.
