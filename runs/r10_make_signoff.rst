r10: clean rebuild by make signoff
==================================

The machine had been replaced, so no build was left. ``make signoff``
(``scripts/signoff.sh``, at commit 353882a with the flow unchanged since)
rebuilt both levels from synthesis to GDS on a clean build folder, signed
both off and ran the own checks, in 3 h 10 min (07:36 to 10:59 UTC): slice
stages on 8 threads, cluster stages on 10 beside the slice's sign-off on 4.

Stage times: slice synthesis 2 min, placement 5, tree 2, global route 4,
detailed route 37 (0 violations), rounds and views 8; cluster synthesis 1,
placement 4, tree 7 (482 hold buffers), global route 5 (no overflow, WNS
+0.34 ps), detailed route 73, rounds 5, final and GDS 3.

Results
-------

* Slice, ``signoff run signoff/slice.toml -j 4 --record`` (in make
  signoff): SIGNOFF PASS, 28 checks; setup +8.25 ps, hold +8.89 ps,
  recorded in ``runs/signoff.csv``. A release run afterwards
  (``--release --out build/release/slice``): SIGNOFF PASS slice, 29 passed
  (record 18 of 18).
* Cluster, ``signoff run signoff/cluster.toml -j 12 --record`` (in make
  signoff, ``signoff/pending`` empty): SIGNOFF FAIL. Every check passes but
  electrical (16 of 19): ``slew/func/SS``, ``bist`` and ``shift``: two pins
  over; worst ``output2271/A`` 0.3247 ns and ``_20808_/Y`` 0.3218 ns (at most
  0.32). drc (3 of 3), clocks (24 of 24), slack (54 of 54), ir, lvs, gatesim,
  crossings and the rest pass.
* Own checks: scan shift PASS, four-state reset PASS, slice and cluster
  floorplan checks PASS. Flat timing FAIL: setup +6.8 ps (func, bist SS),
  hold -5.1 ps at FF in func and bist (TNS -16.4 ps, 5 endpoints), from
  slice 2's ``u_request_queue.port0_*`` and ``u_latency_fifo.lane_data[75]``
  straight into spine entry registers whose clock the leaf balance made
  late; shift met.

Flat ECO (tried, not applied)
-----------------------------

``flow/cluster/flat_eco.sh`` times the routed cluster flat (its extracted
netlist with the slice's routed netlist and SPEF) and swaps threshold only:
for each hold endpoint under 3 ps at FF, the nearest spine clock cell above
the capture register that is not SLVT; for each spine pin within 4% of the
slew limit at SS, its driver. Run by hand on this database (analysis only)::

    FLAT_ECO hold before: -0.0051
    FLAT_ECO hold after: 0.0032      (30 clock cells to SLVT, 6 rounds)
    FLAT_ECO slew output2271/A 0.3247 ... driven by _20808_
    FLAT_ECO slew pins left: 0       (1 driver to SLVT)
    FLAT_ECO setup after: 0.0068

The stage was added to make signoff after cluster-skew-eco, but the run
that would apply it and sign off again was stopped at its start, at the
end of the working session. Its swaps are therefore not in a database, and
neither sign-off's clocks check (port skew) nor flat timing in bist and
shift has seen them.

Open
----

* Cluster: two slew pins (up to 324.7 ps) and flat hold -5.1 ps at FF;
  the flat ECO stage is the next step, then sign-off and flat timing again.
* The second ``make signoff`` started slice-floorplan again although
  slice-synth's stamp matched; it was stopped at once. ORFS's
  clean_floorplan may have removed the slice's floorplan results (the
  later stage databases and views stay). The cause was not traced.
