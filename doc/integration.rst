Integrating the I/O coherency unit
==================================

The unit is one hard block with its pins on all four edges. The I/O fabric
connects on the south edge, memory on the north edge, clusters 0 and 1 on the
west edge and clusters 2 and 3 on the east edge. Port behaviour and registers
are specified in the interface specification, "Interface of the I/O
coherency unit".

The height is fixed by the two filter macro rows and the centre band, and the
width follows from the cell area at 56% utilization. The outline below is
that of the current RTL (plan, RTL freeze).

========================  =======================  ==========================
figure                    value                    from
========================  =======================  ==========================
die                       193.698 x 222.480 um     floorplan of run 030
core                      189.378 x 218.160 um     floorplan of run 030
core margin               2.16 um                  flow setting
starting utilization      55.9%                    floorplan of run 014
========================  =======================  ==========================

Clock and reset
---------------

``clk`` is the only clock, 1.0 GHz in functional mode and 100 MHz in scan
shift. Its pin is at the centre of the south edge. The block's own tree is
balanced from the die centre. Its insertion delay is 319 to 398 ps (mean 358
ps) at SS and 186 to 241 ps (mean 213 ps) at FF by the clock tree stage's
placement estimates of run 030, and the Liberty views carry the routed
figures for the chip tree to balance against. The stage after routing adds
one buffer ahead of most of the tracker's compare registers, which take the
report channels' inputs through logic (plan, Clocking, reset and test).

