ECO stage on the release base
=============================

This run took the ECO revision through ``make eco`` in the clean clone of run 023, on that run's final database
(commit 7f77eec, which only adds the fix of the ECO's synthesis rule), and judged it with
``signoff run signoff/iocu_eco.toml --only frozen,equiv,routing`` and the own scan and reset checks on its final
netlist::

    patch: 190 cells, 191 new nets, 849 pins, 52 base pins moved
    logic cells added 235, of them flops 2
    cells moved 0, filler and decaps moved 0
    detailed route violations 0, of them 0 away from the base's 0
    setup at slow after (global routes): clk -240.2 ps, tns -17,449.6 ps      (base -24.3 ps)
    hold at fast after (global routes):  clk +10.7 ps

    PASS  frozen       10 of 10 items passed      (the two new flops excepted from the clock tree)
    FAIL  equiv        5 of 6 items passed
            fail registers: 1122 of 15587 registers' next states differ from the synthesised netlist:
                 u_inbound.bursts_behind, u_inbound.config_write, ... and 1117 more
    PASS  routing      6 of 6 items passed
    own scan check:  PASS: 16 chains, 15585 flops, lengths 973 to 975
    own reset check: PASS: no control output unknown after reset in netlist

The stage meets the bounds of the requirements (235 cells added, none moved, pins, outline, placement, clock tree
and grid layers unchanged, the two flops on existing leaves and chains), and routes clean on this base. It
fails as in run 022 on what matters: the copied logic is not equal to the patched RTL, because the patch finder
matched nets by random signatures, and the copied cones lie on long paths, so setup misses by 240 ps on the
global routes. The cause is review finding E4 (run 022). The ECO's GDS was written but is not a deliverable, and
the ECO revision's whole sign-off and views were not run.
