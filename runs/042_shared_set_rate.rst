Full-line rate with shared filter sets, both revisions laid out again
=====================================================================

Report lines that share filter sets with held written lines brought the workload down to 2.06 cycles a line. The
bench's workload run now measures the rate a second time on such an input (report line j in the bank and set of
held written line 2j), and its three seeds read, on the RTL of e4ad60e:

=========================  ==========  ==========  ==========
RTL                        seed 1      seed 2      seed 3
=========================  ==========  ==========  ==========
e4ad60e                    2.057       2.072       2.068
178c37d (claim wait)       2.003 FAIL  2.00        FAIL
83628c9 (bank spacing)     2.00        2.00        2.00
=========================  ==========  ==========  ==========

178c37d let a write behind an undecided allocate of its set wait only for that claim's decision, and only while
its bank has a full set (design review R25). No write waited any more, yet four allocations a run were refused
for a full tracker. A trace of the tracker showed each of them behind a report that held its entry 9 or 10 cycles
instead of 6. With one write every two cycles and 16 cycles of memory latency, writes fill 10 of the 12 entries,
so a report must leave within 8 cycles or the next one fills the tracker. The reports had waited 4 cycles in the
lookup queue: a write read the set right behind a report's write-back of it, and every read of a bank, writes'
reads too, kept the bank's next launch a cycle off, so the queue drained slowly. 83628c9 keeps the bank busy only
after a read that is written back. Seeds 1 to 16 then read 2.00 on both phases with no refused allocation and no
report living past 8 cycles. The twelve bench runs, the two extra seeds, the 24-entry workload (both revisions) and
random seeds 1 to 300 (both revisions) pass with the RTL's assertions compiled.

Base layout
-----------

Synthesis gave 55,025 cells with 15,761 registers (+1 ps by its estimate; the sign-off figure is 55,008). The first
``make final`` stopped at the global route: 101 gcell edges were one or two M2 tracks over the adjusted capacity,
against the 100 let through, all in the slots between the filter and merge macros and with free tracks inside the
M2 reserve. a148ac8 lets up to 150 through. The same global route then reached detailed routing with 125 edges
after repair, which closed at 0 violations in the router's own iterations (1 min 52 s), and the stage after
routing read +24.0 ps setup at SS on the extracted wires. ``make signoff-parts SIGNOFF_RECORD=1`` at c2061c4::

    PASS  slack        42 of 42 items passed      (setup +34.5 ps at SS, hold +1.7 ps at FF)
    PASS  electrical   13 of 13 items passed      (worst slew 273.6 ps at SS)
    PASS  clocks       10 of 10 items passed      (port skew 47.4 ps at SS)
    PASS  bench        15 of 15 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 16.963 % (at most 3), 119 mV at clkbuf_leaf_15_clk (94.554, 140.13)
            fail drop/VSS: 11.683 % (at most 3), 81.8 mV at clkbuf_leaf_15__018423_ (189.486, 11.34)
    figures: ... synth_cells=55008 ... power_mw=156.84 period_ns=1 setup_slack_ns=0.034455 hold_slack_ns=0.001723
    SIGNOFF OPEN iocu (not signed off): 26 passed; open: mutants, ir

The mutant draw follows the RTL's text, and the new full-set count brought mutant 25: bank 1's count may step down
from zero. The count never runs below the number of full sets, so the guard never acts while the filter holds what
the unit wrote, but the command's proof cuts the macros out and leaves it a survivor, and no check of ours proves
it (the plan, Mutant 25). The bar of 26 is missed by one and listed. ``make mutant-proofs`` at b76b149 gave 19 of 19
results as expected for the other survivors, renumbered 27, 29 and 31 in this draw, once its harnesses wired the
tracker's new full-set input.

The worst VDD drop moved from the merge macros (13.8% there now, 13.78% in run 041) to a clock leaf buffer in the
channel between the two middle filter macros of the north row. That place has not been analysed.

