"""Reference model of the I/O coherency unit at the level of transactions.

The model takes the requests seen at the unit's ports, with the cycle of each
handshake, and predicts what the unit must send back: write and read
responses, memory writes in tracker order, the messages of every update port,
the configuration registers and the memory contents at the end.  It follows
the interface specification and knows nothing of the unit's pipeline, so it
gives the order of messages only as far as the specification fixes it.
"""

from dataclasses import dataclass, field

CONFIG_BASE = 0xF0_0000_0000
UNIT_ID = 0x10C0_0100

OKAY = 0
SLVERR = 2
DECERR = 3

KIND_NOSNOOP = 0
KIND_UNIQUE = 1
KIND_LINE_UNIQUE = 2
KIND_UNSUPPORTED = 3

BURST_FIXED = 0
BURST_INCR = 1
BURST_WRAP = 2

REPORT_ALLOCATE = 0
REPORT_EVICT = 1
REPORT_UPGRADE = 2
REPORT_RESERVED = 3

OP_UPDATE = 0
OP_INVALIDATE = 1
OP_REPORT_DONE = 2

MASK64 = (1 << 64) - 1


def worse(a, b):
    for resp in (DECERR, SLVERR):
        if resp in (a, b):
            return resp
    return OKAY


def initial_line(line):
    """Contents of a line never written: the testbench's pattern, as 64 bytes."""
    state = (line ^ 0x9E3779B97F4A7C15) & MASK64
    value = bytearray()
    for _ in range(8):
        state ^= (state << 13) & MASK64
        state ^= state >> 7
        state ^= (state << 17) & MASK64
        value += state.to_bytes(8, "little")
    return value


def write_kind(snoop, domain):
    if domain in (0, 3):
        return KIND_NOSNOOP if snoop == 0 else KIND_UNSUPPORTED
    if snoop == 0:
        return KIND_UNIQUE
    if snoop == 1:
        return KIND_LINE_UNIQUE
    return KIND_UNSUPPORTED


def beat_address(addr, size, length, burst, n):
    nbytes = 1 << size
    aligned = addr & ~(nbytes - 1)
    if burst == BURST_FIXED or n == 0:
        return addr
    if burst == BURST_INCR:
        return aligned + n * nbytes
    total = nbytes * (length + 1)
    boundary = addr - addr % total
    address = aligned + n * nbytes
    if address >= boundary + total:
        address -= total
    return address


def beat_lanes(address, size):
    nbytes = 1 << size
    lower = address & 31
    upper = ((address & ~(nbytes - 1)) % 32) + nbytes - 1
    return [lane for lane in range(lower, min(upper, 31) + 1)]


def burst_malformed(addr, length, size, burst):
    if size > 5 or burst == 3:
        return True
    if burst == BURST_FIXED and length != 0:
        return True
    return burst == BURST_WRAP and (length not in (1, 3, 7, 15) or addr % (1 << size))


def is_malformed(addr, length, size, burst, kind):
    if kind == KIND_UNSUPPORTED or burst_malformed(addr, length, size, burst):
        return True
    if kind == KIND_LINE_UNIQUE and (length != 1 or size != 5 or addr % 64 or burst == BURST_FIXED):
        return True
    if kind == KIND_UNIQUE:
        for n in range(length + 1):
            beat = beat_address(addr, size, length, burst, n)
            for lane in beat_lanes(beat, size):
                if ((beat & ~31) + lane) >> 6 != addr >> 6:
                    return True
    return False


@dataclass
class Piece:
    seq: int
    line: int
    first_beat: int
    last_beat: int
    lookup: bool
    data: bytearray = field(default_factory=lambda: bytearray(64))
    mask: int = 0
    targets: int = 0
    parity_error: bool = False


@dataclass
class Write:
    cycle: int
    ident: int
    addr: int
    length: int
    size: int
    burst: int
    kind: int
    is_config: bool
    malformed: bool
    beats: list = field(default_factory=list)
    pieces: list = field(default_factory=list)
    wlast_error: bool = False


@dataclass
class Message:
    """A message the unit owes on one update port."""
    op: int
    line: int
    seq: int
    beats: list = field(default_factory=list)


@dataclass
class Hold:
    line: int
    seq: int
    clusters: int


class Filter:
    def __init__(self):
        self.tag = [[[0] * 16 for _ in range(256)] for _ in range(4)]
        self.presence = [[[0] * 16 for _ in range(256)] for _ in range(4)]
        self.valid = [[[False] * 16 for _ in range(256)] for _ in range(4)]
        self.bad = [[[False] * 16 for _ in range(256)] for _ in range(4)]
        self.pointer = [0] * 4

    def find(self, line):
        bank, index, tag = line & 3, (line >> 2) & 0xFF, line >> 10
        for way in range(16):
            if self.valid[bank][index][way] and self.tag[bank][index][way] == tag:
                return way
        return -1

    def lowest_bad(self, line):
        bank, index = line & 3, (line >> 2) & 0xFF
        for way in range(16):
            if self.bad[bank][index][way]:
                return way
        return -1


