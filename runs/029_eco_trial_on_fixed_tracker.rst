ECO trial on the routed database of the fixed tracker
=====================================================

The current RTL has no closed layout (run 028), so this trial took the routing stage's database of run 028's
variant b9 (0 router violations, before the stage after routing) through the final stage by hand, as a stand-in
base, and ran ``make eco`` on it at commit 4e652d4 with the base given by ``ECO_BASE``. It judges the patch and
the stage, not a revision: the stand-in base itself reads -123.0 ps at SS on its global-route estimate.

The patch finder took the base's routed netlist (71,748 cells) against the patched synthesis::

    changed points: 25 (result register, update issue job op, nine merge buffer read enables, twelve set waits,
                        configuration read data)
    new registers: 2 (u_filter_ctrl.wide_share, u_inbound.config_write_data[1])
    patch: 72 cells, 73 new nets, 343 pins, 25 base pins moved
    the patched base is proved equal to the new netlist at all 21055 points

So keeping the memory hold in the base (commit d6e08dc, design review E4) brought the exact patch from 567 and
573 cells (runs 026 and 027) to 72, well inside the bound of 300. The two new flops joined existing clock
leaves and chains (``wide_share`` on leaf 189 ahead of a bank's parity register, the data bit on leaf 89), and
130 filler and decap cells made room for the new cells.

The stage then failed in its timing repair. On the patched global routes setup read -795.4 ps at SS, against
-123.0 ps before the patch. The worst path runs from ``g_bank[1].u_bank.compare_valid`` through the bank's
hit logic and then through nine new cells in series, most of them of the smallest size with 9 to 24 fF of
wire each (150 to 180 ps a stage), into ``u_merge_buffer.read_enable[5]``. The fallback's decision feeds the
merge buffer's read enables in the same cycle as the compare, and the copies of the read-enable logic stand at
the centroids of their pins, far from the macros that they enable. Repair sized 166 cells and added 313 cells,
took setup only to -537.2 ps, and the legalizer then stopped the stage, 977 sites short of room for them.

===============================  ====================  ====================
figure                           run 027 (old base)    run 029
===============================  ====================  ====================
base                             run 023, 54,548 cells run 028 b9, route stage
patch cells                      567                   72
compare points proved equal      21,030                21,055
setup after the patch (global)   -1,468.6 ps           -795.4 ps
cells added with repair          782                   stopped (313 not legal)
===============================  ====================  ====================

The patch size is met, but the change cannot close timing as it stands: the decision must not sit in series
before the merge read enables in one cycle. Either the read enable of a fallback write must not depend on the
same cycle's decision (the job queue could drop the update read a cycle later), or the decision is registered as
the plan's pipeline has it (cycle 5, presence decode registered). Both change the ECO's RTL patch. Not run: the
rest of the stage, the ECO's GDS, views and sign-off.
