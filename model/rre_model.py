"""Transaction-level reference model of Wanaka-RRE at its ports and registers."""

from collections import deque
from dataclasses import dataclass


ROWS = 128
SLICES = 4
SEGMENTS = 128
GENERATIONS = 8

TIME_MASK = (1 << 15) - 1
HOST_MASK = (1 << 42) - 1
BUFFER_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

STEPPINGS = ("A", "B", "C")

# Records that can wait for a placement lane while its ready is held low: the slice's
# placement FIFO and the top's two-record output register. B and C keep one FIFO entry
# free for the extra cycle of ready latency of the DMA engine's B stepping.
PLACEMENT_FIFO_RECORDS = {"A": 4, "B": 3, "C": 3}
OUTPUT_REGISTER_RECORDS = 2

# B clips every range at the request's last segment, and C keeps that.
CLIPPED_RANGES = {"A": False, "B": True, "C": True}

# A row that needs a read takes the sweep SWEEP_WAIT + 4 cycles while descriptors stream.
# A and B ask for the free cycle only after one cycle without a slot, so a wait of 0
# acts as 1 there.
SWEEP_ROW_CYCLES = 4
SWEEP_WAIT_FLOOR = {"A": 1, "B": 1, "C": 0}

FREE = "free"
ACTIVE = "active"
ENDED = "ended"
QUARANTINED = "quarantined"

ISSUED = 0
DONE = 1
ABORTED = 2

OKAY = "OKAY"
ERROR = "ERROR"

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3


# Register map
IDENTITY = 0x5252_0001

CONFIG_REGISTERS = {
    0x008: ("TICK_DIV", 799, 0xFFFF),
    0x00C: ("QUARANTINE", 128, 0x3FFF),
    0x010: ("REARM", 1000, 0x3FFF),
    0x014: ("MAX_REISSUE", 3, 0x3),
    0x018: ("SWEEP_WAIT", 16, 0xFF),
}

COUNTER_REGISTERS = {
    0x020: "ISSUED",
    0x024: "DESCRIPTORS",
    0x028: "DUPLICATES",
    0x02C: "STALE",
    0x030: "OUT_OF_RANGE",
    0x034: "DONE",
    0x038: "ABORTED",
    0x03C: "EXPIRIES",
    0x040: "RANGES",
}

REGISTER_ADDRESSES = {name: address for address, (name, _, _) in CONFIG_REGISTERS.items()}
REGISTER_ADDRESSES.update({name: address for address, name in COUNTER_REGISTERS.items()})
REGISTER_ADDRESSES.update({"ID": 0x000, "STATUS": 0x004})


# Request ID
def make_id(slice_index, row, generation):
    return (slice_index & 3) << 10 | (row & 127) << 3 | (generation & 7)


def split_id(request_id):
    return (request_id >> 10) & 3, (request_id >> 3) & 127, request_id & 7


def time_reached(now, target):
    # Expiry is the sign of the 15-bit difference, never an unsigned compare.
    return ((now - target) & TIME_MASK) < (1 << 14)


def bit_field(data, low, width):
    return (data >> low) & ((1 << width) - 1)


# Port records
@dataclass(frozen=True)
class Descriptor:
    request_id: int
    segment: int
    buffer: int = 0
    path: int = 0

    def pack(self):
        return (self.request_id & 0xFFF
                | (self.segment & 127) << 12
                | (self.path & 63) << 19
                | (self.buffer & BUFFER_MASK) << 25)

    @classmethod
    def unpack(cls, data):
        return cls(bit_field(data, 0, 12), bit_field(data, 12, 7), bit_field(data, 25, 64), bit_field(data, 19, 6))


@dataclass(frozen=True)
class Placement:
    host_address: int
    request_id: int
    segment: int
    duplicate: bool = False
    stale: bool = False
    out_of_range: bool = False
    buffer: int = 0

    def pack(self):
        return (self.host_address & HOST_MASK
                | (self.request_id & 0xFFF) << 42
                | (self.segment & 127) << 54
                | int(self.duplicate) << 61
                | int(self.stale) << 62
                | int(self.out_of_range) << 63
                | (self.buffer & BUFFER_MASK) << 64)

    @classmethod
    def unpack(cls, data):
        return cls(bit_field(data, 0, 42), bit_field(data, 42, 12), bit_field(data, 54, 7),
                   bool(bit_field(data, 61, 1)), bool(bit_field(data, 62, 1)), bool(bit_field(data, 63, 1)),
                   bit_field(data, 64, 64))

    @property
    def flagged(self):
        return self.duplicate or self.stale or self.out_of_range


