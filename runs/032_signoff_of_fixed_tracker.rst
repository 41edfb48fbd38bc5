Whole sign-off of the fixed tracker's layout
============================================

Two layouts of run 030 were judged with ``make signoff-parts SIGNOFF_RECORD=1`` (the whole sign-off at six
jobs and the project's own checks), both in work trees whose ``build/`` held the stages of run 030. Neither
was built by one ``make`` from a clean clone, and the ECO was not part of either run.

v1c, one clock buffer on every leaf of the compare registers (flow of 84c60c6). Everything passed but clocks,
with ir open as listed::

    FAIL  clocks       9 of 10 items passed, 3120 s
            fail port_skew/func/SS/clk: 0.058746 ns (at most 0.05), u_tracker.compare_copies[112]$_DFF_P_/CLK at
            0.3911, mean 0.3324; 2 of 4063 port registers over
    SIGNOFF FAIL iocu (not signed off): 25 passed; failed: clocks; open: ir

The two registers sat on a leaf 27.7 ps after the mean before their buffer. The stage after routing now leaves
such a leaf alone (a3f9bd3), and v2 buffers 22 of the 24 leaves. v2 ran from a work tree at a3f9bd3 with the
locked limits beside it, in 48 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 698 s
    PASS  electrical   13 of 13 items passed, 693 s
    OPEN  ir           0 of 2 items passed, 1842 s
            fail drop/VDD: 13.75 % (at most 3), 96.3 mV at u_merge_buffer.g_data[7].u_data.u_macro (175.252, 102.24)
            fail drop/VSS: 11.589 % (at most 3), 81.1 mV at u_merge_buffer.g_data[4].u_data.u_macro (35.284, 102.24)
    PASS  clocks       10 of 10 items passed, 2832 s
            port_skew/func/SS/clk: 0.047087 ns (at most 0.05), u_tracker.compare_copies[4]$_DFF_P_/CLK
    PASS  routing, drc, lvs, equiv, rtl, bench, gatesim, coverage, mutants, power, placement, grid, ...
    SIGNOFF OPEN iocu (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every own check passed: floorplan, targets (SLVT 7.3%, starting utilization 55.9%), the scan shift through all
16 chains of the final netlist (975 and 976 flops), the reset simulation, the clock check of the tree stage and
the feed points. ``make views`` then built the GDS, LEF, netlist, SDC of both modes, and Liberty and SPEF at
SS, TT and FF, one session a corner, from v2's final database.

===============================  =====================  =====================
figure                           run 026                run 032, v2
===============================  =====================  =====================
RTL                              6aab12c                d6e08dc
setup slack, func, SS/TT/FF      +19.0 / +127 / +178    +3.0 / +107 / +156 ps
hold slack, SS / TT / FF         +30.2 / +18.2 / +9.1   +28.6 / +13.5 / +2.8 ps
port register skew (SS)          25.8 ps                47.1 ps
clock skew, latency (SS)         49.6 ps, 348 ps        70.3 ps, 332 ps
IR drop VDD / VSS                13.7% / 11.6%          13.75% / 11.59%
power, TT                        153.3 mW               154.2 mW
placed cells, area               70,880, 10,812 um2     71,434, 10,948 um2
SLVT                             9.6%                   7.3%
wire length                      1,022,776 um           1,170,131 um
router, DRC violations           0, 0                   0, 0
coverage lines / branches        99.9% / 99.9%          99.9% / 99.7%
mutants, all / control           26 of 30 / 19 of 20    26 of 30 / 19 of 20
===============================  =====================  =====================

Setup at SS has 3 ps left, on the report channels' inputs into the tracker, whose compare registers can take
only 3 ps more clock delay before they leave the port skew limit. The wire length grew by 14%, since the region
east of the merge pair is held to 60% and the turned macro's registers now stand east of it. The port skew of
47.1 ps is that of registers on port paths; the registers beside the pins stay within 30 ps of the mean at the
clock tree stage. runs/signoff.csv holds the recorded figures of v2.
