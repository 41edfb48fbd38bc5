Interface of the I/O coherency unit
===================================

The unit takes ACE5-Lite writes from the I/O fabric, orders them against the
clusters' reports in one tracker, writes every line to memory and pushes the
written bytes of shareable writes into each cluster that holds the line. This
document gives what is seen at the ports and in the configuration registers,
which is what the testbench and the reference model check. Everything runs on
``clk``. A cycle below is one period of ``clk``, and a handshake is a cycle in
which ``valid`` and ``ready`` are both high at the rising edge.

Parameters
----------

=================  =====================  ==========================================
parameter          default                meaning
=================  =====================  ==========================================
TRACKER_ENTRIES    12                     tracker entries, 12 to 24 (written N below)
IO_ID_WIDTH        8                      width of the inbound AXI IDs
UPDATE_CREDITS     16                     reset value of each update port's credits
CONFIG_BASE        40'hF0_0000_0000       base of the 4 KB configuration window
MEM_ID_WIDTH       clog2(N)               width of the memory AXI IDs (derived)
=================  =====================  ==========================================

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ===============================================
port            dir    width  meaning
==============  =====  =====  ===============================================
clk             in     1      unit clock, 1.0 GHz
rst_n           in     1      reset, active low, asynchronous assertion
scan_en         in     1      scan shift enable, 0 in functional mode
scan_in         in     16     scan chain inputs, read only by the scan netlist
scan_out        out    16     scan chain outputs, 0 in the RTL
==============  =====  =====  ===============================================

The scan chains are stitched after placement, so the RTL ties ``scan_out``
low and leaves ``scan_in`` unconnected. ``scan_en`` also drives the test
enable of every clock gate.

