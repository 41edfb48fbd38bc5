I/O coherency unit design plan
==============================

The I/O coherency unit orders every I/O write to shareable memory in a chip
with four core clusters. It takes ACE5-Lite writes from the I/O fabric, looks
the shareable ones up in a snoop filter, writes every line to memory over a
256-bit AXI4 manager port and, where a cluster holds the line, pushes the
written bytes into that cluster over its update port instead of invalidating
it. The clusters report their allocations, evictions and upgrades on four
report channels, so the filter stays exact. The unit runs on one clock,
``clk``, at 1.0 GHz in ASAP7 and is implemented flat, as one level of about
52,000 cells at synthesis (59,000 after placement) and 17 SRAM macros.

What is seen at the ports and in the registers, including the outcome
wherever requests meet, is given in the interface specification, "Interface
of the I/O coherency unit". This plan explains how the unit is built and
where its sizes and margins come from.

Units
-----

================  ======================  ==========================================
unit              module                  contents
================  ======================  ==========================================
inbound queue     ``iocu_inbound``        port registers and skid buffers, decode,
                                          8-entry address queue, line split, B and R
merge buffer      ``iocu_merge_buffer``   64 lines of 512 data and 64 mask bits in
                                          8 data and 1 mask ``fakeregfile_64x64``
tracker           ``iocu_tracker``        TRACKER_ENTRIES entries, the ordering point
filter bank (x4)  ``iocu_filter_bank``    256 sets of 16 ways in two
                                          ``fakeram7_256x256``, read, compare, write
filter control    ``iocu_filter_ctrl``    bank results, presence decode, victim
                                          choice, invalidates, FILTER_CONTROL
update issue      ``iocu_update_issue``   four update ports, credit counters
memory issue      ``iocu_memory_issue``   memory AW, W and B
report intake     ``iocu_report_intake``  a skid buffer on each report channel
configuration     ``iocu_config``         window decode, registers, counters
wrappers          ``iocu_sram_filter``,   the macros, ``ICGx1_ASAP7_75t_R`` and the
                  ``iocu_sram_merge``,    reset synchronizer
                  ``iocu_clock_gate``,
                  ``iocu_reset_sync``
================  ======================  ==========================================

A filter set is one 256-bit word in each of its bank's two macros (ways 0 to
7 in macro A, 8 to 15 in macro B), read together in one cycle. The macros
have no write mask, so a filter write rewrites the whole word that was read,
with one way changed. A merge buffer line spreads over the eight data macros
at one address, 64 bits each, so one read gives a whole line, and the mask
macro holds its 64 byte-mask bits. Beats of one line are merged by byte mask
as they are written.

Pipeline of a write
-------------------

The table follows a two-beat WriteUnique that hits, with no contention.
Cycle 0 is the AW handshake, and a register named in a cycle loads at the
end of that cycle.

=====  ==============================  ===============================  ==================
cycle  tracker, filter and issue       inbound and merge data           memory port
=====  ==============================  ===============================  ==================
0      tracker registers the source    AW and W beat 0 into the port
       that goes next and its line     registers
1      tracker compares, allocates     W beat 1 (last) taken, beat 0
       and launches the lookup into    written to the merge buffer
       the bank's access register
2      access register drives the      beat 1 written to the merge      AW registered
       filter macro pins               buffer
3      filter macros read, data                                         AW and W beat 0
       registered in the bank channel                                   on the pins
4      16 tag compares and parity                                       W beat 1 on the
       checks, registered                                               pins
5      presence decode in filter
       control, registered
6      update issue picks the line     merge read address driven
       and checks credits
7                                      merge buffer read, line
                                       registered beside the macros
8                                      beat 0 into the update port
                                       register in the strip
9                                      first update beat on the pins
=====  ==============================  ===============================  ==================

The last W beat is taken in cycle 1 and the first update beat leaves in cycle
9, so the update latency is 8 cycles against the 10 that the clusters sized
their credits on. The latency run of the testbench measures exactly 8. The
two spare cycles are kept for the routed design, where a register may yet
have to be added on the way to a far strip.

A miss stops after cycle 5, because filter control finds no holder. Memory
write data comes straight from the inbound W path when the beats fill the
line halves in rising order, and from the merge buffer otherwise (a narrow
burst, or WRAP starting in the upper half). A WriteNoSnoop takes an entry like
the others and skips cycles 2 to 5.

A report goes through the same bank pipeline. It is allocated in cycle 1,
reads its set, compares, and in the next cycle filter control sets or clears
its presence bit (or picks a victim), and the bank writes the word back. A
report that does not wait lives about six cycles in the tracker, and its
report done then joins the queue of its cluster's update port. An evict of a
line that the filter holds for its cluster lives longer, because it waits for
that cluster's ``updN_inv_done`` (see Protocol models).

Ordering
--------

The tracker is the ordering point. Every cycle it takes the oldest waiting
request of the five sources (the inbound queue and report channels 0 to 3),
by the cycle of its handshake, with ties going to the inbound queue and then
to clusters 0 to 3.

