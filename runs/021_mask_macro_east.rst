Mask macro facing east
======================

Run 018 and run 020 left 33 to 53 routing violations where the global route overflowed, beside the merge row.
The congestion map showed the overflow along the 3.7 um slot between the back of data macro 5 and the pins of the
centred mask macro, and in the slot under the merge row. This run placed the mask macro against the back of data
macro 5 at the halos' distance, mirrored, so that its pins face a channel of 6.2 um, with run 018's grid. It was
built at eight threads from the work tree after commit 418f2b8, whose flow files were those that commit 063b5c3
then took in (its clean clone, run 023, repeated every stage figure of this run), and judged by
``signoff run --only slack,electrical,routing``::

    PASS  routing      6 of 6 items passed, 876 s
    FAIL  electrical   11 of 13 items passed, 936 s
            fail slew/func/SS: 8 pins over; worst _062080_/A 0.3577 ns (at most 0.32), u_merge_buffer.stage_data[164]$_DFF_P_/SI 0.3576 ns
    FAIL  slack        41 of 42 items passed, 939 s
            fail setup/func/SS: -0.001106 ns (at least 0), rpt1_valid to u_tracker.compare_copies[84]$_DFF_P_/D;
                 3 of 34649 endpoints miss, by 0.003017 ns in all

===========================  =====================  =====================
figure                       run 018                run 021
===========================  =====================  =====================
first global route           72 gcell edges         25 gcell edges
after repair                 24 gcell edges         24 gcell edges
detailed-route violations    53 (33 to 41 after     0 after the first pass
                             repair passes, 020)
setup slack, SS (sign-off)   +31.2 ps               -1.1 ps
slew misses                  0                      8
hold buffers (tree + route)  3,879 + 2,671          2,370 + 2,378
===========================  =====================  =====================

The first global route overflowed on a third as many edges, and detailed routing closed at once. The report path
from ``rpt1_valid`` into the tracker's compare registers lost 32 ps against run 018, as it did in run 019 with
the same mask place. That path runs from the west edge's report intake across half the die into the tracker's
one-cycle decision, and its slack has swung by 30 ps with each change of the centre band's placement, so the
placement of the band decides it and not the mask macro as such. The eight slew pins are nets whose extracted
slew came out 12% over the limit, past the 20% margin of the repair on the global routes.

A layout that routes clean was preferred to one with shorts, so the mask macro stays facing east, and the setup
and slew misses stand in the pending list. What would close the report path for good is taking the tracker's
look-ahead from the intake's registers instead of the pins (the plan, Tracker decision), an RTL change that
waits for the next revision together with the ordering fix. Not run here: the rest of sign-off.