@dataclass(frozen=True)
class Issue:
    base: int
    last: int
    timeout: int
    tag: int = 0

    def pack(self):
        return (self.base & HOST_MASK
                | (self.last & 127) << 42
                | (self.timeout & 0x3FFF) << 49
                | (self.tag & 0xFFFF) << 64)

    @classmethod
    def unpack(cls, data):
        return cls(bit_field(data, 0, 42), bit_field(data, 42, 7), bit_field(data, 49, 14), bit_field(data, 64, 16))


@dataclass(frozen=True)
class Completion:
    kind: int
    request_id: int
    tag: int = 0
    reissue_count: int = 0

    def pack(self):
        return (self.kind & 3
                | (self.request_id & 0xFFF) << 2
                | (self.tag & 0xFFFF) << 14
                | (self.reissue_count & 3) << 30)

    @classmethod
    def unpack(cls, data):
        return cls(bit_field(data, 0, 2), bit_field(data, 2, 12), bit_field(data, 14, 16), bit_field(data, 30, 2))


@dataclass(frozen=True)
class Range:
    request_id: int
    first: int
    last: int

    def pack(self):
        return self.request_id & 0xFFF | (self.first & 127) << 12 | (self.last & 127) << 19

    @classmethod
    def unpack(cls, data):
        return cls(bit_field(data, 0, 12), bit_field(data, 12, 7), bit_field(data, 19, 7))


class Row:
    def __init__(self):
        # Generations restart at 0, so a row's first life after reset is 1.
        self.state = FREE
        self.generation = 0
        self.bits = 0
        self.base = 0
        self.last = 0
        self.end = 0
        self.reissue_count = 0
        self.serial = None

    def complete(self):
        mask = (1 << (self.last + 1)) - 1
        return self.bits & mask == mask


