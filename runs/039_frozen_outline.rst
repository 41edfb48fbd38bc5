Base of cefd08d on the frozen outline, and its ECO
==================================================

With the core width frozen at 189.378 um (30e07d4), ``make gds`` took the netlist of run 038 to GDS on a die of
193.698 x 222.480 um (43,094 um2) at 55.9% starting utilization. The first global route had 11 gcell edges
over, 2 after repair, and the post-route stage read setup +25.4 ps and hold +2.6 ps on the extracted wires.
The feed points equal the committed ones again.

``make eco`` at 30e07d4 on it added 229 cells (218 of the patch) and moved none. On the extracted wires it read
-107.7 ps at SS before the Vt swaps and -3.7 ps after 33 of them, with one net still over its slew limit::

    -3.7  u_tracker.lookup_count[0] -> g_bank[2].u_bank.u_launch_gate (ENA)
          ... _089668_ (INVx1, 170 ps) -> eco_cell_6 (OA331x2) -> eco_cell_5 (OA331x2) -> eco_cell_96,
          eco_cell_95 (INVx8, INVx13) -> eco_cell_100 (AND3x4) -> ENA
    slew on _048305_: no free sites beside _087113_ for INVx2_ASAP7_75t_SL     (333.8 ps at _092362_/A1)

Every cell on the path was SLVT already. The new write's wait with the lookup queue empty still rebuilt the
launch after the base's late queue-empty select, because the term was new logic there. The base now carries
a register for that wait, ``write_wait``, which it holds at 0, and the patch only widens its input (4dd9f15),
as the hold term of design review E4 does for a write's own invalidates. The base was laid out again with it
(run 040).
