--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -269,7 +269,9 @@
 piece reads its filter set. If a valid way holds its line, the piece is a hit
 and its holders are the presence bits of that way. The piece always writes
 memory, and after a hit it also sends one update message to each holder,
-with the merged bytes and mask of the line. A miss writes memory only.
+with the merged bytes and mask of the line. A miss writes memory only. In the
+ECO revision a hit with three or more holders may invalidate them instead,
+as described in Wide-share fallback below.
 
 Memory writes
 ~~~~~~~~~~~~~
@@ -279,7 +281,8 @@
 youngest such entry. So memory writes of one line share an ID and memory
 keeps their order. Memory writes leave in tracker order, for all lines. Each
 memory write is issued (AW and both W beats taken) before the first beat of
-any update message of the same piece.
+any update message of the same piece. A piece that falls back is the
+exception, because its memory write waits for its invalidates to be answered.
 
 The memory may return B responses of different IDs in any order. For one ID
 the unit takes them in the order the writes were issued.
@@ -367,6 +370,152 @@
 or as 0x80000000 (bit 31 alone) under the parity error injection of
 FILTER_CONTROL, so that it reads back with a parity error.
 
+Wide-share fallback
+~~~~~~~~~~~~~~~~~~~
+
+The ECO revision can invalidate a widely shared line instead of updating it,
+which saves the update beats of a line that three or four clusters hold. The
+fallback is enabled by WIDE_SHARE, bit 1 of FILTER_CONTROL. In the base
+revision that bit reads 0, writes to it are ignored and nothing in this
+section applies. With WIDE_SHARE at 0 the ECO revision behaves exactly as the
+base revision.
+
+While WIDE_SHARE is 1, every WriteUnique or WriteLineUnique piece that looks
+up the filter holds its memory write from the cycle the tracker takes it
+until its lookup is decided. Until then the unit cannot tell whether the
+piece will invalidate a cluster that holds the line dirty, and the piece's
+data must not reach memory ahead of that cluster's write-back. A piece that
+does not fall back then goes on as in the base revision, only later (see
+Latency and throughput).
+
+While WIDE_SHARE is 1, such a piece also starts its lookup only once none of
+its messages could wait for a report done. That is, every report ordered
+before it on its line has sent its report done, and every message of an
+earlier request on the line that waited for such a report done has left.
+Lookups start in tracker order, so later lookups wait with it. A piece that
+finds no such report or message on its line looks up without delay.
+
+A piece falls back when all of these hold:
+
+* WIDE_SHARE is 1 in the cycle its lookup is decided.
+* Its memory write waits for this lookup. A piece that the tracker takes
+  while WIDE_SHARE is 1 holds its memory write until its own lookup is
+  decided, and so does a piece that finds an evict of its line still ahead
+  of it, whatever the bit (see Invalidate after an evict).
+* It hits, and the presence bits of the way that holds its line show three or
+  four clusters. The bits are counted as stored, so a bit left by a failed
+  upgrade counts too.
+* None of its messages waits for a report done. While WIDE_SHARE is 1 its
+  lookup waits until this holds, so only a piece that started its lookup
+  before the bit was set can miss it, and such a piece sends updates.
+
+A piece that falls back does the following:
+
+1. It sends one invalidate of its line to each holder, and no update. The
+   invalidate takes the place of its update message in the one message order
+   of the four ports, so it leaves only when every holder's port has a
+   credit, and after the report done of any earlier report on the line.
+2. It leaves the filter as it is. The presence bits of its holders stay set
+   although the holders drop the line, like the bit of a failed upgrade (see
+   Obligations of the clusters). A later write to the line therefore hits
+   the same way, and the bits go only when a report of a holder clears them
+   or the way is chosen as a victim.
+3. It issues its memory write of the merged line only after every holder has
+   pulsed ``updN_inv_done`` for its invalidate. A holder writes a dirty copy
+   back before that pulse, so the piece's bytes land in memory after the
+   write-back.
+4. It retires after its memory response, like any write. Its B response
+   then follows the rule of Responses, with its invalidate beats counted as
+   update beats.
+
+Once the B response is seen, no cluster holds the line and memory holds the
+written bytes, so a load from any core fetches the line and returns the
+written bytes or newer ones. A cluster that allocates the line again is
+ordered after the piece, gets its report done only after the piece has
+retired, and so fills from memory after the piece's memory write. The
+fallback asks nothing new of the clusters, because its invalidate is handled
+like that of a victim. Like a victim's, it may find the line dirty, with a
+fill in flight, or with an upgrade not yet answered.
+
+A piece whose strobes are all low falls back like any other, so its holders
+lose the line although no byte of it changes.
+
+A piece that falls back counts in HIT_COUNT and, with its memory write, in
+WRITE_COUNT. Its invalidates count in INVALIDATE_COUNT, one for each holder.
+It counts in neither UPDATE_COUNT nor BACK_INVALIDATE_COUNT, and no register
+counts fallbacks as such.
+
+Outcomes where a piece that falls back meets other requests:
+
+==============================  ===============================================
+case                            outcome
+==============================  ===============================================
+two holders or fewer            updates as in the base revision, sent after
+                                the memory write, which may have waited for
+                                the lookup
+allocate or upgrade on the      its presence bit counts towards the three; its
+line ordered before the piece   report done leaves ahead of the invalidate on
+                                its port, so an upgrade succeeds and its store
+                                reaches memory on the invalidate, ahead of the
+                                piece's bytes; a write and a report in the
+                                same cycle put the write first
+evict on the line ordered       clears its presence bit and sends its own
+before the piece                invalidate, so the piece counts only the
+                                holders left and falls back only when three
+                                remain
+allocate or upgrade on the      finds the way still valid with the old
+line ordered after the piece    presence bits and sets its own; its report
+                                done follows the piece's retire, so a
+                                cluster that held the line has already had
+                                the invalidate, and its upgrade has failed
+evict on the line ordered       finds its presence bit still set, clears it
+after the piece                 and sends its own invalidate as in Invalidate
+                                after an evict; a dirty line is written back
+                                on the piece's invalidate, which comes first,
+                                and the cluster answers both invalidates
+write on the line ordered       hits the way with the old presence bits; with
+after the piece                 WIDE_SHARE still 1 it falls back too, and the
+                                clusters answer its invalidates although they
+                                no longer hold the line; with the bit cleared
+                                it sends updates, which they drop; its memory
+                                write follows the piece's, and it is answered
+                                after the piece
+back-invalidation of the line   a victim chosen by a report ordered before the
+                                piece keeps the piece waiting as described in
+                                Back-invalidation, and the piece then misses;
+                                a report ordered after the piece may pick the
+                                way as a victim like any other, and each
+                                listed cluster answers its invalidate
+queued update of the line       updates of an earlier write reach each holder
+                                before the invalidate, because messages leave
+                                in one order, and that write's memory write
+                                is ahead in tracker order too
+credits at zero                 the invalidate waits for a credit on every
+                                holder's port, and the piece's memory write
+                                waits with it; memory writes leave in tracker
+                                order, so later memory writes wait too, and so
+                                can the inbound W channel
+parity error in the set         the piece still falls back on a valid way of
+                                its line, its response is SLVERR and the error
+                                is logged as in Parity errors
+WIDE_SHARE changed in           the change takes effect before the B of the
+mid-traffic                     configuration write; a piece handshaken after
+                                that B holds its memory write and may fall
+                                back when the bit was set; when it was
+                                cleared it never falls back, and holds its
+                                memory write only behind a report as in
+                                Back-invalidation; a piece in flight may do
+                                either, by the conditions above
+==============================  ===============================================
+
+A piece that waits for its inv_done pulses stops every later memory write, so
+a slow cluster delays the writes of the whole unit while the bit is set. This
+adds no deadlock. The piece's invalidates join the message order when its
+lookup is decided, behind messages of requests ordered before it only, whose
+memory writes leave ahead of its own. ``updN_credit`` and ``updN_inv_done``
+never wait for anything the unit sends later (see Obligations of the
+clusters).
+
 Ordering
 --------
 