class Prediction:
    def __init__(self):
        self.responses = []        # (id, resp) in AW order
        self.read_beats = []       # (id, data, resp, last) in AR order
        self.memory_writes = []    # (line, strobe, data) in tracker order
        self.ports = [[] for _ in range(4)]
        self.final_memory = {}


class IocuModel:
    """Feed events with feed() in trace order, then call finish()."""

    def __init__(self):
        self.prediction = Prediction()
        self.reset()
        self.memory_error = {}
        self.memory = {}
        self.memory_ops = []       # (position, line, data, mask)

    def reset(self):
        self.filter = Filter()
        self.seq = 0
        self.writes = []
        self.w_beats = []
        self.w_fill = 0
        self.holds = []
        self.control = 1
        self.status = 0
        self.info = 0
        self.filter_control = 0
        self.counts = dict(write=0, hit=0, miss=0, update=0, invalidate=0,
                           back_invalidate=0, report=0, parity=0)
        self.pending = []          # requests handshaken in the current cycle
        self.pending_cycle = None

    # registers
    def register(self, offset):
        offset &= 0xFFC
        values = {
            0x000: UNIT_ID, 0x004: self.control, 0x008: self.status, 0x00C: self.info,
            0x010: self.counts["write"], 0x014: self.counts["hit"], 0x018: self.counts["miss"],
            0x01C: self.counts["update"], 0x020: self.counts["invalidate"],
            0x024: self.counts["back_invalidate"], 0x028: self.counts["report"],
            0x02C: self.counts["parity"], 0x040: self.filter_control,
        }
        return values.get(offset, 0) & 0xFFFFFFFF

    def register_write(self, offset, value, strobe):
        bits = 0
        for i in range(4):
            if strobe >> i & 1:
                bits |= 0xFF << (8 * i)
        offset &= 0xFFC
        if offset == 0x004:
            self.control = ((self.control & ~bits) | (value & bits)) & 1
        elif offset == 0x008:
            if strobe & 1 and value & 1 and self.status & 1:
                self.status = 0
                self.info = 0
        elif offset == 0x040:
            self.filter_control = ((self.filter_control & ~bits) | (value & bits)) & 1

    def log_parity(self, line, way):
        if not self.status & 1:
            self.info = 0x80000000 | (way << 10) | ((line & 3) << 8) | ((line >> 2) & 0xFF)
        self.status |= 1
        self.counts["parity"] += 1

    # events
    def feed(self, event):
        kind = event[0]
        cycle = event[1]
        if self.pending_cycle is not None and cycle != self.pending_cycle:
            self.flush_cycle()
        if kind == "aw":
            self.take_request(cycle, 0, event)
        elif kind == "rpt":
            self.take_request(cycle, 1 + event[2], event)
        elif kind == "w":
            self.w_beats.append(event[2:])
            self.fill_beats()
        elif kind == "ar":
            self.flush_cycle()
            self.read(event)
        elif kind == "memerr":
            self.memory_error[event[2]] = event[3]
        elif kind == "wb":
            self.flush_cycle()
            _, _, cluster, line, data, after = event
            position = self.seq if after is None else after + 0.5
            self.memory_ops.append((position, line, data, MASK64))
        elif kind == "reset":
            self.flush_cycle()
            self.reset()

    def take_request(self, cycle, source, event):
        self.pending_cycle = cycle
        self.pending.append((source, event))

    # requests of one cycle are ordered inbound first, then report channels 0 to 3
    def flush_cycle(self):
        for source, event in sorted(self.pending, key=lambda item: item[0]):
            if source == 0:
                self.order_write(event)
            else:
                self.order_report(source - 1, event[3], event[4])
        self.pending = []
        self.pending_cycle = None

    def order_write(self, event):
        _, cycle, ident, addr, length, size, burst, snoop, domain = event
        is_config = addr >> 12 == CONFIG_BASE >> 12
        kind = write_kind(snoop, domain)
        if is_config:
            malformed = length != 0 or size > 2 or burst_malformed(addr, length, size, burst)
        else:
            malformed = is_malformed(addr, length, size, burst, kind)
        write = Write(cycle, ident, addr, length, size, burst, kind, is_config, malformed)
        if not is_config and not malformed:
            previous = None
            for n in range(length + 1):
                line = beat_address(addr, size, length, burst, n) >> 6
                if line != previous:
                    lookup = kind != KIND_NOSNOOP and bool(self.control & 1)
                    piece = Piece(self.seq, line, n, n, lookup)
                    self.seq += 1
                    write.pieces.append(piece)
                    if lookup:
                        self.lookup(piece)
                else:
                    write.pieces[-1].last_beat = n
                previous = line
        self.writes.append(write)
        self.fill_beats()

    def lookup(self, piece):
        bad = self.filter.lowest_bad(piece.line)
        if bad >= 0:
            piece.parity_error = True
            self.log_parity(piece.line, bad)
        way = self.filter.find(piece.line)
        if way >= 0:
            piece.targets = self.filter.presence[piece.line & 3][(piece.line >> 2) & 0xFF][way]
            self.counts["hit"] += 1
        else:
            self.counts["miss"] += 1

    def fill_beats(self):
        while self.w_beats and self.w_fill < len(self.writes):
            data, strobe, last = self.w_beats.pop(0)
            write = self.writes[self.w_fill]
            n = len(write.beats)
            write.beats.append((data, strobe, last))
            if last != (n == write.length):
                write.wlast_error = True
            if not write.is_config and not write.malformed:
                address = beat_address(write.addr, write.size, write.length, write.burst, n)
                piece = next(p for p in write.pieces if p.first_beat <= n <= p.last_beat)
                for lane in beat_lanes(address, write.size):
                    if strobe >> lane & 1:
                        offset = (32 if address & 32 else 0) + lane
                        piece.data[offset] = data >> (8 * lane) & 0xFF
                        piece.mask |= 1 << offset
            if len(write.beats) == write.length + 1:
                self.w_fill += 1
                self.complete(write)

    # a write whose beats are all in gives its memory writes, messages and response
    def complete(self, write):
        resp = OKAY
        if write.is_config:
            if not write.malformed:
                lane = (write.addr >> 2) & 7
                data, strobe, _ = write.beats[0]
                self.register_write(write.addr & 0xFFF, data >> (32 * lane) & 0xFFFFFFFF, strobe >> (4 * lane) & 0xF)
        for piece in write.pieces:
            self.prediction.memory_writes.append((piece.line, piece.mask, bytes(piece.data)))
            self.memory_ops.append((piece.seq, piece.line, bytes(piece.data), piece.mask))
            self.counts["write"] += 1
            resp = worse(resp, self.memory_error.get(piece.line, OKAY))
            if piece.parity_error:
                resp = worse(resp, SLVERR)
            if piece.mask == 0:
                continue
            for cluster in range(4):
                if piece.targets >> cluster & 1:
                    self.prediction.ports[cluster].append(Message(OP_UPDATE, piece.line, piece.seq, update_beats(piece)))
                    self.counts["update"] += 1
        if write.malformed or write.wlast_error:
            resp = SLVERR
        self.prediction.responses.append((write.ident, resp))

    def order_report(self, cluster, op, line):
        seq = self.seq
        self.seq += 1
        self.counts["report"] += 1
        flt = self.filter
        bank, index, tag = line & 3, (line >> 2) & 0xFF, line >> 10
        written = -1

        bad = flt.lowest_bad(line)
        if bad >= 0:
            self.log_parity(line, bad)
            for way in range(16):
                if flt.bad[bank][index][way]:
                    flt.bad[bank][index][way] = False
                    flt.valid[bank][index][way] = False
                    flt.tag[bank][index][way] = 0
                    flt.presence[bank][index][way] = 0

        way = flt.find(line)
        if op in (REPORT_ALLOCATE, REPORT_UPGRADE):
            if way >= 0:
                flt.presence[bank][index][way] |= 1 << cluster
                written = way
            else:
                free = [w for w in range(16) if not flt.valid[bank][index][w]]
                if free:
                    written = free[0]
                else:
                    written = flt.pointer[bank]
                    flt.pointer[bank] = (written + 1) % 16
                    victim = (flt.tag[bank][index][written] << 10) | (line & 0x3FF)
                    self.invalidate(victim, seq, flt.presence[bank][index][written])
                    self.counts["back_invalidate"] += 1
                flt.tag[bank][index][written] = tag
                flt.presence[bank][index][written] = 1 << cluster
                flt.valid[bank][index][written] = True
        elif op == REPORT_EVICT and way >= 0:
            # an evict of a line the filter holds for the cluster is answered with an invalidate
            if flt.presence[bank][index][way] >> cluster & 1:
                self.invalidate(line, seq, 1 << cluster)
            flt.presence[bank][index][way] &= ~(1 << cluster)
            if flt.presence[bank][index][way] == 0:
                flt.valid[bank][index][way] = False
                flt.tag[bank][index][way] = 0
            written = way

        if self.filter_control & 1:
            self.filter_control = 0
            if written >= 0:
                flt.bad[bank][index][written] = True
                flt.valid[bank][index][written] = False

        self.prediction.ports[cluster].append(Message(OP_REPORT_DONE, line, seq, [(line << 1, 0, 0, 1)]))

    def invalidate(self, line, seq, clusters):
        self.holds.append(Hold(line, seq, clusters))
        for cluster in range(4):
            if clusters >> cluster & 1:
                self.prediction.ports[cluster].append(Message(OP_INVALIDATE, line, seq, [(line << 1, 0, 0, 1)]))
                self.counts["invalidate"] += 1

    def read(self, event):
        _, _, ident, addr, length, size = event
        if addr >> 12 != CONFIG_BASE >> 12:
            beats = [(ident, 0, DECERR, int(n == length)) for n in range(length + 1)]
        elif length != 0 or size > 2:
            beats = [(ident, 0, SLVERR, int(n == length)) for n in range(length + 1)]
        else:
            word = self.register(addr & 0xFFF) << (32 * ((addr >> 2) & 7))
            first = addr & 31
            last = (addr & 31 & ~((1 << size) - 1)) + (1 << size) - 1
            data = 0
            for lane in range(first, last + 1):
                data |= word & (0xFF << (8 * lane))
            beats = [(ident, data, OKAY, 1)]
        self.prediction.read_beats.extend(beats)

    def finish(self):
        self.flush_cycle()
        memory = {}
        for position, line, data, mask in sorted(self.memory_ops, key=lambda op: op[0]):
            current = memory.get(line, initial_line(line))
            merged = bytearray(current)
            for offset in range(64):
                if mask >> offset & 1:
                    merged[offset] = data[offset]
            memory[line] = merged
        self.prediction.final_memory = {line: bytes(value) for line, value in memory.items()}
        return self.prediction


