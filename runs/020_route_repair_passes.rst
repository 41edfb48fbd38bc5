Repair passes on run 018's layout
=================================

This run was ``make signoff`` from a clean clone of commit 976ace3: run 018's layout with two more passes of the
detailed router after its first route. The stages up to routing repeated run 018 exactly, and the first route
again ended with 53 violations, nearly all M6 shorts and V5 and V6 cut spacing in the column at the east edge of
merge macro 6 and in the slot between the south filter macros and the merge row::

    [INFO DRT-0199]   Number of violations = 53.
    repair pass 1 on 53 violations        ...   ended at 33
    repair pass 2 on 33 violations        ...   ended at 41

Each pass kept the sound wires and routed the faulty nets again with another seed, and neither reached zero.
The run was stopped before sign-off. The violations sit where the global route overflowed, so the cause is the
congestion there and not the router's seed (run 021 moves the mask macro, whose pins faced that region through
a 3.7 um slot). The repair passes stay in the routing stage for the violations that remain after a first route.