@@ -534,8 +683,8 @@
 0x01C    UPDATE_COUNT           RO      0           update messages sent, one
                                                     per port
 0x020    INVALIDATE_COUNT       RO      0           invalidate messages sent,
-                                                    one per port, victims and
-                                                    evicts alike
+                                                    one per port, victims,
+                                                    evicts and fallbacks alike
 0x024    BACK_INVALIDATE_COUNT  RO      0           back-invalidations, one per
                                                     victim
 0x028    REPORT_COUNT           RO      0           reports taken
@@ -543,8 +692,12 @@
                                                     reports that found a
                                                     parity error
 0x040    FILTER_CONTROL         RW      0x00000000  bit 0 parity error
-                                                    injection; bit 1 reserved,
-                                                    reads 0; other bits read 0
+                                                    injection; bit 1
+                                                    WIDE_SHARE, fallback
+                                                    enable (reserved and read
+                                                    as 0 in the base
+                                                    revision); other bits
+                                                    read 0
 =======  =====================  ======  ==========  ============================
 
 The counters are 32 bits and wrap. A write lookup is the filter read of a
@@ -557,6 +710,11 @@
 its line with inverted parity, or writes it 0x80000000 when it leaves the way
 invalid, and the bit then clears itself. An evict that finds no way of its
 line clears the bit and stores no way with inverted parity.
