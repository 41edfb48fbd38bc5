First route to GDS
==================

This run took an earlier version of the clock tree stage (setup +2.6 ps, hold -104 ps at FF before the routing
stage's repair) on the placement of run 011 through global routing, repair at both corners, decaps and filler,
detailed routing, the final stage and the GDS merge. It is the first complete route of the block and it is not
clean.

Global routing with the stock reserve of 0.25 on every layer overflowed by 9,039 tracks, 8,300 of them on M6.
Over the filter macros, which block M1 to M4, M6 is the only horizontal layer left for signals, and 690 to 830
nets cross each inner filter macro there: bank logic placed in the gaps between the bank pairs, select nets
shared across the banks, and nets from the west strip. The macro grid also puts a via stack from each M4 supply
stripe of a macro up to every M9 strap over it. With no reserve above M3 the overflow fell to 101 tracks on 85
gcell edges, 99 of them on M2 at the M9 strap at x = 118.9 um, which runs along the pin edge of merge data macro 6.
The router's own estimate of what detailed routing can fill grew worse at the same time (1.7% to 7.7% of the die
above 100%), so the low reserves only moved the problem.

============================  ==================
figure                        route
============================  ==================
global-route overflow         101 tracks, 85 edges
detailed-route violations     79 (48 shorts on M6)
setup at SS (global routes)   WNS -160.1 ps, TNS -3.274 ns
hold at SS / FF               -67.5 / -72.0 ps
hold buffers                  2,691 (tree) + 1,957 (route)
wire length                   993,869 um
logic cells                   66,317 (SLVT 3.1%)
============================  ==================

Sign-off on this layout (``--only placement,macros,routing,grid,antenna`` and ``--only drc,lvs``):
placement, grid and macros pass, and antenna is not applicable in ASAP7. Routing fails::

    fail rules/Short/M6: 48 ... _000872_ and net88467 at 119.344 110.096 um ...
    fail shorts: 48 shorts: _006217_ to _021830_ on M6 at 118.910 119.632 um ...

All but four markers lie between x = 118.9 and 121.3 um. LVS fails on the same 48 shorts, and DRC passed on the
92 windows that it read. A second detailed route on the result only took the violations from 79 to 64.

The setup loss comes from detours around the crowded band (one AO32x1 drives 24 fF). The hold misses come from
the earlier tree. The next runs move the cause: fewer via stacks over the macros, no strap along a macro's pin
edge, a wider slot between the south filter row and the merge macros, and a placement blockage in the gaps
between the bank pairs.
