ECO stage on a routed base
==========================

The ECO stage (``make eco``, ``flow/eco.mk``, ``scripts/eco_patch.py``, ``flow/eco.tcl``) synthesizes the
patched RTL, finds what the new netlist adds to the base's final netlist, copies that into the base's final
database with every base cell locked, joins the two new flops to existing clock leaves and chains, and routes
the touched nets again. These runs took it onto copies of the routed bases of run 015 and run 018 during
development, at three and four threads, and judged the result with ``signoff run signoff/iocu_eco.toml --only
frozen,equiv`` and the own scan and reset checks.

The patch finder gives each net of both netlists a signature from random vectors on the registers, macros and
ports, and copies only the logic whose nets have no equal in the base. Copying whole cones of the changed
registers took about 960 cells, because the memory hold reaches the write data registers of every bank.

=================================================  ============  ==========  =============================
patch                                              cells added   setup, SS   result
=================================================  ============  ==========  =============================
first RTL patch (fallback writes its way back)     220           -380 ps     decode on the banks' write data path
new drivers on base nets                           283           -274 ps     frozen failed on stale exceptions
changed cones rebuilt                              337           -88 ps      over the 300-cell bound
base cells duplicated, full repair                 439           -29 ps      over the 300-cell bound
base cells duplicated, sizing only                 242           -160 ps
the same with rare nets matched by structure only  239           -236 ps     frozen PASS; equiv FAIL
=================================================  ============  ==========  =============================

The last row, on run 018's base: 239 cells added (190 of the patch, two of them flops, and 49 of repair), none
moved or removed, hold unchanged (+34.9 ps at SS, +13.5 ps at FF on the global routes), the 16 chains at 973 to
975 flops, and the own scan and reset checks passed on its final netlist::

    PASS  frozen       10 of 10 items passed
    FAIL  equiv        1,134 of 15,587 registers differ (the memory write path, the set wait, the inbound
                       configuration data)

The signatures are not a proof. A base AOI21 was matched to a net derived from the reset because the two
differ only when a rarely true AND is true, and the copied logic then computed the wrong function. The
detailed router also left violations: run 018's base already had 53, and the stage only refuses those more
than 1 um away from the base's own.

The root cause is the one that review finding E4 named. The base RTL ties the write invalidate of the presence
decode to 0, so flat synthesis removed the invalidate path of write entries, and the ECO must rebuild deep
cones across the tracker, the memory issue and the merge buffer instead of changing the decode. Run 021's base
was not tried. What would make the ECO local is a base netlist that keeps those nets, for example the write
invalidate and the set wait kept through synthesis with a tie cell in place of the decision, or spare logic
beside the presence decode, so that the ECO replaces one tie cell and rewires the set wait. The ECO revision
therefore has no layout that passes, and its sign-off has not been run beyond these groups.
