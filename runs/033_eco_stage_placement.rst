ECO stage: the patch placed along its paths
===========================================

Run 031 left the ECO revision without a layout and named the fallback decision's depth as the cause. The
base's own sign-off (run 032) does not bear that out. At SS the endpoints that the patch changes all have
margin in the base::

    u_tracker.set_wait[*]                +100.6 ps and more
    u_update_issue.head_op[0]            +188.5 ps
    u_filter_ctrl.result_message         +205.5 ps
    u_filter_ctrl.result_invalidate      not among the 34,699 worst ends listed

So the stage itself was read again, on the final database of run 030's v2 (the layout that run 032 signed
off) with the patch of 423d52c (61 cells, 16 changed points, proved equal at all 21,055 points). The
patch's worst path from run 031 has seven new cells after the base's bank compare, each of the smallest
size, at 80 to 250 ps a stage.

Causes
------

The placement of the new cells took the plain centroid of their neighbours after four passes. The set-wait
cells were drawn towards the configuration bit's flop, which feeds 14 cells across the die. Weighting each
pin by one over its net's fan-out and running the passes until no cell moves by a micron (ten passes) did
not help on its own: setup read -631.0 ps on the global routes.

The site search then sent the cells away from those places. It looked ten rows either side, which is
2.7 um with rows of 0.27 um, and then along the whole row, so in the dense tracker the set-wait cells
stood up to 160 um from their targets. A search over every row within 40 um, taking the nearest run of
filler by distance in x and y, brought the largest distance to 19 um and setup before repair to
-326.9 ps.

Repair then put 189 buffers on 84 nets, most of them base nets with slew misses on the global-route
estimate that extraction does not show, and the legalizer found 929 sites short. With every net held
except the patch's own and the base nets that it loads, repair added 10 buffers on 8 nets and resized 36
new cells (14 up, 22 to a faster Vt). The legalizer may now use filler sites, which come back after it.

The first detailed route stopped at its 600 s bound with one short on M6 between a base signal net and an
SRAM's clock branch. A violation left at the bound now has its signal nets torn up and routed again, at
most twice; clock nets keep their wires. One round cleared it in 46 s.

Result
------

===============================  ======================  ======================
figure                           run 031 (on 030's v1)   run 033 (on 030's v2)
===============================  ======================  ======================
setup at SS before repair        -612.7 ps               -326.9 ps
setup at SS after repair         -176.2 to -47.0 ps      -81.5 ps
base on the same global routes   -81.2 ps                -81.5 ps
hold at FF (global routes)       -0.6 ps (eco2)          +1.5 ps (base +1.5)
cells added                      264 to 467              71 (61 patch, 10 buffers)
cells moved                      0                       0
router violations                751 to 967              0
===============================  ======================  ======================

The stage took 12 minutes at four threads, 10 of them in the first detailed route. The change adds nothing
to the worst setup figure on the global routes, which read about 85 ps worse than extraction for the base
(run 032: +3.0 ps). The stage's ``nets rerouted`` count reads 0, because the incremental global route had
already cut the wires of the changed nets before that step; the router rebuilt them from their remaining
pieces (100 nets).

Not judged here: extracted timing, DRC, LVS and equivalence of the ECO's layout, which its sign-off decides.