Inbound port (ACE5-Lite subordinate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ===========  ============================================
port          dir    width        meaning
============  =====  ===========  ============================================
io_awvalid    in     1            write address valid
io_awready    out    1            write address ready
io_awid       in     IO_ID_WIDTH  write ID, returned on io_bid
io_awaddr     in     40           start byte address
io_awlen      in     8            beats minus one
io_awsize     in     3            bytes per beat, log2 (0 to 5)
io_awburst    in     2            FIXED 00, INCR 01, WRAP 10
io_awsnoop    in     4            transaction, see the decode table
io_awdomain   in     2            shareability domain
io_wvalid     in     1            write data valid
io_wready     out    1            write data ready
io_wdata      in     256          write data, byte lane = address bits [4:0]
io_wstrb      in     32           byte strobes
io_wlast      in     1            last beat of the burst (checked, see below)
io_bvalid     out    1            write response valid
io_bready     in     1            write response ready
io_bid        out    IO_ID_WIDTH  write response ID
io_bresp      out    2            write response, see Responses
io_arvalid    in     1            read address valid
io_arready    out    1            read address ready
io_arid       in     IO_ID_WIDTH  read ID, returned on io_rid
io_araddr     in     40           start byte address
io_arlen      in     8            beats minus one
io_arsize     in     3            bytes per beat, log2
io_rvalid     out    1            read data valid
io_rready     in     1            read data ready
io_rid        out    IO_ID_WIDTH  read ID
io_rdata      out    256          read data
io_rresp      out    2            read response
io_rlast      out    1            last read beat
============  =====  ===========  ============================================

The unit counts the beats of a write from ``io_awlen``. A write whose
``io_wlast`` is not high on exactly its last beat by that count is answered
SLVERR and otherwise carried out as its beat count gives. Write data must
arrive in the order of the write addresses, as AXI4 requires. A W beat may
come before its AW.

Memory port (AXI4 manager, write only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ============  ===========================================
port          dir    width         meaning
============  =====  ============  ===========================================
mem_awvalid   out    1             write address valid
mem_awready   in     1             write address ready
mem_awid      out    MEM_ID_WIDTH  write ID, see Memory writes
mem_awaddr    out    34 [39:6]     line address
mem_wvalid    out    1             write data valid
mem_wready    in     1             write data ready
mem_wdata     out    256           write data
mem_wstrb     out    32            byte strobes
mem_wlast     out    1             high on the second beat
mem_bvalid    in     1             write response valid
mem_bready    out    1             write response ready, high like the
                                   other ready outputs
mem_bid       in     MEM_ID_WIDTH  write response ID
mem_bresp     in     2             write response
============  =====  ============  ===========================================

Every memory write is one whole aligned 64-byte line in two 32-byte beats
(length 2, size 32 bytes, INCR, which the chip ties outside the unit). Beat 0
carries bytes 0 to 31 of the line and beat 1 bytes 32 to 63. Strobes come
from the merged byte mask of the request, so a beat can have all its strobes
low. The unit may send W beats before the matching AW.

Update ports (four, N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ==========  ===========================================
port            dir    width       meaning
==============  =====  ==========  ===========================================
updN_valid      out    1           a beat is on the port this cycle
updN_op         out    2           00 update, 01 invalidate, 10 report done
updN_addr       out    35 [39:5]   line address, and bit 5 = beat (half line)
updN_data       out    256         update data of that half line
updN_mask       out    32          byte mask of that half line
updN_last       out    1           last beat of the message
updN_credit     in     1           one credit returned in each cycle it is high
updN_inv_done   in     1           one pulse for each invalidate, in order
==============  =====  ==========  ===========================================

There is no ready: each beat costs one credit and the cluster must take every
beat it gets. The unit holds one credit counter per port, reset to
UPDATE_CREDITS, and sends a beat only against a credit. Beats sent in one
cycle on different ports are in no order among themselves, so a message that
must follow a message on another port may leave in the same cycle.

A returned credit also tells the unit that the cluster has applied a beat.
The cluster returns the credit of an update beat once the beat's bytes are
visible to every load of its cores, and the credit of an invalidate or report
done beat once it has taken the beat. Credits come back in beat order, so the
count alone tells the unit which beats have been applied. The write
responses wait for them (see Responses).

=======  ============  =====================================================
op       name          beats
=======  ============  =====================================================
00       update        one or two; only a half with a nonzero mask is sent,
                       half 0 first; addr[5] is the half; data bytes whose
                       mask bit is 0 carry no meaning
01       invalidate    one; addr = victim line, addr[5] = 0, data and mask 0
10       report done   one; addr = the reported line, addr[5] = 0, data and
                       mask 0
11       reserved      never sent
=======  ============  =====================================================

``updN_valid`` is low in every cycle in which no beat is sent. Outputs other
than ``updN_valid`` carry no meaning while it is low.

Report channels (four, N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =========  ==========================================
port          dir    width      meaning
============  =====  =========  ==========================================
rptN_valid    in     1          report valid
rptN_ready    out    1          report ready
rptN_op       in     2          00 allocate, 01 evict, 10 upgrade,
                                11 reserved
rptN_addr     in     34 [39:6]  line address
============  =====  =========  ==========================================

Transaction decode
------------------

The decode uses the AW fields alone, and the configuration window is decoded
from the start address (``io_awaddr[39:12] == CONFIG_BASE[39:12]``).

===================  ==========  =========  ==================================
io_awdomain          io_awsnoop  window     transaction
===================  ==========  =========  ==================================
any                  any         inside     configuration write
00 or 11             0000        outside    WriteNoSnoop
01 or 10             0000        outside    WriteUnique
01 or 10             0001        outside    WriteLineUnique
any other                        outside    unsupported: SLVERR
===================  ==========  =========  ==================================

A request is answered SLVERR, and nothing is written to memory, the filter or
a register, when any of these holds:

* ``io_awsize`` is 6 or 7, or ``io_awburst`` is 11.
* FIXED with ``io_awlen`` other than 0.
* WRAP with ``io_awlen`` other than 1, 3, 7 or 15, or a start address not
  aligned to the beat size.
* WriteUnique whose bytes do not all lie in one 64-byte line.
* WriteLineUnique that is not exactly two 32-byte beats (``io_awlen`` 1,
  ``io_awsize`` 5) from a line-aligned address, INCR or WRAP.
* Configuration write with ``io_awlen`` other than 0 or ``io_awsize`` above 2.

Strobes of a WriteLineUnique are used as given. Beats of a WriteUnique are
merged by their strobes into one line, a later beat winning over an earlier
one for the same byte. A piece whose strobes are all low still writes memory
(with all strobes low) but sends no update.

A WriteNoSnoop may cross lines. It is split at every line boundary in beat
order, and each piece is handled as a write of its own line. A WRAP burst
that starts inside a line therefore gives two pieces for its first line, one
at the start and one at the end. The request is answered once, after its
last piece.

A write outside the window that is none of these is a normal write, and a
WriteNoSnoop never looks up the filter. While lookups are disabled (CONTROL
bit 0 = 0), WriteUnique and WriteLineUnique are handled like WriteNoSnoop.
Reports still read and write the filter.

Reads are only served in the window. A read inside the window with
``io_arlen`` 0 and ``io_arsize`` at most 2 returns the bytes of the register
that the transfer covers (from ``io_araddr`` to the end of its
``io_arsize``-aligned container) in their byte lanes of ``io_rdata``, with
zero in every other lane. For example, a 4-byte read at offset 0x014 returns
HIT_COUNT in lanes 20 to 23. Any other read returns ``io_arlen`` + 1 beats
of zero data. The R channel sends at most one beat every two cycles. Reads
take no part in the write ordering.

Responses
---------

=====  ======  ==============================================================
code   name    given when
=====  ======  ==============================================================
00     OKAY    the write or read completed
01     EXOKAY  never
10     SLVERR  a rule of the decode above was broken; a configuration read of
               the wrong format; a WriteUnique or WriteLineUnique whose filter
               lookup found a parity error; memory answered SLVERR
11     DECERR  a read outside the window; memory answered DECERR
=====  ======  ==============================================================

A write answered by several memory responses (a split WriteNoSnoop) gets the
worst of them, with DECERR above SLVERR above OKAY, and a parity error raises
the response to at least SLVERR. Every AW gets exactly one B and every AR
gets ``io_arlen`` + 1 R beats. B responses leave in AW handshake order and R
responses in AR handshake order. A write is answered only after every memory
write of it has returned its response and every update beat of it has left
its port.

A write with a piece that sent update beats is also held until every beat
sent on any of the four update ports, up to and including that piece's last
update beat, has had its credit back. Once the B response is seen, a load
from any core of any cluster returns the written bytes or newer ones, so a
device may raise its interrupt at once. For example, a WriteLineUnique that hits in
clusters 0 and 2 is answered only after both clusters have returned the
credits of its two beats and of every beat sent before them on ports 0 to 3.
The unit counts the beats still out when the write's entry retires, so the
response may also wait for a few beats sent after the piece's last one.
A credit or memory response counts no earlier than the cycle after it
arrives. A B may leave without waiting for the credits of beats sent on other
ports in the cycle of its piece's last update beat (see Update ports).

Write path
----------

Normal operation
~~~~~~~~~~~~~~~~

Every write piece takes a tracker entry. A WriteUnique or WriteLineUnique
piece reads its filter set. If a valid way holds its line, the piece is a hit
and its holders are the presence bits of that way. The piece always writes
memory, and after a hit it also sends one update message to each holder,
with the merged bytes and mask of the line. A miss writes memory only.

Memory writes
~~~~~~~~~~~~~

``mem_awid`` is the number of the tracker entry of the piece, except that a
piece whose line already has an entry in the tracker takes the ID of the
youngest such entry. So memory writes of one line share an ID and memory
keeps their order. Memory writes leave in tracker order, for all lines. Each
memory write is issued (AW and both W beats taken) before the first beat of
any update message of the same piece.

The memory may return B responses of different IDs in any order. For one ID
the unit takes them in the order the writes were issued.

Filter entries and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter has four banks of 256 sets by 16 ways. For a line address L
(address bits [39:6]) the bank is L[1:0], the set is L[9:2] and the tag is
L[33:10]. An entry is 32 bits: tag in bits [23:0], presence of clusters 0 to
3 in bits [27:24], state in bits [29:28] (00 invalid, 01 shared, 10 unique)
and even parity in bit 31 (the XOR of all 32 bits is 0). Bit 30 is 0. A way
is valid when its state is not 00 and its parity is correct.

A report from cluster c on line L, other than a reserved one, reads the set
of L and writes it back:

==========  ===================================================================
op          effect on the filter
==========  ===================================================================
allocate,   if a valid way holds L, presence bit c is set; otherwise L is
upgrade     written with presence {c} into the lowest-numbered way that is not
            valid; if all 16 ways are valid, the victim way is back-invalidated
            (below) and L is written with presence {c} in its place
evict       if a valid way holds L, presence bit c is cleared, and the way
            becomes invalid (all 32 bits 0) when no presence bit is left;
            when bit c was set, cluster c also gets an invalidate of L
            (below); otherwise nothing changes
reserved    the set is not written and no parity error is logged; only its
            report done is sent
==========  ===================================================================

After a change the state is unique with one presence bit and shared with two
or more. Allocate and upgrade have the same effect on the filter. Every report
gets one report done message on its cluster's update port, whatever its op,
and a reserved report keeps its place in tracker order like the others. When
a report writes its set back, every way of the set that had a parity error is
written as 0 (invalid).

Back-invalidation
~~~~~~~~~~~~~~~~~

Each bank has a 4-bit victim pointer, 0 after reset. When an allocate or
upgrade finds all 16 ways of its set valid, the victim is the way numbered by
its bank's pointer, and the pointer then advances by one (15 wraps to 0). The
unit sends one invalidate of the victim line to each cluster in the victim's
presence bits. The victim line then holds a tracker entry of its own until
every one of those clusters has pulsed ``updN_inv_done`` for that invalidate.
Until then no report, WriteUnique or WriteLineUnique piece to the victim
line that is ordered after the report (tracker order) completes: such a write
sends no memory write, and such a report sends no report done. This includes
a write that the tracker took before the report chose its victim. A
WriteUnique or WriteLineUnique piece ordered after an allocate or upgrade of
the same bank and set sends no memory write before that report has read its
set and any victim holds its tracker entry, so its data cannot reach memory
ahead of the write-back of a dirty victim. The victim thus takes the place of
the report that chose it in tracker order, and its invalidates leave ahead of
the report done of every request on the victim line handshaken after that
report. The unit always keeps a tracker entry within reach of a victim, so
the back-invalidation goes ahead even when every entry is taken by requests
to the full set.

Invalidate after an evict
~~~~~~~~~~~~~~~~~~~~~~~~~

An evict from cluster c of a line L that the filter holds for c (a valid way
holds L with presence bit c set) also sends one invalidate of L to cluster c,
in tracker order like the updates of a write. The evict then holds its
tracker entry until cluster c has pulsed ``updN_inv_done`` for that
invalidate, and only then is its report done sent. Until then no report,
WriteUnique or WriteLineUnique piece to L that is ordered after the evict
completes, as for a victim line. An evict of a line that the filter does not
hold for c sends no invalidate and gets its report done as usual.

Parity errors
~~~~~~~~~~~~~

A way whose 32 bits do not have even parity is taken as invalid. When any
way of the set read by a WriteUnique or WriteLineUnique has a parity error,
the piece still writes memory and sends updates to the holders of any valid
way of its line, its response is SLVERR, and the error is logged: STATUS
bit 0 is set, PARITY_ERROR_INFO records the first error in tracker order, and
PARITY_ERROR_COUNT counts the lookup. A report that finds a parity error is
logged in the same way. A way that a report leaves invalid is written as 0,
or as 0x80000000 (bit 31 alone) under the parity error injection of
FILTER_CONTROL, so that it reads back with a parity error.

Ordering
--------

The tracker orders every write piece and every report. Each cycle it takes
the oldest waiting request among the inbound port and the four report
channels, by the cycle of its handshake. Requests handshaken in the same
cycle are ordered inbound first, then report channels 0, 1, 2 and 3. All
pieces of a split WriteNoSnoop are ordered at its AW handshake, one after
another, before any request handshaken later. This is the tracker order used
below. Configuration writes, unsupported and malformed writes take no tracker
entry.

Outcomes where requests meet:

==============================  ===============================================
case                            outcome
==============================  ===============================================
write and report on one line,   the tracker order decides; with a write and a
same cycle                      report in the same cycle the write is first
two requests on one line        the later one waits behind the earlier inside
                                the tracker; they read and write the filter,
                                send their messages and complete in tracker
                                order; memory writes go out in order under one
                                ID; requests to other lines are not held up
requests to one set, different  order free, apart from the victim choice; a
lines                           filter read of a set waits while an earlier
                                allocate, upgrade or evict of the same set has
                                not yet written it back
full set                        the report back-invalidates the victim way of
                                its bank's pointer, as above
later request to a victim line  waits as described in Back-invalidation
later request to an evicted     waits for the inv_done of the evict's
line                            invalidate, as described in Invalidate after
                                an evict
credits at zero                 messages wait; all update messages leave in
                                one order for the four ports, and a message
                                is sent only when every port it goes to has
                                credits for all its beats, so a port without
                                credits holds back messages to the other ports
                                that come after it
write that sent updates         its B response waits for the credits of its
                                update beats and of every beat sent before
                                them on any port, as described in Responses
report done                     sent after the report's filter write and after
                                every earlier request on its line has
                                completed, including their memory responses;
                                it follows every update and invalidate ordered
                                before the report on that port, and comes
                                ahead of every update and invalidate of the
                                later requests on its line
inv_done                        matched to the oldest invalidate on its port
                                that has had no inv_done
configuration write             takes effect before its B response; requests
                                handshaken after that B see the new value,
                                requests in flight may see either value
read and write on one register  order free
==============================  ===============================================

Messages on one update port leave in tracker order of the requests that
caused them, with two exceptions: a report done is placed when its report
completes, and an invalidate when its victim holds a tracker entry, so either
can also follow messages of requests on other lines ordered after the report.
On the report's own line the order holds: the updates and invalidates of a
request ordered after a report wait for that report's report done, and may in
turn follow updates and invalidates of requests on other lines ordered after
them, but never the report done of a later report.

WriteNoSnoop pieces, and writes while lookups are disabled, do not look up
the filter and send no message. On their line they keep the order of two
requests on one line. A piece taken after its line's victim has taken a
tracker entry sends its memory write only after that entry's inv_done
pulses. A piece taken after an evict of its line has taken a tracker entry
sends it only once the evict has looked up without sending an invalidate, or
else after the inv_done of that invalidate. A later report done on the line
waits for the piece's memory response. A piece taken before the victim took
its entry may write memory ahead of those pulses.

Obligations of the clusters
---------------------------

The ordering above is sound only if each cluster does the following.

* It takes every update beat and returns the beat's credit once it has
  applied the beat (see Update ports), in beat order and without waiting for
  anything the unit sends later.
* After an allocate it sends the fill read of the line only after the
  allocate's report done, and merges into the line every update of it that
  arrives from that report done until the fill data returns.
* After an evict it merges every update of the line that arrives before the
  unit's invalidate of the line into the line or its write-back buffer. A
  dirty line is written back on that invalidate, and ``updN_inv_done`` is
  pulsed after memory has answered the write-back.
* An upgrade holds its store until the upgrade's report done. If an
  invalidate of the line arrives first, the upgrade has failed: the cluster
  drops the line and must allocate it again. The presence bit that the
  upgrade leaves in the filter does no harm, because the cluster drops
  updates of lines that it does not hold and answers a later invalidate with
  ``updN_inv_done``.
* On an invalidate it drops the line and finishes any write-back of it, and
  then pulses ``updN_inv_done`` once. Pulses come in the order of the
  invalidates on that port. It sends no evict report for a line dropped on an
  invalidate.
* ``updN_inv_done`` never waits for its own report channel, for a report done
  or for credits, because the tracker entry of the victim may be what holds
  them back.
* Memory keeps the arrival order of writes to one line from the unit and the
  clusters.
* Its L2 holds no shareable line when ``rst_n`` is released, and every dirty
  shareable line has been written back before that (see Reset and filter
  clear).

Reset and filter clear
----------------------

``rst_n`` passes through a two-flop synchronizer that asserts as soon as
``rst_n`` falls and releases on the second rising edge of ``clk`` after
``rst_n`` rises. While it is asserted every ready output (``io_awready``,
``io_wready``, ``io_arready``, ``rptN_ready``, ``mem_bready``) is low, so no
handshake completes. Every valid output is low from the second rising edge
after ``rst_n`` falls.

After the release the unit clears the filter, one set in every bank a cycle,
for 256 cycles. Until the clear is done no ready output is high and no
update port beat is sent. Counting the first rising edge at which ``rst_n``
is high as edge 1, the ready outputs are high after edge 259, so the first
transfer can complete at edge 260. A request presented earlier waits for
them.

A reset in mid-traffic drops every request in flight on every port, without
a response. Credit counters restart at UPDATE_CREDITS, victim pointers at 0
and configuration registers at their reset values. The filter is empty after
the clear.

A reset of the unit is part of a reset of the coherent domain, in which the
memory and the clusters are reset too. A line left in an L2 would have no
presence bit in the cleared filter and would miss every later update.
``rst_n`` is released only after every cluster has written back its dirty
shareable lines and invalidated every shareable line of its L2. The chip's
reset sequencing ensures this by holding ``rst_n`` low until the clusters
have finished.

Configuration registers
-----------------------

The registers are 32 bits wide at 4-byte aligned offsets from CONFIG_BASE.
A write changes the bytes selected by its strobes. Writes to read-only
registers and undefined offsets are ignored, and undefined offsets read 0.

=======  =====================  ======  ==========  ============================
offset   name                   access  reset       contents
=======  =====================  ======  ==========  ============================
0x000    ID                     RO      0x10C00100  unit identifier
0x004    CONTROL                RW      0x00000001  bit 0 lookup enable; other
                                                    bits read 0
0x008    STATUS                 W1C     0x00000000  bit 0 parity error seen;
                                                    other bits read 0
0x00C    PARITY_ERROR_INFO      RO      0x00000000  first parity error since
                                                    STATUS bit 0 was clear:
                                                    bits [7:0] set, [9:8] bank,
                                                    [13:10] lowest failing way,
                                                    bit 31 valid
0x010    WRITE_COUNT            RO      0           memory write addresses taken
0x014    HIT_COUNT              RO      0           write lookups that hit
0x018    MISS_COUNT             RO      0           write lookups that missed
0x01C    UPDATE_COUNT           RO      0           update messages sent, one
                                                    per port
0x020    INVALIDATE_COUNT       RO      0           invalidate messages sent,
                                                    one per port, victims and
                                                    evicts alike
0x024    BACK_INVALIDATE_COUNT  RO      0           back-invalidations, one per
                                                    victim
0x028    REPORT_COUNT           RO      0           reports taken
0x02C    PARITY_ERROR_COUNT     RO      0           lookups of writes and
                                                    reports that found a
                                                    parity error
0x040    FILTER_CONTROL         RW      0x00000000  bit 0 parity error
                                                    injection; bit 1 reserved,
                                                    reads 0; other bits read 0
=======  =====================  ======  ==========  ============================

The counters are 32 bits and wrap. A write lookup is the filter read of a
WriteUnique or WriteLineUnique piece with lookups enabled, and it hits when a
valid way holds its line. PARITY_ERROR_INFO is captured by the first error
while STATUS bit 0 is 0, and clearing STATUS bit 0 also clears it to 0; an
error found while the clear takes effect may be lost, as for any request in
flight. With FILTER_CONTROL bit 0 set,
the next report other than a reserved one stores the way that holds or takes
its line with inverted parity, or writes it 0x80000000 when it leaves the way
invalid, and the bit then clears itself. An evict that finds no way of its
line clears the bit and stores no way with inverted parity.

Latency and throughput
----------------------

Without contention, a full-line WriteUnique or WriteLineUnique that hits
sends its first update beat 8 cycles after its last W beat. For example,
with the AW and W beat 0 handshaken in cycle 0 and W beat 1 in cycle 1, the
first update beat is on the port in cycle 9, the memory AW and W beat 0 in
cycle 3 and W beat 1 in cycle 4. A write holds its tracker entry from cycle 2
until the cycle after its memory B is taken, that is L + 4 cycles for a
memory response L cycles after the last memory W beat.

The unit sustains one full-line write every two cycles (32 bytes a cycle)
with hits and misses mixed, a report about every 8 cycles and lines repeated,
as long as memory accepts one beat a cycle and returns B responses within
2N - 8 cycles of the last W beat, and every cluster returns each credit within
10 cycles of taking the beat (8 cycles at 24 entries). The inbound W channel
and the memory W
channel are then busy in every cycle. A write of half a line or less also
costs two memory beats, so such writes reach one request every two cycles,
half the byte rate. A write that is not a full line in order (narrow
multi-beat bursts, WRAP starting in the upper half) reads its merged line
back before its memory write, which adds a few cycles to its life in the
tracker.
