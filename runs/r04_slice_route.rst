r04: slice through clock tree, routing and ECO
==============================================

The placed slice of r02 was taken through the clock tree, global and detailed
routing, an ECO round, fill, the final report and GDS (``make -C flow
slice-cts slice-grt slice-route slice-eco slice-final slice-gds``, 8 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at SS / FF
     - notes
     - time
   * - clock tree and repair
     - +0.27 ps
     - +20.8 / +14.6 ps
     - 3,080 hold buffers (+4.8% area)
     - 2 min 50 s
   * - global route and repair
     - +0.17 ps
     - +15.0 ps
     - no overflow; M2 41%, M3 48%, M6 0.8%
     - 7 min
   * - detailed route
     -
     -
     - 14,635 violations in the first iteration, 0 after seven
     - 52 min
   * - final report, routed database
     - -9.01 ps, TNS -85.4 ps
     - +29.1 / +9.5 ps
     - 20 endpoints, all in ``line_merge`` S10
     - 4.5 min
   * - ECO and final report
     - +8.18 ps, TNS 0
     - +29.1 / +9.5 ps
     - 0 DRC, 51,084 nets, 323,665 um of wire
     - 7 min

Clock tree. The tree builder put the 50 clock gates on a tree of their own and
padded the free-running registers with 34 delay buffers to match, so gated
branches arrive between 297 and 377 ps at placement. Each SRAM clock pin was
taken off the clock net before the tree and joined to the net that feeds the
nearest clock gate afterwards. The macro then clocks ahead of its gated pin
registers and its 50 ps hold needs no buffers. The SDC is read again once the
tree exists.

After routing, 20 endpoints of the S10 line compare missed by up to 9 ps::

    u_line_merge.s10_lane_base -> u_line_merge.s10_match   -9.01 ps, 18 stages
    (a BUFx3 drives 21 loads at 99 ps slew, an OA222 at 130 ps)

A first ECO that resized and buffered cells made the router take up every
net again (705,868 violations early in its first iteration) and was stopped.
The ECO that was kept swaps threshold voltage only (61 cells), so no
footprint changes. Swapping inside OpenROAD dropped the wires of the 189 nets
on the swapped cells, so the round writes the swap list and
``flow/scripts/route_eco_swap.py`` applies it to the routed database in an
odb session of its own. No net is left unrouted.

On the final database every reserved M6 track is obstructed, no supply or pin
shape lies on one, and none of the 559 signal segments on M6 does.

Views written from it, one corner a session, from the functional SDC without
a driving cell: LEF abstract, Liberty and SPEF at SS, TT and FF, netlist and
GDS. Slack in those sessions was SS +8.18 / +31.3 ps, TT +131 / +21.1 ps, FF
+184 / +8.4 ps (setup / hold).

A sign-off run on the routed database before the ECO ended SIGNOFF FAIL. It
failed slack (fixed by the ECO), clocks (port skew 60.1 ps against 44.6 ps at
the ``u_collar_fifo0`` read-address registers, whose clock gate sits behind
one of the balancing buffers), electrical (the 12 ``scan_out`` ports are
driven straight by the chains' last flops), gatesim (the final netlist fails
at cycle 1 with a request of empty slice mask; not yet traced), rtl (507 of
6,623 registers unmatched, where the netlist and the RTL name the 2-D arrays
of ``line_merge`` differently) and structure (the unread ``test_mode``
port, since allowed with its reason). It passed lock, placement, size, grid,
design, lvs, equiv, crossings, parasitics, corners, routing, bench, macros,
coverage, power, drc and ir. A whole run on the final database did not
finish in this session.

A run of the timing, layout and deck groups on the final database
(``signoff run signoff/slice.toml --only timing,layout,decks``) passed
placement, grid, lvs, power, parasitics, slack (54 of 54 items), corners, ir,
routing and macros, and failed electrical on the unbuffered ``scan_out``
ports::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], ...
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed

Its clocks, sdc, constrained, exceptions, antenna and drc checks had not
finished when these results were recorded, so they are not counted here.
