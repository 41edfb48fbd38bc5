Whole sign-off of the base with the ordering fix and the post-route repair
==========================================================================

This run built the base from a clean clone with an empty home folder, at eight threads, and judged it with
``make signoff-parts SIGNOFF_RECORD=1`` (the whole sign-off at four jobs and the project's own checks). The
clone started at commit 80008f3 (the tracker's ordering fix of 6aab12c, port buffers at their pins and the new
stage after routing) and was brought to commit 84804d9 by two fixes of that stage, each of which reran only the
stage, the final stage and the GDS:

* ba4437b: the first sign-off was stopped when the stage's own report showed three slew pins left on the wires
  of its new buffers; the stage now repairs in rounds.
* dc9e6df: the second sign-off found 22 scan enable pins over the slew limit (up to 360 ps) that the stage had
  not seen under the enable's case analysis, while setup passed at +22.1 ps; the stage now lifts the case for
  its count and repair, at a steady 20% margin.

``signoff run --only slack,electrical`` on that layout passed both (+19.0 ps, no pin over), so their pending
rows were removed (84804d9), and the whole sign-off then ran on the same layout in 45 minutes::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.701 % (at most 3), 95.9 mV at u_merge_buffer.g_data[0].u_data.u_macro (18.868, 102.24)
            fail drop/VSS: 11.598 % (at most 3), 81.2 mV at u_merge_buffer.g_data[4].u_data.u_macro (35.284, 102.24)
    PASS  routing, drc, lvs, equiv, rtl, clocks, bench, gatesim, coverage, mutants, power, placement, grid, ...
    SIGNOFF OPEN iocu (not signed off): 27 passed; open: ir

Every own check passed: floorplan, targets (SLVT 9.6%, starting utilization 55.9%, chains of 974 and 975 flops),
the scan shift through all 16 chains of the final netlist, the reset simulation, clock (port registers within
24.4 ps between the edges' midpoints at SS at the clock tree stage) and the feed points.

===============================  =====================  =====================
figure                           run 023                run 026
===============================  =====================  =====================
synthesis cells, registers       54,548, 15,585         54,479, 15,598
setup slack, func, SS/TT/FF      -1.1 / +112 / +172 ps  +19.0 / +127 / +178 ps
hold slack, SS / TT / FF         +34.5 / +22.6 / +9.2   +30.2 / +18.2 / +9.1 ps
port register skew (SS)          20.0 ps                25.8 ps
clock skew, latency (SS)         46.1 ps, 308 ps        49.6 ps, 348 ps
hold buffers (tree + route)      2,370 + 2,378          1,821 + 1,757
first global route, repaired     25, 24 gcell edges     13, 4 gcell edges
slew misses, bare ports          8, 0                   0, 0
IR drop VDD / VSS                13.7% / 11.6%          13.7% / 11.6%
power, TT                        153.4 mW               153.3 mW
placed cells, area               71,771, 10,877 um2     70,880, 10,812 um2
SLVT                             3.7%                   9.6%
wire length                      994,297 um             1,022,776 um
router, DRC violations           0, 0                   0, 0
===============================  =====================  =====================

The stage after routing started from -2.4 ps and 49 pins over a limit on the extracted wires and ended after three
rounds at +7.1 ps with none, changing 96 cells; sign-off reads +19.0 ps. The SLVT share rose because repair now
reaches the wires beyond the port buffers and uses the fast cells there; it stays well under the 25% limit.

The ECO revision was then built in the same clone with ``make eco``. Its patch finder proved the patched base
equal to the patched synthesis at all 21,043 compare points, and the stage stopped at its bound, as it must::

    patch: 573 cells, 576 new nets, 2402 pins, 217 base pins moved
    the patched base is proved equal to the new netlist at all 21043 points (try 1, 0 substitutions given up)
    the patch has 573 cells, over the limit of 300

So the ECO revision has no layout, and its sign-off did not run. ``runs/signoff.csv``, the routed picture and the
congestion map are renewed from this run, and the base's hand-off views were built from its final database with
``make views`` (one session a corner). Not run: the release bars of the sign-off command, since ir is open.
