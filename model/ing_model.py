# ============================================================================
# ing_model.py : transaction-level reference model of the ingress
# ============================================================================

from collections import deque

# ---------------------------------------------------------------- sizes
SLOTS         = 4
BANKS         = 16
ROWS          = 128
PORTS         = 4
QUEUES        = 4
QUEUE_DEPTH   = 64
SEGMENT_BYTES = 16
MAX_LENGTH    = 256
FLIT_SLOTS    = 20
SEGMENT_MASK  = (1 << 128) - 1

# ---------------------------------------------------------------- bifurcation
X4 = 0
X2 = 1
X1 = 2

# ---------------------------------------------------------------- slot marks
MARK_IDLE = 0
MARK_TL   = 1
MARK_FLIT = 2
MARK_CRC  = 3

# ---------------------------------------------------------------- descriptor fields
DESCRIPTOR_FIELDS = (
    ("addr",   0, 11),
    ("segs",  11,  5),
    ("port",  16,  2),
    ("queue", 18,  2),
    ("entry", 20,  6),
    ("epoch", 26,  2),
    ("seq",   28,  8),
    ("info",  36, 28),
)
HANDLE_MASK = (1 << 36) - 1


class PoolOverflow(Exception):
    pass


class QueueOverflow(Exception):
    pass


class SchedulerError(Exception):
    pass


# ---------------------------------------------------------------- bifurcation tables
def port_count(bifurcation):
    return {X4: 1, X2: 2, X1: 4}[bifurcation]


def slot_port(bifurcation, slot):
    return slot * port_count(bifurcation) // SLOTS


def port_queues(bifurcation, port):
    width = QUEUES // port_count(bifurcation)
    return list(range(port * width, port * width + width))


def port_banks(bifurcation, port):
    width = BANKS // port_count(bifurcation)
    return list(range(port * width, port * width + width))


def ring_size(bifurcation):
    return len(port_banks(bifurcation, 0)) // 2 * ROWS


def header_pool(bifurcation):
    return 256 // port_count(bifurcation)


def data_pool(bifurcation):
    return 1024 // port_count(bifurcation)


def ring_location(bifurcation, port, position):
    banks = port_banks(bifurcation, port)
    per_row = len(banks) // 2
    position %= ring_size(bifurcation)
    row = position // per_row
    bank = banks[0] + 2 * (position % per_row)
    return row, bank


def ring_address(bifurcation, port, position):
    row, bank = ring_location(bifurcation, port, position)
    return (row << 4) | bank


def address_position(bifurcation, port, address):
    banks = port_banks(bifurcation, port)
    per_row = len(banks) // 2
    row = address >> 4
    bank = address & 0xF
    if bank not in banks or bank % 2:
        raise SchedulerError("address 0x%03x outside the partition of port %d" % (address, port))
    return row * per_row + (bank - banks[0]) // 2


# ---------------------------------------------------------------- header and length rule
def make_header(length, tclass=0, dest=0, opcode=0, upper=0):
    value = (length & 0x1FF)
    value |= (tclass & 0x7) << 9
    value |= (dest & 0xFFF) << 12
    value |= (opcode & 0xF) << 24
    value |= (upper << 28) & SEGMENT_MASK
    return value


def header_length(segment):
    return segment & 0x1FF


def used_length(length):
    if length > MAX_LENGTH:
        return MAX_LENGTH
    return length & ~0xF


def length_error(length):
    return length > MAX_LENGTH or (length & 0xF) != 0


def stored_segments(length):
    return 1 + used_length(length) // SEGMENT_BYTES


def stream_segments(length):
    if used_length(length) == 0:
        return 2
    return stored_segments(length)


def request_cost(length):
    return 1, stored_segments(length)


# ---------------------------------------------------------------- descriptor
def encode_descriptor(fields):
    value = 0
    for name, lsb, width in DESCRIPTOR_FIELDS:
        field = fields[name]
        if field < 0 or field >= (1 << width):
            raise ValueError("%s = %d does not fit %d bits" % (name, field, width))
        value |= field << lsb
    return value