+WIDE_SHARE keeps the value last written to it and reads back as written. It
+shares byte lane 0 with the injection bit, so a write that sets or clears
+WIDE_SHARE also writes bit 0. Software must write bit 0 as 0 there unless it
+means to arm an injection, and must not write back a value read while an
+injection was still armed, which would arm it again.
 
 Latency and throughput
 ----------------------
@@ -581,3 +739,14 @@
 multi-beat bursts, WRAP starting in the upper half) reads its merged line
 back before its memory write, which adds a few cycles to its life in the
 tracker.
+
+While WIDE_SHARE is 1, every WriteUnique and WriteLineUnique piece that looks
+up holds its memory write until its lookup is decided. Its memory AW and W
+beat 0 then come in cycle 8 of the example and W beat 1 in cycle 9, five
+cycles later than above. Its update beats wait for the memory write, so the
+first update beat of a hit with one or two holders is on the port 12 cycles
+after the last W beat. Memory writes leave in tracker order, so each write's
+wait also delays the writes behind it, and the inbound W channel with them.
+The sustained rate then falls well below one line every two cycles. A trial
+run of the workload above with the bit set gave 5.01 cycles a line. A piece that falls back adds the round trip of its
+invalidates on top.
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -181,8 +181,8 @@
 holds it and no write-back of it is in flight. A waiting victim takes the
 next free entry ahead of every request, and no lookup starts while it waits.
 Only one allocate or upgrade is between its launch and its decode at a time.
-The same wait covers the invalidates that the ECO's wide-share fallback will
-send.
+A write that takes the wide-share fallback of the ECO revision waits for its
+own invalidates in its own entry instead (see Room for the ECO).
 
 A WriteUnique or WriteLineUnique that finds an allocate or upgrade of its set
 still undecided holds its memory write until that report has decided and any
@@ -219,8 +219,7 @@
 WriteNoSnoop pieces and writes with lookups disabled wait behind an evict
 like any other request to the line, but never for a claim. A held write
 also keeps its memory write while any invalidate that it sent itself is
-unanswered. The base revision sends none, so this term never acts there,
-but it stays in the base netlist for the ECO (see Room for the ECO).
+unanswered, which only the wide-share fallback sends.
 
 The outcomes seen at the ports are tabulated in the interface specification,
 section "Ordering".
@@ -787,31 +786,132 @@
 Room for the ECO
 ----------------
 
