Fanout limit and the scan enable tree
=====================================

The electrical repair buffers nets for slew and load only, which left data nets of up to 77 loads after repair
(353 nets over 32), and gave the scan enable tree nets of up to 47 loads on one netlist and 71 on another. On
the second, the flow's own check of the tree (at most 64 loads a net then) stopped the run. Run 006 sets a
fanout limit of 32 on the design before the electrical repair, and the tree check uses the same limit.

========================  =======================  =======================
figure                    005                      006
========================  =======================  =======================
WNS after repair          +25.7 ps                 +26.9 ps
TNS after repair          0                        0
hold, ideal clocks        -7.4 ps                  -7.5 ps
SLVT cells                3.8%                     4.7%
scan enable tree          760 buffers, 46 loads    826 buffers, 32 loads
cell area                 9,908 um2                9,932 um2
========================  =======================  =======================

The tree now has 19 levels to the 15,006 scan and test enable pins. The electrical report of the placed design
lists no slew, load or fanout violation, but the enable is a constant in functional mode, so its slews are
judged only when shift mode is timed, which the placement stage does not do. Timing barely moved, so the limit
is kept for the tree and for the sake of the wires to come.

The endpoints of run 006 with less than 60 ps of slack are below, with the time that goes to logic and to
wire on each:

=====================================================  ======  =======  ======  ==========  ===========
group                                                  slack   logic    wire    distance    kind
=====================================================  ======  =======  ======  ==========  ===========
``u_tracker.valid`` to ``victim_blocked``              26.9    510 ps   74 ps   8 um        logic depth
``rpt1_valid`` to ``u_tracker.compare_line``           30.1    189 ps   56 ps   120 um      port and wire
``io_awsize`` to ``u_inbound.u_aw_port.head_data``     48.8    247 ps   61 ps   165 um      logic and wire
``g_bank[2]`` ``read_word`` to ``compare_presence``    51.0    588 ps   205 ps  162 um      wire
``u_update_issue.pushed_valid`` to ``head_line``       51.1    538 ps   66 ps   61 um       logic depth
``u_tracker.claim_head`` to ``claim_limit``            52.9    713 ps   63 ps   44 um       logic depth
``mem_awready`` to ``u_memory_issue.queue_count``      59.4    247 ps   88 ps   244 um      port and wire
=====================================================  ======  =======  ======  ==========  ===========

The bank path is the one that the layout should mend. The bank's registers spread 30 um either side of the
pair's centre instead of staying in its channel, so a compare register can stand far from the read register
that feeds it.
