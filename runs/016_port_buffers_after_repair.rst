Port buffers around the routing stage's repairs
===============================================

This run tried to close the two electrical misses of run 015 in the routing stage, on the placement and clock
tree of run 015 (commit f208ae5): 37 ports that still met logic with no buffer between, and 41 pins over the
320 ps slew limit after extraction.

Run 015 gives a buffer only to ports whose net has no buffer or inverter on it, before the repairs. Sign-off
still found 37 ports, such as ``io_awaddr[0]``, whose net reaches a gate beside a buffer, or a hold buffer
alone. Setup repair also takes out buffers that lie in its way. This run held every port net to a buffer, an
inverter or a port register and nothing else, once before the repairs (694 ports on the tree's database) and
once after hold repair with ``BUFx4f`` (264 ports, mostly those on which hold repair had put its delay cells),
followed by a second slew repair.

Detailed routing stopped at once::

    [ERROR DRT-0307] Net port_net24390 is a signal net with the supply pin _055952_/VDD.

``_055952_`` is the ``INVx1`` that drives ``upd0_mask[6]``. A buffer inserted on that output net left the
inverter's supply pin on the new signal net. Why the second insertion did so, when the first 694 did not, was
not found in the time of this run, and the change was taken back. The routing stage stays as in run 015, and
the 37 ports and 41 pins stay open in ``signoff/pending``.

Not run: detailed routing, the final stage and sign-off, since the run stopped before them.
