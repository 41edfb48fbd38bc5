ECO trials on the closed layout of the fixed tracker
=====================================================

With the read prediction of 423d52c (review E10), the ECO stage was run on the final database of run 030's v1
(the layout with two clock buffers on the tracker's compare registers; the one-buffer layout that the flow now
builds differs only in those 24 cells). The flow was that of 911e355 with the ECO stage changed by hand in a
work tree as below, eight threads. None of the three trials finished the stage, and the changes to the stage are
not committed.

The patch
---------

::

    base: 71520 cells, 55802 of them logic
    new: 54816 cells, 39096 of them logic
    patch: 61 cells, 62 new nets, 308 pins, 16 base pins moved
    the patched base is proved equal to the new netlist at all 21055 points (try 1, 0 substitutions given up)

No merge buffer read enable is among the changed points any more. On the global routes of the base, which read
the base itself at -81.2 ps (its extracted wires read +8.9 ps), the patched design read -612.7 ps: the fallback
decision from bank 3's compare register to the update issue's head op (-612.7 ps), to the filter control's result
register (-533.2 ps), and the tracker's compare registers to the set waits (-510.0 ps). The patch's cells come
in synthesis sizes and stand at the centroids of base cells tens of microns apart, so each drives 6 to 18 fF of
wire (100 to 250 ps a stage).

Trials
------

============  ==============================================  ==========  =========  ==========================
trial         stage as changed                                cells       setup on   end
                                                              added       global     
                                                                          routes     
============  ==============================================  ==========  =========  ==========================
committed     sizing and pin swaps only                       264         -176.2 ps  legalizer 542 sites short
eco1          all filler and decaps out before repair;        467         -47.0 ps   967 router violations
              buffers allowed, aimed at the base's -81 ps                            after the 600 s bound
eco2          filler and decaps out within 4 um of each new   438         -70.0 ps   751 router violations
              cell, filler only put back before routing                              after the 600 s bound
============  ==============================================  ==========  =========  ==========================

Slew and load repair alone added 113 to 169 buffers, for the new cells' long nets and the base nets that took
the patch's loads, and setup repair another 204 to 288. Every trial is over the 300 cells that the ECO may add or
move, and the router could not rewire that many changed nets in its bound. The stage stops on both, with its
outputs kept for a look.

So the ECO revision has no layout. Its cause is the patch's shape, not its size: the fallback decision adds
logic behind the bank compare and the tracker's set-wait decision, both already the base's longest paths, and
spreads it over the whole die. Registering the decision, as the plan's pipeline does for the base, would give
those paths a cycle and leave the patch local. That changes the ECO's RTL patch and its review, and was not done.
Not run: the ECO's GDS, views, scan and reset checks and sign-off.