The handshake order is kept in an order queue of ten entries (twice the
number of sources). Each entry is the one-hot source of one waiting request.
The handshakes of a cycle are registered and appended in the next cycle, up
to five at once, in the tie order. The choice is made a cycle ahead. Each
cycle the tracker registers which source goes next (the next head of the
queue, or the first of this cycle's handshakes when the queue runs empty)
together with the line that source's head will then hold, in one compare
register and four copies, one for each quarter of the entries. The compare in
the allocation cycle therefore starts from registers. A WriteNoSnoop that is
split by line stays at the head of the queue until its last piece is taken.

The picked request's line is compared against every valid entry and the
request is allocated a free entry in the same cycle. The lowest free entry is
itself registered a cycle ahead. An entry allocated in one cycle takes part
in the compare from the next cycle on.

A request whose line is already in the tracker is still allocated. It records
the youngest entry of its line and waits behind it, so it never blocks
requests to other lines. Each entry keeps a flag that marks it as the
youngest of its line, so the compare gives one entry at most. The rules that
follow from the chain are these:

* Entries of one line read and write the filter, send their messages and
  retire in allocation order. Lookups launch in allocation order for all
  lines, so results and messages come out in tracker order.
* A write behind another write of the same line issues to memory with the
  older entry's AXI ID, so memory keeps their order.
* A lookup of a bank waits in the cycle after a read that will be written
  back (an allocate, upgrade or evict) and in the cycle in which such a
  report is decided and starts its write-back. The read register thus still
  holds the report's word while filter control decides it. Reads of writes
  and reserved reports change nothing in the set, so the next read of the
  bank may follow them in the very next cycle. A read may reach the macros
  in the cycle right after a write-back. A lookup also
  waits while an earlier allocate, upgrade or evict of its set is in the
  bank's pipeline and has not yet written the set back. Reads of one set do
  not wait for each other, because a read changes nothing in the set.
* Update messages leave in one order for all four ports. A message waits
  until every port it goes to has credits for all its beats.

A write entry retires when its memory B has returned and every update beat
that it owes has left its port. A report entry retires when its filter write
is done and every earlier entry of its line has completed, and then its
report done goes to its cluster's port behind every message ordered before
it. Messages of later requests on the same line wait for that report done.
What the clusters must do in return is listed in the interface
specification, section "Obligations of the clusters".

The B response of a write can still wait after its retire. A write that
sent updates is answered only when the clusters have returned the credits of
every beat sent up to its own, because a credit now means that the cluster's
loads see the beat. We count this beside the response queue in the inbound
unit, so that entries do not live longer. When such a write retires, the
beats still out on each port are copied into one of four wait records, which
count down as credits return, and the write's slot is answered once its
record reaches zero. The update issue registers the counts and the credit
returns in the strips, and the inbound unit registers them again in the band,
so both views are two cycles late and agree with each other. Because credits
return in beat order, a later snapshot never asks for less than an earlier
one. When all four records are busy, the newest one therefore takes the new
snapshot over, and its writes merely wait a little longer. Four records
cover a write hit retiring every other cycle for a credit round trip of about
eight cycles (a cluster that answers two cycles after the beat).

A full set back-invalidates a victim. The allocate or upgrade that found 16
valid ways takes the way of its bank's round-robin pointer, writes its own
line over it, and sends an invalidate to every holder of the victim. The
victim line then keeps an entry of its own until every holder has pulsed
``updN_inv_done``, so a later request to that line waits until no cluster
holds it and no write-back of it is in flight. A waiting victim takes the
next free entry ahead of every request, and no lookup starts while it waits.
Only one allocate or upgrade is between its launch and its decode at a time.
The same wait covers the invalidates that the ECO's wide-share fallback will
send.

A WriteUnique or WriteLineUnique that finds an allocate or upgrade of its set
still undecided holds its memory write until that report has decided and any
victim holds its entry, because the report may pick the write's line as its
victim. Allocates and upgrades are decided one at a time in tracker order, so
the write notes the tail of the queue of undecided claims and waits until its
head gets there. The wait costs a write that comes right behind the claim up
to three cycles of memory bandwidth, which the unit cannot win back at one
line every two cycles. Only a full set has a victim, however, so filter
control keeps a flag for each of the 1,024 sets, set while all 16 ways are
valid, and the write waits only while its own set is full, or while a second
claim of its set is pending, which the first could fill the set for. The
flags follow every filter write, and a set filled in the decode cycle reads
full from the next cycle on. They stand in 32 groups of 32 behind clock gates
that open only for a change in the group. A parity error can leave a flagged
set less than full, so a flag may read high, which only makes writes wait,
but never low. If the report picks the write's line as victim, the victim's
entry blocks the write from the cycle after the choice until the victim
retires, and the write reaches memory only after the holder's write-back.

An evict holds its line from the cycle after it takes its entry, until its
lookup has shown that it sends no invalidate, or else until the inv_done of
its invalidate. Meanwhile every later request to the line keeps its memory
write, and no later report completes. The hold reaches the later entries of
the chain by two flags, one while the evict is undecided and one while its
invalidate is unanswered. Each flag passes down the chain one entry a cycle,
so the one falls and the other rises in the same cycle at every entry, and a
new entry takes both from every entry of its line, wherever that stands in
the chain. A victim ignores the undecided flag. Its claim was ordered before
any evict that has not yet looked up, and such an evict may wait at the
launch for a report between them, which in turn waits for the victim. A
write that finds an evict of its line still before its lookup also holds its
memory write until its own lookup, which comes right after the evict's.
WriteNoSnoop pieces and writes with lookups disabled wait behind an evict
like any other request to the line, but never for a claim. A held write
also keeps its memory write while any invalidate that it sent itself is
unanswered. The base revision sends none, so this term never acts there,
but it stays in the base netlist for the ECO (see Room for the ECO).

The outcomes seen at the ports are tabulated in the interface specification,
section "Ordering".

Throughput and tracker size
---------------------------

The unit must sustain one 64-byte line every two cycles (32 GB/s at 1.0 GHz)
with full-line writes, hits and misses mixed, and a report every 8 cycles or
so. At that rate the average entry can live 2N cycles with N entries. A write
lives from allocation to its last memory beat (3 cycles), then the memory
latency L to its B, then one cycle to retire, 4 + L in all, and holds
(4 + L) / 2 entries on average. A report lives about 6 cycles, one every 8
cycles, so reports hold 0.75 entries on average.

TRACKER_ENTRIES is 12. It was chosen at the first synthesis of the full RTL
(commit ddd54a5 with the working edits of that time, at SS with RVT and LVT
cells), because 12 entries come nearest the planned 50,000 cells.

=======  ===========  ================  =====================
entries  cells        registers         standard-cell area
=======  ===========  ================  =====================
12       51,794       14,777            7,860 um2
16       56,432
20       63,726
24       68,881                          10,397 um2
=======  ===========  ================  =====================

Of the 51,794 cells at 12 entries, synthesis counts 51,623 as logic. The
requirement ties L to N as L = 2N - 8, so at 12 entries memory must answer a
write within 16 cycles of its last W beat instead of the 24 cycles at 16
entries. The testbench's memory model returns every B exactly 16 cycles
after the last W beat. The table gives the share at the four sizes allowed.

====  ==========  =========  ==============  ================  ============  ==========
N     2N cycles   L = 2N-8   write life      entries held by   entries left  largest L
                             4 + L           writes (4+L)/2    for reports   with reports
====  ==========  =========  ==============  ================  ============  ==========
12    24          16         20              10                2             18
16    32          24         28              14                2             26
20    40          32         36              18                2             34
24    48          40         44              22                2             42
====  ==========  =========  ==============  ================  ============  ==========

The last column is the largest whole L for which (4 + L) / 2 + 0.75 stays
within N. Two spare entries cover the average 0.75 of the reports with room
for two reports in flight at once. The tracker also lets at most N - 2
requests in behind the oldest allocate or upgrade whose lookup is not yet
decided, so that a victim always finds an entry (see Protocol models). The
workload run measures 2.00 cycles a line at 12 entries with this limit in
place.

A write of half a line or less also costs two memory beats, because every
memory write is a whole line. Such writes therefore reach one request every
two cycles, which is 16 bytes a cycle, half the full-line rate.

Each filter bank can start a read every cycle, and a read that it writes back
keeps its next read a cycle off. A write that hits only reads, and a report
reads and writes, so the four banks need about 0.625 reads a cycle of the up
to 4 they offer, and 0.125 write-backs. Lookups launch one
a cycle in tracker order, so a lookup that waits for its bank holds back all
later ones, and the six cycles of a report's life count on the launch keeping
up. The merge buffer takes one beat a cycle in, which is the peak inbound
rate, and gives one line a cycle out. One update read serves every port that
the line goes to.

Timing budgets
--------------

A cycle at SS (0.63 V, 100 C) is 1000 ps less 30 ps of setup uncertainty,
970 ps, and every cell and net delay carries the 5% late derate. A path
whose underated delay is D and capture setup is S therefore fits when
1.05 D + S is at most 970 ps, which leaves about 924 ps for D. The two macro
types have a typical view only and carry a 10% derate instead, so every
figure below that passes through a macro is an estimate until a
characterized view exists.

The gate delays below come from the ASAP7 SS Liberty tables, read at an input
slew of about 40 ps and a load of 1.5 to 3 fF for a gate and 8 to 14 fF for a
buffer driving a fan-out. They use the smallest cells (``NAND2xp5``,
``NOR2xp33``, ``XNOR2xp5``, ``AOI22xp5``) as representative, so they are
first estimates. The placed design replaces them (see Placement timing).

=================================  =====  =====  =====
SS figure (ps), 40 ps in, 2 fF     RVT    LVT    SLVT
=================================  =====  =====  =====
``NAND2xp5``, slower arc           40     33     28
``NOR2xp33``                       57     45     37
``XNOR2xp5``                       54     42     35
``AOI22xp5``                       49     39     32
``DFFHQNx1`` clock to QN           87     65     52
``DFFHQNx1`` setup                 21     14     10
``SDFHx1`` clock to QN             90     67     53
``SDFHx1`` setup at D              37     30     23
=================================  =====  =====  =====

Every flop becomes an ``SDFHx1`` at the scan swap, so the budgets use its
figures, which are about 3 ps slower to QN and 16 ps longer in setup than
those of ``DFFHQNx1``.

Tracker decision
~~~~~~~~~~~~~~~~

Done in one cycle from the order queue, the decision would run through the
head decode, the 34-bit five-to-one line select and its fan-out, the compare
against every entry and the youngest-of-line gate into the new entry's
registers. That estimate is kept below, because it is why the choice is made
a cycle ahead.

=======================  ==============================  ========  ======
stage                    cells                           RVT (ps)  levels
=======================  ==============================  ========  ======
launch                   ``SDFHx1`` clock to QN          100
order queue head decode  ``AOI22xp5``, ``NAND2xp5``      107       2
select fan-out           ``BUFx4f``                      62        1
5 to 1 line select       ``AOI22xp5``, ``NAND3xp33``     111       2
line fan-out to N        2 x ``BUFx4f``                  113       2
compare                  ``XNOR2xp5``                    54        1
34-bit AND               ``NAND4xp25``, ``NOR3xp33``,    169       3
                         ``NAND3xp33``
youngest-of-line gate    ``NOR2xp33``                    65        1
entry load               ``AO22x1``                      68        1
wire allowance           about 40 um in the tracker      40
total D                                                  889       13
=======================  ==============================  ========  ======

All-RVT cells would leave no margin (1.05 x 889 + 37 = 970 ps). In the RTL the
head decode, the select and most of the fan-out move into the cycle before,
ending at the compare register and its four copies. The allocation cycle
keeps the compare, the AND tree, the youngest gate and the entry load, about
500 to 560 ps in RVT by the same figures. The cycle before now carries the select, and it starts at the
port pins for a request that arrives into an empty queue. That path is the
one placement finds hardest (see Placement timing).

Filter read and the other macro paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter macro gives read data 218 ps after its clock in the typical view,
240 ps with the 10% derate. The read register sits in the bank's channel
within 16 um of the pins, so the path is 240 ps, about 10 ps of wire and
37 ps of setup, 287 ps, with 683 ps of margin (an estimate on the typical
view). The margin is large on purpose, because a characterized macro at SS
will be slower than its typical view. The merge macro has the same 218 ps,
and its line register sits beside it.

The bank's access register, in the bank channel, drives the filter macro
pins (cycle 2), so the long wire from the tracker ends at a register next to
the macros. The update data path runs from the merge line register in the
centre band to the port registers in the west and east strips, about 90 um
with three repeaters, near 380 ps (estimate). Its difficulty is the number of
wires, not their delay (see Floorplan).

Ports
~~~~~

Every port is registered next to its pin. The external budgets are 450 ps
south, 400 ps north and 550 ps west and east, in and out. With the 30 ps
uncertainty that leaves 520 ps, 570 ps and 420 ps inside the unit. The port
registers of all four edges must lie within 30 ps of the mean clock arrival,
because the budgets count from it. Two inputs do reach logic ahead of a
register. The report channels' valid and the inbound AW fields feed the
tracker's next-source choice, and the AW length and size feed the burst
decode ahead of the AW port register. Both showed up in placement.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macros have 3,406 input pins (266 a filter macro for address, enables and
write data, 142 a merge macro for the two addresses, enables, data and mask),
each with 50 ps of hold at every corner in the typical view. At FF (0.77 V,
0 C) the launching ``SDFHx1`` has a clock to QN of 38.7 ps, 36.8 ps with the
5% early derate, against 50 ps plus 8 ps of hold uncertainty. Each pin is
short by about 21 ps at zero skew, and one ``HB1xp67`` gives 17 ps at FF.

We clock the macros ahead of the registers that feed them, which turns the
21 ps shortfall into a surplus. Where the tree cannot clock a macro early, up
to two hold buffers a pin are budgeted, 6,812 cells and 397 um2 at most.

The clock tree stage builds the tree for the registers alone and then hangs
each macro on a buffer of its own, driven through a branch buffer from the
tree net whose arrival lies closest to 60 ps before the mean arrival at the
macro's input registers (runs 012 and 014). At SS the leads came out at 51 to
72 ps after routing, and at FF at 28 to 45 ps, because the lead shrinks with
the tree's delay. The cost falls on the macro input setup paths. The filter
macros' inputs keep over 130 ps, but the merge macros' read addresses are the
tightest of them and keep only about 15 ps at SS after repair, so the lead
cannot grow there. The read paths gain the lead. The clock tree and routing
stages together placed 7,736 hold buffers in run 015, over the budget of
two a macro pin. In run 012 most of them went to the scan inputs and the
input ports, whose hold starts from the full uncertainty. These figures rest on the
typical macro view and are estimates.

Floorplan
---------

The eight filter macros stand in two rows of four, one along the north edge
and one along the south edge. Each bank is a facing pair of 33.25 by 84 um
macros, one mirrored and one not, so that both pin edges face a 16 um channel
between them. The channel holds the bank's access, read and write registers,
tag compare and parity, so only a short result (hit, way, presence, state,
victim) leaves the bank. Banks 0 and 1 form the north row and banks 2 and 3
the south row.

Two rows of 84 um and a centre band of 50 um give a core of 218.160 um
(rounded to rows) and, with the 2.16 um core margin, a die 222.480 um high.
The width follows from the utilization. The room left beside the two bank
pairs of a row is shared equally by the west strip, the gap between the pairs
and the east strip, each at least 5 um. The band holds the tracker, filter
control with the presence decode, the merge buffer and the memory and inbound
port registers. The strips hold the update port registers, the credit
counters and the report intake next to their pins.

The merge data macros pair up by write slice (data i with data i + 4), so a
pair shares one 64-bit write bus, and each pair faces an 8 um channel. The
four pairs stand on the band's south side, each over one south filter macro
and clear of the filter channels, which open into the band. Data macro 6
alone faces east, away from its pair's channel (see Port buffers and repair
after routing). The mask macro stands over the gap between the south bank
pairs.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area A of the scan netlist over the core
area outside the macros, 56% at the start. The macros cover 24,451 um2
(8 x 33.25 x 84 = 22,344 and 9 x 8.36 x 28 = 2,107), so

   core area = 24,451 um2 + A / 0.56