def decode_descriptor(value):
    return {name: (value >> lsb) & ((1 << width) - 1) for name, lsb, width in DESCRIPTOR_FIELDS}


# ---------------------------------------------------------------- credit message
def encode_credits(header_credits, data_credits):
    header_bus = 0
    data_bus = 0
    for port in range(PORTS):
        header_bus |= (header_credits[port] & 0x1FF) << (9 * port)
        data_bus |= (data_credits[port] & 0x7FF) << (11 * port)
    return header_bus, data_bus


# ---------------------------------------------------------------- receive bus
class Slot:
    __slots__ = ("valid", "tag", "mark", "data")

    def __init__(self, valid, tag, mark, data=0):
        self.valid = valid
        self.tag = tag
        self.mark = mark
        self.data = data

    def segments(self):
        return self.data & SEGMENT_MASK, self.data >> 128

    def __repr__(self):
        return "Slot(%d, %d, %d)" % (self.valid, self.tag, self.mark)


INVALID_SLOT = Slot(0, 0, MARK_IDLE, 0)


def encode_cycle(slots):
    valid = 0
    tag = 0
    mark = 0
    data = 0
    for index, slot in enumerate(slots):
        valid |= (slot.valid & 1) << index
        tag |= (slot.tag & 3) << (2 * index)
        mark |= (slot.mark & 3) << (2 * index)
        data |= (slot.data & ((1 << 256) - 1)) << (256 * index)
    return (valid << 1040) | (tag << 1032) | (mark << 1024) | data


def decode_cycle(value):
    slots = []
    for index in range(SLOTS):
        valid = (value >> (1040 + index)) & 1
        tag = (value >> (1032 + 2 * index)) & 3
        mark = (value >> (1024 + 2 * index)) & 3
        data = (value >> (256 * index)) & ((1 << 256) - 1)
        slots.append(Slot(valid, tag, mark, data))
    return slots


# ---------------------------------------------------------------- link partner
class Request:
    __slots__ = ("port", "header", "payload", "padding")

    def __init__(self, port, header, payload, padding=0):
        self.port = port
        self.header = header
        self.payload = payload
        self.padding = padding

    @property
    def length(self):
        return header_length(self.header)

    def stored(self):
        return [self.header] + list(self.payload)

    def stream(self):
        if self.payload:
            return self.stored()
        return [self.header, self.padding]