class Slice:
    def __init__(self, top, index, rows):
        self.top = top
        self.index = index
        # The first request after reset takes row 0.
        self.rows = [Row() for _ in range(rows)]
        self.last_row = rows - 1

        # output queues
        self.placements = deque()
        self.placements_made = 0
        self.placements_taken = 0
        self.completions = deque()
        self.ranges = deque()

        # request ended by the previous descriptor, for one that follows it directly
        self.just_ended = None

        # sweep read, decision and extractor
        self.sweep_row = None
        self.sweep_kept = None
        self.sweep_disturbed = False
        self.extraction = None

    def request_id(self, row_index):
        return make_id(self.index, row_index, self.rows[row_index].generation)

    def free_rows(self):
        return [index for index, row in enumerate(self.rows) if row.state == FREE]

    # Allocation
    def allocate(self, base, last, timeout, serial):
        count = len(self.rows)
        for step in range(1, count + 1):
            index = (self.last_row + step) % count
            if self.rows[index].state == FREE:
                break
        else:
            raise RuntimeError("slice %d has no free row" % self.index)

        self.last_row = index
        row = self.rows[index]
        row.state = ACTIVE
        row.generation = (row.generation + 1) % GENERATIONS
        row.bits = 0
        row.base = base
        row.last = last
        row.end = (self.top.time_base + timeout) & TIME_MASK
        row.reissue_count = 0
        row.serial = serial
        return self.request_id(index)

    # Descriptor
    def handle(self, request_id, segment, buffer, back_to_back):
        _, row_index, generation = split_id(request_id)
        self.top.count("DESCRIPTORS")
        if self.sweep_row == row_index:
            self.sweep_disturbed = True

        behind = self.just_ended if back_to_back else None
        self.just_ended = None

        # A row at or above ROWS is never active, so its descriptors are stale.
        row = self.rows[row_index] if row_index < len(self.rows) else None
        active = row is not None and row.state == ACTIVE and row.generation == generation

        # A descriptor in the cycle right after the completing one is judged
        # before the row leaves the active state, so it can only be a duplicate
        # or out of range, and it completes nothing.
        following = behind == (row_index, generation)

        if not active and not following:
            self.top.count("STALE")
            record = Placement(0, request_id, segment, stale=True, buffer=buffer)
            self.push_placement(record)
            return record

        address = (row.base + segment) & HOST_MASK
        if segment > row.last:
            self.top.count("OUT_OF_RANGE")
            record = Placement(address, request_id, segment, out_of_range=True, buffer=buffer)
        elif row.bits >> segment & 1:
            self.top.count("DUPLICATES")
            record = Placement(address, request_id, segment, duplicate=True, buffer=buffer)
        else:
            row.bits |= 1 << segment
            record = Placement(address, request_id, segment, buffer=buffer)
        self.push_placement(record)

        if not record.flagged and row.complete():
            self.end_request(row_index, DONE)
            self.just_ended = (row_index, generation)
        return record

    def push_placement(self, record):
        self.placements.append(record)
        self.placements_made += 1

    def placement_room(self):
        # The model makes each record at once, so this says how many more the block would
        # make for the lane while none is accepted there.
        limit = PLACEMENT_FIFO_RECORDS[self.top.stepping] + OUTPUT_REGISTER_RECORDS
        return max(0, limit - len(self.placements))

    # Done and aborted
    def end_request(self, row_index, kind):
        # The row stays ended until its record is accepted on cpl, because the
        # transmit side may send reads for the request until it sees that record.
        row = self.rows[row_index]
        row.state = ENDED
        record = Completion(kind, self.request_id(row_index), 0, row.reissue_count)

        # The record leaves only once every placement made so far is taken.
        self.completions.append((record, self.placements_made, row.serial))
        self.top.count("DONE" if kind == DONE else "ABORTED")

    def start_quarantine(self, record):
        # The end is fixed here from the QUARANTINE in force, so a later write
        # leaves a running quarantine as it is.
        row = self.rows[split_id(record.request_id)[1]]
        row.state = QUARANTINED
        row.end = (self.top.time_base + self.top.registers["QUARANTINE"]) & TIME_MASK

    # Sweep
    def sweep_read(self, row_index):
        if self.extraction is not None:
            raise RuntimeError("the sweep reads no row while the extractor holds one")
        if self.sweep_row is not None:
            raise RuntimeError("the sweep has a read waiting for its decision")
        row = self.rows[row_index]
        self.sweep_row = row_index
        self.sweep_kept = (row.state, row.generation, row.bits, row.last, row.end, row.reissue_count)
        self.sweep_disturbed = False

    def sweep_decide(self):
        if self.sweep_row is None:
            raise RuntimeError("no sweep read to decide on")
        row_index = self.sweep_row
        state, generation, bits, last, end, count = self.sweep_kept
        self.sweep_row = None
        self.sweep_kept = None
        now = self.top.time_base

        if state == QUARANTINED:
            if time_reached(now, end):
                self.rows[row_index].state = FREE
                return "freed"
            return "idle"

        # An ended row is passed like a free one until its record is accepted.
        if state != ACTIVE or not time_reached(now, end):
            return "idle"

        # Any descriptor to the row since the read, stale ones too, drops the
        # decision, and the row is looked at again on the next pass.
        if self.sweep_disturbed:
            return "skipped"

        row = self.rows[row_index]
        request_id = make_id(self.index, row_index, generation)

        # A count above a lowered MAX_REISSUE aborts as well.
        if count >= self.top.registers["MAX_REISSUE"]:
            self.end_request(row_index, ABORTED)
            return "aborted"

        row.reissue_count = count + 1
        self.top.count("EXPIRIES")
        pending = deque(self.missing_ranges(request_id, bits, last))

        # A row that misses nothing up to its last segment gives no range in B or C and is re-armed
        # at once. An active request always misses one there, so this is a guard only.
        if not pending:
            self.rearm(row_index, generation)
            return "expired"
        self.extraction = (row_index, generation, pending)
        return "expired"

    def missing_ranges(self, request_id, bits, last):
        # A gives a range wholly beyond the last segment whenever that segment
        # has arrived (last 9, missing 5: 5 to 5 and 10 to 127).
        limit = last if CLIPPED_RANGES[self.top.stepping] else SEGMENTS - 1
        ranges = []
        segment = 0
        while segment <= limit:
            if bits >> segment & 1:
                segment += 1
                continue
            first = segment
            while segment <= limit and not bits >> segment & 1:
                segment += 1
            ranges.append(Range(request_id, first, segment - 1))
        return ranges

    def extract_range(self):
        # The extractor works from its kept copy of the row and finishes it
        # even when the request completes meanwhile.
        if self.extraction is None:
            return None
        row_index, generation, pending = self.extraction
        found = pending.popleft()
        self.ranges.append(found)
        self.top.count("RANGES")
        if not pending:
            self.extraction = None
            self.rearm(row_index, generation)
        return found

    def rearm(self, row_index, generation):
        # Dropped once the request has ended, so a quarantine end is never
        # overwritten by a deadline. A descriptor that does not end the request
        # only delays the write, and the deadline counts from the write.
        row = self.rows[row_index]
        if row.state == ACTIVE and row.generation == generation:
            row.end = (self.top.time_base + self.top.registers["REARM"]) & TIME_MASK