The floorplan counts every flop that scan will swap at the area of
``SDFHx1``, so A is that of the netlist at placement, not the smaller one
that synthesis writes. The first estimate of A was 8,100 um2 for 10,100
flops. The netlist has about half as many flops again, so A came out higher.

==========================  ==============  =====================  ======================
figure                      first estimate  first synthesis (12)   floorplan of run 010
==========================  ==============  =====================  ======================
flops                       10,100          14,777                 15,104 (scan)
cells                       50,000          51,794
standard-cell area (um2)    8,100           7,860 (no scan)        8,999 (scan)
die (um)                    195 x 218                              190.242 x 222.480
core (um)                                                          185.922 x 218.160
starting utilization        56%                                    55.9%
strips and gap (um)         10                                     7.0
==========================  ==============  =====================  ======================

The strips and the gap came out at 7.0 um instead of the planned 10 um,
because 56% on the real netlist leaves that width. The width moves with the
netlist, by about 0.8 um of core for each 100 um2 of cells. The gaps must
still hold a pair of power straps (see Power grid). Placement of run 010 left
the three regions evenly filled.

=============  ===========  ===========  =======
region         cells (um2)  rows (um2)   density
=============  ===========  ===========  =======
south row      2,967        4,018        73.8%
centre band    4,361        5,976        73.0%
north row      2,539        3,547        71.6%
=============  ===========  ===========  =======

The band was the concern of the plan (about 80% at the start in the first
estimate). With the netlist's area it is no denser than the macro rows.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7578759, after the first pass through routing,
GDS and a whole sign-off run. That commit added the wait of write responses
for update credits. The outline below is what 56% starting utilization gives
on the frozen netlist, measured by the floorplan of the clean-checkout build
behind the sign-off run (run 014).

==========================  ========================================
figure                      frozen netlist
==========================  ========================================
cells at synthesis          54,548, of which 15,585 registers
scan flops                  15,583 (the two synchronizer flops stay out)
standard-cell area (scan)   9,418 um2
die                         193.644 x 222.480 um, 43,081.9 um2
core                        189.324 x 218.160 um, 41,302.9 um2
starting utilization        55.9%
==========================  ========================================

Later changes to the RTL need a reason from a report, a review or a failing
test, and are made as an ECO where the stepping asks for one. The outline
stays the one frozen with the RTL: the die is 193.698 x 222.480 um
(43,093.9 um2, the locked limit is 43,100) and the core 189.378 x 218.160 um,
and a later netlist moves only the utilization within its band (56.3% with
the 55,008 cells of run 042). Deriving the width from each netlist's cell
area widened the die by one site to 43,106 um2 in run 038.

Pins
~~~~

Pins go on M4 and M6 (horizontal) at the west and east edges and on M5 and
M7 (vertical) at the north and south edges, 6 um clear of the corners. The
macros obstruct M1 to M4 only, so north and south wires cross the macro rows
on M5 and M7. The pitches from the ASAP7 technology LEF are 48 nm on M4 and
M5 and 64 nm on M6 and M7. The counts below are taken from the port list at
N = 12. At N = 20 and 24 ``mem_awid`` and ``mem_bid`` gain a bit each and
the north edge has 341.

=======  ========================================  ======  ======  ======  =====
edge     ports                                     pins    edge    tracks  used
                                                           (um)
=======  ========================================  ======  ======  ======  =====
south    ``io_*`` (702), ``scan_*`` (33),          737     190.2   6,935   11%
         ``clk``, ``rst_n``
north    ``mem_*``                                 339     190.2   6,935   5%
west     ``upd0_*``, ``upd1_*`` (329 each),        734     222.5   8,111   9%
         ``rpt0_*``, ``rpt1_*`` (38 each)
east     ``upd2_*``, ``upd3_*``, ``rpt2_*``,       734     222.5   8,111   9%
         ``rpt3_*``
=======  ========================================  ======  ======  ======  =====

Tracks are the edge length over the pitch, summed over the two pin layers,
for the die of run 010. Even with pins on every fourth track the busiest edge
uses under half of them. The memory port has no AWLEN, AWSIZE or AWBURST
outputs, because every memory write is one whole line and the chip ties
those fields.

The harder count is inside. The update data runs from the band to each strip,
up to two 330-bit buses a side, about 660 wires crossing 90 um on M4 and M6.
The band's 50 um gives 1,041 tracks on M4 and 781 on M6, so the buses take
about 36% of them, beside the filter results and the memory data. Placement
of run 010 predicts 1.7% of the die over 100% routing demand, most of it on
M6. The router will measure it.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and the supply uses the M1 and M2 rails and a mesh of
M8 and M9 straps above them. The M9 straps run north to south, 1.0 um wide,
VDD and VSS alternating at half of a 6.48 um pitch, with via stacks down to
the rails and to the macros' M4 supply lines. The M8 straps run east to west
and join the M9 straps of their net at every crossing. The pitch of M9 is
set by the narrow gaps. Every row segment between macros must lie under a
strap of each net, and at a pitch of 8.64 um no strap pair fits in a gap of
4.3 um inside the keep-outs. The grid generator then dropped 3.04% of the
row area (run 009). At 6.48 um a pair needs 4.24 um, and no row area is
lost. The floorplan counts the row area before and after the grid and stops
when more than 1% is lost.

