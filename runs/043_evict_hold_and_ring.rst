Evict hold from allocation, per-set full flags and a supply ring, both revisions laid out again
==============================================================================================

Two faults of the RTL against the interface specification were mended, and the static IR drop of run 042 was
traced and brought back below run 041's figures. Both revisions were laid out again from the mended RTL.

RTL
---

A write ordered after an evict that invalidates its line, with another report of the line between them, could
send its memory write before the evict's ``inv_done`` ("Invalidate after an evict"). The bench's ``same_line``
test gained a sweep of 351 cases (cluster 0 evicts, one to three allocates, upgrades or reserved reports of the
line from clusters 1 to 3 come in between, and a full-line write follows 0 to 12 cycles after the last report,
while ``inv_done`` comes 40 cycles after the invalidate). On the RTL of 7aef3e3, 22 of the 351 writes reached
memory before the ``inv_done``. a055000 holds an undecided evict's line from allocation, on a flag of its own
that passes down the line's chain beside the hold on its invalidate, and a new entry takes both flags from every
entry of its line. Victims ignore the new flag (design review R26): a trial in which victims waited on it too
hung on 67 of 300 random seeds.

A write behind an undecided allocate or upgrade of its set waited whenever its bank held any full set. The
workload test gained two phases: one set of every bank filled with sixteen lines that no report touches, and the
same run with upgrades of shared lines as the reports. a055000 keeps a full flag per set (1,024 flags in 32
clock-gated groups) in place of the per-bank count, and the write waits only when its own set is full (R27).

=================================  ==================================  ==================================
workload phase                     RTL of 7aef3e3                      RTL of a055000
=================================  ==================================  ==================================
full sets, 12 entries              2.012 to 2.028 (seeds 1 to 4)       2.00 (seeds 1 to 16)
full sets with upgrades            2.032 to 2.052 (seeds 1 to 4)       2.00 (seeds 1 to 16)
full sets, 24 entries              2.011 to 2.046 (seeds 1 to 4)       2.00 (seeds 1 to 8)
full sets with upgrades, 24        2.046 to 2.060 (seeds 1 to 4)       2.00 (seeds 1 to 8)
``same_line`` sweep                22 of 351 writes early              0 of 351
=================================  ==================================  ==================================

At a055000 the twelve base bench runs, random seeds 1 to 300 and the 24-entry workload pass with the RTL's
assertions compiled; in the patched copy the ECO bench's fifteen runs, its seeds 1 to 300 and
``wide_share_races`` seeds 1 to 80 pass. ``make mutant-proofs`` and ``make mutant-proofs-eco`` gave 19 of 19
results as expected (647f54c).

The full flags add 894 um2 of cells: synthesis gave 62,051 cells with 16,767 registers (62,034 by sign-off's
count), and the start utilization in the outline sized at 56% for the frozen netlist is 62.0%. e13cd69 widens the
utilization band of the flow to 7 points; the outline is the frozen one.

Power grid
----------

Run 042's worst VDD point, a clock leaf buffer between the two middle filter macros of the north row, lay in one
of the strips beside the macro rows (the west strip, the gap between the bank pairs and the east strip), each of
which held one M9 strap of VDD, and the east strips one of VSS too, that no bump reaches and no M8 strap ties to
the macro grids. Each strip hung from the centre band by up to 84 um of one 1 um strap; the north gap drew 1.9 mA
and read 119 mV. fed7ae7 adds a VDD and a VSS ring of 0.48 um on M8 and M9 in the core margin, to which every M9
strap and the M8 straps of the end strips run out. A trial layout from the RTL of 7aef3e3 with the ring read
13.65% on VDD and 11.55% on VSS, with the north gap at 54.8 mV. With the straps' ends 1.45 um further out the
merge macros read 9 mV more on VSS, because the analysis joins a strap over a merge macro to the mesh only where
its 0.8 um node steps line up; the ring's offset keeps every node where it was (the plan, Power grid and IR drop).

Port skew
---------

The first whole sign-off of the base, laid out with the flow of 5f162ab, found ``u_tracker.compare_line[25]`` 51.0 ps after the
mean clock arrival at SS, with 19 port registers over the 50 ps limit; every other check but ir passed (setup
+32.3 ps at SS, mutants 26 of 30). 1e5e7b4 bounds a buffered leaf of the late input registers at 42 ps after the
mean (was 46). A second whole sign-off of that layout failed drc and lvs only, because ``make signoff-parts`` had
been given a GDS written from the previous final DEF; ebae9fb makes it build both first.

