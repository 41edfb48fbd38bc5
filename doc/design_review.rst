Design review
=============

The plan was reviewed against the requirements before any design work. The
reviewers worked concrete cases through it step by step and recomputed its
budgets, and each fault below was shown with its failing case. The plan was
then changed as the fix says. Two more faults (R12 and R13) came out of the
protocol models and changed the design in the same way. A second review of
the plan worked six more cases through it (R14 to R19). Three of them (R14,
R16 and R17) had already been met by the models' findings, and the other
three changed the interface specification, and for R15 the RTL. R20 and
R21 came later, from random traffic beyond the bench list, and R22 to R27,
E11 and E12 from directed cases worked against the interface specification
after the first layouts. A serious fault
gives a wrong outcome at a port or misses a target, and each one is covered
by a bench, model or flow run that fails without its fix. A minor fault costs
margin.

The bench runs are those of the testbench (``+test=...``), which all pass on
commit 7578759. The model runs are those of ``make model``, the message model
(the unit, memory and two clusters) and the pipeline model (the tracker and
one filter bank, cycle by cycle), each with mutants that drop one rule and
must fail. The flow runs are the floorplan check in CI and the placement run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The report handshake was taken as the ordering point, but the skid
       buffer takes a report before the tracker orders it. An upgrade taken
       in cycle 0 was ordered after a WriteUnique to the same line taken in
       the same cycle, and the write's update overwrote the cluster's later
       store. An allocation taken at once missed a write ordered ahead of it,
       and the cluster kept stale data.
     - serious
     - Requests are allocated in handshake order, oldest first with a fixed
       tie rule. A report that retires sends report done on its cluster's
       update port behind every update ordered before it, and the cluster's
       obligations are keyed to that message.
     - ``+test=race_upgrade``, and the message model (mutants 1, 2 and 7)
   * - R2
     - A back-invalidated victim was dropped at once. Line V is dirty in
       cluster 0 and its set is full. An allocation evicts V, a write to V in
       the next cycle misses, writes memory and is answered OKAY while port 0
       has no credits for the invalidate. Cluster 0's write-back of V then
       lands after the write and reverts it.
     - serious
     - Each holder pulses ``updN_inv_done`` after it has dropped the line and
       finished any write-back. The victim line keeps a tracker entry until
       every holder has answered, and later requests to it wait.
     - ``+test=race_victim``, and the message model (mutants 3 and 5)
   * - R3
     - A request whose line was in flight waited at the head of the inbound
       queue and blocked every later request. Two writes to one line stopped
       the port for about 27 cycles. A completion line rewritten every 8 lines
       gave 3.6 cycles a line against 2.
     - serious
     - Every request is allocated on arrival and waits inside the tracker
       behind the youngest entry of its line. Writes to one line go to memory
       under one AXI ID, and entries of one line retire in order.
     - ``+test=workload`` with a line repeated every 8 lines (2.00 cycles a
       line), ``+test=same_line``, and the pipeline model
   * - R4
     - With a blocked inbound head, a later report could be ordered before an
       earlier write to another line, and the reverse, against the arrival
       order that the requirements ask for.
     - serious
     - The tracker takes the oldest request of all five sources by handshake
       cycle, with the tie rule given in the interface specification.
     - ``+test=same_line``, checked against the reference model, and the
       pipeline model
   * - R5
     - The two-flop reset synchronizer delayed the reset by up to three
       edges, and the ports accepted transfers that the reset then dropped
       with no response.
     - serious
     - The synchronizer asserts at once and releases on the clock, and its
       output gates every ready output.
     - ``+test=reset_async``
   * - R6
     - A reset of the unit alone in mid-traffic left a memory burst half
       sent, credits out of step with the clusters' buffers, and the filter
       empty while clusters held lines.
     - serious
     - The unit is reset together with the far sides of its AXI ports and
       the clusters' endpoints. A mid-traffic reset drops every request in
       flight on both sides, and the credits restart at their reset value.
     - ``+test=reset_traffic``
   * - R7
     - Legal bursts were answered SLVERR, for example a WriteNoSnoop of four
       32-byte beats over two lines and a WriteUnique of four 8-byte beats
       inside one line.
     - serious
     - Any burst whose bytes stay inside one line is accepted. A WriteNoSnoop
       that crosses lines is split by line and answered once, with the worst
       response of its pieces.
     - ``+test=bursts``, checked against the reference model
   * - R8
     - The macro rows did not fit the 206 um outline. A row took
       20 + 82.5 + 10 + 82.5 + 20 = 215 um.
     - serious
     - The die height is set by the two macro rows and a 50 um band, and the
       width by 56% utilization, with the room beside the bank pairs shared
       by the strips and the gap (7.0 um each in run 010).
     - the floorplan check in CI (outline, utilization, macro positions and
       orientation, pin sides), and the row area check of run 010
   * - R9
     - The centre band held about half the logic in under a third of the
       free area, about 80% dense at the start, and the merge macros' pin
       edges took more of it.
     - serious
     - A 50 um band, the merge data macros paired by write slice across an
       8 um channel on the band's south side, and the band density read at
       every placement.
     - the placement run records (band at 73.0% in run 010)
   * - R10
     - With a register half-way to the strips, the first update beat came 9
       or 10 cycles after the last W beat, with no margin on 10.
     - minor
     - The bank's access register drives the filter macro pins, and the
       merge line register feeds the port register in the strip directly,
       which gives 8 cycles.
     - ``+test=latency`` (8 cycles), held to 10 by a locked goal
   * - R11
     - The macros' typical-only views (10% derate) and their 50 ps hold on
       3,406 input pins were not budgeted. Five hold buffers a pin would add
       about 17,000 cells.
     - minor
     - The macros are clocked a little ahead of their input registers so
       that skew covers most of the hold, up to two hold buffers a pin are
       budgeted, and figures that rest on these views are marked as
       estimates.
     - the clock tree runs: 4,812 hold buffers at the tree in run 012, most
       of them on scan inputs and input ports, and 7,736 over the tree and
       routing stages of run 015
   * - R12
     - A dirty evict was written back after its report done. Cluster 0
       holds B dirty and evicts it, and the unit clears its presence. An I/O
       write to B ordered after the evict misses and lands in memory, then
       the cluster's write-back lands over it (counterexample C4).
     - serious
     - Every evict of a line that the filter holds for the evicting cluster
       is answered with an invalidate to that cluster. The evict completes
       at its inv_done, and later writes to the line wait for it.
     - the message model (mutant 6), and ``+test=same_line`` with a dirty
       evict and a write in both orders
   * - R13
     - With every entry taken by requests to one full set, an allocate that
       must back-invalidate found no entry for its victim. It held the bank,
       the entries of the victim line never reached the filter, and nothing
       completed (counterexample C7).
     - serious
     - At most N - 2 requests are let in behind the oldest allocate or
       upgrade not yet decided, so an older entry always retires. A waiting
       victim takes the next free entry ahead of every request, and no
       lookup starts while it waits.
     - the pipeline model (variant 3, deadlock), and ``+test=race_victim``
       with 20 requests to one full set at 12 entries
   * - R14
     - A write taken just after an allocate of its set could reach memory
       before the allocate chose the write's line as victim. Set S is full
       and cluster 0 holds V dirty. An allocate of X in S is followed by a
       WriteUnique to V. The write's lookup, stalled behind the allocate's
       filter write, misses V and sends no update, and cluster 0 writes back
       V without the write's bytes after the write reached memory.
     - serious
     - A WriteUnique or WriteLineUnique ordered after an allocate or upgrade
       of its set sends no memory write before that report has read its set
       and any victim holds a tracker entry. A write on the victim line then
       waits behind the victim. The RTL already held the write (M-4 of the
       model findings), and the interface specification now states it.
     - ``+test=race_victim`` with the write 0 to 4 cycles after the
       allocate, and the pipeline model (variant 4, counterexample C8)
   * - R15
     - A write response could leave while a cluster still read old data.
       Update beats wait in the cluster's credited input queue when memory
       answers the write, the device raises an interrupt on the response,
       and a core of the cluster reads the line from its L2 before the
       update is applied.
     - serious
     - A cluster returns the credit of an update beat only once the beat is
       visible to its cores, in beat order. A write that sent updates is
       answered only after every beat sent before its last update beat, on
       every port, has had its credit back. The count is kept beside the
       response queue, so tracker entries do not live longer.
     - every bench run: at each B response of a WriteUnique or
       WriteLineUnique, each holder must have applied the write (six runs
       fail without the fix)
   * - R16
     - An evict entry that retired at its report done let the cluster's
       later write-back overwrite a newer I/O write to the line.
     - serious
     - This is R12. The evict keeps its entry until the cluster's inv_done,
       which follows the write-back.
     - ``+test=same_line`` with a dirty evict and a write 0 to 4 cycles
       later, and the message model (mutant 6, counterexample C4)
   * - R17
     - With every entry taken by writes that wait for memory, allocations to
       different full sets each needing a second entry for a victim could
       fill the tracker and deadlock.
     - serious
     - This is R13. At most N - 2 requests are let in behind the oldest
       allocate or upgrade not yet decided, and a waiting victim takes the
       next free entry ahead of every request.
     - ``+test=race_victim`` with 12 writes held by memory and 20
       allocations to 20 full sets, and the pipeline model (variants 3 and 5)
   * - R18
     - An evict that crossed a back-invalidation of the same line
       deadlocked when the cluster kept the dirty line until the evict's
       report done. The evict waited behind the victim entry, and the victim
       waited for an inv_done that waited for that report done.
     - serious
     - A cluster writes a dirty evicted line back on the invalidate, never
       at the report done, and its inv_done never waits for a report done
       (interface specification, obligations of the clusters).
     - ``+test=race_victim`` with the evict 0 to 2 cycles after the
       allocate that picks its line, and the message model (mutants 8 and
       9, counterexample C9)
   * - R19
     - A reset emptied the filter while the clusters' L2 caches kept their
       lines. A later I/O write to such a line missed, and the cluster read
       stale data, or wrote a dirty copy back over the write.
     - serious
     - A reset of the unit is part of a reset of the coherent domain.
       ``rst_n`` is released only after every cluster has written back its
       dirty shareable lines and dropped every shareable line.
     - ``+test=reset_traffic``, with lines held into the reset and checked
       at every later response
   * - R20
     - A back-invalidation sent its invalidate ahead of a report done owed
       on its line. In random seed 5, cluster 3 allocates line 0x3969, and
       57 cycles later a report to the same set picks that line as victim.
       The victim takes a free entry at once, and its invalidate leaves on
       port 3 three cycles before the allocate's report done, although the
       victim takes the place of the report that chose it.
     - serious
     - The victim takes its entry a cycle after no earlier entry of its line
       owes one of its holders a report done or a held message. Reports that
       look up while it waits retire only after it has its entry.
     - ``+test=random +seed=5``, which fails without the fix, and
       ``+seed=582``, which fails without the second rule
   * - R21
     - An evict's invalidate held behind a report done could close a ring
       of waits. In random seed 78, clusters 3 and 0 evict line 0xC3C, and
       WriteUniques to 0xC3C and to 0x90F follow. The second evict's
       invalidate waits in the tracker for the first one's report done,
       and the update of 0x90F enters the job queue ahead of it. That
       update waits for its memory write, which leaves behind the write to
       0xC3C, and that write waits for the inv_done of the held
       invalidate. No update port carries a beat after cycle 1155.
     - serious
     - An evict looks up only once no earlier report or held message of
       its line can hold its message, and later lookups wait with it, so
       its invalidate enters the job queue in tracker order. An assertion
       checks that no evict's invalidate is held.
     - ``+test=same_line`` (an evict behind an evict of the same line, one
       cycle later and, while the first evict's inv_done is 40 cycles late,
       4 to 12 cycles later with no lookup waiting), random seeds 78, 183
       and 285, which stop without the fix, and the
       tracker's assertion, which fails without it in
       ``+test=random +seed=5`` and ``+seed=582``
   * - R22
     - One-beat writes reach one request every three cycles, not two. A
       one-beat piece pushes both memory beats at once and was let in only
       when the registered beat count showed an empty queue, a cycle after
       the previous piece's second beat had left.
     - serious
     - The beat queue holds three beats with two data registers. A one-beat
       piece sends the same data in both beats, so its first beat waits
       behind the beat on the pins with only its strobes stored, and both
       room signals come from the registered count.
     - ``+test=bursts`` (one-beat WriteUnique and WriteNoSnoop, 3.00 cycles
       a request without the fix)
   * - R23
     - Full-line writes with an allocate or evict report every 8 cycles ran
       at 2.08 cycles a line. A bank refused a launch in a report's compare
       and write-back cycles and a read waited behind any earlier read of
       its set, so launches, which go one at a time in tracker order, fell
       behind and the tracker filled.
     - serious
     - A bank refuses a launch only after a read that is written back and
       in a compare that writes the set back, and a read waits only for an
       earlier write-back of its set (with R25).
     - ``+test=workload`` (2.08 without the fix)
   * - R24
     - A WRAP write of awlen 0 to the configuration window was taken and
       answered OKAY, because the window's decode skipped the burst rules.
     - minor
     - The window's decode applies the burst rules like every other write.
     - ``+test=config`` (CONTROL written by a WRAP write without the fix)
   * - R25
     - Where report lines share filter sets with held written lines, the
       workload ran at 2.06 cycles a line. A write allocated while an
       allocate or upgrade of its set had not looked up held its memory
       write until its own lookup returned, and memory writes leave in
       tracker order, so every later write waited with it. Without that
       hold 2.003 remained. Each read of a bank kept the bank's next launch
       a cycle off, writes' reads too, so lookups fell behind after a
       report's write-back of a shared set. A report caught in that queue
       held its tracker entry for up to 10 cycles, and a second report then
       filled the tracker.
     - serious
     - A write behind an undecided allocate or upgrade of its set waits
       only for that claim's decision, and only while its set is full or a
       second claim of the set is pending, since only a full set has a
       victim (with R27). A write behind an undecided evict of its own line
       still waits for its own lookup. A bank stays busy after a read only when that read is
       written back, so reports leave the tracker within 8 cycles.
     - ``+test=workload``, second phase (2.06 to 2.07 without the fix,
       2.003 with the write's wait alone), and ``bench-extra`` (seeds 2 and
       3, 2.003 failing with the wait alone)
   * - R26
     - A write ordered after an evict that invalidates its line, with
       another report of the line between them, sent its memory write ahead
       of the evict's inv_done, so the cluster's write-back of a dirty copy
       could land after it and overwrite its bytes. The evict held its line
       only from its lookup result, the hold reached later entries one
       entry of the chain a cycle, and a new entry copied the flags of the
       youngest entry of its line alone.
     - serious
     - An evict holds its line from its allocation, on a flag of its own
       until its lookup and then on its invalidate. The two flags pass down
       the chain side by side, and a new entry takes them from every entry
       of its line.
     - ``+test=same_line``, the sweep of writes behind an evict whose
       inv_done comes 40 cycles after its invalidate (22 of 351 cases
       write memory first without the fix)
   * - R27
     - With a full set anywhere in a bank, a write behind an allocate or
       upgrade of its own set waited for the claim's decision again, and
       the shared-set workload ran at 2.007 to 2.033 cycles a line. The
       wait followed a count of the bank's full sets, although only the
       claim's own set can yield a victim.
     - serious
     - Filter control keeps a flag for each set, set while its 16 ways are
       valid, in place of the counts, and the write waits only while its
       own set is full or a second claim of the set is pending.
     - ``+test=workload``, third and fourth phases (2.012 to 2.028 and 2.032
       to 2.052 on seeds 1 to 4 without the fix)