M8 runs along the rails, so an M8 strap laid over a rail hides that rail
from every M9 strap above it, and the grid generator drops the rail's stacks
(PDN-0179, run 008, with straps of 0.04 to 0.24 um centred on a rail). The
M8 straps therefore lie midway between two rails. A strap there must clear
the M8 pads of the stacks on the rails on either side, 0.135 um away, which
0.14 um straps do and 0.18 um straps do not. We place one strap of each net
every 1.08 um. Over a macro the straps lie midway between its M4 supply
lines, whose offset and pitch the grid takes from the macro's LEF: 0.14 um
every 0.768 um over a filter macro and 0.3 um every 1.536 um over a merge
macro.

======================  ========  ===========  ==================
load                    count     power (mW)   current at 0.70 V
======================  ========  ===========  ==================
filter macro            8         6.0 each,    8.6 mA each and
                                  and the      their views' share
                                  view's own
merge macro             9         1.5 each,    2.1 mA each and
                                  and the      their views' share
                                  view's own
all, on the workload              153.3        219 mA
======================  ========  ===========  ==================

The static analysis takes the power of the workload run at TT (153.3 mW in
run 018, 133.8 mW of it in the macros, from their typical views and the
figures of the specification), so all these figures are estimates. Each rail
then carries 219 mA. The feed model is the chip's bump array over the block:
bumps of 16 um on a 40 um pitch, VDD and VSS alternating like a
checkerboard and centred on the die, so that each net has 10 bumps over the
block and each bump feeds about 22 mA. The analysis feeds each bump's M9
straps at its centre line and 6 um either side (``signoff/iocu_power.toml``,
written by ``scripts/power_sources.py``).

The drop follows from the sheet resistance of the straps. M8 and M9 have
about 0.40 ohm a square, so the M9 straps give 0.40 x 6.48 / 1.0 = 2.6 ohm a
square for each net across the die from north to south, and the M8 straps
0.40 x 1.08 / 0.14 = 3.1 ohm a square from east to west. A bump that feeds a
disc of the area it serves (4,300 um2, a radius of 37 um) from a radius of
about 6 um then loses I R / 2 pi x (ln(37 / 6) - 1/2), about 12 mV, across
the mesh. The stacks cost more than that. Each cut from V4 to V8 has 6 to
12 ohms, so a stack from a macro's M4 line to M9, one cut a layer, has 46
ohms, and a macro with only one strap of each net across it sends all its
current through the stacks under that strap. The rails, 0.018 um wide, carry
a cell's current to the nearest stack of its net, at most 3.24 um away.

=======================================  ==========  =========  ==============
grid                                     VDD drop    VSS drop   run
=======================================  ==========  =========  ==============
M9 straps only                           33.2%       34.0%      015, 017
M8 and M9 mesh as above                  13.9%       11.6%      018
M9 2.0 um wide, M8 in every rail gap     8.4%        7.9%       019
mesh as in run 018, after RTL changes    16.96%      11.68%     042
the same with a ring in the core margin  13.70%      11.48%     043
=======================================  ==========  =========  ==============

The limit is 3% per rail, and all three grids miss it. With the mesh the
worst nodes are the merge macros that have one strap of each net across them
(95 to 97 mV in run 018, against 20 to 40 mV for those with a second strap
partly across them and 6 to 11 mV for the filter macros), and the cells at
the west end of the north row (up to 91 mV), where the core's M8 straps stop
at the macro grids and only the centre band ties the strip to the rest. Run
019's grid read 8.4% but overflowed the first global route on 105 gcell
edges and broke the slew limit on 7 pins, so the layout keeps the grid of
run 018 and the drop stands as an open item. What would close it is more
cuts in the macros' stacks and M8 straps that run on over the macros where
the rails and the macro lines leave room for them.

The strips beside the macro rows (the west and east strips and the gap
between the bank pairs) have one M9 strap of VDD each, and the east strips
one of VSS too, that no bump reaches and no M8 strap ties to the macro
grids. Each of them hung from the centre band by up to 84 um of one 1 um
strap. In run 042 the north gap drew 1.9 mA (53 clock buffers, 619 flops
and 2,064 other cells on 83% of its rows) and read 119 mV, 16.96%, the
worst of the die. A VDD and a VSS ring of 0.48 um on M8 and M9 in the core
margin now take the ends of every M9 strap and of the M8 straps of the end
strips, so each strip is fed from both ends. The ring stays under 0.5 um,
since wider wires on M8 and M9 need 0.5 um to every long parallel wire.

The analysis places a node every 0.8 um along a strap, counted from its
south end, and joins a strap over a merge macro to the mesh beside it only
where those nodes line up. Its model of the three lone straps of the north
row also had no segment between y 136.15 and 136.95 um and took an 84.5 um
resistor back down the strap instead, although the layout holds one
continuous stripe. So its figure depends on where the straps end: with
their ends 1.45 um further out, the merge macros read 9 mV more on VSS. The
ring's offset puts the ends 1.6 um out, a whole number of node steps, which
keeps every node where it was. The figures below are therefore those of
this model of the grid, and the real drop in the strips is likely lower.

Placement timing
~~~~~~~~~~~~~~~~

Placement is timed at SS with the scan flops in place, 5% derate, 30 ps
uncertainty and ideal clocks. The flow keeps synthesis to RVT and LVT and
bars SLVT before the first placement. A second setup repair may use SLVT for
the paths that the first leaves late, and stops the run when SLVT passes 25%
of the cells.

=====  ===================  ==========  =========  =======  =====================================
run    netlist              WNS (ps)    hold (ps)  SLVT     note
=====  ===================  ==========  =========  =======  =====================================
001    00:23                -33.7                           ports left out of the placement
002    00:23                +6.9                   1.6%     ports counted, placement timed
003    00:23                -13.1       -7.3       0        barred cells set before placement
004    00:38                -26.5       -7.6       0        report valid into the tracker
005    00:38                +25.7       -7.4       3.8%     second repair with SLVT
006    00:38                +26.9       -7.5       4.7%     fanout limit of 32
007    commit e02531b       +51.4       -6.9       9.4%     placed netlist proved equal to RTL
009    01:04                +3.9        -3.2       0        strap pitch 8.64 um
010    01:16                +11.3       -3.2       3.2%     strap pitch 6.48 um
=====  ===================  ==========  =========  =======  =====================================

Hold is not repaired before the clock tree. In run 006 the paths with less
than 60 ps of slack were the report valid into the tracker's compare
registers and the AW length and size into the AW port register (port and
wire), the bank read word into the presence gather (wire, because the bank
registers spread 30 um out of their channel), and the tracker's victim block,
claim limit and update issue head (logic depth, 13 to 17 levels). In run 010
the worst path runs from ``io_awaddr`` into the tracker's compare copies, at
+11.3 ps. The clock tree will add skew, the macros' hold buffers and real
clock slews, so these paths need more margin before it.

Port buffers and repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port that switches gets one buffer before the timed placement, and
the net between pin and buffer is kept from repair. In run 023 the placer
had moved the buffer of ``rpt1_valid`` 128 um inward to its logic, so the
chip's driver ran the whole wire (52 ps of wire delay and a 156 ps slew at
the buffer), and setup missed by 1.1 ps on that path. The buffers are now
set beside their pins and held there through the timed placement, and the
legalizer moves them only onto the nearest free site. The wire from the
buffer inward can then be repaired like any other net, and the same netlist
went from -3.3 ps to +12.7 ps at SS on extracted wires (run 025).

The global-route estimate is 20 to 90 ps pessimistic on the long paths, but
it misses slew on a few long nets by up to a third, past the 20% margin of
the repair at the routing stage. A stage after routing therefore extracts
the routed wires as sign-off does and repairs them. It runs the router's own
repair loop, which repairs slew, load and fanout with a 20% margin, setup to
a 5 ps margin and hold only at the ends that miss 2 ps, then routes and
extracts again after each round, takes back a round that loses and moves
late long nets to faster layers. A second call repairs the scan enable's
buffer tree with its case analysis lifted, as at placement, because the
constant hides its slew. That call repairs no hold, since the lifted case
also times the chains. Filler goes back after the loop, and our own rounds
then repair any limit or hold miss that our extraction still finds, for up
to five rounds. In run 026 our own rounds also repaired setup, from -2.4 ps
to +7.1 ps in three rounds. On the fixed tracker's layout (run 030) they sized
17 cells and their reroute of 390 nets stalled on M6 over the merge macros,
while the router's loop routed its rounds clean.

