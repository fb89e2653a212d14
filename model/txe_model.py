# =============================================================================
# txe_model.py   Transaction-level reference model of TXE
# =============================================================================
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

INDEX_MASK = 0xFFFF
NO_VECTOR = 0x7FF
SEGMENT_ENTRIES = 32
AVAIL_READ_SEGMENTS = 4
LOW_WATER = 96
BATCH_LIMIT = 16
LINE_BYTES = 32
ELEMENT_BYTES = 8
RUN_LIMIT_RESET = 16
SLOTS = 64
SPARE_SLOT = SLOTS - 1

READ_AVAIL = 0
READ_DESC = 1

KICK_NONE = 0
KICK_EVENT = 1
KICK_HELD = 2
KICK_ALWAYS = 3
KICK_HELD_ALWAYS = 4


def u16(value):
    return value & INDEX_MASK


# -----------------------------------------------------------------------------
# Index rules
# -----------------------------------------------------------------------------

def need_event(event, new, old):
    """Event-index test of the split ring."""
    return u16(new - event - 1) < u16(new - old)


def index_moves(new, known, size):
    """A doorbell or read-back moves K only to a newer index within one ring."""
    return 1 <= u16(new - known) <= size


def claim_count(known, next_position, run_limit):
    return min(u16(known - next_position), run_limit)


def avail_read_entries(position, known, size):
    """Entries of an avail read that starts at the first missing position."""
    return min(u16(known - position), size - position % size,
               AVAIL_READ_SEGMENTS * SEGMENT_ENTRIES - position % SEGMENT_ENTRIES)


def read_ahead_reach(end, known):
    """The avail stage looks LOW_WATER entries past a run's end, or up to K if nearer."""
    return known if u16(known - end) < LOW_WATER else u16(end + LOW_WATER)


def desc_read(head, size):
    """First descriptor index and byte length of the read for a head."""
    return head & ~15, min(256, 16 * size)


def slot_hits(slot_known, position, size):
    """A slot read when K was slot_known serves positions within one ring below it."""
    return u16(slot_known - 1 - position) < size


def is_power_of_two_size(size):
    return 1 <= size <= 32768 and size & (size - 1) == 0


# -----------------------------------------------------------------------------
# Slot replacement
# -----------------------------------------------------------------------------

@dataclass
class Slot:
    valid: bool = False
    filling: bool = False
    pinned: bool = False           # its last lookup belongs to a run in flight
    walker: bool = False           # read on a walker miss, no head-stage hit since


def head_may_take(slot, number):
    return number != SPARE_SLOT and not slot.filling and (not slot.valid or not slot.pinned)


def walker_may_take(slot, number):
    if slot.filling:
        return False
    return number == SPARE_SLOT or not slot.valid or not slot.pinned or slot.walker


def head_victim(slots, start=0):
    """First slot from start that a head-stage read may replace, or None."""
    for offset in range(len(slots)):
        number = (start + offset) % len(slots)
        if head_may_take(slots[number], number):
            return number
    return None


def walker_victim(slots, start=0):
    """Slot for a walker miss, the spare last, or None when the walker must retry."""
    for offset in range(len(slots)):
        number = (start + offset) % len(slots)
        if number != SPARE_SLOT and walker_may_take(slots[number], number):
            return number
    return SPARE_SLOT if walker_may_take(slots[SPARE_SLOT], SPARE_SLOT) else None


def head_read(slots, number):
    slots[number] = Slot(valid=True, filling=True, pinned=True)


def head_hit(slots, number):
    """A head-stage hit pins its slot, except the spare, which nothing pins."""
    if number != SPARE_SLOT:
        slots[number].pinned = True
        slots[number].walker = False


def walker_read(slots, number):
    slots[number] = Slot(valid=True, filling=True, pinned=True, walker=True)


# -----------------------------------------------------------------------------
# Used-ring writes
# -----------------------------------------------------------------------------

