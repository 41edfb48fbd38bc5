Layout of the fixed tracker: congestion east of the east merge pair
===================================================================

Commit d6e08dc changed the tracker twice: the evict deadlock of random seeds 78, 183 and 285 is fixed, and the
memory hold of a write's own invalidates stays in the base so that the ECO's patch stays small (plan, "Known
ordering fault" and "Room for the ECO"). Synthesis gives 54,843 cells and 15,610 registers. Runs b1, bx and by
laid out the netlist of a work tree on 3d26c4c that had the kept memory hold alone (54,714 cells); runs b2 to b9
laid out the netlist of d6e08dc. They started from the flow of run 026 (3d26c4c) and changed one thing at a time,
each judged at the first global route, after the repair on the global routes, or after detailed routing. Run b6
used the placement and routing settings committed as 9cae28d, and b9 those committed as 170e141, which are the
flow's settings now. Every run used eight threads, and the flow repeats exactly at that count. Runs b3 to b5
restarted from the clock tree database of b2, b6 from its scan database, and b7 to b9 from the clock tree
database of b6.

===========  ===============================================  ==========  ============  =====================
run          change against the one before                     first GR    after repair  detailed routing
===========  ===============================================  ==========  ============  =====================
b1           netlist with the kept memory hold alone            313         not reached   not run
bx           placer swells congested cells harder               306         not reached   not run
by           60 to 132 um of the upper band held to 70%         1,115       not reached   not run
b2           fixed tracker (d6e08dc), flow of run 026           65          251           260 after 10 passes
b3           setup repaired to -30 ps on global routes          65          177           260 after 9 passes
b4           and hold to 5 ps on global routes                  65          177           86, then 68 to 233
b5           M6 reserve of 15% everywhere                       1,162       not reached   not run
b6           b4 and x 118 to 140 um held to 60% in placement    41          66            see below
b7           b6 and 25% of M6 taken over that column            1,022       not reached   not run
b8           b6 with setup repaired to 0 on global routes       41          93            54 after 24 passes
b9           b6 with setup repaired to -10 ps                   41          55            8, see below
===========  ===============================================  ==========  ============  =====================

The overflow of b1 lay in the strip between the merge row and the north filter row and in the slot below the
merge row, in columns 3.24 um apart, which are the via stacks of the M9 straps, beside the room for the change.
The placer's own estimate improved in bx (top 1% of gcells from 1.175 to 1.116 of capacity) without moving the
router's count. Holding a wide strip to a lower density (by) pushed the tracker into its neighbours, tripled the
overflow and cost 56 ps of setup after the tree.

The fixed tracker (b2) overflowed in one place only: x 120 to 140 um, y 80 to 136 um, east of the pin channel of
merge data macros 2 and 6. The merge read line and the update bus to the east ports cross data macro 6 there,
and over a macro M6 is the only horizontal layer. The repair on the global routes started from -160 ps on
detoured filter and tracker paths and added 2,276 buffers, and the last hold repair another 2,786 for ends that
already met hold, so 65 gcells over capacity became 251. Detailed routing then stalled at about 260 violations,
nearly all of them shorts between signal nets on M6 in that column. Repairing setup only to -30 ps on the global
routes (b3) removed the 2,276 buffers, and the last hold repair to 5 ps instead of 10 (b4) added 1,041 hold
buffers instead of 2,327, but 177 edges stayed over, and the router ended with 86 violations that its further
passes did not clear. Extraction then refused the shorts. M6 cannot give up
capacity there (b5, b7): it carries the bus, and less of it overflows the global route at once.

Holding the region east of the pair to 60% through both placements (b6) keeps the local cells' own wires out
of the bus's way. The first global route then overflows on 41 gcell edges, 66 after repair, and detailed routing
went from 25,191 violations to 337 by its fifth pass and to none by its 20th, in 30 minutes. Setup after the
tree was +11.5 ps. But the wires extracted after routing still read -30.0 ps, the margin the routing stage had
stopped at, and the stage after routing added 897 buffers, resized 893 cells and added 195 hold buffers in its
first round. Rerouting the 2,518 nets that these touched started from 21,248 violations and stood at 1,427 after
ten minutes, so the run was stopped.

Between the two, repairing setup to -10 ps on the global routes (b9) left 55 edges after repair, fewer than b6,
and detailed routing came down to 8 violations by its 22nd pass, spacing on M6 with a few on M2 and M4 in the
same column. Its finishing passes then moved between 1 and 46 violations, and after 69 minutes the call ended
with 3 left. The router's own diagnosis named the wires over merge data macro 6 as the knot, and moving or
turning the macros so that buses go round them, wider channels, or fewer supply straps across them as cures.

Over data macro 6, M6 also carries the pads of the macro grid's via stacks from the M8 straps down to the
macro's M4 supply pins, which the drop analysis wants kept (the worst drop is at the merge macros). The routing
stage's first repair pass, with another seed, then closed the route (0 violations, 74 minutes of detailed
routing in all). Repairing to 0 (b8) left 93 edges and 54 violations after 24 passes. The flow now holds the
region east of the pair and repairs to -10 ps and 5 ps on the global routes, the settings of b9.

The routes of b9 are long, though. The routing stage's own estimate on the global routes read -123.0 ps at SS
and -13.7 ps of hold at FF, and the extracted wires read -82.0 ps at SS before the stage after routing. Its
first round found 230 endpoints over and 123 slew pins, but sizing alone took it only to -24.9 ps, and its
reroute of the changed nets left 64 violations after the ten minutes that each call of the router may take, and
56 after its two repair passes, in the same column over data macro 6, so the stage stopped. The endpoints are the tracker's compare registers and the banks' compare
registers, whose paths run through that column.

=============================  ===================  ===================
figure                         run 026              run 028, b9
=============================  ===================  ===================
synthesis cells, registers     54,479, 15,598       54,843, 15,610
first global route, repaired   13, 4 gcell edges    41, 55 gcell edges
detailed routing               0 in 8 passes        0 after a repair pass
hold buffers (tree + route)    1,821 + 1,757        1,911 + 2,351
setup on extracted wires       -2.4 ps              -82.0 ps
=============================  ===================  ===================

So the current RTL has no closed layout. The cause is the floorplan around the east merge pair, which the
fixed tracker's placement loads more than run 026's did: the cures that the router names (turning or moving
the merge macros so that the bus goes round them, a wider channel, or fewer straps over data macro 6) change
the floorplan or the grid, and were not tried in this run. Not run: the stage after routing to its end, the
sign-off and the ECO on this layout.