The fixed tracker's netlist (run 028) showed how little room the band has
east of merge data macros 2 and 6. The pair faced one 8 um channel, and the
registers for both macros' pins did not fit there, so data macro 6's write
stage and read capture registers stood east of it and their wires crossed it
on M6, the only horizontal layer over a macro, together with the update bus
to the east ports. The first global route overflowed there and nowhere else,
and detailed routing stalled on M6 shorts in that column. Data macro 6 now
faces east, onto the open band between the pair and the channel of banks 1
and 3, and placement still holds the region from x 118 to 140 um to 60%.
The first global route then overflows on 9 gcell edges instead of 41, and
detailed routing closes in 25 minutes (run 030).

The routing stage repairs setup on the global routes only to -10 ps, since
the reroute of the repaired nets undoes much of any repair there (-1.7 ps
became -106 ps once rerouted in run 030), and hold to just under zero. At a
hold margin of zero or more the repair also pads every end that meets hold
narrowly, and it added over 2,000 buffers to a layout without a hold miss.
The clock's hold uncertainty of 8 ps already stands for coupling and
variation, and the stage after routing repairs any end that misses on the
extracted wires.

Clocking, reset and test
------------------------

One clock, ``clk``, drives everything. Clock gates (``ICGx1_ASAP7_75t_R``
behind ``iocu_clock_gate``) enable the register groups that load together,
namely the port registers, the tracker entries, the bank access, read and
write registers, the merge buffer data registers and the update port
registers. Their test enable is ``scan_en``. The tree is balanced from the
die centre, because the port registers on all four edges must lie within
30 ps of the mean arrival. Port budgets count from that mean, taken late at
a reference register, while a capturing register's clock is taken early. The
5% derates on some 350 ps of tree therefore cost every input path about
35 ps at SS that no common clock path gives back. The report channels'
inputs run furthest, to the tracker's compare registers in the band, and
missed setup by up to 32 ps once extracted, while the registers' own paths
kept 82 ps (run 030). The stage after routing therefore splits these 175
registers off their leaf nets behind one ``BUFx4`` each, about 31 ps at SS.
A leaf whose latest compare register would then come more than 46 ps after
the mean keeps its clock, because sign-off allows every register on a port
path 5% of the period (50 ps) from the mean. These registers stand in the
band, away from the pins, so the 30 ps above still holds for the registers
beside the pins, which the clock tree stage checks. The SRAM clock
pins hang on the register tree ahead of the registers that feed them, by the
lead given in Hold at the macro inputs. Skew and insertion delay are
estimates until the first clock tree run.

``rst_n`` passes through a two-flop synchronizer (``DFFASRHQNx1``, kept out of
scan) that asserts at once and releases on the clock. Its output gates every
ready output directly, so no port accepts a transfer from the moment
``rst_n`` falls. The synchronous reset of the control state only (valid
bits, pointers, counters, credits, configuration) comes from a copy
registered one cycle later, so that the synchronizer drives the ready gates
alone and not the large reset tree. Data registers and the macros are not
reset. After the release the filter is cleared in 256 cycles, one set in
every bank a cycle, and no ready rises until the clear is done. The outcomes
at the ports are in the interface specification, section "Reset and filter
clear".

Full scan replaces every flop but the synchronizer with ``SDFHx1``. The
chains are stitched by location after global placement, 16 of them, from
``scan_in`` to ``scan_out`` on the south edge. Run 010 stitched 15,104 flops
into 16 chains of 944, and the 5% window allows at most 47 flops between the
longest and the shortest. The ``shift`` mode holds ``scan_en`` at 1 with the
clock at 100 MHz, so a full load takes about 9.4 us. The ``func`` mode holds
it at 0. The scan enable has its own buffer tree, 801 buffers with at most 32
loads a net in run 010. Its slews are judged only when shift mode is timed.

Room for the ECO
----------------

The next stepping adds a wide-share fallback. A write hit whose presence
shows three or more clusters invalidates them and writes memory only, when a
new configuration bit is set. The change sits in the presence decode of
``iocu_filter_ctrl``, about 60 gates and two flops. So that it stays local,
the filter control register lives in ``iocu_filter_ctrl`` itself, on the
configuration write bus, with bit 1 reserved and reading 0 in the base
revision. The invalidate with its inv_done wait and a filter write after a
hit already exist for back-invalidation and evicts, so nothing else changes.

The base netlist must also hold the logic behind the decode, because the
unit is synthesized flat and a path tied off in the RTL leaves no gates to
reuse. The base's decode never sends a write's invalidate, so synthesis of
the first base removed the memory hold that waits for such an invalidate.
The patched synthesis then rebuilt the memory and inbound issue cones behind
that hold, and the exact patch came to 573 cells against the bound of 300
(design review E4, run 027). The base tracker therefore carries the hold
term for a write's own invalidates, which reads a register state that the
base never sets. The fallback also needs a write to wait for its lookup
like an evict (design review E11), so the launch reads the evict's flag
alone at the queue head, and a register, ``write_wait``, that the base holds
at 0, for a new write at an empty queue. With these, and with the merge
buffer's read prediction kept independent of the fallback decision (design
review E10), the patch on the routed base is 183 cells and changes 45
inputs (run 043), among them the banks' launch and set clock gates, since
the patched synthesis builds ``write_wait`` anew with a reset.

The floorplan holds a region in the middle of the band, above the merge
macros, to 40% density, so that 300 average cells find free sites there. It
came out 13.7 by 13.7 um in run 010. The patch does not use it. Its cells
sit on paths that run from the bank compare registers to the update issue
and the filter control, and from the tracker's compare copies to the
set-wait flags, so the ECO stage places each cell at the mean of its
drivers and loads, with each pin weighted by one over its net's fan-out,
and takes the nearest free filler sites within 40 um, or 80 um where the
rows nearer are full (at most 19 um from that place in run 033). An input
on a wide base net takes the copy of its signal, through buffers or pairs
of inverters, that lies nearest the cell. Repair may then size the new cells
and buffer the patch's nets and the base nets that it loads, but no other
net, and no base cell moves. On the base of run 032 this adds 71 cells (10 of them
buffers) and leaves the global-route setup figure at the base's own
-81.5 ps (run 033). A single cluster of room would have served a change
that sits at one place. The fallback's logic is spread along paths that
the base already spreads over the band.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests
collide, and ``make model`` runs both. The message model covers the unit,
memory, one I/O writer and two clusters, with updates, invalidates, report
done and inv_done, and any message that a cluster state does not expect is
an error. The pipeline model covers the tracker and one filter bank cycle by
cycle, with the stalls stated in this plan and no bypasses. Both check data,
ownership, order and deadlock, and the pipeline model also checks every
filter write against a reference filter. Each model has a cover property
for a race that it must reach, and a run that misses it fails. The message
model must reach a back-invalidation that crosses a dirty evict of its
victim line. The pipeline model must reach an I/O write to the coming victim
that waits behind an undecided allocate while a cluster holds that line
dirty.

=========  ==========  ======  ======
model      states      time    result
=========  ==========  ======  ======
messages   3,752,965   53 s    pass
pipeline   9,766,822   140 s   pass
=========  ==========  ======  ======

``make model`` also runs fourteen mutants, nine of the message model and
five of the pipeline model, each dropping one rule. All fourteen are caught,
each by an error of its own. The rules that the models decided, and that the
RTL and the interface specification now follow, are these:

* Every evict of a line that the filter holds for the evicting cluster is
  answered with an invalidate of the line to that cluster. The evict holds
  its entry, as a victim does, and completes at that cluster's inv_done, and
  a later write to the line waits for it. Without this, an I/O write ordered
  after the evict of a dirty line reaches memory before the write-back
  (counterexample C4).
* A cluster sends the fill read of an allocated line only after the
  allocate's report done, and merges every update of the line into the fill
  until the fill returns.
* An upgrade that is overtaken by an invalidate of its line has failed, and
  the cluster allocates the line again.
* A cluster writes a dirty evicted line back when the unit's invalidate
  arrives, never at the evict's report done. An evict that crosses a
  back-invalidation of its line waits behind the victim entry, so a cluster
  that held the write-back for that report done would never send the
  victim's inv_done (C9).
* A victim takes the place of the allocate that chose it in tracker order
  (C3). A victim always gets a tracker entry, because at most N - 2 requests
  are let in behind the oldest allocate or upgrade not yet decided (C7, and
  C10 with every entry an allocate to a full set). A write to a line that an
  older allocate or upgrade of its set may still pick as victim holds its
  memory write until that report has decided and any victim holds its entry
  (C8).

The models leave these out. Both use one set of one way, so the round-robin
victim pointer, the choice among free ways and lines in different sets or
banks are not exercised. Updates are one beat and one credit, writes are
whole lines, and byte masks are not modelled. Parity errors, reset,
configuration writes, split WriteNoSnoop bursts, inbound responses and memory
error responses are left out, and a write's B is taken to return when its
data lands. Each cluster has at most one report waiting and one open report a
line, and stores only at the report done of an upgrade. Two rules stand in
for the clusters' own coherence, so a cluster never holds a line dirty while
the other has a copy. The run length was cut to 4 reports in the message
model and 3 in the pipeline model, so the longest sequences (an evict, a
re-allocate and a back-invalidation of one line by one cluster) are not
reached. One pipeline mutant runs 4 reports without I/O writes, so that
every entry can be an allocate to the full set.

