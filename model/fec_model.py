"""Row-cycle reference model of fec_rx."""

ROW_BITS = 128
PAYLOAD_BITS = 111
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
ROW_MASK = (1 << ROW_BITS) - 1
GROUPS = 8
GROUP_BITS = 16
GROUP_MASKS = tuple(0xFFFF << (GROUP_BITS * group) for group in range(GROUPS))
DELAYS = tuple(4 * group + 1 for group in range(GROUPS))
WINDOW = 36
SLOTS = 6
DECODERS = 5
POSITION_BITS = 6
POSITION_MASK = (1 << POSITION_BITS) - 1
LOOP = 5
TRUST_ROWS = 29
COUNT_LIMIT = 32
TAG_MODULUS = 128
BANK_WORDS = 32
DELAY_WORDS = 64
APPENDS_PER_ROW = 2
DEFAULT_SCHEDULE = tuple(6 * decoder for decoder in range(DECODERS))
ALL_ENABLED = (1 << DECODERS) - 1
COUNTER_MASK = (1 << 32) - 1
DATA_MASK = (1 << 64) - 1

OP_READ = 0
OP_WRITE = 1
OP_READ_CLEAR = 2
OP_STREAM_START = 3

ADDRESS_SCHEDULE = 0
ADDRESS_ENABLE = 1
ADDRESS_STATUS = 8
COUNTERS = ("corrected", "failed", "stale", "dropped", "tag", "rows")
COUNTER_ADDRESSES = {name: 2 + index for index, name in enumerate(COUNTERS)}


class ModelError(AssertionError):
    pass


# GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
EXP = [0] * 255
LOG = [None] * 256
_element = 1
for _exponent in range(255):
    EXP[_exponent] = _element
    LOG[_element] = _exponent
    _element <<= 1
    if _element & 0x100:
        _element ^= 0x11D


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % 255]


