Whole sign-off of the frozen RTL
================================

This run is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of commit f208ae5: the frozen RTL, the clock
tree rebalanced around the macros, the macro grid without extra straps, rows too narrow for a strap pair cut,
port buffers and a slew margin in the routing stage. The layout took 15 minutes to the GDS at eight threads
and sign-off 60 minutes at four jobs. A build of the same commit in another folder gave the same stage
figures to the picosecond, so the flow repeats at a fixed thread count.

The verdict was ``SIGNOFF FAIL``: 25 checks passed, and ir, slack and electrical failed::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 41 pins over; worst rebuffer8/A 0.3645 ns (at most 0.32)
            fail port_buffers: 37 ports meet logic with no buffer or pad between: io_awaddr[0], ...
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.003911 ns (at least 0), rpt1_valid to u_tracker.compare_line[14]$_DFF_P_/D;
                 11 of 34649 endpoints miss, by 0.03299 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 33.221 % (at most 3), 233 mV at clkbuf_leaf_49_clk (99.306, 11.07)
            error drop/VSS: power.sources: ['M9', 118.916, 86.931] lies on no wire of VSS

===========================  =====================  =====================
figure                       run 014 (b8276a4)      run 015 (f208ae5)
===========================  =====================  =====================
setup slack, func, SS        +6.5 ps                -3.9 ps
hold slack, func, SS / FF    +17.2 / +6.1 ps        +23.4 / +5.5 ps
port register skew           30.3 ps                23.9 ps
clock skew, latency (SS)     52.8 ps, 314 ps        61.3 ps, 336 ps
hold buffers (tree + route)  4,326 + 2,779          4,311 + 3,425
port buffers                 none                   369
detailed-route violations    7 (M9 spacing)         0
global route after repair    27 gcell edges         27 gcell edges
slew misses, bare ports      11, 201                41, 37
IR drop                      33.0% (VSS)            33.2% (VDD)
power, TT                    152.8 mW               153.6 mW
placed cells, area           71,641, 10,871 um2     74,377, 11,083 um2
SLVT                         0.9%                   4.9%
wire length                  981,646 um             996,875 um
===========================  =====================  =====================

The own checks on the final layout: scan shift through all 16 chains, the reset simulation, the floorplan, the
targets and the clock check passed. The feed-point comparison failed, and rightly: the macro grid change cut the
VSS strap at x = 118.9 um beside merge data macro 6, and the committed feed points still had a point on the
missing piece, which is also the sign-off error on VSS. scripts/power_sources.py now keeps a feed point only
where a piece of its strap runs, and the feed points were written again from this run's floorplan.

What moved, and why: the new tree and the grid change cleared the detailed-route violations (all seven were
at extra M9 straps that the grid generator had added beside merge macros 4 and 6 and beside the mask macro's
narrow rows), but the setup of the report channels' path into the tracker's compare registers went from +6.5
to -3.9 ps. The port buffers sit on these input paths, and the new tree is a level deeper there, so each may
have taken some of it. Neither was isolated in this run. The slew misses moved to the inputs of buffers that
setup repair adds after the slew repair. Run 016 tried a second port-buffer pass after the repairs.

``runs/route.png`` and ``runs/congestion.png`` come from the build in the other folder. Its congestion map
reads 47 gcell edges over capacity on the first global route, nearly all on M2 (46 tracks), against 27 after
the routing stage's repair.

Not run here: the views (built from the same layout in another folder), the ECO, and the VSS drop with the
new feed points, which run 017 gives (34.0%).