Every own check passed: floorplan, targets (SLVT 3.9%, start utilization 56.3%), scan shift through 16 chains of
984 and 985 flops (15,759), reset, clock and feed points.

==========================  ===========================  ===========================
figure                      run 041                      run 042
==========================  ===========================  ===========================
setup at SS, TT, FF         +29.9, +146.5, +203.5 ps     +34.5, +148.4, +197.4 ps
hold at SS, TT, FF          +5.3, +7.9, +2.3 ps          +22.0, +11.6, +1.7 ps
port skew at SS             47.1 ps                      47.4 ps
IR drop VDD, VSS            13.78%, 11.62%               16.96%, 11.68%
power at TT                 156.1 mW                     156.8 mW
cells at synthesis          54,501                       55,008
wire length                 1,036,672 um                 1,066,240 um
mutants (all, control)      26 of 30, 19 of 20           25 of 30, 19 of 20
==========================  ===========================  ===========================

ECO revision
------------

``make eco`` on that database took a patch of 169 cells (45 changed points, proved equal to the patched synthesis
at all 21,207 points), added 183 logic cells (the patch and 14 buffers) and moved none. On the extracted wires it
read -126.1 ps at SS before the Vt swaps and -0.2 ps after 67 of them, into ``u_tracker.predecessor[16]`` from
``u_tracker.compare_copies[36]``: every gate on that base path was already SLVT, and the patch loads its nets.
0cf98d0 lets the launching register of such a path take its SLVT cell too. One register did, and the stage read
+4.6 ps setup at SS and +2.3 ps hold at FF, with no net over a limit.

``make signoff-eco-parts SIGNOFF_RECORD=1`` at afe740a, with the pending rows that 1f5f5fc commits::

    PASS  frozen       10 of 10 items passed      (clock_tree and placement: 0 changes)
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed      (setup +11.6 ps at SS, hold +1.7 ps at FF)
    PASS  electrical   13 of 13 items passed      (worst slew 298.4 ps at SS, at a patch cell)
    PASS  goals        5 of 5 items passed        (cells_added 184, cells_moved 0)
    OPEN  mutants      1 of 2 items passed        (25 of 30, the base's survivors)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 17.22 % (at most 3), 121 mV at clkbuf_leaf_15_clk (94.554, 140.13)
            fail drop/VSS: 11.698 % (at most 3), 81.9 mV at clkbuf_leaf_15__018423_ (189.486, 11.34)
    SIGNOFF OPEN iocu_eco (not signed off): 27 passed; open: mutants, ir

A first ECO sign-off run was stopped and started again: a make target run beside it rebuilt the patched sources
that it was reading. ``scripts/mutant_proofs.py --rtl-root build/eco/src`` at afe740a gave 19 of 19 results as expected on the
patched RTL. The own checks passed: scan shift through 16 chains of 984 to 986 flops (15,762), reset and targets
(SLVT 4.0%). The hand-off views of both revisions were built from these databases, one session a corner.

The ECO bench at 8dd2901, whose ``wide_share_races`` now also changes WIDE_SHARE under writes held behind
report dones (review E12), passed its fifteen runs (the workload with the bit set at 5.01 cycles a line),
random seeds 1 to 300 and ``wide_share_races`` seeds 1 to 80, all with assertions compiled.

==========================  ===========================  ===========================
ECO revision                run 041                      run 042
==========================  ===========================  ===========================
patch cells, added, moved   161, 168, 0                  169, 184, 0
Vt swaps on extracted wires 85                           68 (one register)
setup at SS, TT, FF         +21.8, +143.5, +200.4 ps     +11.6, +145.5, +193.7 ps
hold at SS, TT, FF          +7.2, +8.4, +2.3 ps          +23.3, +11.6, +1.7 ps
IR drop VDD, VSS            13.96%, 11.63%               17.22%, 11.70%
==========================  ===========================  ===========================