def gf_divide(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_trace(value):
    return (value >> 5) & 1


# one root y of y^2 + y = c for every c of trace 0
HALF_ROOTS = {}
for _root in range(256):
    HALF_ROOTS.setdefault(gf_multiply(_root, _root) ^ _root, _root)


# syndrome tables
def position_syndrome(position):
    if position == 255:
        return 1 << 16
    return (1 << 16) | (EXP[(3 * position) % 255] << 8) | EXP[position % 255]


def real_position(bit):
    if bit <= 110:
        return bit + 16
    if bit <= 126:
        return bit - 111
    return 255


def virtual_position(bit):
    return bit + 127


def position_target(position):
    """Map a component position to (real-bit number, True when it is a virtual bit)."""
    if position == 255:
        return 127, False
    if position < 16:
        return position + 111, False
    if position < 127:
        return position - 16, False
    return position - 127, True


H_REAL = tuple(position_syndrome(real_position(bit)) for bit in range(ROW_BITS))
H_VIRTUAL = tuple(position_syndrome(virtual_position(bit)) for bit in range(ROW_BITS))


def _byte_tables(table):
    tables = []
    for byte in range(ROW_BITS // 8):
        entries = []
        for value in range(256):
            syndrome = 0
            for offset in range(8):
                if value >> offset & 1:
                    syndrome ^= table[8 * byte + offset]
            entries.append(syndrome)
        tables.append(tuple(entries))
    return tuple(tables)


_REAL_BYTES = _byte_tables(H_REAL)
_VIRTUAL_BYTES = _byte_tables(H_VIRTUAL)


def _syndrome(bits, tables):
    syndrome = 0
    byte = 0
    while bits:
        syndrome ^= tables[byte][bits & 0xFF]
        bits >>= 8
        byte += 1
    return syndrome


def real_syndrome(bits):
    return _syndrome(bits, _REAL_BYTES)


def virtual_syndrome(bits):
    return _syndrome(bits, _VIRTUAL_BYTES)


def log_mask(log):
    mask = 0
    for bit in log:
        mask ^= 1 << bit
    return mask


# component decoder
def decode(syndrome):
    """Return the corrected positions in ascending order, or None for a failure."""
    s1 = syndrome & 0xFF
    s3 = (syndrome >> 8) & 0xFF
    parity = (syndrome >> 16) & 1
    if s1 == 0:
        if s3:
            return None
        return [255] if parity else []
    cube = gf_multiply(gf_multiply(s1, s1), s1)
    difference = s3 ^ cube
    if difference == 0:
        return [LOG[s1]] if parity else [LOG[s1], 255]
    if parity:
        return None
    ratio = gf_divide(difference, cube)
    if gf_trace(ratio):
        return None
    first = gf_multiply(s1, HALF_ROOTS[ratio])
    second = first ^ s1
    return sorted((LOG[first], LOG[second]))


# transmit-side encoder
def _parity_solutions():
    # Gauss-Jordan over the 16 BCH parity positions, so any S1/S3 pair can be cancelled
    basis = []
    for index in range(16):
        vector = H_REAL[111 + index] & 0xFFFF
        combination = 1 << index
        for pivot_vector, pivot_combination, pivot in basis:
            if vector >> pivot & 1:
                vector ^= pivot_vector
                combination ^= pivot_combination
        if vector == 0:
            raise ModelError("parity positions are not independent")
        pivot = vector.bit_length() - 1
        for slot, (other_vector, other_combination, other_pivot) in enumerate(basis):
            if other_vector >> pivot & 1:
                basis[slot] = (other_vector ^ vector, other_combination ^ combination, other_pivot)
        basis.append((vector, combination, pivot))
    solutions = [0] * 16
    for vector, combination, pivot in basis:
        if vector != 1 << pivot:
            raise ModelError("parity solve did not reduce")
        solutions[pivot] = combination
    return tuple(solutions)


_PARITY_SOLUTIONS = _parity_solutions()


class Transmitter:
    def __init__(self):
        self.restart()

    def restart(self):
        self.sent = []

    def virtual_bits(self, index):
        bits = 0
        for group, delay in enumerate(DELAYS):
            if index - delay >= 0:
                bits |= self.sent[index - delay] & GROUP_MASKS[group]
        return bits

    def encode(self, payload):
        index = len(self.sent)
        row = payload & PAYLOAD_MASK
        syndrome = real_syndrome(row) ^ virtual_syndrome(self.virtual_bits(index))
        parity = 0
        for bit in range(16):
            if syndrome >> bit & 1:
                parity ^= _PARITY_SOLUTIONS[bit]
        row |= parity << 111
        syndrome = real_syndrome(row) ^ virtual_syndrome(self.virtual_bits(index))
        if syndrome >> 16:
            row |= 1 << 127
            syndrome ^= H_REAL[127]
        if syndrome:
            raise ModelError("encoder left a nonzero syndrome")
        self.sent.append(row)
        return row


# receiver registers
class Stage:
    __slots__ = ("number", "count", "tag", "raw", "arrival", "real", "bank_data", "syndrome",
                 "tag_errors")

    def __init__(self, number, raw, arrival):
        self.number = number
        self.count = min(number, COUNT_LIMIT)
        self.tag = number % TAG_MODULUS
        self.raw = raw
        self.arrival = arrival
        self.real = 0
        self.bank_data = None
        self.syndrome = 0
        self.tag_errors = 0


class Entry:
    __slots__ = ("number", "raw", "syndrome", "log", "trusted", "history", "arrival", "landed")

    def __init__(self, stage, syndrome, trusted):
        self.number = stage.number
        self.raw = stage.raw
        self.arrival = stage.arrival
        self.syndrome = syndrome
        self.log = []
        self.trusted = trusted
        self.history = 0
        self.landed = False


class Decode:
    __slots__ = ("decoder", "position", "entry", "positions", "read_edge")

    def __init__(self, decoder, position, entry, positions, read_edge):
        self.decoder = decoder
        self.position = position
        self.entry = entry
        self.positions = positions
        self.read_edge = read_edge


class Correction:
    __slots__ = ("decoder", "bit", "group", "virtual", "owner", "owner_position", "read_edge")

    def __init__(self, decoder, bit, virtual, owner, owner_position, read_edge):
        self.decoder = decoder
        self.bit = bit
        self.group = bit // GROUP_BITS
        self.virtual = virtual
        self.owner = owner
        self.owner_position = owner_position
        self.read_edge = read_edge


class GrantResult:
    __slots__ = ("granted", "stale", "dropped", "corrected")

    def __init__(self):
        self.granted = []
        self.stale = 0
        self.dropped = 0
        self.corrected = 0


def schedule_fields(value):
    return [(value >> (POSITION_BITS * decoder)) & POSITION_MASK for decoder in range(DECODERS)]


def pack_schedule(positions):
    value = 0
    for decoder, position in enumerate(positions):
        value |= (position & POSITION_MASK) << (POSITION_BITS * decoder)
    return value


def schedule_legal(positions, enable):
    enabled = [positions[decoder] for decoder in range(DECODERS) if enable >> decoder & 1]
    for index, position in enumerate(enabled):
        if position % 2:
            return False
        if index == 0 and position > WINDOW - 1 - DELAYS[-1] - LOOP:
            return False
        if index > 0 and position < enabled[index - 1] + LOOP:
            return False
    if enabled and enabled[-1] > WINDOW - 1 - LOOP:
        return False
    return True


class Receiver:
    def __init__(self):
        # memories keep their contents through a reset
        self.banks = [[None] * BANK_WORDS for _ in range(GROUPS)]
        self.delay_line = [None] * DELAY_WORDS
        self.events = []
        self.check_duplicates = False
        self.edge = 0
        self.reset()

    def reset(self):
        self.rows_taken = 0
        self.p1 = None
        self.p2 = None
        self.p3 = None
        self.window = [None] * WINDOW
        self.delay_read = None
        self.stages = [[], [], []]
        self.grant_register = GrantResult()
        self.schedule = list(DEFAULT_SCHEDULE)
        self.enable = ALL_ENABLED
        self.counters = {name: 0 for name in COUNTERS}
        self.stream_start = False
        self.rows = {}

    # configuration and replies
    def register_value(self, address):
        if address == ADDRESS_SCHEDULE:
            return pack_schedule(self.schedule)
        if address == ADDRESS_ENABLE:
            return self.enable
        if address == ADDRESS_STATUS:
            return DECODERS | (int(self.stream_start) << 8)
        return self.counters[COUNTERS[address - 2]]

    def access(self, op, address, data):
        """Carry out one control access; return (refused, value before the access)."""
        if op > OP_STREAM_START or address > ADDRESS_STATUS:
            return True, 0
        value = self.register_value(address)
        if op == OP_READ:
            return False, value
        if op == OP_WRITE:
            if address == ADDRESS_SCHEDULE:
                positions = schedule_fields(data)
                if not schedule_legal(positions, self.enable):
                    return True, 0
                self.schedule = positions
                return False, value
            if address == ADDRESS_ENABLE:
                enable = data & ALL_ENABLED
                if not schedule_legal(self.schedule, enable):
                    return True, 0
                self.enable = enable
                return False, value
            return True, 0
        if op == OP_READ_CLEAR:
            if address in (ADDRESS_SCHEDULE, ADDRESS_ENABLE, ADDRESS_STATUS):
                return True, 0
            self.counters[COUNTERS[address - 2]] = 0
            return False, value
        if self.rows_taken:
            return True, 0
        self.stream_start = True
        return False, value

    def control(self, word):
        op = word & 0xF
        address = (word >> 8) & 0xF
        data = (word >> 64) & DATA_MASK
        refused, value = self.access(op, address, data)
        reply = (word & 0xFFFF) | (int(refused) << 16)
        if not refused:
            reply |= value << 32
        return reply

    # syndrome pipeline
    def bank_read(self, stage, group):
        delay = DELAYS[group]
        if stage.count < delay:
            return None
        source_tag = (stage.tag - delay) % TAG_MODULUS
        word = self.banks[group][(source_tag >> 1) % BANK_WORDS]
        if word is None:
            raise ModelError(f"row {stage.number} reads an unwritten word of bank {group}")
        return word[source_tag & 1]

    def virtual_half(self, stage):
        bits = 0
        for group, delay in enumerate(DELAYS):
            if stage.count < delay:
                continue
            data, tag = stage.bank_data[group]
            if tag != (stage.tag - delay) % TAG_MODULUS:
                stage.tag_errors += 1
            bits |= data << (GROUP_BITS * group)
        return virtual_syndrome(bits)

    def bank_write(self, even, odd):
        word = (even.tag >> 1) % BANK_WORDS
        for group in range(GROUPS):
            shift = GROUP_BITS * group
            self.banks[group][word] = (
                ((even.raw >> shift) & 0xFFFF, even.tag),
                ((odd.raw >> shift) & 0xFFFF, odd.tag),
            )

    def fold_in(self, stage):
        fold = 0
        for group, delay in enumerate(DELAYS):
            if stage.count < delay:
                continue
            owner = self.window[delay - 1]
            if owner is None or owner.number != stage.number - delay:
                raise ModelError(f"fold-in of row {stage.number} finds no row at {delay - 1}")
            for bit in owner.log:
                if bit // GROUP_BITS == group:
                    fold ^= H_VIRTUAL[bit]
        return fold

    # grant stage
    def stale(self, entry, position, pending_positions):
        # edges c+1 to c+3 from the history, edge c+4 from the grant register
        return bool(entry.history & 0b111) or position + 1 in pending_positions

    def grant(self, batch, pending):
        result = GrantResult()
        pending_positions = set()
        pending_appends = {}
        for correction in pending.granted:
            pending_positions.add(correction.owner_position)
            other = correction.owner_position - DELAYS[correction.group]
            if other >= 0:
                pending_positions.add(other)
            key = id(correction.owner)
            pending_appends[key] = pending_appends.get(key, 0) + 1

        this_cycle = {}
        for item in batch:
            if not item.positions:
                continue
            position_now = item.position + 3
            if self.window[position_now] is not item.entry:
                raise ModelError("decoded row is not where the grant expects it")

            if self.stale(item.entry, position_now, pending_positions):
                result.stale += 1
                self.events.append(("stale", self.edge + 1, item.decoder, item.entry.number))
                continue

            for position in item.positions:
                bit, virtual = position_target(position)
                group = bit // GROUP_BITS
                owner_position = item.position + LOOP + (DELAYS[group] if virtual else 0)
                owner = None
                reason = None
                if owner_position >= WINDOW:
                    reason = "owner left"
                else:
                    owner = self.window[owner_position - 2]
                    key = id(owner)
                    granted_now = this_cycle.get(key, 0)
                    if owner is None:
                        reason = "not a row"
                    elif granted_now >= APPENDS_PER_ROW:
                        reason = "two appends"
                    elif len(owner.log) + pending_appends.get(key, 0) + granted_now >= SLOTS:
                        reason = "log full"
                if reason:
                    result.dropped += 1
                    owner_number = item.entry.number - (DELAYS[group] if virtual else 0)
                    self.events.append(("dropped", self.edge + 1, item.decoder, owner_number, bit,
                                        reason))
                    continue
                this_cycle[id(owner)] = this_cycle.get(id(owner), 0) + 1
                result.corrected += 1
                result.granted.append(
                    Correction(item.decoder, bit, virtual, owner, owner_position, item.read_edge))
        return result

    # one row advance
    def advance(self, raw, arrival=None):
        """Take one row from I and step every register once; return the entry loaded into L."""
        number = self.rows_taken
        incoming = Stage(number, raw & ROW_MASK, arrival)

        # P1 cycle
        to_p2 = self.p1
        if to_p2 is not None:
            to_p2.real = real_syndrome(to_p2.raw)
            to_p2.bank_data = [self.bank_read(to_p2, group) for group in range(GROUPS)]

        # P2 cycle
        to_p3 = self.p2
        if to_p3 is not None:
            to_p3.syndrome = to_p3.real ^ self.virtual_half(to_p3)

        # P3 cycle
        entering = None
        if self.p3 is not None:
            stage = self.p3
            trusted = stage.count >= TRUST_ROWS or self.stream_start
            entering = Entry(stage, stage.syndrome ^ self.fold_in(stage), trusted)

        # decoder reads
        reads = []
        for decoder in range(DECODERS):
            if not self.enable >> decoder & 1:
                continue
            position = self.schedule[decoder]
            entry = self.window[position]
            if entry is None or not entry.trusted:
                continue
            reads.append(Decode(decoder, position, entry, decode(entry.syndrome), self.edge + 1))

        # decoder stage 3 and grant
        third = self.stages[2]
        failures = sum(1 for item in third if item.positions is None)
        granted = self.grant(third, self.grant_register)

        # log apply
        leaving = self.window[WINDOW - 1]
        if leaving is not None and self.delay_read != leaving.raw:
            raise ModelError(f"delay line returns the wrong raw row for row {leaving.number}")
        next_delay_read = self.delay_read
        if self.window[WINDOW - 2] is not None:
            next_delay_read = self.delay_line[self.window[WINDOW - 2].number % DELAY_WORDS]

        # edge
        self.edge += 1
        landing = self.grant_register
        counters = self.counters
        counters["rows"] += 1
        if self.p3 is not None:
            counters["tag"] += self.p3.tag_errors
        counters["failed"] += failures
        counters["stale"] += landing.stale
        counters["dropped"] += landing.dropped
        counters["corrected"] += landing.corrected
        for name in COUNTERS:
            counters[name] &= COUNTER_MASK

        if number % 2:
            if self.p1 is None or self.p1.number != number - 1:
                raise ModelError("bank pair write without the even row in P1")
            self.bank_write(self.p1, incoming)
        self.delay_line[number % DELAY_WORDS] = incoming.raw
        self.delay_read = next_delay_read

        self.window = [entering] + self.window[:WINDOW - 1]
        for entry in self.window:
            if entry is not None:
                entry.landed = False
        for correction in landing.granted:
            owner = self.window[correction.owner_position]
            if owner is not correction.owner:
                raise ModelError("granted owner is not at its landing position")
            owner.syndrome ^= H_REAL[correction.bit]
            owner.log.append(correction.bit)
            owner.landed = True
            if len(owner.log) > SLOTS:
                raise ModelError(f"row {owner.number} log overflows")
            other_position = correction.owner_position - DELAYS[correction.group]
            if other_position >= 0:
                other = self.window[other_position]
                if other is None or other.number != owner.number + DELAYS[correction.group]:
                    raise ModelError("other row of a correction is not in the window")
                other.syndrome ^= H_VIRTUAL[correction.bit]
                other.landed = True
            self.events.append(("landed", self.edge, correction.decoder, owner.number,
                                correction.bit, correction.read_edge))
        for entry in self.window:
            if entry is not None:
                entry.history = ((entry.history << 1) | int(entry.landed)) & 0xF

        self.stages = [reads, self.stages[0], self.stages[1]]
        self.grant_register = granted
        self.p3 = to_p3
        self.p2 = to_p2
        self.p1 = incoming
        self.rows_taken += 1

        if entering is not None:
            self.rows[entering.number] = entering
            self.rows.pop(entering.number - 2 * DELAY_WORDS, None)
        self.check()
        if self.check_duplicates:
            duplicates = self.duplicate_logs()
            if duplicates:
                raise ModelError(f"log holds a bit twice: {duplicates}")
        return leaving

    # consistency of the window
    def corrected_bits(self, number):
        row = self.rows[number]
        return row.raw ^ log_mask(row.log)

    def expected_syndrome(self, number):
        syndrome = real_syndrome(self.corrected_bits(number))
        bits = 0
        for group, delay in enumerate(DELAYS):
            if number >= delay:
                bits |= self.corrected_bits(number - delay) & GROUP_MASKS[group]
        return syndrome ^ virtual_syndrome(bits)

    def check(self):
        newest = None
        for position, entry in enumerate(self.window):
            if entry is None:
                continue
            if newest is None:
                newest = entry.number + position
            if entry.number != newest - position:
                raise ModelError(f"window position {position} holds row {entry.number}")
            expected = self.expected_syndrome(entry.number)
            if entry.syndrome != expected:
                raise ModelError(
                    f"row {entry.number} at position {position}: syndrome {entry.syndrome:05x}, "
                    f"recomputed {expected:05x}")

    def duplicate_logs(self):
        found = []
        for entry in self.window:
            if entry is not None and len(set(entry.log)) != len(entry.log):
                found.append((entry.number, list(entry.log)))
        return found


# clock-level run of one case
class RowResult:
    __slots__ = ("number", "arrival", "departure", "payload", "log")

    def __init__(self, number, arrival, departure, payload, log):
        self.number = number
        self.arrival = arrival
        self.departure = departure
        self.payload = payload
        self.log = log


class SimulationResult:
    def __init__(self):
        self.outputs = []
        self.rows = []
        self.receiver = None
        self.landing_clocks = []
        self.max_latency = 0


def simulate(lines, check_duplicates=False, latency_limit=None, landing_limit=None):
    """Run the receiver over clock lines ('R', row), ('C', word), ('I', None), ('X', None)."""
    receiver = Receiver()
    receiver.check_duplicates = check_duplicates
    result = SimulationResult()
    result.receiver = receiver
    pending = []
    edge_clocks = {}

    for clock, (kind, value) in enumerate(lines):
        if kind == "X":
            receiver.reset()
            pending = [item for item in pending if item[0] <= clock]
        elif kind == "R":
            events_before = len(receiver.events)
            leaving = receiver.advance(value, arrival=clock)
            edge_clocks[receiver.edge] = clock + 1
            for event in receiver.events[events_before:]:
                if event[0] == "landed":
                    read_clock = edge_clocks[event[5]]
                    result.landing_clocks.append(clock + 1 - read_clock + 1)
            if leaving is not None:
                payload = (leaving.raw ^ log_mask(leaving.log)) & PAYLOAD_MASK
                row = RowResult(leaving.number, leaving.arrival, clock + 3, payload,
                                list(leaving.log))
                pending.append((clock + 3, "P", payload, row))
        elif kind == "C":
            pending.append((clock + 3, "Y", receiver.control(value), None))
        elif kind != "I":
            raise ModelError(f"unknown line kind {kind}")

    pending.sort(key=lambda item: item[0])
    for departure, kind, value, row in pending:
        result.outputs.append((kind, value, departure))
        if row is not None:
            result.rows.append(row)
            latency = row.departure - row.arrival
            result.max_latency = max(result.max_latency, latency)
            if latency_limit is not None and latency > latency_limit:
                raise ModelError(f"row {row.number} from clock {row.arrival} leaves after "
                                 f"{latency} clocks")
    if landing_limit is not None and result.landing_clocks:
        if max(result.landing_clocks) > landing_limit:
            raise ModelError(f"a correction lands {max(result.landing_clocks)} clocks after "
                             "its read")
    return result


# case files
# A row line may end in a count, for that many equal rows on consecutive clocks, and a payload
# line likewise for equal payloads.
def format_line(kind, value, count=1):
    if kind in ("R", "C"):
        text = f"{kind} {value:032x}"
    else:
        text = kind
    if count > 1:
        if kind != "R":
            raise ModelError(f"a count on a {kind} line")
        text += f" {count}"
    return text


def parse_lines(text):
    lines = []
    for raw_line in text.splitlines():
        line = raw_line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        count = int(fields[2]) if fields[0] == "R" and len(fields) > 2 else 1
        if fields[0] in ("R", "C"):
            lines.extend([(fields[0], int(fields[1], 16))] * count)
        else:
            lines.append((fields[0], None))
    return lines


def format_output(kind, value, clock, count=1):
    text = f"{kind} {value:028x} {clock}"
    if count > 1:
        if kind != "P":
            raise ModelError(f"a count on a {kind} beat")
        text += f" {count}"
    return text