Base layout
-----------

On a fresh machine, ``make build/layout/final.def build/layout/final.gds`` at ebae9fb (eight threads) rebuilt
the base from synthesis in 15 minutes: 136 gcell edges over at the first global route and 53 after repair, 0
detailed route and antenna violations, and +28.8 ps setup at SS in the stage after routing, which changed
nothing. ``make signoff-parts SIGNOFF_RECORD=1`` on it, with the pending rows that bf17834 commits::

    PASS  slack        42 of 42 items passed      (setup +32.1 ps at SS, hold +2.2 ps at FF)
    PASS  electrical   13 of 13 items passed      (worst slew 275.9 ps at SS)
    PASS  clocks       10 of 10 items passed      (port skew 41.5 ps at SS, 0 of 4,061 over)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     4 of 4 items passed        (99.9% of lines, 99.7% of branches)
    PASS  mutants      2 of 2 items passed        (26 of 30 caught, 19 of 20 in control logic)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.704 % (at most 3), 95.9 mV at u_merge_buffer.g_data[5].u_data.u_macro (84.532, 102.24)
            fail drop/VSS: 11.483 % (at most 3), 80.4 mV at u_merge_buffer.g_data[4].u_data.u_macro (35.284, 102.24)
    figures: ... synth_cells=62034 ... power_mw=157.66 period_ns=1 setup_slack_ns=0.032149 hold_slack_ns=0.002195
    SIGNOFF OPEN iocu (not signed off): 27 passed; open: ir

Every own check passed: floorplan, targets (SLVT 4.3%, start utilization 62.0%), scan shift through 16 chains of
1,047 and 1,048 flops (16,765), reset, clock and feed points. The hand-off views were built from this database,
one session a corner.

==========================  ===========================  ===========================
figure                      run 042                      run 043
==========================  ===========================  ===========================
setup at SS, TT, FF         +34.5, +148.4, +197.4 ps     +32.1, +142.9, +198.3 ps
hold at SS, TT, FF          +22.0, +11.6, +1.7 ps        +19.4, +13.5, +2.2 ps
port skew at SS             47.4 ps                      41.5 ps
IR drop VDD, VSS            16.96%, 11.68%               13.70%, 11.48%
power at TT                 156.8 mW                     157.7 mW
cells at synthesis          55,008                       62,034
wire length                 1,066,240 um                 1,089,500 um
mutants (all, control)      25 of 30, 19 of 20           26 of 30, 19 of 20
==========================  ===========================  ===========================

ECO revision
------------

The patch finder took 183 cells from the patched synthesis (62,022 cells against the base's 62,051), with 45
changed points and three new flops, and proved the patched base equal to the new netlist at all 22,245 points.
The sign-off mutant check of the patched RTL (``--only design,bench,mutants,coverage``) caught 26 of 30 with
the base's survivors. The ECO stage needed several changes on the new base, each found on a run that failed:

=========================  ======================================================  ================================
trial                      what stopped it                                         change
=========================  ======================================================  ================================
1, on the first base       repair put 279 buffers on the patch's nets: the         new flops weigh their loads when
(46 ps leaf bound), copy   configuration bit stood beside the inbound port,        they drive more than four
                           52 fF and an 816 ps edge on its output
2, same base               22 repair buffers; one short beside merge data macro    four routing rounds (were two)
                           6 left after two rounds of tear-up
3, base of ebae9fb         repair turned the 32-load synchronous reset net that    inputs on wide base nets take the
                           the patch's AO33 of ``write_wait`` loads into a chain   nearest copy of their signal;
                           of eleven buffers (-510.6 ps at SS once routed); the    a cell keeps its size in a Vt
                           repair's Vt swap took BUFx4f_SL for a BUFx5_R           swap
4                          38 inputs moved, 9 repair buffers; shorts on M6         rounds vary the seed, and the
                           beside the mask and data 6 merge macros (x 101 and      first and third route again in
                           130 um) moved between pairs of nets over four rounds    place (3c84b48)
                           of tear-up (4 to 9 left); tearing up every net routed
                           within a micron of them took 5 to 58
5 (3c84b48)                route closed in round 3, +3.4 ps setup at SS in the     nets with a pin above 304 ps are
                           stage; whole sign-off: electrical failed on three       grown where a larger buffer fits,
                           pins (375.8 ps at SS on ``_101578_/B``) of nets that    and else routed again (77bd723)
                           the router had lengthened by 15 to 37 um
6 (77bd723)                two nets routed again, one inverter grown from INVx5    the count leaves the stage's own
                           to INVx8, no net over a limit, +3.0 ps setup at SS;     filler out (2c2b229)
                           the stage then stopped on its own count of filler
                           taken out, which took in two fillers that it had
                           placed itself
=========================  ======================================================  ================================

Trials 1 and 2 ran the stage of 5f162ab on a copy of the first base, trial 1 as committed and trial 2 with the
flop weighting that 3c84b48 holds; trials 3 and 4 ran it on the base of ebae9fb with the changes of the table
up to theirs, none of them committed as such. Trial 5 ran the stage of 3c84b48 and trial 6 that of 77bd723.

Trial 5's whole sign-off (``signoff run signoff/iocu_eco.toml`` on a copy of its ECO folder, without
``--record``, with the sign-off configuration of bf17834 and its pending list less the ECO mutant row) passed 27 checks: frozen, goals (193 cells added, 0 moved), equiv, rtl, slack (setup +17.4 ps at
SS, hold +2.2 ps at FF), clocks, routing, DRC, LVS, gatesim, bench, coverage, mutants (26 of 30) and the rest;
electrical failed on the three pins, record on figures still of run 042, and ir read 13.707% on VDD and 11.486%
on VSS. The stage's own extraction read hold at -0.9 ps at FF on ``io_wdata[140]``, whose cells are RVT and
whose route the ECO did not change, where sign-off read +2.2 ps for the whole layout.

