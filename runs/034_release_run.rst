Release run: both revisions from a clean clone
==============================================

The base was built and signed off by one ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` in a clean clone of
363c96b, with an empty home folder and the locked limits beside it. The same clone then took the ECO. Its
first ECO layout, at 363c96b, failed an early sign-off of slack and electrical on a copy, so the ECO part was
stopped, the clone was brought to 994c545, which changes only the ECO stage, and ``make signoff-eco-parts
SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` ran the ECO stage and the ECO revision's sign-off on the base's database.
``make views`` and ``make views-eco`` built the hand-off views of both.

Base revision
-------------

Synthesis to GDS took 42 minutes, and the whole sign-off with the own checks 72 minutes. Every sign-off figure
equals that of run 032, whose layout was built stage by stage in work trees with the flow of a3f9bd3::

    PASS  slack        42 of 42 items passed, 1249 s
    PASS  electrical   13 of 13 items passed, 1245 s
    PASS  routing      6 of 6 items passed, 2231 s
    OPEN  ir           0 of 2 items passed, 2629 s
            fail drop/VDD: 13.75 % (at most 3), 96.3 mV at u_merge_buffer.g_data[7].u_data.u_macro
            fail drop/VSS: 11.589 % (at most 3), 81.1 mV at u_merge_buffer.g_data[4].u_data.u_macro
    PASS  clocks       10 of 10 items passed, 3459 s
    PASS  mutants      2 of 2 items passed, 3728 s
    figures: ... power_mw=154.18 period_ns=1 setup_slack_ns=0.003024 hold_slack_ns=0.002756 ...
    SIGNOFF OPEN iocu (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``--record`` wrote the same 15 figures, so runs/signoff.csv is unchanged. Every own check passed (floorplan,
targets, scan shift through 16 chains of 975 and 976 flops, reset, clock, feed points). The final database's
files, for a later comparison, are::

    cc3c2c8d59a23f4e57033d43a424e914932f223166dd49d6397e47421d9e42d4  build/layout/final.def
    afda03027e9f9bc0b737a2624f9a12bee39848383274a130baf3b039e16ed48e  build/layout/final.v

ECO revision, first layout (363c96b)
------------------------------------

The stage did what run 033 did on the same base: 71 cells added (61 of the patch, 10 buffers), none moved, no
router violation, and -81.5 ps on the global routes, the base's own figure. An early sign-off of the copy
(``--only slack,electrical,clocks,frozen,parasitics``) then failed::

    FAIL  slack        41 of 42 items passed, 956 s
            fail setup/func/SS: -0.06827 ns (at least 0), g_bank[0].u_bank.compare_valid$_SDFF_PP0_/QN to
            u_update_issue.head_op[0]$_DFF_P_/D; 2 of 34703 endpoints miss, by 0.07339 ns in all
    FAIL  electrical   11 of 13 items passed, 950 s
            fail slew/func/SS: 2 pins over; worst _095218_/B 0.3421 ns (at most 0.32), _090647_/B 0.3211 ns
    PASS  frozen       10 of 10 items passed, 323 s

The failing path runs 958 ps through the base to ``_085035_`` and then through seven new cells, all LVT, to
``head_op[0]``. The stage had repaired on the global routes, where the base's own paths read 81.5 ps late, so
its setup repair stopped on base endpoints that it may not change (-180 ps on a bank's access data in its own
estimate) after 36 sizes, before the patch's path was done. SLVT was also closed to it, as it is to the first
repair of every layout stage. The two slew pins are loads of base nets that neither the patch nor repair
touched. The detailed router had moved them around the change, and 3,591 of the base's 75,394 nets have other
wires than in the base.

The stage now extracts the routed wires and repairs on them, in up to two rounds: slew and load by buffers on
the nets that miss, setup by the sizes and Vt of the new cells, with SLVT allowed for what still misses, then
legalization of the new cells with every base cell locked, and routing of what changed (994c545).

The first version of that repair (994c545) also sized the new cells and buffered the nets that missed. On a
copy it brought the stage's own extracted figure from -87.3 ps to -11.1 ps, but the reroute of what it changed
left one short in the crowded channel east of the merge macros after two rounds of the router, each of which
moved the short to another pair of nets. The version of 87aa402 swaps Vt alone, which keeps every footprint,
pin and wire (the kit's cells of one size differ only in their implant layers), so nothing is routed again.
It swapped 13 cells for setup and the drivers of the three nets over their limits, and its own extraction read
+0.7 ps. One net stays over: ``net14666``, whose wire grew from 114 um in the base to 221 um in the ECO, the
detour on M5. A trial that tore up and rerouted that net alone cleared it, but the router's mend round that
followed moved three other base nets over the limit, so it was not kept.

ECO revision, layout of 87aa402
-------------------------------

``make signoff-eco-parts`` took 92 minutes: the patch (61 cells, proved equal to the patched synthesis at all
21,055 points), the stage (71 cells added, none moved, 16 swaps of Vt, no router violation) and the whole
sign-off of ``signoff/iocu_eco.toml`` with the own checks::

    PASS  frozen       10 of 10 items passed, 552 s
    PASS  slack        42 of 42 items passed, 1220 s
    FAIL  electrical   11 of 13 items passed, 1213 s
            fail slew/func/SS: 1 pins over; worst _095218_/B 0.3253 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _095218_/B 0.3253 ns (at most 0.32)
    PASS  routing      6 of 6 items passed, 1745 s
    PASS  equiv        6 of 6 items passed, 1751 s
    FAIL  ir           0 of 2 items passed, 2498 s
            fail drop/VDD: 13.75 % (at most 3), 96.3 mV at u_merge_buffer.g_data[7].u_data.u_macro
            fail drop/VSS: 11.591 % (at most 3), 81.1 mV at u_merge_buffer.g_data[4].u_data.u_macro
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL iocu_eco (not signed off): 27 passed; failed: ir, electrical; not applicable: antenna,
    rebuilt, levels, faults, record

The pending list had no rows for the ECO configuration when this ran. Both misses are now listed (8397bf3),
and ``signoff run signoff/iocu_eco.toml --only electrical,ir`` on the same ECO database, with that list, gives::

    OPEN  electrical   11 of 13 items passed, 1334 s
    OPEN  ir           0 of 2 items passed, 1544 s
    SIGNOFF PARTIAL iocu_eco (not signed off): 0 passed; open: ir, electrical; not run: ... The own checks on the ECO's final netlist passed:
scan shift through 16 chains of 975 to 977 flops (15,610 with the two new flops), the four-state reset, and
the targets. ``make views-eco`` built the ECO revision's views from its final database in a minute.

===============================  ==========================  ==========================
figure                           base (034)                  ECO (034)
===============================  ==========================  ==========================
setup slack, func, SS/TT/FF      +3.0 / +107.1 / +155.9 ps   +6.4 / +105.5 / +157.1 ps
hold slack, SS / TT / FF         +28.6 / +13.5 / +2.8 ps     +28.7 / +13.5 / +2.8 ps
port register skew (SS)          47.1 ps                     47.0 ps
slew pins over at SS             0                           1 (325.3 ps)
IR drop VDD / VSS                13.75% / 11.59%             13.75% / 11.59%
cells added, moved, resized      -                           71, 0, 8
placed cells                     71,434                      71,505
wire length                      1,170,131 um                1,174,770 um
power, TT                        154.18 mW                   154.22 mW
===============================  ==========================  ==========================

The ECO's worst setup reads 3.4 ps better than the base's. Eight of the 16 swapped cells are base cells,
which the stage may swap on any path under its 5 ps margin, and which of them moved the worst path was not
traced. The sign-off bench of the ECO configuration recorded 12 cycles to the first update beat with the bit
set (review E2) and 36 cycles to a fallback's response.

Not run: the release run of the sign-off command (``--release``), because ir is open in both revisions and one
slew pin in the ECO revision. Not traced: why the ECO's router took ``net14666`` on a detour.