``rst_n`` is active low and may fall at any time. It is synchronized inside
the unit (asserted at once, released on the second rising edge of ``clk``),
so it needs no timing relation to ``clk`` at the pin. The unit must be reset
together with the far sides of its AXI ports (the I/O fabric and the memory
controller) and with the clusters' update and report endpoints. A reset drops
every request in flight on both sides, and the update credit counters restart
at their reset value, so the clusters' update buffers must be empty when the
reset ends. The chip's reset sequencing must also hold ``rst_n`` low until
every cluster has written back its dirty shareable lines and dropped every
shareable line from its L2, because the unit's filter is empty after reset
and a line left in an L2 would miss every later update. After a reset the unit clears its filter for 256 cycles, and
its ready outputs rise only after edge 259, counting the first rising edge
with ``rst_n`` high as edge 1 (interface specification, section "Reset and
filter clear").

Memory port
-----------

Every memory write is one aligned 64-byte line of two 32-byte beats, so the
unit has no outputs for the fixed fields. They are tied at the chip level.

===========  ================  ==========================================
AXI field    value             note
===========  ================  ==========================================
AWLEN        1                 two beats
AWSIZE       5                 32 bytes a beat
AWBURST      INCR (01)
AWADDR       {mem_awaddr, 0}   ``mem_awaddr`` carries line address bits
                               [39:6], and bits [5:0] are 0
AWID         ``mem_awid``      clog2(TRACKER_ENTRIES) bits, 4 at the
                               default of 12 entries
===========  ================  ==========================================

The memory side must keep the order of writes that share an ID, may return
B responses of different IDs in any order, and must accept a W beat before
its AW. At 12 entries it must return each B within 16 cycles (2N - 8) of the
last W beat for the unit to sustain one line every two cycles. It must also keep the
arrival order of writes to one line from the unit and from the clusters,
because a cluster's write-back and a later I/O write to the same line are
ordered by the unit only up to the memory port. Other AW fields that the
memory controller needs are tied by the chip.

Clusters
--------

UPDATE_CREDITS is 16 on each of the four update ports. Each cluster must
hold 16 beats of buffering on its update port and return one credit
(``updN_credit`` high for one cycle) for every beat, in beat order. The
credit of an update beat is returned only once the beat's bytes are visible
to every load of the cluster's cores, and that of an invalidate or report
done once the beat is taken. A beat costs one credit whatever its op, and the
unit never sends without one. At one beat a cycle, a cluster that returns
each credit within 10 cycles of taking the beat (8 cycles at 24 entries)
never slows its port (interface specification, section "Latency and
throughput").

The unit answers a write that updated a cluster only after those credits
have come back, so a device may signal its cores as soon as it sees the
write response. A cluster that applies its updates slowly therefore delays
the write responses of the whole unit, not only of the writes that went to
it, because responses leave in order.

The ordering of the unit holds only if each cluster keeps the obligations
listed in the interface specification, section "Obligations of the
clusters". These three need care in the cluster's design:

* Every evict of a line that the unit holds for the cluster is answered with
  an invalidate. A dirty line is written back on that invalidate, and
  ``updN_inv_done`` is pulsed after memory has answered the write-back.
* The fill read of an allocated line is sent only after the allocate's
  report done, and every update of the line is merged into the fill until
  the fill returns.
* An upgrade holds its store until its report done. If an invalidate of the
  line comes first, the upgrade has failed and the cluster allocates the
  line again.

``updN_inv_done`` must never wait for credits, for a report done or for the
cluster's own report channel.

Port budgets
------------

Budgets are counted from the mean clock arrival at the registers. The port
registers beside the pins lie within 30 ps of it at the clock tree stage (run
030), and every register on a port path within 50 ps at sign-off (run 042),
the tracker's compare registers being the latest. Each input is driven as if by
``BUFx2_ASAP7_75t_R`` and each output drives 4 fF. Minimum delays are 0 ps.

=====  ============================  =====  ======  ==============  ==============
edge   ports                         pins   layers  input (ps)      output (ps)
=====  ============================  =====  ======  ==============  ==============
south  ``io_*``                      702    M5, M7  450             450
south  ``scan_*``                    33     M5, M7  450 in func,    450 in func,
                                                    4,000 in shift  4,000 in shift
north  ``mem_*``                     339    M5, M7  400             400
west   ``upd0_*``, ``upd1_*``,       734    M4, M6  550             550
       ``rpt0_*``, ``rpt1_*``
east   ``upd2_*``, ``upd3_*``,       734    M4, M6  550             550
       ``rpt2_*``, ``rpt3_*``
=====  ============================  =====  ======  ==============  ==============

``clk`` and ``rst_n`` are also on the south edge and carry no budget. The
north edge has 341 pins when TRACKER_ENTRIES is 20 or 24. These budgets are
met at placement with ideal clocks (+11.3 ps worst slack in run 010). The
report valid inputs and the inbound AW fields are the tightest, because they
feed the tracker's choice of the next request.

Power
-----

The block uses M1 to M7 for signals and takes its supply on a mesh of M8 and
M9 straps. The M9 straps are 1.0 um wide, VDD and VSS alternating at half of
a 6.48 um pitch, and run north to south over the whole block. The M8 straps
run east to west between the rails and over the macros, and join the M9
straps at every crossing (the plan, Power grid and IR drop). The static
IR-drop limit of 3% per rail is the specification's. On the workload of the
testbench the block draws about 153 mW at TT, 134 mW of it in the 17 macros,
which are counted at 6 mW a filter macro and 1.5 mW a merge macro on top of
their typical views, so the figure is an estimate.

The drop analysis feeds the grid from bumps of 16 um on a 40 um array, VDD
and VSS alternating like a checkerboard and centred on the die, each bump on
the M9 straps under it (``signoff/iocu_power.toml``, written by
``scripts/power_sources.py``). The chip's bump map must give the block at
least that: 10 bumps of each net over the block, each carrying about 22 mA.
With it the drop is 16.96% on VDD and 11.68% on VSS (run 042), over the limit,
worst on VDD in the channel between the two middle filter macros of the north
row and on VSS at the south-east corner. The block is handed over with
this open, and the chip should expect the grid to change in a later revision.

Scan
----

Full scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, cut by
location and, once the clock tree stands, threaded leaf by leaf, within 5% of
each other in length. Each chain holds 975 or 976 flops (15,608 in all, run
032), so a full load takes about 9.8 us in shift. The ECO revision threads its two new
flops into two existing chains. The ``shift`` mode holds
``scan_en`` at 1 with ``clk`` at 100 MHz, which also opens every clock gate.
The ``func`` mode holds ``scan_en`` at 0. The two reset synchronizer flops are
not on a chain, so ``rst_n`` must be held high during shift and capture.

Hand-off views
--------------

``make views`` builds these views from the routed database into
``build/views/``, for the base and the ECO revision alike. Each Liberty model
is written in a session of its own, from constraints without driving cells.

* GDS of the block
* LEF abstract with pins and obstructions
* Liberty timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
* the routed Verilog netlist, with scan
* SPEF parasitics for each corner
* SDC for the ``func`` and ``shift`` modes

The macros have typical-only timing models, so timing in these views is an
estimate where it passes through a macro.

Revisions
---------

The unit comes in two revisions, built from one checkout. The base revision is the
frozen RTL with the tracker's two ordering fixes (plan, Known ordering fault),
laid out by ``make``. The ECO revision adds the wide-share fallback: a
write hit whose presence shows three or more clusters invalidates them and
writes memory only, instead of updating them. Its RTL, bench and documents
are patches in ``eco/``, and its layout is a scripted ECO on the base's
routed database (``flow/eco.tcl``), so pins, pin order, outline, macros,
clock tree and power grid are the same in both. Either can be placed in the
same chip floorplan, and the chip chooses one by the views that it takes:
``build/views/`` for the base and ``build/views/eco/`` for the ECO revision.
Both revisions' views are built from the databases that sign-off judged in
run 042. The ECO revision's is the base's database with the 169 cells of the
patch, 14 buffers on the nets that the patch drives or loads and 68 cells
swapped to a faster Vt (one of them a register), with no base cell moved. Both revisions meet every
sign-off limit but the IR drop, which they share.

=====================  ======================================================
item                   ECO revision
=====================  ======================================================
enable                 FILTER_CONTROL bit 1 (WIDE_SHARE, offset 0x040 of the
                       configuration window), read-write, reset 0; reserved
                       and read as 0 in the base revision
bit clear              behaves exactly as the base revision
bit set, 3 or 4        an invalidate to each holder, memory write only after
holders                every holder's inv_done, B response after that; the
                       filter entry keeps its presence bits
bit set, any write     every lookup write holds its memory write until its
                       lookup is decided, and looks up only once nothing
                       earlier on its line can hold its messages: the first
                       update beat of a hit comes 12 cycles after the last W
                       beat instead of 8, and the workload runs at 5.01
                       cycles a line instead of 2.00
=====================  ======================================================

With the bit set the unit misses the latency and throughput targets, and a
cluster that is slow to answer an invalidate holds back every later memory
write (design review, E1 and E2). Software should therefore leave bit 1 at 0
until the cluster owners accept invalidates under update-credit pressure.
Bit 1 shares byte lane 0 with the parity-error injection bit, so a write that
changes it must write bit 0 as 0 unless it means to arm an injection.