def batches(retire_order, done, size_of, used_of):
    """Split an in-order list of (queue, position) into used-ring batches.

    A batch ends when the next entry belongs to another queue or is not done,
    at ring slot size-1, or at BATCH_LIMIT elements. Retirement stops at the
    first entry that is not done.
    """
    result = []
    current = []
    for queue, position in retire_order:
        if not done.get((queue, position), False):
            break
        if current:
            last_queue, last_position = current[-1]
            if (last_queue != queue or len(current) == BATCH_LIMIT
                    or last_position % size_of[last_queue] == size_of[last_queue] - 1):
                result.append(current)
                current = []
        current.append((queue, position))
    if current:
        result.append(current)
    return result


def used_writes(used_addr, size, start, count):
    """Line writes of one batch: (line address, strobe) in ascending order,
    then the used-index write. An element that straddles two lines is split."""
    assert count >= 1 and count <= BATCH_LIMIT
    assert start % size + count <= size, "a batch never passes the ring end"
    first = used_addr + 4 + ELEMENT_BYTES * (start % size)
    last = first + ELEMENT_BYTES * count
    writes = []
    line = first & ~(LINE_BYTES - 1)
    while line < last:
        strobe = 0
        for offset in range(LINE_BYTES):
            if first <= line + offset < last:
                strobe |= 1 << offset
        writes.append((line, strobe))
        line += LINE_BYTES
    index_address = used_addr + 2
    writes.append((index_address & ~(LINE_BYTES - 1), 0b11 << (index_address % LINE_BYTES)))
    return writes


def avail_event_write(used_addr, size):
    address = used_addr + 4 + ELEMENT_BYTES * size
    return address & ~(LINE_BYTES - 1), 0b11 << (address % LINE_BYTES)


# -----------------------------------------------------------------------------
# Event test
# -----------------------------------------------------------------------------

@dataclass
class EventTest:
    """used_event reads of one queue. S takes the tested index after every test."""
    signaled: int = 0

    def test(self, used_event, acknowledged_used, vector):
        fire = need_event(used_event, acknowledged_used, self.signaled) and vector != NO_VECTOR
        self.signaled = acknowledged_used
        return fire


def event_read_allowed(test_pending, read_in_flight, used_writes_unacknowledged, free_tags):
    """A used_event read needs an acknowledged used-index write and nothing in its way."""
    return test_pending and not read_in_flight and used_writes_unacknowledged == 0 and free_tags > 0


# -----------------------------------------------------------------------------
# Disable
# -----------------------------------------------------------------------------

@dataclass
class QueueActivity:
    front_work: int = 0            # runs, read tags, slot fills, holds
    entries_unretired: int = 0
    writes_unacknowledged: int = 0
    test_pending: bool = False
    event_read: bool = False
    index_read: bool = False
    msix_waiting: int = 0


def disable_may_respond(activity):
    return (activity.front_work == 0 and activity.entries_unretired == 0
            and activity.writes_unacknowledged == 0 and not activity.test_pending
            and not activity.event_read and not activity.index_read
            and activity.msix_waiting == 0)


# -----------------------------------------------------------------------------
# Scenario runner
# -----------------------------------------------------------------------------

@dataclass
class Queue:
    number: int
    size: int
    vector: int
    event_on: bool
    used_mod8: bool = False
    enabled: bool = False

    # driver
    avail_idx: int = 0
    visible_idx: int = 0
    kick_old: int = 0
    ring: dict = field(default_factory=dict)         # slot -> head
    chains: dict = field(default_factory=dict)       # position -> descriptor list
    heads_of: dict = field(default_factory=dict)     # head descriptor -> chain
    used_event: int = 0
    used_event_at_read: int = None
    publish_trigger: int = 0
    publish_mode: int = KICK_NONE

    # engine
    known: int = 0
    next_position: int = 0
    used: int = 0
    event: EventTest = field(default_factory=EventTest)
    avail_event: int = 0
    cached_positions: set = field(default_factory=set)
    slots: dict = field(default_factory=dict)        # first descriptor of block -> K_slot
    sent: int = 0
    msix: int = 0
    reads: list = field(default_factory=list)


