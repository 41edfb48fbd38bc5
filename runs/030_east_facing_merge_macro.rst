Closing the fixed tracker's layout: data macro 6 turned, and a clock delay for the compare registers
=====================================================================================================

Run 028 left the netlist of d6e08dc without a closed layout: its routes crossed merge data macro 6 on M6 and,
once extracted, read -82 ps at SS, and the stage after routing could not reroute its repairs. This run found
three causes and closed the layout with the flow of a3f9bd3 (tools of 9741b78), on the synthesized netlist of
d6e08dc (54,843 cells). Every run used eight threads.

Probes on run 028's b9 tree database
------------------------------------

The routing stage was run up to the end of its incremental global route, with setup and hold printed after
each step (p1 to p3).

* p1, the committed settings: the repair took setup on the global routes from -174.9 ps to -1.7 ps, but once
  the incremental router had rerouted the repaired nets it read -106.4 ps. Two more rounds of repair and
  reroute read -77.4 and -89.0 ps, with 76 gcell edges over. The repairs do not hold because the reroute
  detours them in the crowded column east of the merge pair.
* p2, hold margin 0: the hold repair reported no hold violation and still added 2,182 buffers, because at a
  margin of zero or more it pads every end that meets hold narrowly (1,964 ends). The reroute then left 111
  edges over and the stage stopped.
* p3, hold margin -0.01 ps: no hold buffer, but 122 edges over after repair on this placement, so the stage
  stopped. The placement had to change.

Data macro 6 faces east
-----------------------

Slice 2's pair faced one 8 um channel. The registers for both macros' pins did not fit there, and the placer
stood data macro 6's write stage and read capture registers east of it, so their wires crossed it on M6 (the
nets of the overflow report ran from x 116 to 136 um, over the macro). Turned to face east (FN), data macro 6
has its pins on the open band between it and the bank 1 and 3 channel. Run v1 laid out the same netlist from
the floorplan with that change and the hold margin of p3.

=======================================  ===================  ===================
figure                                   run 028, b9          run 030, v1
=======================================  ===================  ===================
first global route, after repair         41, 55 edges         9, 12 edges
setup on the global routes, unrepaired   -188.4 ps            -214.9 ps
setup on the repaired global routes      not reported         -85.1 ps
hold buffers at the routing stage        2,351                645
detailed routing                         0 after 74 minutes   0 after one repair pass, 25 minutes
setup once extracted                     -82.0 ps             -32.4 ps
=======================================  ===================  ===================

Repairing setup to 0 instead of -10 ps on the global routes (v1b, from v1's tree) read -160.4 ps on the
repaired routes and was stopped before detailed routing.

Repair after routing
--------------------

Our own repair rounds on the extracted wires of v1 sized 17 cells and reached -25.4 ps; their reroute of 390
nets then stood between 45 and 148 violations, M6 shorts over merge data macros 1, 4 and 6 (x 39.3, 65.5,
127.1 and 130.0 um). The router's own repair loop, which routes and extracts after each round and takes back a
round that loses, reached -23.8 ps with every limit met except the scan enable's tree (60 pins, which its
case analysis hides). A second round for any gain gave nothing, and the router's clock tree repair on the
routed tree was taken back (-41.1 ps).

The extracted endpoints showed why: 132 of the 136 that missed were the tracker's compare registers
(``compare_copies`` and ``compare_line``), fed from the report channels' inputs, while their own paths kept at
least 82.3 ps and hold into them at least 18.2 ps. These registers were clocked at the mean arrival (303.9 to
351.2 ps at SS, early to late, against 304.0 to 353.7 ps at the reference register). The port budgets count
from the reference's late arrival, and the capture clock is taken early, so the 5% derates cost every input
path about 47 ps here that no common clock path gives back, and the report inputs run the furthest::

    Startpoint: rpt1_addr[24] (input port clocked by clk)
    Endpoint: u_tracker.compare_copies[86]$_DFF_P_
                   353.6 ^ u_tracker.g_entry[1].line_held[0]$_DFF_P_/CLK (reference)
             550.0 903.6 v input external delay
                  1276.4   data arrival time
                  1303.9 ^ u_tracker.compare_copies[86]$_DFF_P_/CLK
                   -23.8   slack (VIOLATED)

The stage after routing now splits the 175 compare and chosen registers off their 24 leaf nets behind a
buffer, legalizes, and routes the touched nets. With two BUFx4 cells on each leaf (v1, flow of 911e355), setup
then read -32.1 ps on one bank path alone and -3.1 ps next, with hold at -18.6 ps on scan inputs. The router's
loop took setup to +1.6 ps in its first round and +8.9 ps in its second, with hold +2.1 ps and no limit broken,
and a second call with the scan enable's case lifted left no pin over a limit. After filler, the routes were
clean and our own rounds found nothing to repair. Sign-off's timing of that layout read +8.7 ps at SS, but
clocked the compare registers 52 ps after the mean, past the 50 ps (5% of the period) that port registers may
lie from it, so the stage now uses one buffer (v1c, 84c60c6) and then buffers only the leaves whose latest
compare register stays within 46 ps of the mean (v2, a3f9bd3), after v1c's sign-off found two registers of a
late leaf at 58.7 ps (run 032).

=======================================  ===================  ===================  ===================
figure (flow's own extraction)           v1, two buffers      v1c, one buffer      v2, leaves bounded
=======================================  ===================  ===================  ===================
clock delay cells, leaves                48, 24               24, 24               22, 22 of 24
setup at SS                              +8.9 ps              +0.8 ps              +0.8 ps
hold at SS, FF                           +7.7 ps, +2.2 ps     +29.1 ps, +2.5 ps    +29.1 ps, +2.6 ps
electrical violators, routing            0, 0                 0, 0                 0, 0
=======================================  ===================  ===================  ===================

The three share the route stage of v1: 124,308 cells with filler at routing, SLVT 7.4% (5,245 of 71,337), hold
buffers 2,214 at the tree and 645 at routing. A clean clone of 84c60c6 rebuilt v1's floorplan, scan and
placement DEFs bit for bit in the CI dry run. The whole sign-off of v1c and v2 is run 032. Not tried: a clock
tree estimated with the routed layers' resistance.