def build_request(port, generator, length, tclass=None, dest=None, opcode=None):
    tclass = generator.randrange(8) if tclass is None else tclass
    dest = generator.randrange(4096) if dest is None else dest
    opcode = generator.randrange(16) if opcode is None else opcode
    header = make_header(length, tclass, dest, opcode, generator.getrandbits(100))
    payload = [generator.getrandbits(128) for _ in range(used_length(length) // SEGMENT_BYTES)]
    return Request(port, header, payload, generator.getrandbits(128))


class ListSource:
    """Hands out a fixed list of requests, with no credit check."""

    def __init__(self, requests):
        self.requests = deque(requests)
        self.sent = []

    def done(self):
        return not self.requests

    def take(self, odd):
        if not self.requests:
            if odd:
                raise ValueError("request stream ends inside a slot")
            return None
        request = self.requests.popleft()
        self.sent.append(request)
        return request


class CreditSource:
    """Random requests sent only against credits, as the link partner must."""

    def __init__(self, port, generator, lengths, count, header_rule=True):
        self.port = port
        self.generator = generator
        self.lengths = lengths
        self.remaining = count
        self.header_rule = header_rule
        self.header_credits = 0
        self.data_credits = 0
        self.sent = []
        self.next_length = generator.choice(lengths)

    def add_credits(self, header_credits, data_credits):
        self.header_credits += header_credits
        self.data_credits += data_credits

    def cost(self, length):
        if self.header_rule:
            return request_cost(length)
        return 1, stored_segments(length) - 1

    def done(self):
        return self.remaining == 0

    # A stream must never stop inside a slot, so whenever a request would end
    # on an odd segment the partner also keeps the credits of a 32-byte request.
    def affordable(self, length, odd):
        header_cost, data_cost = self.cost(length)
        if (stream_segments(length) % 2) != odd:
            header_cost += 1
            data_cost += self.cost(32)[1]
        return header_cost <= self.header_credits and data_cost <= self.data_credits

    def take(self, odd):
        if self.remaining == 0:
            if odd:
                length = 32
            else:
                return None
        elif self.affordable(self.next_length, odd):
            length = self.next_length
            self.next_length = self.generator.choice(self.lengths)
            self.remaining -= 1
        elif odd:
            length = 32
        else:
            return None

        header_cost, data_cost = self.cost(length)
        if header_cost > self.header_credits or data_cost > self.data_credits:
            raise ValueError("port %d has no credits to complete a slot" % self.port)
        self.header_credits -= header_cost
        self.data_credits -= data_cost
        request = build_request(self.port, self.generator, length)
        self.sent.append(request)
        return request


class PortFormatter:
    """Lays one port's requests into flits of 20 slots."""

    def __init__(self, port, source, generator, preamble=(), extras=None, tags=None):
        self.port = port
        self.source = source
        self.generator = generator
        self.preamble = deque(preamble)
        self.extras = {index: deque(slots) for index, slots in (extras or {}).items()}
        self.tags = dict(tags or {})
        self.buffer = deque()
        self.flit_position = 0
        self.tl_index = 0
        self.flit_starts = []
        self.finished = False

    def slot(self, mark, data=None):
        data = self.generator.getrandbits(256) if data is None else data
        return Slot(1, self.port, mark, data)

    def fill(self):
        while len(self.buffer) < 2:
            request = self.source.take(len(self.buffer) % 2)
            if request is None:
                return
            self.buffer.extend(request.stream())

    def next_slot(self):
        if self.preamble:
            return self.preamble.popleft()
        if self.finished:
            return None

        # flit header and CRC
        if self.flit_position == 0:
            self.fill()
            if not self.buffer and self.source.done():
                self.finished = True
                return None
            self.flit_position = 1
            self.flit_starts.append(self.tl_index)
            return self.slot(MARK_FLIT)
        if self.flit_position == FLIT_SLOTS - 1:
            self.flit_position = 0
            return self.slot(MARK_CRC)

        # inserted slots
        extra = self.extras.get(self.tl_index)
        if extra:
            return extra.popleft()

        # TL data, or an idle slot when the partner has nothing to send
        self.flit_position += 1
        self.fill()
        if not self.buffer:
            return self.slot(MARK_IDLE, 0)
        low = self.buffer.popleft()
        high = self.buffer.popleft()
        slot = Slot(1, self.tags.get(self.tl_index, self.port), MARK_TL, low | (high << 128))
        self.tl_index += 1
        return slot


def assemble_bus(bifurcation, formatters, cycles=None):
    bus = []
    while cycles is None or len(bus) < cycles:
        slots = []
        for index in range(SLOTS):
            port = slot_port(bifurcation, index)
            slot = formatters[port].next_slot() if port in formatters else None
            slots.append(slot if slot is not None else INVALID_SLOT)
        if cycles is None and all(not slot.valid for slot in slots):
            if all(formatter.finished and not formatter.preamble for formatter in formatters.values()):
                break
        bus.append(slots)
    return bus


# ---------------------------------------------------------------- ingress
class Record:
    __slots__ = ("port", "descriptor", "fields", "positions", "popped", "done", "segments")

    def __init__(self, port, descriptor, fields, positions, segments):
        self.port = port
        self.descriptor = descriptor
        self.fields = fields
        self.positions = positions
        self.segments = segments
        self.popped = False
        self.done = False


class Tracker:
    """Boundary tracker of one port: header, payload and padding."""

    def __init__(self):
        self.remaining = 0
        self.padding_due = False
        self.header = None
        self.payload = []

    def step(self, segment):
        """Returns (is_header, finished request or None, bad length)."""
        if self.padding_due:
            self.padding_due = False
            return False, (self.header, []), False
        if self.remaining:
            self.payload.append(segment)
            self.remaining -= 1
            if self.remaining == 0:
                return False, (self.header, self.payload), False
            return False, None, False

        length = header_length(segment)
        self.header = segment
        self.payload = []
        self.remaining = used_length(length) // SEGMENT_BYTES
        self.padding_due = self.remaining == 0
        return True, None, length_error(length)


class Ingress:
    def __init__(self, bifurcation=X4):
        self.reset_core(with_half=True)
        if bifurcation != X4:
            self.write_ctrl(0x0)
            self.take_credits()
            self.write_ctrl(0x1 | (bifurcation << 1))

    # ------------------------------------------------------------ resets and configuration
    def reset_core(self, with_half=True):
        epoch = getattr(self, "epoch", 0)
        self.epoch = 0 if with_half else (epoch + 1) % 4
        self.enable = 1
        self.bifurcation = X4
        self.requests = [0] * PORTS
        self.tag_errors = [0] * SLOTS
        self.length_errors = 0
        self.stale_grants = 0
        self.banks = [[0] * ROWS for _ in range(BANKS)]
        self.owner = [[None] * ROWS for _ in range(BANKS)]
        self.pending_header = [0] * PORTS
        self.pending_data = [0] * PORTS
        self.cycle = 0
        self.ends = []
        self.restart()

    def restart(self):
        ports = port_count(self.bifurcation)
        self.framed = [False] * PORTS
        self.trackers = [Tracker() for _ in range(PORTS)]
        self.write_pointer = [0] * PORTS
        self.queue_turn = [0] * PORTS
        self.sequence = [0] * PORTS
        self.next_entry = [0] * QUEUES
        self.entries = [[None] * QUEUE_DEPTH for _ in range(QUEUES)]
        self.offered = [deque() for _ in range(QUEUES)]
        self.arrival = [deque() for _ in range(PORTS)]
        for port in range(PORTS):
            in_use = port < ports
            self.pending_header[port] = header_pool(self.bifurcation) if in_use else 0
            self.pending_data[port] = data_pool(self.bifurcation) if in_use else 0

    def write_ctrl(self, value, strobe=0xF):
        if not strobe & 1:
            return
        enable = value & 1
        bifurcation = (value >> 1) & 3
        if not self.enable and self.empty() and bifurcation in (X4, X2, X1):
            self.bifurcation = bifurcation
        if enable and not self.enable:
            self.enable = 1
            self.restart()
        self.enable = enable

    def ctrl(self):
        return self.enable | (self.bifurcation << 1)

    def empty(self):
        stored = any(self.arrival[port] for port in range(PORTS))
        pending = any(self.pending_header) or any(self.pending_data)
        return not stored and not pending

    def reset_half(self):
        for port in range(PORTS):
            for record in self.arrival[port]:
                record.done = True
            self.release(port)
        for queue in self.offered:
            queue.clear()
        self.epoch = (self.epoch + 1) % 4

    # ------------------------------------------------------------ intake
    def receive(self, slots):
        for index, slot in enumerate(slots):
            if not slot.valid:
                continue
            port = slot_port(self.bifurcation, index)
            if slot.tag != port:
                self.tag_errors[index] += 1
            if not self.enable:
                continue
            if slot.mark == MARK_FLIT:
                self.framed[port] = True
                continue
            if slot.mark != MARK_TL or not self.framed[port]:
                continue
            for half, segment in enumerate(slot.segments()):
                is_header, finished, bad_length = self.trackers[port].step(segment)
                if bad_length:
                    self.length_errors += 1
                if finished is not None:
                    self.ends.append((self.cycle, index, half))
                    self.store(port, *finished)
        self.cycle += 1

    # ------------------------------------------------------------ aligner and builder
    def store(self, port, header, payload):
        segments = [header] + list(payload)
        size = ring_size(self.bifurcation)
        start = self.write_pointer[port]
        positions = [(start + offset) % size for offset in range(len(segments))]

        queues = port_queues(self.bifurcation, port)
        queue = queues[self.queue_turn[port]]
        entry = self.next_entry[queue]
        if self.entries[queue][entry] is not None:
            raise QueueOverflow("queue %d entry %d is still in use" % (queue, entry))

        fields = {
            "addr":  ring_address(self.bifurcation, port, start),
            "segs":  len(segments),
            "port":  port,
            "queue": queue,
            "entry": entry,
            "epoch": self.epoch,
            "seq":   self.sequence[port],
            "info":  header & ((1 << 28) - 1),
        }
        record = Record(port, encode_descriptor(fields), fields, positions, len(segments))

        for position, segment in zip(positions, segments):
            row, bank = ring_location(self.bifurcation, port, position)
            if self.owner[bank][row] is not None:
                raise PoolOverflow("port %d overwrites row %d bank %d" % (port, row, bank))
            self.banks[bank][row] = segment & ((1 << 64) - 1)
            self.banks[bank + 1][row] = segment >> 64
            self.owner[bank][row] = record
            self.owner[bank + 1][row] = record

        self.write_pointer[port] = (start + len(segments)) % size
        self.queue_turn[port] = (self.queue_turn[port] + 1) % len(queues)
        self.next_entry[queue] = (entry + 1) % QUEUE_DEPTH
        self.sequence[port] = (self.sequence[port] + 1) % 256
        self.requests[port] = (self.requests[port] + 1) & 0xFFFFFFFF
        self.entries[queue][entry] = record
        self.offered[queue].append(record)
        self.arrival[port].append(record)

    # ------------------------------------------------------------ scheduler side
    def peek(self, queue):
        if self.offered[queue]:
            return self.offered[queue][0].descriptor
        return None

    def pop(self, queue):
        record = self.offered[queue].popleft()
        record.popped = True
        return record.descriptor

    def grant(self, handle):
        fields = decode_descriptor(handle & HANDLE_MASK)
        if fields["epoch"] != self.epoch:
            self.stale_grants = (self.stale_grants + 1) & 0xFFFFFFFF
            return None
        record = self.entries[fields["queue"]][fields["entry"]]
        if record is None or not record.popped or record.done:
            raise SchedulerError("grant for a request that is not popped and pending")
        if (record.descriptor & HANDLE_MASK) != (handle & HANDLE_MASK):
            raise SchedulerError("grant handle differs from its descriptor")

        segments = []
        for position in record.positions:
            row, bank = ring_location(self.bifurcation, record.port, position)
            segments.append(self.banks[bank][row] | (self.banks[bank + 1][row] << 64))
        record.done = True
        self.release(record.port)
        return segments

    # ------------------------------------------------------------ release and credits
    def release(self, port):
        arrival = self.arrival[port]
        while arrival and arrival[0].done:
            record = arrival.popleft()
            for position in record.positions:
                row, bank = ring_location(self.bifurcation, port, position)
                self.owner[bank][row] = None
                self.owner[bank + 1][row] = None
            self.entries[record.fields["queue"]][record.fields["entry"]] = None
            self.pending_header[port] += 1
            self.pending_data[port] += record.segments

    def take_credits(self):
        message = (list(self.pending_header), list(self.pending_data))
        self.pending_header = [0] * PORTS
        self.pending_data = [0] * PORTS
        return message

    # ------------------------------------------------------------ registers
    def registers(self):
        values = {0x000: self.ctrl(), 0x004: int(self.empty()) | (self.epoch << 2)}
        for port in range(PORTS):
            values[0x010 + 4 * port] = self.requests[port]
        for slot in range(SLOTS):
            values[0x020 + 4 * slot] = self.tag_errors[slot]
        values[0x030] = self.stale_grants
        values[0x034] = self.length_errors
        return values


# ---------------------------------------------------------------- subport packing
def pack_beats(requests):
    """Packs whole requests back to back into four-lane beats."""
    lanes = []
    for segments in requests:
        for index, segment in enumerate(segments):
            lanes.append((segment, index == 0))
    beats = []
    for start in range(0, len(lanes), 4):
        group = lanes[start:start + 4]
        data = [segment for segment, _ in group]
        sop = sum(1 << lane for lane, (_, head) in enumerate(group) if head)
        valid = (1 << len(group)) - 1
        beats.append((data, sop, valid))
    return beats