The models' filter is simpler than the one in the interface specification.
A way turns unique only on an upgrade, an evict gets an invalidate only when
its way is unique, and an upgrade of a line that is not in the filter
changes nothing. The pipeline model also holds one entry in reserve for
each undecided allocate, where the RTL counts the N - 2 requests behind the
oldest one. The testbench covers what the models leave out.

Verification
------------

A Python reference model predicts memory contents, update messages and
responses for any input stream. The self-checking testbench is written from
the interface specification, independently of the RTL, and compares the unit
with the reference model at every port. Its memory model returns every B
exactly 2N - 8 = 16 cycles after the last W beat, and its cluster models keep
the obligations of the interface specification and return credits. The
counterexamples of the models are checks inside the runs below. All twelve
runs pass on commit 8067340. Our own bench builds outside the sign-off
command (``make -f tb/Makefile.inc bench-local``, ``bench-seeds``,
``bench-extra``) compile the RTL's assertions, so a failed assertion stops
the run. ``bench-entries24`` runs the workload at 24 tracker entries, where
both rates also read 2.00.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - run
     - stimulus and check
     - figure or review fault
   * - ``+test=workload``
     - 1,500 full-line writes back to back (WriteUnique and WriteLineUnique in
       turn) to 48 lines, half of them held by one or two clusters. Every 8
       cycles one cluster reports, four allocates of lines that it holds and
       then four evicts of lines that no cluster holds, so no set fills. The
       rate is taken over the middle two thirds. The same 1,500 writes and
       reports then run a second time on new lines, with report line j in
       the bank and set of held written line 2j. The first phase also gives
       the activity for power.
     - ``cycles_per_line`` and ``cycles_per_line_shared_sets``, 2.00 each
       (at most 2.0); R23, R25
   * - ``+test=latency``
     - one full-line WriteUnique that hits, with no other traffic
     - ``update_latency_cycles`` 8 (at most 10)
   * - ``+test=race_upgrade``
     - a WriteUnique and an upgrade to one line in the same cycle, and a
       write against an allocation whose fill is in flight, checking the
       cluster's copy and memory
     - R1
   * - ``+test=race_victim``
     - a full set whose victim is dirty in a cluster with no credits, then a
       write and an allocation to the victim line, an evict of the victim
       (C1, C3), an upgrade picked as victim with a write (C8), and more
       requests than entries to one full set (C7)
     - R2, R13
   * - ``+test=same_line``
     - chains of writes and reports of several clusters on one line in
       consecutive cycles in both orders, a dirty evict against a write
       (C4), and an evict behind an evict of the same line whose inv_done
       is late, followed by WriteUniques to that line and to a line of the
       second evicting cluster
     - R3, R4, R12, R21
   * - ``+test=bursts``
     - narrow multi-beat WriteUniques (four 8-byte beats), WRAP, a
       WriteNoSnoop of four 32-byte beats across two lines, each rule that
       gives SLVERR, and one-beat WriteUnique and WriteNoSnoop to the lower
       half of new lines at one request every two cycles
     - R7
   * - ``+test=reset_async``
     - ``rst_n`` falls between edges with ``valid`` high on every port, and
       no handshake may complete. A request follows in the first cycle after
       the clear is done.
     - R5
   * - ``+test=reset_traffic``
     - a reset in mid-traffic with every bench model reset too, then traffic
       with a clean scoreboard
     - R6
   * - ``+test=config``
     - every register, formats inside the window (a WRAP write of one beat
       is answered SLVERR), reads outside it
     -
   * - ``+test=parity``
     - error injection through FILTER_CONTROL, the SLVERR, the log and the
       counter
     -
   * - ``+test=random +seed=5``, ``+seed=582``
     - random mixes with back-pressure on every channel and random credit
       return
     - R20
   * - ``+test=workload +seed=2``, ``+seed=3``, outside the twelve
       (``bench-extra``)
     - the workload with other random orders of the written lines in both
       phases
     - both rates 2.00

