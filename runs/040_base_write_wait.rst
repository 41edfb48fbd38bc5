Base of 4dd9f15 and its ECO
===========================

The RTL of 4dd9f15 adds the base register ``write_wait`` to run 039's. Synthesis gave 54,518 cells and
15,655 registers, +16 ps by its estimate. In a copy of the tree, the first global route had 10 gcell edges
over and 4 after repair. Detailed routing left 66 violations, and its first repair pass took about 25 minutes
to bring them to 0. The post-route stage's extraction then read setup +5.9 ps and hold +2.3 ps.

A whole sign-off of this layout at 3ac21fc, with the same-line case of 719ad79 in the bench, failed only its slack
check beside the listed ir::

    FAIL  slack        40 of 42 items passed
            fail hold/func/SS: -0.000704 ns (at least 0), rpt1_addr[11] to
                 g_report[1].u_intake.skid_data[7]$_DFF_P_/D; 1 of 34789 endpoints miss
    PASS  mutants      2 of 2 items passed       (26 of 30, survivors 5, 26, 28, 30 and 100)
    PASS  goals        3 of 3 items passed       (die 43,094 um2)
    SIGNOFF FAIL iocu (not signed off): 26 passed; failed: slack; open: ir

The input's budget counts from the clock pin of the register nearest the mean arrival. Sign-off picks it on
the extracted wires (``u_update_issue.g_slot[20].op_held[0]``, 297 ps at SS), while the post-route stage had
read the constraints once, on estimated wires, and picked another, so the stage saw the path meet. The stage
now reads the constraints again after each extraction (584f845): on the same routed database it then saw
-2.7 ps at SS and mended it, and sign-off's slack check passed at +2.3 ps (run 041).

``make eco`` at 3ac21fc on this base added 167 cells (161 of the patch) and moved none. On the extracted wires it read
-188.2 ps at SS before the Vt swaps and +5.7 ps after 84 of them, with hold at +2.3 ps and no net over a
limit. The base's ``write_wait`` is a plain flop with its input tied low, while the patched synthesis builds it
with a synchronous reset, so the patch finder takes it as a new register and the launch's gates are among
the patch's 45 changed points again. The Vt swaps closed them.