class Scenario:
    """Runs the steps of a scenario and collects the records of its checks."""

    def __init__(self):
        self.queues = {}
        self.order = []
        self.run_limit = RUN_LIMIT_RESET
        self.doorbells = []
        self.held_doorbells = []
        self.checks = []
        self.check_number = 0

    # driver ------------------------------------------------------------------

    def publish(self, number, descriptors):
        queue = self.queues[number]
        position = queue.avail_idx
        queue.ring[position % queue.size] = descriptors[0]
        queue.chains[position] = list(descriptors)
        queue.avail_idx = u16(position + 1)

    def make_visible(self, queue, mode):
        queue.visible_idx = queue.avail_idx
        kick = need_event(queue.avail_event, queue.avail_idx, queue.kick_old) if queue.event_on else True
        queue.kick_old = queue.avail_idx
        if (mode == KICK_EVENT and kick) or mode == KICK_ALWAYS:
            self.doorbells.append((queue.number, queue.avail_idx))
        elif (mode == KICK_HELD and kick) or mode == KICK_HELD_ALWAYS:
            self.held_doorbells.append((queue.number, queue.avail_idx))

    def release(self, number):
        for entry in self.held_doorbells:
            if entry[0] == number:
                self.held_doorbells.remove(entry)
                self.doorbells.append(entry)
                return
        self.doorbells.append((number, self.queues[number].visible_idx))

    # engine ------------------------------------------------------------------

    def apply_known(self, queue, index):
        if queue.enabled and index_moves(index, queue.known, queue.size):
            queue.known = index
            return True
        return False

    def slot_valid(self, queue, descriptor, position):
        block = descriptor & ~15
        return block in queue.slots and slot_hits(queue.slots[block], position, queue.size)

    def fetch_slot(self, queue, descriptor, position):
        if not self.slot_valid(queue, descriptor, position):
            block, length = desc_read(descriptor, queue.size)
            queue.slots[block] = queue.known
            queue.reads.append((READ_DESC, block, length))

    def read_avail(self, queue, start):
        entries = avail_read_entries(start, queue.known, queue.size)
        queue.reads.append((READ_AVAIL, start % queue.size, 2 * entries))
        for i in range(entries):
            queue.cached_positions.add(u16(start + i))

    def first_missing(self, queue, start, stop):
        position = start
        while position != stop:
            if position not in queue.cached_positions:
                return position
            position = u16(position + 1)
        return None

    def run_packets(self, queue, first, count):
        """Avail stage, head stage and walker for one claimed run."""
        positions = [u16(first + i) for i in range(count)]
        end = u16(first + count)
        reach = read_ahead_reach(end, queue.known)
        while (start := self.first_missing(queue, first, end)) is not None:
            self.read_avail(queue, start)
        while (start := self.first_missing(queue, end, reach)) is not None:
            self.read_avail(queue, start)
        for position in positions:
            self.fetch_slot(queue, queue.ring[position % queue.size], position)
        for position in positions:
            chain = self.walk(queue, position)
            assert chain == queue.chains[position], "chain differs from the published one"
            queue.sent += 1
            for block in [b for b, known in queue.slots.items() if u16(known - 1) == position]:
                del queue.slots[block]
            if position % SEGMENT_ENTRIES == SEGMENT_ENTRIES - 1:
                segment = position - SEGMENT_ENTRIES + 1
                for p in range(SEGMENT_ENTRIES):
                    queue.cached_positions.discard(u16(segment + p))
            queue.used = u16(queue.used + 1)

    def walk(self, queue, position):
        head = queue.ring[position % queue.size]
        published = queue.chains[position]
        chain = []
        descriptor = head
        while True:
            self.fetch_slot(queue, descriptor, position)
            chain.append(descriptor)
            index = published.index(descriptor) if descriptor in published else -1
            if index < 0 or index + 1 >= len(published) or len(chain) >= queue.size:
                return chain
            descriptor = published[index + 1]

    def settle(self):
        """Carry every queue's work to completion."""
        progress = True
        while progress:
            progress = False
            while self.doorbells:
                number, index = self.doorbells.pop(0)
                self.apply_known(self.queues[number], index)
            for number in self.order:
                queue = self.queues[number]
                if not queue.enabled:
                    continue
                while u16(queue.known - queue.next_position) != 0:
                    count = claim_count(queue.known, queue.next_position, self.run_limit)
                    first = queue.next_position
                    queue.next_position = u16(first + count)
                    self.run_packets(queue, first, count)
                    progress = True
                    if queue.next_position == queue.known:
                        self.idle(queue)
            if progress:
                for number in self.order:
                    self.event_test(self.queues[number])

    def idle(self, queue):
        """avail_event write, the driver hooks around it, then the read-back."""
        if queue.publish_trigger == 1:
            queue.publish_trigger = 0
            self.make_visible(queue, queue.publish_mode)
        queue.avail_event = queue.known
        if queue.publish_trigger == 2:
            queue.publish_trigger = 0
            self.make_visible(queue, queue.publish_mode)
        self.apply_known(queue, queue.visible_idx)

    def event_test(self, queue):
        if not queue.enabled or queue.used == queue.event.signaled:
            return
        if queue.used_event_at_read is not None:
            queue.used_event = queue.used_event_at_read
            queue.used_event_at_read = None
        if queue.event.test(queue.used_event, queue.used, queue.vector):
            queue.msix += 1

    # steps -------------------------------------------------------------------

    def enable(self, number):
        queue = self.queues[number]
        queue.enabled = True
        queue.avail_idx = queue.visible_idx = queue.kick_old = 0
        queue.known = queue.next_position = queue.used = 0
        queue.event = EventTest()
        queue.avail_event = 0
        queue.used_event = 0
        queue.cached_positions = set()
        queue.slots = {}
        queue.sent = 0
        queue.msix = 0
        queue.ring = {}
        queue.chains = {}

    def check(self):
        self.check_number += 1
        for number in self.order:
            queue = self.queues[number]
            if not queue.enabled:
                continue
            self.checks.append({
                "check": self.check_number,
                "queue": number,
                "sent": u16(queue.sent),
                "used": queue.used,
                "avail_event": queue.avail_event,
                "msix": queue.msix,
                "reads": sorted(queue.reads),
            })
            queue.reads = []

    def step(self, words):
        op = words[0]
        if op == "queue":
            number = int(words[1])
            options = dict(zip(words[2::2], words[3::2]))
            queue = Queue(number=number, size=int(options["size"]), vector=int(options["vector"], 0),
                          event_on="event" in words, used_mod8="mod8" in words)
            assert is_power_of_two_size(queue.size)
            self.queues[number] = queue
            self.order.append(number)
            self.enable(number)
        elif op == "enable":
            self.enable(int(words[1]))
        elif op == "disable":
            self.queues[int(words[1])].enabled = False
        elif op == "limit":
            self.run_limit = int(words[1])
        elif op == "publish":
            self.publish(int(words[1]), [int(w) for w in words[2:]])
        elif op == "avail":
            queue = self.queues[int(words[1])]
            mode = AVAIL_MODES[words[2]]
            trigger = AVAIL_TRIGGERS[words[4]] if len(words) > 3 else 0
            if trigger == 0:
                self.make_visible(queue, mode)
            else:
                queue.publish_trigger = trigger
                queue.publish_mode = mode
        elif op == "doorbell":
            self.doorbells.append((int(words[1]), u16(int(words[2], 0))))
        elif op == "used_event":
            queue = self.queues[int(words[1])]
            if len(words) > 3:
                queue.used_event_at_read = u16(int(words[2], 0))
            else:
                queue.used_event = u16(int(words[2], 0))
        elif op == "release":
            self.settle()
            self.release(int(words[1]))
        elif op in ("quiet", "completions", "wait", "expect_hold"):
            pass
        elif op == "check":
            self.check()
        else:
            raise ValueError(f"unknown step {op}")
        if op in ("quiet", "release", "expect_hold"):
            self.settle()


AVAIL_MODES = {"none": KICK_NONE, "event": KICK_EVENT, "held": KICK_HELD,
               "always": KICK_ALWAYS, "held_always": KICK_HELD_ALWAYS}
AVAIL_TRIGGERS = {"accept": 1, "ack": 2}


def parse_scenario(text):
    steps = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            steps.append(line.split())
    return steps


def run_scenario(text):
    scenario = Scenario()
    for words in parse_scenario(text):
        scenario.step(words)
    return scenario
