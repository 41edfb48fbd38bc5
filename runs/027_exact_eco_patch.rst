Exact ECO patch on the base of run 023
======================================

Run 024 failed equivalence on 1,122 registers, among them ``u_inbound.config_write``, far from the change. A SAT
check of all 21,030 compare points (register and macro inputs, output ports) of the patched synthesis against
the base found 217 that the change alters, and only 52 of them differ under any of the 32,768 random vectors
that the patch finder used. The other 165 (inbound slot and walk state, memory issue counts, four clock-gate
enables) were taken for unchanged and left unpatched, and copied cones were hung on base nets matched by
signature alone. The finder now takes a base net for a new one only on a SAT proof and proves the patched base
equal to the new netlist at every point before it writes the patch (commit 08a9d1c).

This run is the ECO stage with that finder (the work tree that 08a9d1c took in, which differs from it by one
unused import) on run 023's final database, with the 300-cell bound lifted for the trial, judged by
``signoff run signoff/iocu_eco.toml --only frozen,equiv,routing``::

    patch: 567 cells, 570 new nets, 2320 pins, 217 base pins moved
    the patched base is proved equal to the new netlist at all 21030 points
    logic cells added 782, of them flops 2
    cells moved 0, filler and decaps moved 0
    setup at slow after (global routes): clk -303.2 ps      (base -24.3 ps)
    PASS  frozen       10 of 10 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/registers: nothing fails under the pending row iocu_eco:equiv:registers: remove the row
    FAIL  routing      4 of 41 items passed   (12,486 violations, 5,904 of them shorts)

===========================  =====================  =====================
figure                       run 024                run 027
===========================  =====================  =====================
patch cells                  190                    567
cells added (with repair)    235                    782
registers proved equal       14,465 of 15,587       15,587 of 15,587
setup at SS, global routes   -240.2 ps              -303.2 ps
routing                      clean                  12,486 violations
===========================  =====================  =====================

Equivalence now holds (the one failed item only asks for the pending row to go, which it did). The patch is
exact but large: the change reaches inbound and memory issue cones through the tracker's memory hold, and the
patched synthesis rebuilds them. The worst path runs from ``u_tracker.set_wait[11]`` through 12 copied cells,
a full adder among them, into ``u_inbound.w_count[0]``; before repair it missed by 1,468.6 ps, and repair's
215 buffers took the count to 782 and the area beside the decode past what the router could close. The
committed stage keeps the bound and stops at the patch step; on the release base the exact patch is 573 cells
(run 026). Not run: the rest of the ECO's sign-off.