class AhbAccess:
    def __init__(self, address, write, data):
        self.address = address
        self.write = write
        self.data = data
        self.response = None
        self.read_data = 0
        self.taken = False
        self.failed = False
        self.abandoned = False


class RreModel:
    def __init__(self, rows=ROWS, stepping="A"):
        if not 64 <= rows <= 128:
            raise ValueError("ROWS must lie between 64 and 128")
        if stepping not in STEPPINGS:
            raise ValueError("stepping is A, B or C")
        self.rows = rows
        self.stepping = stepping
        self.core_in_reset = False
        self.fabric_in_reset = False
        self.ahb_pending = None
        self.clear_core()

    def clear_core(self):
        self.registers = {name: value for name, value, _ in CONFIG_REGISTERS.values()}
        self.counters = dict.fromkeys(COUNTER_REGISTERS.values(), 0)

        # time base, tick divider and issue hold
        self.time_base = 0
        self.cycle_in_tick = 0
        self.tick_length = self.registers["TICK_DIV"] + 1
        self.ticks_since_reset = 0
        self.hold_over = False
        self.update_hold()

        # The first request after reset goes to slice 0.
        self.slices = [Slice(self, index, self.rows) for index in range(SLICES)]
        self.last_slice = SLICES - 1
        self.issued = deque()
        self.serial = 0

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    # Resets
    def assert_core_reset(self):
        self.core_in_reset = True
        if self.ahb_pending is not None:
            self.ahb_pending.failed = True
        self.clear_core()

    def release_core_reset(self):
        self.core_in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def assert_fabric_reset(self):
        self.fabric_in_reset = True
        if self.ahb_pending is not None:
            self.ahb_pending.abandoned = True
            self.ahb_pending = None

    def release_fabric_reset(self):
        self.fabric_in_reset = False

    def fabric_reset(self):
        self.assert_fabric_reset()
        self.release_fabric_reset()

    # Time base
    def advance_ticks(self, ticks=1):
        if self.core_in_reset:
            return
        for _ in range(ticks):
            self.time_base = (self.time_base + 1) & TIME_MASK
            self.ticks_since_reset += 1
            self.update_hold()

    def run_cycles(self, cycles):
        if self.core_in_reset:
            return

        # TICK_DIV is loaded at each tick, so a write changes the next interval.
        while cycles:
            step = min(cycles, self.tick_length - self.cycle_in_tick)
            self.cycle_in_tick += step
            cycles -= step
            if self.cycle_in_tick == self.tick_length:
                self.cycle_in_tick = 0
                self.tick_length = self.registers["TICK_DIV"] + 1
                self.advance_ticks()

    def update_hold(self):
        # The hold ends once and stays off until the next core reset. Ticks
        # since reset are counted beyond the 15-bit time base, because
        # 8 x QUARANTINE can exceed it.
        if not self.hold_over and self.ticks_since_reset >= 8 * self.registers["QUARANTINE"]:
            self.hold_over = True

    def issue_hold_active(self):
        return not self.hold_over

    # Request issue
    def free_rows(self, slice_index):
        return self.slices[slice_index].free_rows()

    def issue_ready(self):
        # Output queues are unbounded here, so a full completion path never
        # holds the issue port.
        if self.core_in_reset or self.issue_hold_active():
            return False
        return any(slice_.free_rows() for slice_ in self.slices)

    def issue(self, base, last, timeout, tag=0):
        if not self.issue_ready():
            return None

        for step in range(1, SLICES + 1):
            slice_index = (self.last_slice + step) % SLICES
            if self.slices[slice_index].free_rows():
                break
        self.last_slice = slice_index

        self.serial += 1
        request_id = self.slices[slice_index].allocate(
            base & HOST_MASK, last & 127, timeout & 0x3FFF, self.serial)
        record = Completion(ISSUED, request_id, tag & 0xFFFF, 0)
        self.issued.append((record, self.serial))
        self.count("ISSUED")
        return request_id

    def issue_data(self, data):
        request = Issue.unpack(data)
        return self.issue(request.base, request.last, request.timeout, request.tag)

    # Descriptors
    def descriptor(self, request_id, segment, buffer=0, back_to_back=False):
        """Handle one descriptor in its slice. The call order is the slice's order.

        back_to_back marks a descriptor that follows the slice's previous one
        in the very next cycle.
        """
        if self.core_in_reset:
            return None
        slice_index = split_id(request_id)[0]
        return self.slices[slice_index].handle(
            request_id & 0xFFF, segment & 127, buffer & BUFFER_MASK, back_to_back)

    def descriptor_data(self, data, back_to_back=False):
        request = Descriptor.unpack(data)
        return self.descriptor(request.request_id, request.segment, request.buffer, back_to_back)

    # Placement ports
    def pending_placements(self, slice_index):
        return list(self.slices[slice_index].placements)

    def placement_room(self, slice_index):
        return self.slices[slice_index].placement_room()

    def accept_placement(self, slice_index):
        slice_ = self.slices[slice_index]
        if self.core_in_reset or not slice_.placements:
            return None
        slice_.placements_taken += 1
        return slice_.placements.popleft()

    def accept_all_placements(self):
        taken = []
        for index in range(SLICES):
            while self.slices[index].placements:
                taken.append(self.accept_placement(index))
        return taken

    # Completion port
    def completion_sources(self):
        if self.core_in_reset:
            return []
        sources = []
        if self.issued:
            sources.append((self.issued[0][0], self.issued, None))
        waiting = {serial for _, serial in self.issued}

        # An end record also waits for its request's issued record.
        for slice_ in self.slices:
            if slice_.completions:
                record, placements_before, serial = slice_.completions[0]
                if slice_.placements_taken >= placements_before and serial not in waiting:
                    sources.append((record, slice_.completions, slice_))
        return sources

    def completion_candidates(self):
        return [record for record, _, _ in self.completion_sources()]

    def accept_completion(self, record=None):
        """Take one record from cpl. Without a record, issued records go first, then slices 0 to 3."""
        sources = self.completion_sources()
        if not sources:
            if record is not None:
                raise ValueError("no completion record may leave now")
            return None
        for candidate, queue, slice_ in sources:
            if record is None or candidate == record:
                queue.popleft()
                if slice_ is not None:
                    slice_.start_quarantine(candidate)
                return candidate
        raise ValueError("%r may not leave cpl now" % (record,))

    def accept_all_completions(self):
        taken = []
        while self.completion_sources():
            taken.append(self.accept_completion())
        return taken

    # Reissue port
    def range_candidates(self):
        if self.core_in_reset:
            return []
        return [slice_.ranges[0] for slice_ in self.slices if slice_.ranges]

    def accept_range(self, record=None):
        """Take one range from reissue. Without a record, slice 0 goes first."""
        if self.core_in_reset:
            return None
        for slice_ in self.slices:
            if slice_.ranges and (record is None or slice_.ranges[0] == record):
                return slice_.ranges.popleft()
        if record is not None:
            raise ValueError("%r may not leave reissue now" % (record,))
        return None

    def accept_all_ranges(self):
        taken = []
        while self.range_candidates():
            taken.append(self.accept_range())
        return taken

    # Sweep
    def sweep_read(self, slice_index, row):
        if not self.core_in_reset:
            self.slices[slice_index].sweep_read(row)

    def sweep_decide(self, slice_index):
        if self.core_in_reset:
            return None
        return self.slices[slice_index].sweep_decide()

    def extract_range(self, slice_index):
        if self.core_in_reset:
            return None
        return self.slices[slice_index].extract_range()

    def drain_extraction(self, slice_index):
        extracted = []
        while self.slices[slice_index].extraction is not None:
            extracted.append(self.extract_range(slice_index))
        return extracted

    def sweep_visit(self, slice_index, row, drain=True):
        """Read and decide on one row; with drain, every range is extracted and the row re-armed."""
        if self.core_in_reset:
            return None
        self.sweep_read(slice_index, row)
        outcome = self.sweep_decide(slice_index)
        if drain:
            self.drain_extraction(slice_index)
        return outcome

    def sweep_row_cycles(self, sweep_wait=None):
        """Longest time the sweep spends on a row that needs a read while descriptors leave it no slot.

        That row costs the stream one descriptor slot, so with every row needing a read
        this is also the spacing of the stream's bubbles.
        """
        if sweep_wait is None:
            sweep_wait = self.registers["SWEEP_WAIT"]
        return max(sweep_wait, SWEEP_WAIT_FLOOR[self.stepping]) + SWEEP_ROW_CYCLES

    def sweep_pass_cycles(self, sweep_wait=None):
        """Longest pass without ranges, reissue back-pressure or the wait for its starting tick."""
        return self.rows * self.sweep_row_cycles(sweep_wait)

    def sweep_pass(self, slice_indices=range(SLICES)):
        outcomes = {}
        for slice_index in slice_indices:
            for row in range(self.rows):
                outcome = self.sweep_visit(slice_index, row)
                if outcome not in ("idle", None):
                    outcomes[(slice_index, row)] = outcome
        return outcomes

    # Registers
    def read_register(self, address):
        if address == 0x000:
            return IDENTITY
        if address == 0x004:
            return int(self.issue_hold_active()) | self.time_base << 16
        if address in CONFIG_REGISTERS:
            return self.registers[CONFIG_REGISTERS[address][0]]
        if address in COUNTER_REGISTERS:
            return self.counters[COUNTER_REGISTERS[address]]
        return 0

    def write_register(self, address, value):
        # An event of the write's own cycle must be counted before the write,
        # since the clear wins.
        if address in CONFIG_REGISTERS:
            name, _, mask = CONFIG_REGISTERS[address]
            self.registers[name] = value & mask
            self.update_hold()
        elif address in COUNTER_REGISTERS:
            self.counters[COUNTER_REGISTERS[address]] = 0

    # AHB-Lite slave
    def ahb_start(self, address, write=False, data=0, size=2, trans=HTRANS_NONSEQ,
                  selected=True, ready=True):
        """Address phase of one transfer. Returns the access, answered at once where no core is needed."""
        if self.ahb_pending is not None:
            raise RuntimeError("the slave holds one access at a time")
        access = AhbAccess(address & 0xFFF, write, data & COUNTER_MASK)

        # While its own reset is on, the slave answers OKAY with read data 0
        # and does nothing.
        if self.fabric_in_reset or not (selected and ready and trans & 2):
            access.response = OKAY
        elif size != 2 or address & 3:
            access.response = ERROR
        elif self.core_in_reset:
            access.response = ERROR
        else:
            self.ahb_pending = access
        return access

    def ahb_core_take(self):
        access = self.ahb_pending
        if access is None or access.taken or access.failed or self.core_in_reset:
            return
        if access.write:
            self.write_register(access.address, access.data)
        else:
            access.read_data = self.read_register(access.address)
        access.taken = True

    def ahb_finish(self):
        access = self.ahb_pending
        if access is None:
            return None
        self.ahb_core_take()
        self.ahb_pending = None
        if access.failed:
            access.response = ERROR
            access.read_data = 0
        else:
            access.response = OKAY
        return access

    def ahb_transfer(self, address, write=False, data=0, size=2, trans=HTRANS_NONSEQ,
                     selected=True, ready=True):
        access = self.ahb_start(address, write, data, size, trans, selected, ready)
        if access.response is None:
            self.ahb_finish()
        return access.response, access.read_data

    def ahb_read(self, address):
        return self.ahb_transfer(address)

    def ahb_write(self, address, data):
        return self.ahb_transfer(address, write=True, data=data)[0]