def update_beats(piece):
    beats = []
    halves = [half for half in (0, 1) if piece.mask >> (32 * half) & 0xFFFFFFFF]
    for number, half in enumerate(halves):
        data = int.from_bytes(piece.data[32 * half:32 * half + 32], "little")
        mask = piece.mask >> (32 * half) & 0xFFFFFFFF
        beats.append(((piece.line << 1) | half, data, mask, int(number == len(halves) - 1)))
    return beats


def parse_trace(text):
    """Split a testbench trace into the model's input events and the unit's outputs."""
    events = []
    outputs = dict(b=[], r=[], maw=[], mw=[], upd=[[] for _ in range(4)], mem={})
    for raw in text.splitlines():
        fields = raw.split()
        if len(fields) < 3 or fields[0] != "TRACE":
            continue
        cycle = int(fields[1])
        tag = fields[2]
        values = fields[3:]
        if tag == "AW":
            events.append(("aw", cycle) + tuple(int(v, 16) for v in values))
        elif tag == "W":
            events.append(("w", cycle, int(values[0], 16), int(values[1], 16), int(values[2])))
        elif tag == "AR":
            events.append(("ar", cycle) + tuple(int(v, 16) for v in values))
        elif tag == "RPT":
            events.append(("rpt", cycle, int(values[0]), int(values[1], 16), int(values[2], 16)))
        elif tag == "MEMERR":
            events.append(("memerr", cycle, int(values[0], 16), int(values[1], 16)))
        elif tag == "WB":
            after = None if values[3] == "end" else int(values[3])
            data = int(values[2], 16).to_bytes(64, "little")
            events.append(("wb", cycle, int(values[0]), int(values[1], 16), data, after))
        elif tag == "RESET":
            events.append(("reset", cycle))
        elif tag == "INVDONE":
            events.append(("invdone", cycle, int(values[0])))
        elif tag == "B":
            outputs["b"].append((int(values[0], 16), int(values[1], 16)))
        elif tag == "R":
            outputs["r"].append((int(values[0], 16), int(values[1], 16), int(values[2], 16), int(values[3])))
        elif tag == "MAW":
            outputs["maw"].append((cycle, int(values[0], 16), int(values[1], 16)))
        elif tag == "MW":
            outputs["mw"].append((cycle, int(values[0], 16), int(values[1], 16), int(values[2])))
        elif tag == "UPD":
            port = int(values[0])
            outputs["upd"][port].append((cycle, int(values[1], 16), int(values[2], 16), int(values[3], 16),
                                         int(values[4], 16), int(values[5])))
        elif tag == "MEM":
            outputs["mem"][int(values[0], 16)] = int(values[1], 16).to_bytes(64, "little")
    return events, outputs


def predict(events):
    model = IocuModel()
    for event in events:
        model.feed(event)
    return model.finish()