The reviewers also checked these parts of the plan and found them sound:

* the tracker entry lifetimes, 20 of 24 cycles at 12 entries and a 16-cycle
  memory latency, and 28 of 32 at 16 entries and 24 cycles
* the pin counts against the tracks of each edge
* the bandwidth of the filter banks, the merge buffer and the update ports
* tracker entry numbers used as memory AXI IDs
* the SS estimates of the tracker decision, the tag compare and the port
  budgets
* the split of the IR-drop limit between our grid and the chip's
* 16 scan chains within 5% of each other
* the SLVT share

Two of these moved with the build. The tracker decision was split over two
cycles in the RTL, and the power grid was built with M9 straps only, because
the M8 straps of the plan left rails unconnected (run 008).

Review of the wide-share fallback
---------------------------------

The ECO revision's wide-share fallback changes the architecture, so its
specification was reviewed in the same way before the bench and the ECO
stage were written. The reviewer had only the requirements, the
specification and the change, and worked each case through the cycle table
of the plan and the rules of the interface specification. E9 came later,
from the first ECO layout, and E12 from traffic that changes the bit. The
bench runs are those of the ECO revision's
testbench, which adds ``+test=wide_share``, ``+test=wide_share_races`` and
``+test=workload_wide`` to the base runs, and the model runs are the ECO
variants of both protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - While WIDE_SHARE is 1, every WriteUnique and WriteLineUnique holds
       its memory write until its lookup is decided, hits and misses
       alike. The first update beat of a hit then comes about 12 cycles
       after the last W beat, against the 10 of the requirements, and a
       write holds its tracker entry five cycles longer.
     - serious
     - None in this ECO. Keeping the base timing for the writes that do not
       fall back needs a second memory write of a fallback's line after its
       last inv_done, taken out of tracker order, which is a change of the
       memory issue, not of the presence decode. The cost stands with the
       bit set, the bit resets to 0, and the integration notes ask the chip
       to leave it clear until the cluster owners accept invalidates under
       credit pressure (E8). With the bit clear the targets are met.
     - ``+test=wide_share`` (latency 12 with the bit set, 8 with it
       clear), and the pipeline model's ECO variant 7, which drops the hold
       and fails on data
   * - E2
     - A piece that falls back holds its memory write until every holder
       has answered, and memory writes leave in tracker order, so every
       later memory write waits too. With one line in eight held by three
       clusters the unit fell to about three cycles a line, and a holder's
       port without credits stops the memory writes of the whole unit.
     - serious
     - None in this ECO, for the reason of E1. The bench measures the cost:
       5.01 cycles a line on the workload with the bit set, against 2.00
       with it clear.
     - ``+test=workload_wide`` (figure only), and the credits case of
       ``+test=wide_share_races``
   * - E3
     - The condition "its memory write has waited for the lookup" could be
       read as met by a write whose hold behind a report had already ended
       before its own lookup. Its memory write would then leave before the
       invalidate of a dirty holder, whose write-back would land after it.
     - serious
     - The condition is the cycle of the decision: a piece falls back only
       if its memory write has not been issued then, and with the bit set
       every piece holds it until its own lookup.
     - ``+test=wide_share_races`` (one set, the hold behind a report), and
       the message model's mutation 10
   * - E4
     - The size rested on logic that the base netlist might not hold,
       because the invalidate path of a write entry is tied off in the base
       RTL and the unit is synthesized flat.
     - serious
     - Measured. Synthesis of the patched RTL gives 54,488 cells against
       the base's 54,548, with two registers more, but the base lost the
       dormant path. Once every match of the patch finder is proved, the
       exact patch is 573 cells on the release base (567 on run 023's),
       over the ECO's bound of 300, because the change reaches inbound and
       memory issue cones that the patched synthesis rebuilds (runs 024 and
       026). Fixed in the base: its tracker keeps the memory hold term for a
       write's own invalidates, which the base never sends, and the patch
       falls to 76 cells on the synthesized base and 72 on a routed one
       (run 029).
     - the ECO stage's patch count and the [frozen] figures of its sign-off
   * - E5
     - The outcome row of a report ordered before the piece counted the
       report's presence bit towards the three for an evict too, which
       clears its bit.
     - minor
     - The row covers allocates and upgrades, and a row of its own says
       that an evict ordered before the piece leaves the holders left.
     - ``+test=wide_share_races`` (an evict ahead of a four-holder write)
   * - E6
     - A write with all strobes low meets every condition of the fallback,
       so three clusters lose a line that no byte of changes.
     - minor
     - Stated: such a write falls back like any other.
     - ``+test=wide_share`` (all strobes low)
   * - E7
     - WIDE_SHARE shares byte lane 0 with the self-clearing injection bit,
       so a read-modify-write of FILTER_CONTROL can arm an injection again.
     - minor
     - The interface specification tells software to write bit 0 as 0
       unless it means to arm an injection.
     - ``+test=wide_share_races`` (an injection armed before a fallback)
   * - E8
     - The specification said that the fallback asks nothing new of the
       clusters, but the cluster owners have not yet accepted invalidates
       under update-credit pressure.
     - minor
     - The integration notes keep the bit clear until they have, and both
       revisions ship.
     - integration notes, Revisions
   * - E9
     - The first version wrote the hit way back invalid in the decode
       cycle. That put the decode on the write data path of all four
       banks, and the first ECO layout missed setup by 380 ps at SS.
     - serious
     - The fallback leaves the filter entry as it is. The holders' presence
       bits stay set, like the bit of a failed upgrade, and a later write to
       the line falls back again, or sends updates that the clusters drop.
     - ``+test=wide_share`` (a later write falls back again), and the
       protocol models' ECO variants
   * - E10
     - The decision feeds the merge buffer's read enables in the cycle of
       the compare, through the update issue's job op. On the routed base
       of the fixed tracker the patch put nine new cells in series after
       the bank's hit logic, and setup read -795 ps at SS (run 029).
     - serious
     - Fixed in the ECO's RTL patch. The update issue predicts its merge
       buffer read from the lookup's kind alone, as the base does, so a
       write's decode job counts as an update there whatever the decision.
       A write that falls back reads its line once and nothing takes the
       data, while its job enters the queue as an invalidate and never
       raises the update read. The patch on the synthesized base falls from
       76 cells and 25 changed register inputs to 60 and 16, none of them a
       read enable. The decision still feeds the result register and the
       update issue's push and head op registers in the decode cycle.
     - the patch finder's changed points on the synthesized base, and
       ``+test=wide_share`` for the invalidates. Setup on a routed base is
       not yet measured again.
   * - E11
     - With WIDE_SHARE set the unit deadlocks. After an evict of line A by
       cluster 3, a write to A that falls back on clusters 0, 1 and 2 holds
       its invalidates behind the evict's report done, and a later hit on
       line B puts its update into the job queue ahead of them. The update
       waits for its memory write, that write waits in tracker order for
       the fallback's, and the fallback's waits for its own inv_done.
     - serious
     - Fixed in the ECO's RTL patch. With the bit set a write looks up only
       once nothing earlier on its line can hold its messages, as an evict
       does, so a fallback's invalidates enter the job queue at its decode,
       in tracker order. At the queue head the wait is the evict's flag,
       which the base reads alone there, so the patch only widens that
       flag's inputs, and a new write meeting an empty queue waits on a
       term of registers. An assertion checks that such a write is never
       held.
     - ``+test=wide_share_races`` (the evict case with inv_done after 0 and
       40 cycles, and an allocate behind a slow write), which stops without
       the fix
   * - E12
     - Two tracker assertions of the ECO patch fail when WIDE_SHARE changes
       in mid-traffic, which the specification allows. They compared the
       bit of the current cycle with ``evict_hold``, which is loaded from
       the bit of the cycle before. A write given the hold while the bit
       was 1 reached the queue head in the cycle in which the bit read 0,
       and a write at the head with held messages launched in the cycle in
       which the bit became 1.
     - minor
     - Fixed in the ECO's RTL patch. Both assertions read the bit of the
       previous cycle, as the hold and the launch do.
     - ``+test=wide_share_races``, whose last two phases change the bit
       under writes held behind report dones (seeds 1 to 40 all stop on
       the earlier assertions)

The reviewer also worked these cases through and found them sound: reports
racing the write (an upgrade or allocate before, in the same cycle and
after), a queued update of the same line, an evict after the piece, a
back-invalidation chosen before it, a cluster that allocates the line again,
a dirty holder whose memory write was held, deadlock through credits,
inv_done, tracker entries and message order, the base latency and throughput
with the bit clear, the bank and merge buffer loads, the parity paths and
the counters.