-The next stepping adds a wide-share fallback. A write hit whose presence
-shows three or more clusters invalidates them and writes memory only, when a
-new configuration bit is set. The change sits in the presence decode of
-``iocu_filter_ctrl``, about 60 gates and two flops. So that it stays local,
-the filter control register lives in ``iocu_filter_ctrl`` itself, on the
-configuration write bus, with bit 1 reserved and reading 0 in the base
-revision. The invalidate with its inv_done wait and a filter write after a
-hit already exist for back-invalidation and evicts, so nothing else changes.
-
-The base netlist must also hold the logic behind the decode, because the
-unit is synthesized flat and a path tied off in the RTL leaves no gates to
-reuse. The base's decode never sends a write's invalidate, so synthesis of
-the first base removed the memory hold that waits for such an invalidate.
-The patched synthesis then rebuilt the memory and inbound issue cones behind
-that hold, and the exact patch came to 573 cells against the bound of 300
-(design review E4, run 027). The base tracker therefore carries the hold
-term for a write's own invalidates, which reads a register state that the
-base never sets. The fallback also needs a write to wait for its lookup
-like an evict (design review E11), so the launch reads the evict's flag
-alone at the queue head, and a register, ``write_wait``, that the base holds
-at 0, for a new write at an empty queue. With these, and with the merge
-buffer's read prediction kept independent of the fallback decision (design
-review E10), the patch on the routed base is 183 cells and changes 45
-inputs (run 043), among them the banks' launch and set clock gates, since
-the patched synthesis builds ``write_wait`` anew with a reset.
+The next stepping adds a wide-share fallback. When bit 1 of FILTER_CONTROL
+(WIDE_SHARE) is set, a write hit whose presence shows three or more clusters
+invalidates them and writes memory only. The outcomes at the ports are in the
+interface specification, section "Wide-share fallback". The change is a
+patch to the frozen RTL, and the ECO puts it into the routed database.
+
+The decision sits in the presence decode of ``iocu_filter_ctrl``, where
+``write_invalidate`` is already kept apart and tied to 0. It becomes the AND
+of WIDE_SHARE, the hit, three or more presence bits, the entry's memory wait
+and the absence of a message hold. The filter control register lives in
+``iocu_filter_ctrl`` itself, on the configuration write bus, so WIDE_SHARE
+sits beside the injection bit.
+The rest already exists. The tracker records a write's invalidates in its
+pending set and retires the write only after every inv_done, the update
+issue sends invalidates to several ports and matches inv_done by entry, and
+the bank takes a write-back in the cycle a lookup is decided. The fallback
+leaves the filter as it is. A first version wrote the way back invalid in
+the decode cycle, which put the decode on the bank's write data path. That
+path fans out to the write data registers of all four banks, and its ECO
+layout missed setup by 380 ps at SS. The holders' presence bits are harmless
+once they have dropped the line, as after a failed upgrade, because a
+cluster drops updates of lines that it does not hold and answers every
+invalidate.
+
+The decision settles late in the decode cycle, so it must not reach the
+merge buffer's read enables, which are registered a cycle ahead from the
+update issue's next head. A first version fed it to them through the decode
+job's op, and its ECO trial put nine new cells in series after the bank's
+hit logic and missed setup by 795 ps at SS (design review E10, run 029).
+The update issue therefore predicts its read from the lookup's kind alone,
+as the base does, so every write's decode job counts as an update there. A
+write that falls back then reads its merge line once and nothing takes the
+data, because its job enters the queue as an invalidate and never raises
+the update read. The decision still reaches the result register and the
+update issue's push and head op registers in the decode cycle.
+
+The decode alone is not enough, because of the memory order. A hit has its
+memory AW on the pins in cycle 3, two cycles before its decode, and the
+invalidate would make a dirty holder write its copy back after that, over
+the I/O write. This is case R2 of the design review, with the write as its
+own victim. A write taken while WIDE_SHARE is set therefore holds its
+memory write until its lookup, by the set wait that already holds a write
+behind an evict of its line, and a write with invalidates pending keeps that
+hold until the last inv_done. The second part is in the base revision
+already, where it never acts. The decode falls back only for a write whose
+set wait is on, which keeps a write taken before the bit was set from
+falling back after its memory write has gone.
+
+That hold in turn needs the evict's lookup wait. Memory writes leave in
+tracker order, so every later memory write waits for the invalidates of a
+write that falls back. If those invalidates were held in the tracker behind
+the report done of an earlier report on the line, a later hit on another
+line would put its update into the job queue at its decode, ahead of them.
+The update then waits at the queue head for its own memory write, and that
+write waits for the held invalidates. A write taken while WIDE_SHARE is set
+therefore looks up only once nothing earlier on its line can hold its
+messages, as an evict does, and later lookups wait with it. Its invalidates
+then enter the job queue at its decode, in tracker order (design review
+E11). The evict's flag of that wait (``evict_hold``) also follows writes,
+and the launch reads it alone at the queue head. A new write that meets an
+empty lookup queue waits on ``write_wait``, a register that is set when, in
+the cycle before, any entry was or waited behind a report or a held message,
+a held message was pushed or a report came in, so a write to an idle unit
+still looks up in its allocation cycle. The decode sends updates instead of invalidates for a write
+whose messages are held, which only a write that started its lookup before
+the bit was set can meet. An assertion checks that a write launched from
+the lookup queue with the bit set is never held.
+
+The base netlist must hold the logic behind the decode, because the unit is
+synthesized flat and a path tied off in the RTL leaves no gates to reuse.
+Before the hold for a write's own invalidates went into the base, synthesis
+removed it there, the patched synthesis rebuilt the memory and inbound issue
+cones behind it, and the exact patch came to 573 cells against the bound of
+300 (design review E4, run 027).
+
+=====================================  ======================  ================
+part                                   module                  gates (estimate)
+=====================================  ======================  ================
+WIDE_SHARE and its load                ``iocu_filter_ctrl``    3
+three of four presence bits            ``iocu_filter_ctrl``    4
+set wait of the entry, 12 to 1         ``iocu_filter_ctrl``    12
+fallback and invalidate                ``iocu_filter_ctrl``    3
+read prediction without the decision   ``iocu_update_issue``   1
+set wait while WIDE_SHARE is set       ``iocu_tracker``        2
+wait flags and register of a write     ``iocu_tracker``        30
+no fallback for a held write           ``iocu_filter_ctrl``    1
+hold while invalidates are pending     ``iocu_tracker``        0, in the base
+=====================================  ======================  ================
+
+Synthesis of the patched RTL gives 54,815 cells against 54,518 for the
+base, with two registers more. One is WIDE_SHARE. The other is bit 1 of the
+configuration write data register in ``iocu_inbound``, which the base
+netlist drops because nothing reads it. With the same script both netlists
+meet the clock by the layout estimate of synthesis, the base with 16 ps to
+spare and the patched one with 15 ps. The base keeps ``write_wait`` as a
+plain flop with its input tied low, while the patched synthesis builds it
+with a synchronous reset, so the patch takes it as a third new register and
+leaves the base's flop without loads. The ECO stage renames that flop to
+``write_wait_unused``, so that the netlist holds one register of each RTL
+name. The patch that the ECO stage takes
+from the routed base and the patched netlist is 183 cells, proved equal to
+the patched netlist at all 22,245 compare points (run 043). It changes 45
+points: the result register, one bit each of the update issue's push and
+head op registers, the twelve set-wait flags, the twelve evict-wait flags,
+the configuration read data, and, through the new ``write_wait``, the
+lookup launch: the tracker's lookup count and next pointer, and in each bank
+the launch and set clock gates and the read flag. None of them is a read
+enable of the merge buffer.
+
+The two flops match the requirement's estimate. Neither records a write's
+wait, because the tracker's set wait and pending invalidates already hold
+that state for every entry. Both protocol models check the fallback as a
+variant, with two clusters standing for three holders ("Protocol models",
+section "Wide-share fallback"), so three or four holders and the bit
+cleared in mid-traffic rest on the bench alone.
+
+The hold costs every write while the bit is set, not only the ones that fall
+back. Its memory write leaves five cycles later and its updates follow it,
+so the update latency of an ordinary hit rises from 8 to 12 cycles, above
+the 10 cycles of the requirement. Memory writes leave in tracker order, so
+the waits add up along the memory queue, and a trial run of the workload
+with the bit set gave 5.01 cycles a line against 2.00.
+A write behind a report on its line also waits for its lookup until that
+report's report done has gone.
+With the bit clear none of this applies. The decision to enable the fallback
+has to weigh this cost as well as the invalidates.
 
 The floorplan holds a region in the middle of the band, above the merge
 macros, to 40% density, so that 300 average cells find free sites there. It
@@ -829,7 +929,13 @@
 buffers) and leaves the global-route setup figure at the base's own
 -81.5 ps (run 033). A single cluster of room would have served a change
 that sits at one place. The fallback's logic is spread along paths that
-the base already spreads over the band.
+the base already spreads over the band. WIDE_SHARE takes the clock leaf and scan
+chain of the injection bit, and the data register's bit those of the other
+31 bits of that register. The wait of a new write adds cells on a further
+path, from the tracker's lookup count to the banks' launch and set clock
+gates. On run 042's base the patch missed setup by 126.1 ps on the
+extracted wires until the stage's Vt swaps and the SLVT cell of one
+launching register, after which the ECO met it with 4.6 ps.
 
 Protocol models
 ---------------