Trial 6 wrote its database, DEF and netlist before the count stopped it, so the make target kept the DEF as
failed.def. That layout, streamed to GDS by flow/gds.py on a copy of the ECO folder, is the one judged here.
It adds 192 logic cells by the stage's count (183 of the patch and 9 repair buffers) and moves none; 38 patch
inputs take a nearer copy of their signal, 90 cells take a faster Vt on the extracted wires (2 for slew), two
cells went back to their own size after the repair's Vt swap, rebuffer22597 grew from INVx5 to INVx8, and
net13679 and net16322 were routed again. ``signoff run signoff/iocu_eco.toml --record`` on it, with the checkout at 2c2b229::

    PASS  frozen       10 of 10 items passed
    PASS  goals        5 of 5 items passed        (cells_added 193, cells_moved 0)
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed      (setup +22.2 ps at SS, hold +2.2 ps at FF)
    PASS  electrical   13 of 13 items passed      (worst slew 286.2 ps at SS)
    PASS  clocks       10 of 10 items passed      (port skew 41.5 ps at SS)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed        (26 of 30, the base's survivors)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.707 % (at most 3), 96 mV at u_merge_buffer.g_data[5].u_data.u_macro (84.532, 102.24)
            fail drop/VSS: 11.486 % (at most 3), 80.4 mV at u_merge_buffer.g_data[4].u_data.u_macro (35.284, 102.24)
    SIGNOFF OPEN iocu_eco (not signed off): 28 passed; open: ir

The own checks on its final netlist passed: scan shift through 16 chains of 1,047 to 1,049 flops (16,768), the
four-state reset and the targets (SLVT 4.4%). The ECO's hand-off views were not built.

With the fallback bit set, ``workload_wide`` with ``+eco`` (``bench-local`` in a copy of the patched sources of
1581105) still reads 5.01 cycles a line against 2.00, as at 8dd2901; the sign-off bench reads 12 cycles from the
last W beat to the first update beat. Both stay listed (review E1, E2).

==========================  ===========================  ===========================
ECO revision                run 042                      run 043
==========================  ===========================  ===========================
patch cells, added, moved   169, 184, 0                  183, 193, 0
Vt swaps on extracted wires 68 (one register)            90
setup at SS, TT, FF         +11.6, +145.5, +193.7 ps     +22.2, +142.6, +197.0 ps
hold at SS, TT, FF          +23.3, +11.6, +1.7 ps        +20.1, +13.2, +2.2 ps
IR drop VDD, VSS            17.22%, 11.70%               13.71%, 11.49%
==========================  ===========================  ===========================

The stage is not repeatable on a loaded machine: its routing rounds are bound by wall time (600 s each). Trial
6 ran beside a CI dry run and a sign-off run; its first route made 14 iterations where trial 5's made 15, and it
swapped 90 cells to a faster Vt where trial 5 swapped 89, on the same placement. The stage was not run again
at 2c2b229.
