Whole sign-off of both revisions from a clean clone
===================================================

This run is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of commit 063b5c3, with an empty home folder:
the base built to GDS at eight threads (the stages equal run 021's to the picosecond), the whole sign-off at
four jobs, the project's own checks, and then the ECO revision on the base's final database. The layout took
about 15 minutes, sign-off 54 minutes.

The base's verdict was ``SIGNOFF OPEN``: 25 checks passed, and ir, slack and electrical failed on the items that
``signoff/pending`` lists::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _062080_/A 0.3577 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.001106 ns (at least 0), rpt1_valid to u_tracker.compare_copies[84]$_DFF_P_/D;
                 3 of 34649 endpoints miss, by 0.003017 ns in all
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.743 % (at most 3), 96.2 mV at u_merge_buffer.g_data[5].u_data.u_macro (84.532, 102.24)
            fail drop/VSS: 11.598 % (at most 3), 81.2 mV at u_merge_buffer.g_data[4].u_data.u_macro (35.284, 102.24)
    PASS  routing, drc, lvs, equiv, rtl, clocks, bench, gatesim, coverage, mutants, power, placement, grid, ...
    SIGNOFF OPEN iocu (not signed off): 25 passed; open: ir, slack, electrical

Every own check passed: floorplan, targets (SLVT 3.7%, start utilization 55.9%), scan shift through the 16
chains of 973 and 974 flops, the reset simulation of the final netlist, clock (the mean arrival of each edge's port
registers within 13.0 ps of the overall mean at SS at the clock tree stage, macros 17 to 61 ps ahead of their
input registers) and the feed points.

===========================  =====================  =====================
figure                       run 015                run 023
===========================  =====================  =====================
setup slack, func, SS        -3.9 ps                -1.1 ps
hold slack, func, SS / FF    +23.4 / +5.5 ps        +34.5 / +9.2 ps
port register skew (SS)      23.9 ps                20.0 ps
clock skew, latency (SS)     61.3 ps, 336 ps        46.1 ps, 308 ps
hold buffers (tree + route)  4,311 + 3,425          2,370 + 2,378
slew misses, bare ports      41, 37                 8, 0
IR drop VDD / VSS            33.2% / 34.0%          13.7% / 11.6%
power, TT                    153.6 mW               153.4 mW
placed cells, area           74,377, 11,083 um2     71,771, 10,877 um2
SLVT                         4.9%                   3.7%
wire length                  996,875 um             994,297 um
router, DRC violations       0, 0                   0, 0
===========================  =====================  =====================

``runs/signoff.csv`` is renewed from this run. The hand-off views of the base were built afterwards from the same
layout with ``make views``.