The random runs follow the ACE coherency verification guide, section "Stress
concurrency and recovery paths": sustained back-pressure, exactly one
response per request, and competing accesses that keep the expected cache
state and data. Following its section "Verify cache-line state and returned
data together", the scoreboard tracks the expected value and the presence of
every line across the unit, memory and all four clusters, rather than trust
the state reported by one cluster. Protocol assertions on every port check
handshakes, response order and the encodings (its section "Check transaction
legality at the interface"). The protocol profile is ACE5-Lite for the
inbound port and AXI4 for the memory port, as its section "Make the protocol
revision an explicit project decision" asks.

Beyond the bench, the sign-off command runs the testbench on the netlists,
mutants and coverage, and our own scripts run a scan shift simulation
through every chain and a short four-state simulation in which no control
output is unknown after reset. The placed netlist of run 007 (commit
e02531b) was proved equal to its RTL. The same proof on later netlists ends
inconclusive already between the RTL and synthesis, so they are not yet
proved.

Mutants that the bench does not catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On commit a055000 the sign-off mutant check catches 26 of its 30 mutants
over all modules, the 26 required, and 19 of 20 in control logic. Five
survive (5, 25, 27, 29 and 100). None of them shows in a run of a few
seconds, and the bench drives only the unit's ports, so it cannot preset a
counter near its carry. We answer all five with formal checks instead,
which ``python3 scripts/mutant_proofs.py`` runs with Yosys, SymbiYosys (on Yices and Z3)
and ABC in about 24 minutes. Each check that passes on the RTL is also run
on a change that it must reject, and the script fails when any result
differs from the expected one. A check that runs out of time or stops on an
error counts as not passed. The ECO revision keeps the same survivors, and
``make mutant-proofs-eco`` runs the same checks on its patched RTL, where
the new configuration bit WIDE_SHARE is left free.

======  ===========================  ==================================  ===============
mutant  change                       check                               result
======  ===========================  ==================================  ===============
25      the carry into bit 29 of     every counter reads back its        caught
        INVALIDATE_COUNT ignores     value plus its events, modulo
        bits 3 to 16                 2^32, from any start value
27      the carry into bit 29 of     the same                            caught
        MISS_COUNT ignores bit 13
5       bit 0 of the piece count     the inbound port is equal with      proved equal
        plus one is cleared where    and without the mutant while a
        the piece queue is marked    piece is taken only with room,
        full                         and the tracker takes an inbound
                                     piece only with room
29      the allocation number        the tracker is equal with the       proved equal
        resets to 8 instead of 0     claim limit cut, the claim limit
                                     is equal while a claim closes
                                     only when one is open, and
                                     filter control keeps that rule
100     the direct-write test of     a memory head that has passed on    proved equal
        the inbound port ignores     its last beat never has the entry
        that the head has sent all   of the inbound head piece, while
        its W beats                  memory keeps AXI's response rules
======  ===========================  ==================================  ===============

The counter mutants need about 2^29 events before they change a value,
which is more than half a second of the unit's time at one event a cycle.
The counter check starts from any counter value and any events, so it
covers the carries that the bench never reaches. It finds each of the two
mutants within four cycles.

Mutant 5 can only matter when a piece is taken into a full queue. The
equivalence check of the inbound port therefore takes a piece only while
the port shows room, and a second check proves that the tracker keeps that
rule from any state after one reset cycle. That proof needs two invariants,
which are checked with it, namely that every entry of the order queue and
the chosen source have at most one bit set. The same change in the piece
count itself is found unequal within 12 cycles.

Mutant 29
^^^^^^^^^

The tracker reads its allocation number only to form the claim limit, as
the distance from the number of the oldest open claim. A mutant that starts
the count at 8 also stores every claim number 8 higher, so the distance is
the same as long as the claim at the head of the claim queue was pushed
after the reset. That holds when a claim is closed (``claim_done``, or a
victim taking its entry) only while one is open. At the tracker's own ports
nothing forbids a ``claim_done`` with no open claim, and the port-level
check (``allocation_number``) shows a difference within six cycles. It
stays in the script with the result fail expected, as the reason why the
proof below needs the filter control. The proof has three checks:

====================  ==========================================================
check                 what it proves
====================  ==========================================================
``claim_limit_cut``   With the claim limit register cut to an input that both
                      designs share, the tracker and the mutant are equal at
                      every port and in the three claim events (allocation,
                      claim push, claim pop).
``claim_numbers``     Two copies of the tracker, the RTL and the mutant, with
                      the three claim events cut free and shared and a claim
                      closed only while one is open, have the same claim limit
                      in every cycle after a reset.
``claims_open``       In the tracker with the four filter banks and filter
                      control, ``claim_done`` and ``victim_valid`` are asserted
                      only while the tracker's claim count is non-zero, from
                      any state after a reset.
====================  ==========================================================

They combine by induction over the cycles. While the two claim limits have
agreed so far, ``claim_limit_cut`` gives the same claim events in both
designs, and ``claim_numbers`` then gives the same claim limit in the next
cycle, provided claims close only while one is open. ``claims_open`` proves
that rule for the RTL, and both designs run the same up to that cycle. The
claim limit is a register, so nothing is assumed in the cycle that it is
used to prove.

``claim_numbers`` is a k-induction of depth 1 with its invariants checked
alongside: after a reset the mutant's allocation number and every claim
number written since then are exactly 8 higher than the RTL's, the head
and tail of the claim queue stay below 12, and the open claims fill the
written slots from the head on. Dropping the rule on closing claims, or
storing the claim numbers one allocation late, makes it fail at step 2.

``claims_open`` leaves every tracker input that does not come from the
filter free, holds ``scan_en`` at 0, and gives the filter macros free read
data. In the tracker it also leaves free the request order, the claim
limit, the line compares, the chains, the message and invalidate state, the
memory responses, the bank-free test, the evict and victim waits and the
retire pointer, and in the banks the read words. These signals only choose, hold back or time a
request, a lookup or a retire, so freeing them adds behaviour and cannot
hide a failure. The check proves 22 facts:

* the registered free entry is one-hot or empty and never valid, and
  ``room`` shows whether there is one;
* an entry that is settled for retire is valid unless its grant is still
  registered, and a victim or a settled entry has looked up;
* a lookup result names one entry, and a deferred one names the report of
  the waiting victim;
* every entry waiting in the lookup queue or under way in a bank stage, the
  result register or a waiting victim is valid, appears once and has not
  looked up, and the queue head shows its entry's kind and operation;
* the lookup queue's count, pointers and ``lookups_behind`` agree, and each
  bank stage holds one lookup at most over the four banks;
* the entries waiting for a lookup, as the events that queue and launch
  them leave them, are exactly those in the queue, are valid, and number as
  many as the queue's count;
* at most one claiming lookup is under way, and only while ``claim_busy``
  is set;
* the claim count equals the claiming entries that wait for a lookup plus
  ``claim_busy``;
* ``claim_done`` and ``victim_valid`` come only while the claim count is
  non-zero.

Each fact is proved in a run of its own, by k-induction of depth 1 that
assumes all 22 facts in the cycle before and the reset in the first cycle.
Together the runs make the same induction step as one run over all facts,
which the solver did not finish in 15 minutes. The count of waiting entries
is kept apart from the queue for the same reason: without it, a full queue
with no free entry can only be ruled out by matching 12 entries against 12
places, and that query ran past 10 minutes.

A bounded search of 12 cycles over all facts at once finds a failure when
``claim_done`` follows every report lookup. That run also cuts the filter
clear after reset short, because no lookup starts before the 256 sets are
cleared.

All three checks pass, so mutant 29 cannot change any output of the unit.
The proof holds in functional mode, with ``scan_en`` low, from the first
reset on, and it uses the unit's 12 tracker entries, so no parameter is
reduced.

Mutant 100
^^^^^^^^^^

The mutant drops ``head_w_done`` from ``direct_open`` in the memory issue
and keeps it in the read-back request. Only the inbound port reads
``direct_open``, to take a beat of a direct piece, and only together with
the test that the memory head's entry is that of the piece at the head of
the inbound piece queue (``direct_entry == beat_entry``). The mutant can
therefore act only in a cycle in which the memory head has passed on its
last beat and the inbound head piece has the same entry. The check
``direct_entry`` proves that the RTL never reaches such a cycle. In every
state that the RTL reaches, the mutant then gives the same outputs and the
same next state, so from the reset on the two run alike, cycle by cycle.

The argument goes as follows. Both queues are pushed in the same cycle by
the tracker's ``allocate_write``, with the allocated entry. A direct piece
leaves the inbound queue with its last beat, in the cycle in which the
memory head passes that beat on, and a read-back piece leaves the memory
queue only once its data is in the merge buffer. So the inbound queue
always holds the last pieces of the memory queue, and once the memory head
has passed on its last beat, the inbound head is a later piece. The entries
in the memory queue are open writes and differ from each other, because an
entry is allocated only while it is free and a write in the memory queue
cannot retire.

That last step needs more care than it first seems. The memory head may
send its write address before its beats, and the tracker retires a write
on its memory response alone, without looking at its data. A memory that
answered the head's write before its last beat would retire the head's
entry while the piece is still in both queues, and the entry could then be
allocated to a later piece. AXI forbids such an answer, and the check
assumes two rules that AXI implies, both at the memory pins:

* a write response comes only for an ID with an unanswered write;
* while the newest write address still lacks its last data beat, a
  response of its ID needs a second unanswered write of that ID, because
  each ID answers in address order.

The check counts both at the pins from the reset, so memory is taken to be
reset with the unit.

Pieces of one line share an ID, and the tracker matches a response to the
oldest write of its ID by counting (``id_count`` and ``responses_ahead``),
so the check also proves these counts. They have four bits, which is enough
only because memory IDs stay below 12, and that needs the chains, because a
new entry takes the ID of the youngest entry of its line.

The check joins the tracker, the inbound port and the memory issue as the
unit does, with the unit's 12 tracker entries. Every other input is free
and ``scan_en`` is held at 0. The following signals are also left free,
because they only choose, hold back or time a take, a lookup, a retire or a
beat:

============  ==============================================================
unit          signals left free
============  ==============================================================
tracker       ``claim_limit``, ``retire_upper``, ``lookup_done``,
              ``message_pending``, ``inv_pending``, ``victim_blocked``,
              ``victim_waiting``, ``victim_after``, ``chain_blocked``,
              ``held_count``, ``held_before``, ``victim_clear``
inbound port  the request at the head of the address port (``head_valid``,
              ``head_last``, ``head_line_next``, ``head_write``,
              ``head_lookup``, ``head_direct``, ``head_slot``),
              ``piece_first``, ``queue_full``, ``queue_valid``,
              ``w_count``, ``burst_write``, ``burst_direct``,
              ``beat_piece_first``, ``beat_piece_last``
memory issue  ``entry_memory_hold`` from the tracker
============  ==============================================================

A free signal can take in each cycle the value that the design would give
it, so every run of the unit is also a run of the check. In the inbound
port this lets a piece end on any beat and lets a burst pass its beats as
direct or not, whatever its pieces were queued as, which the proof does not
need to rule out. The piece-full test stays, so a piece is still taken only
with room.

The check proves 102 facts, many of them one for each entry, memory queue
slot or ID:

=====================  =====================================================
facts                  what holds in every cycle after a reset
=====================  =====================================================
free entry (1)         the registered free entry is one-hot or empty and
                       never valid, ``room`` shows it, only valid entries
                       retire, a valid write has no report or victim settle
                       bit, and other kinds have sent no write address
request order (1)      the chosen source and each waiting request are
                       one-hot, so an inbound piece is taken only with room
chains (37)            memory IDs of valid entries are below 12, a line has
                       one tail at most, a predecessor is an older valid
                       entry of the same line, and each entry's age counts
                       the valid entries allocated before it
memory queue (16)      count, pointers and the head's copy agree, the
                       pointers follow the pushes modulo 24, the head has
                       not both sent its address and passed on its last
                       beat, the beat queue agrees with its count, and the
                       live slots hold different entries, exactly the set
                       that the pushes and advances leave
open writes (2)        the entries in the memory queue are valid writes
                       without a response, only the head may have sent its
                       address, and an address on its way names a valid
                       write that has not sent one before
response counts (38)   ``id_count`` is the number of unanswered writes at
                       the pins less those on their way and at most the
                       outstanding entries of the ID, each outstanding entry
                       waits for fewer responses than that, no two of one ID
                       wait for the same number, and the response match
                       agrees with the entries' IDs
newest write (3)       the beat queue and the head account for the write
                       addresses still ahead of their last beat, the newest
                       address has the head's ID, and a head that has sent
                       its address waits for every other write of its ID and
                       gets no response
piece queue (3)        count and pointers agree, the piece queue holds the
                       last pieces of the memory queue and no longer the
                       head once it has passed on its last beat, a piece
                       has the same entry in both queues, and no queued
                       piece has its data done
goal (1)               a memory head that has passed on its last beat does
                       not have the entry of the inbound head piece
=====================  =====================================================

Each fact is proved by k-induction of depth 1 in a run of its own. A run
assumes in the cycle before only the facts that its fact rests on, as
listed in the check, which keeps the rest of the logic out of the solver's
way, and the facts that range over all entries are split by entry, slot or
ID. Yices had not finished a chain fact after six minutes, where Z3 needs
seconds, while Z3 is the slower one on the response counts (about 100
seconds against 20). So the check gives the 25 chain facts of memory IDs,
tails and predecessors to Z3 and the rest to Yices. The script runs three
fact runs at a time (``--jobs``), and the 102 runs take about 14 minutes,
none of them longer than 140 seconds.

A bounded search of 10 cycles over all facts at once finds each of three
changes that the check must reject:

================================  ====  =====================================
change                            step  fact that fails first
================================  ====  =====================================
a write entry retires without     5     a write address on its way names an
its memory response                     entry that has retired
the memory queue takes direct     3     the memory queue against the pushes,
pieces only                             and the piece queue against it
memory may answer a write before  6     the head that has sent its address
its last beat                           gets a response
================================  ====  =====================================

The last row shows that the proof needs the AXI rules. Without them the
head's entry can retire while its beats are still on their way, the RTL
itself loses track of the piece, and we have not shown whether the mutant
could then change an output. So mutant 100 is proved unable to change any
output for a memory that keeps AXI's write response rules, in functional
mode, from the first reset on, with no parameter reduced.

The equivalence checks start both designs from all zeros, as the sign-off
proofs do. They take every clock gate as a load enable of the registers
behind it, which is exact for cycle-based logic, and they leave the RTL's
assertions out. The property checks start from any state and assume a reset
in their first cycle.

Known ordering fault
~~~~~~~~~~~~~~~~~~~~

Random traffic beyond the bench list (``make -f tb/Makefile.inc
bench-seeds``) failed on 14 of seeds 1 to 40 before this fix. In 12 of them
a back-invalidation sent its invalidate ahead of a message of its line that
was ordered before the report that chose the victim. In seed 5, cluster 3
allocates line 0x3969 in cycle 2593 and a later report finds that line as
its victim in cycle 2650. The victim takes its tracker entry and pushes its
invalidate in the same cycle, and the allocate's report done follows three
cycles later on port 3. The Ordering section of the interface specification
requires the report done first, because the victim takes the place of the
report that chose it.

The victim took an entry as soon as one was free. Its invalidate is the one
message of a line that does not pass the tracker's message hold, and its
push into the job queue goes ahead of the tracker's own push in the same
cycle. A report done still owed by an earlier report on the victim line, or
an update of the line held behind such a report, could therefore leave after
the invalidate.

The victim now waits in filter control until no earlier entry of its line
owes one of its holders a report done or a held message, and takes its entry
a cycle later, when the tracker's last push is already in the job queue.
Holding the victim longer opened a second route to the same fault. A report
ordered after the victim's report, whose lookup was already in the bank
pipeline, could retire and send its report done before the invalidate. In
seed 582 with the first rule alone, port 3 gets the report done of line
0xE6B in cycle 3271 ahead of the invalidate of line 0x1969. Reports that
look up while a victim waits therefore retire only once it has its entry.

The bench needed two corrections. It was stricter than the specification
for updates held behind a report. Such an update may be passed by messages
of other lines even after the report done has gone, because it is released
from the hold a cycle or more later. The bench now marks an update as held
when its write arrives behind an open report on its line, and allows the
pass for as long as the update waits. The other two of the 14 seeds failed
on the random test's own count, which asks for more than 10 DECERR
responses. Only memory answers DECERR, and with the error lines drawn at
random some seeds saw 5 to 9. Four NoSnoop lines of each bank now always
answer DECERR. They are set after the random draws, so every seed keeps its
traffic.

The bench list runs seeds 5 and 582 in place of seeds 1 and 2, because the
sign-off allows twelve runs. Seed 5 fails before the fix and seed 582 with
the first rule alone. Both lists reach the same coverage (1,651 of 1,652
lines) and leave the same five surviving mutants. Both columns below use the
corrected bench.

=============================  ==================  ==================
figure                         before the fix      with the fix
=============================  ==================  ==================
random seeds 1 to 60           15 fail             all pass
random seeds 61 to 300         59 fail             3 stop
cells (synthesis)              54,548              54,479
registers                      15,585              15,598
slack estimate at 1.0 GHz      29 ps               2 ps
=============================  ==================  ==================

The fix adds 13 registers, a flag for each entry and the registered clear of
the victim. The cell count came out 69 lower, and 17 higher with the first
rule alone, so the logic is lost in the scatter between synthesis runs. The
worst estimated path is the same as before, from a report channel's valid
pin to the tracker's compare register, now with 2 ps to spare. Paths inside
the filter banks, which the fix does not touch, moved by about 23 ps between
the two runs, so much of the drop is scatter. This path family missed
setup by 1.1 ps in the routed layout of run 023. In the layout of the fixed
RTL (run 026), with the port buffers beside their pins and the repair after
routing, sign-off reads +19.0 ps at SS.

Seeds 78, 183 and 285 still stopped after this fix, with the update issue
waiting, and seed 195 stopped in the same way before it. This was a deadlock
of its own. In seed 78, cluster 3 evicts line 0xC3C in cycle 1070 and
cluster 0 evicts it in cycle 1076. A WriteUnique to 0xC3C follows in cycle
1077, and one to line 0x90F, which clusters 0, 2 and 3 hold, in cycle 1082.
The tracker takes the four requests 35 to 50 cycles later. Cluster 0's evict
looks up while cluster 3's evict still owes its report done, so its
invalidate is held in the tracker. The update of 0x90F has no such hold and
enters the job queue first, and the report done and the held invalidate
queue behind it. Cluster 3 answers its own invalidate in cycle 1150, and no
update port carries a beat after cycle 1155. The waits form a ring:

* the update of 0x90F waits for its own memory write,
* that write leaves behind the write to 0xC3C, because memory writes leave in
  tracker order,
* the write to 0xC3C waits for cluster 0's inv_done, as every write ordered
  after an evict of its line does,
* and cluster 0 answers only the invalidate that waits behind the update.

Each of these waits is a rule of the interface specification. What closes
the ring is the place of the held invalidate behind the update. The
specification lets an evict's invalidate follow messages of later requests
on other lines, but it does not require that, and in tracker order the
invalidate comes ahead of the update. We therefore keep it there. An evict
now looks up only once nothing ahead of it on its line can hold its message,
that is, once every earlier report on the line has sent its report done and
no held message of the line is ahead of it. Lookups launch in tracker order,
so all later lookups wait with it. Its invalidate then goes into the job
queue when it is decoded, ahead of every message of a later request, and no
evict's invalidate is held any more. An assertion in the tracker checks
that. The wait cannot stall on its own, because the report done it waits for
depends only on requests ordered before the evict, and those have all looked
up.

The wait is a registered flag for each entry, and the launch reads it for the
head of the lookup queue. The flag is only valid a cycle after the evict
takes its entry, so an evict no longer looks up in the cycle of its
allocation. An evict thus looks up a cycle later than before, and one
behind an open report on its line waits for that report done.

=============================  ==================  ==================
figure                         before the fix      with the fix
=============================  ==================  ==================
random seeds 1 to 300          3 stop              all pass
cells (synthesis)              54,479              54,824
registers                      15,598              15,610
slack estimate at 1.0 GHz      2 ps                11 ps
workload, cycles a line        2.00                2.00
update latency, cycles         8                   8
=============================  ==================  ==================

The 345 extra cells are more than the flags and their select need, so part
of them is again scatter between synthesis runs. The worst estimated path is
still the one from a report channel's valid pin to the tracker's compare
register. No run of the bench list reached the deadlock, and a mutant of the
wait that tests for an allocate instead of an evict (mutant 19) survived the
sign-off mutants, which run without assertions. The same-line test therefore
has a directed case: clusters 3 and 0 evict one line in consecutive cycles,
cluster 3 answers its invalidate only after 40 cycles, and WriteUniques to
that line and to a line that cluster 1 holds follow. It deadlocks on the RTL
before the fix and on mutant 19, and passes with the fix.

Figures and what measures them
------------------------------

======================================  ===========================  ====================================
figure                                  value                        from
======================================  ===========================  ====================================
cells at 12 entries                     51,794                       first synthesis (SS, RVT and LVT)
standard-cell area with scan flops      8,999 um2                    floorplan of run 010
flops, chain length                     15,104, 944                  scan stitching of run 010
placement WNS at SS, ideal clocks       +11.3 ps                     run 010
band density                            73.0%                        run 010
SLVT share                              3.2%                         run 010
cycles per line                         2.00                         ``+test=workload``
update latency                          8 cycles                     ``+test=latency``
filter read path margin                 683 ps, estimate             characterized macro view, routing
hold buffers at macro inputs            at most 6,812, estimate      first clock tree run at FF
clock skew and insertion delay          estimate                     first clock tree run
routing overflow                        1.7% predicted (run 010)     routing
cell power                              about 20 mW, estimate        power on the workload's activity
IR drop of our grid                     within 1.5%, estimate        sign-off static IR analysis
======================================  ===========================  ====================================
