# Crocodile-DMX reference model

import random

WORDS = 1024
ROWS = 128
LANES = 8
BANKS = 4
MAX_SLOTS = 256
OVERFLOW_PER_WORD = 6
WORDS_PER_BANK_IN_OVERFLOW = 2
MARKER_HEADER = 0xF
SEQUENCE_MODULUS = 1 << 16

CAUSE_BITS = {
    "HEADER": 0,
    "BANK": 1,
    "MARKER": 2,
    "SHORT": 3,
    "LONG": 4,
    "EARLY": 5,
    "OVERRUN": 6,
    "CREDIT": 7,
    "FAB_LAST": 8,
    "CREDIT_TIMEOUT": 9,
    "INDEX": 10,
}

CREDIT_TIMEOUT_MAX = 0xFFFF


def bank_of(index):
    return (index >> 1) & 3


def lane_of(index):
    return index & 7


def row_of(index):
    return index >> 3


class Size:
    """Word count of a revision and the sizes that follow from it."""

    def __init__(self, words=WORDS):
        assert words in (512, 1024), f"no revision has {words} words"
        self.words = words
        self.rows = words // LANES
        self.max_slots = MAX_SLOTS * words // WORDS
        # Received overflow indices at or above this are the framing error INDEX
        self.index_limit = words
        self.prefix = "" if words == WORDS else f"p{words}_"


FULL_SIZE = Size(WORDS)


class FramingError(Exception):
    def __init__(self, cause, detail="", others=()):
        causes = [cause] + [other for other in others if other != cause]
        super().__init__(f"{' and '.join(causes)}: {detail}")
        self.cause = cause
        self.causes = set(causes)


class SlotTable:
    """S entries of 64 bits; entry bits 9b+6..9b give bank b's row, 9b+7 and 9b+8 its valid bits."""

    def __init__(self, entries, slots=None, size=FULL_SIZE):
        self.size = size
        self.entries = [int(entry) & ((1 << 64) - 1) for entry in entries]
        assert len(self.entries) <= size.max_slots
        self.slots = len(self.entries) if slots is None else min(int(slots), size.max_slots)
        assert self.slots <= len(self.entries)

    @staticmethod
    def make_entry(banks, upper=0):
        """banks: list of four (row, valid_low, valid_high) tuples."""
        entry = 0
        for bank, (row, valid_low, valid_high) in enumerate(banks):
            field = (row & 0x7F) | (int(bool(valid_low)) << 7) | (int(bool(valid_high)) << 8)
            entry |= field << (9 * bank)
        return entry | ((upper & ((1 << 28) - 1)) << 36)

    @staticmethod
    def decode(entry):
        fields = []
        for bank in range(BANKS):
            field = (entry >> (9 * bank)) & 0x1FF
            fields.append((field & 0x7F, (field >> 7) & 1, (field >> 8) & 1))
        return fields

    def slot_words(self, slot):
        """Word indices carried by scheduled word `slot`, as (lane, index) pairs.

        The row field keeps 7 bits, and a revision with fewer rows reads it modulo its row count.
        """
        carried = []
        for bank, (field, valid_low, valid_high) in enumerate(self.decode(self.entries[slot])):
            row = field % self.size.rows
            if valid_low:
                carried.append((2 * bank, 8 * row + 2 * bank))
            if valid_high:
                carried.append((2 * bank + 1, 8 * row + 2 * bank + 1))
        return carried

    def scheduled_map(self):
        scheduled = set()
        for slot in range(self.slots):
            scheduled.update(index for _, index in self.slot_words(slot))
        return scheduled


class Sampler:
    """Transmit side: shadow comparison and classification of changed words."""

    def __init__(self, size=FULL_SIZE):
        self.size = size
        self.initialize()
        self.scheduled = set()

    def initialize(self):
        self.shadow = [0] * self.size.words

    def set_schedule(self, table):
        self.scheduled = table.scheduled_map()

    def sample(self, image):
        changed = [index for index in range(self.size.words) if image[index] != self.shadow[index]]
        self.shadow = list(image)
        unscheduled = [index for index in changed if index not in self.scheduled]
        return changed, unscheduled


class BufferModel:
    """Write buffer law of one receive bank: occupancy(t+1) = occupancy(t) + inserts(t) - drain(t)."""

    def __init__(self, depth):
        self.depth = depth
        self.occupancy = [0] * BANKS

    def room(self, bank):
        drain = 1 if self.occupancy[bank] > 0 else 0
        return self.depth - self.occupancy[bank] + drain

    def step(self, inserts):
        for bank in range(BANKS):
            drain = 1 if self.occupancy[bank] > 0 else 0
            after = self.occupancy[bank] + inserts[bank] - drain
            if after > self.depth:
                raise FramingError("OVERRUN", f"bank {bank} at {after} of {self.depth}")
            self.occupancy[bank] = after


def scheduled_word(table, slot, image):
    word = 0
    for lane, index in table.slot_words(slot):
        word |= image[index] << (32 * lane)
    return word


def scheduled_inserts(table, slot):
    inserts = [0] * BANKS
    for bank, (_, valid_low, valid_high) in enumerate(SlotTable.decode(table.entries[slot])):
        if valid_low or valid_high:
            inserts[bank] = 1
    return inserts


def overflow_word(slots):
    assert 1 <= len(slots) <= OVERFLOW_PER_WORD
    word = len(slots) << 252
    for position, (index, value) in enumerate(slots):
        word |= ((index << 32) | value) << (42 * position)
    return word


def marker_word(sequence, overflow_words):
    return (MARKER_HEADER << 252) | ((sequence % SEQUENCE_MODULUS) << 16) | (overflow_words & 0xFFFF)


def pack_overflow(pending, buffers):
    """Greedy packing in list order: up to six words, two per bank, within each bank's room."""
    pending = list(pending)
    words = []
    while pending:
        taken = []
        count = [0] * BANKS
        remaining = []
        for index, value in pending:
            bank = bank_of(index)
            fits = (len(taken) < OVERFLOW_PER_WORD and count[bank] < WORDS_PER_BANK_IN_OVERFLOW
                    and count[bank] < buffers.room(bank))
            if fits:
                taken.append((index, value))
                count[bank] += 1
            else:
                remaining.append((index, value))
        assert taken, "a bank always drains, so one word always fits"
        buffers.step(count)
        words.append(overflow_word(taken))
        pending = remaining
    return words


def build_frame(table, image, overflow_indices, sequence, depth):
    """A frame as the far-end model sends it: scheduled words, packed overflow words, marker."""
    buffers = BufferModel(depth)
    words = []
    for slot in range(table.slots):
        words.append(scheduled_word(table, slot, image))
        buffers.step(scheduled_inserts(table, slot))
    overflow = pack_overflow([(index, image[index]) for index in overflow_indices], buffers)
    words.extend(overflow)
    words.append(marker_word(sequence, len(overflow)))
    return words, len(overflow)


class Receiver:
    """Receive side: parses frames against the RX table and keeps the committed image."""

    def __init__(self, depth, size=FULL_SIZE):
        self.depth = depth
        self.size = size
        self.initialize()

    def initialize(self):
        self.image = [0] * self.size.words
        self.sequence = 0

    def receive(self, table, words):
        """Checks one frame (the words of one run of pcs_rx_valid) and commits it."""
        pending = {}
        buffers = BufferModel(self.depth)
        overflow_words = 0
        if len(words) <= table.slots:
            raise FramingError("SHORT", "frame ends within the scheduled section")
        for slot in range(table.slots):
            for lane, index in table.slot_words(slot):
                pending[index] = (words[slot] >> (32 * lane)) & 0xFFFFFFFF
            buffers.step(scheduled_inserts(table, slot))
        position = table.slots
        while True:
            if position >= len(words):
                raise FramingError("SHORT", "valid fell before the marker")
            word = words[position]
            header = word >> 252
            if header == MARKER_HEADER:
                break
            if not 1 <= header <= OVERFLOW_PER_WORD:
                raise FramingError("HEADER", f"header {header:x} at word {position}")
            # BANK counts every slot below the count by index[2:1], whatever the index's top bit
            count = [0] * BANKS
            out_of_range = []
            for slot in range(header):
                field = (word >> (42 * slot)) & ((1 << 42) - 1)
                index = field >> 32
                count[bank_of(index)] += 1
                if index >= self.size.index_limit:
                    out_of_range.append(index)
                pending[index] = field & 0xFFFFFFFF
            causes = []
            if max(count) > WORDS_PER_BANK_IN_OVERFLOW:
                causes.append("BANK")
            if out_of_range:
                causes.append("INDEX")
            if causes:
                raise FramingError(causes[0], f"{max(count)} words for one bank, indices {out_of_range} at word {position}",
                                   causes[1:])
            buffers.step(count)
            overflow_words += 1
            position += 1
        marker = words[position]
        if (marker & 0xFFFF) != overflow_words or ((marker >> 16) & 0xFFFF) != self.sequence:
            raise FramingError("MARKER", f"count {marker & 0xFFFF} sequence {(marker >> 16) & 0xFFFF}")
        if position != len(words) - 1:
            raise FramingError("LONG", "word after the marker")
        for index, value in pending.items():
            self.image[index] = value
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        return overflow_words


class End:
    """One end of the link: transmit sampler and far-end-style frame builder over one schedule."""

    def __init__(self, depth, size=FULL_SIZE):
        self.size = size
        self.sampler = Sampler(size)
        self.depth = depth
        self.table = SlotTable([], 0, size)
        self.sequence = 0
        self.image = [0] * size.words

    def initialize(self):
        self.sampler.initialize()
        self.sequence = 0
        self.image = [0] * self.size.words

    def set_schedule(self, table):
        self.table = table
        self.sampler.set_schedule(table)

    def cycle(self, image):
        changed, unscheduled = self.sampler.sample(image)
        self.image = list(image)
        words, overflow_count = build_frame(self.table, image, unscheduled, self.sequence, self.depth)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        return changed, unscheduled, words, overflow_count


def lockstep_trace(cycles, rng, far_ahead=False):
    """Abstract two-end lockstep run with random latencies; returns the per-end event log.

    Each end samples cycle n only once its stall for cycle n-1 has cleared, sends frame n after
    sampling it and after the credit of frame n-1, lands the far frame, commits it once the previous
    stream-out has finished and streams it out once its own beat 127 of cycle n has been taken.
    Raises AssertionError when a rule-abiding pair breaks an ordering rule (an early frame, or a
    stream-out of frame n before its own cycle n was sampled).
    """
    time = 0
    ends = []
    for _ in range(2):
        ends.append({"sampled": -1, "sent": -1, "credited": -1, "landed": -1, "committed": -1,
                     "streamed": -1, "sample_ready_at": 0, "log": []})
    events = []
    while min(end["streamed"] for end in ends) < cycles - 1:
        time += 1
        progressed = False
        for number, end in enumerate(ends):
            far = ends[1 - number]
            n = end["sampled"] + 1
            stall_clear = end["sent"] >= n - 1 and end["credited"] >= n - 1 and end["streamed"] >= n - 1
            marker_sent = end["sent"] >= n - 1
            if n < cycles and marker_sent and stall_clear and time >= end["sample_ready_at"]:
                end["sampled"] = n
                end["sample_ready_at"] = time + (1 if far_ahead and number == 1 else rng.randint(1, 40))
                end["log"].append((time, "sampled", n))
                progressed = True
            n = end["sent"] + 1
            if n <= end["sampled"] and end["credited"] >= n - 1:
                assert far["committed"] >= n - 1, f"frame {n} would arrive early"
                end["sent"] = n
                events.append((time + rng.randint(1, 3), number, n))
                end["log"].append((time, "sent", n))
                progressed = True
        for event in sorted(events):
            when, sender, n = event
            if when <= time:
                events.remove(event)
                receiver = ends[1 - sender]
                receiver["landed"] = n
                ends[sender]["credited"] = n
                progressed = True
        for end in ends:
            n = end["committed"] + 1
            if n <= end["landed"] and end["streamed"] >= n - 1:
                end["committed"] = n
                progressed = True
            n = end["streamed"] + 1
            if n <= end["committed"] and end["sampled"] >= n:
                end["streamed"] = n
                end["log"].append((time, "streamed", n))
                progressed = True
        assert progressed or events or time < 10 ** 6, "lockstep deadlock"
        assert time < 10 ** 6, "lockstep run did not finish"
    return ends


def watchdog_fire(marker, timeout, credits):
    """Firing cycle of the credit watchdog for a frame whose marker is on pcs_tx in cycle `marker`, or None.

    `timeout` is CREDIT_TIMEOUT and `credits` the cycles of the ctl_credit_in pulses. A pulse from marker + 1 to
    marker + timeout - 1 returns the credit in time; a pulse in the marker's own cycle is the previous frame's.
    """
    if not 0 <= timeout <= CREDIT_TIMEOUT_MAX:
        raise ValueError(f"CREDIT_TIMEOUT {timeout} out of range")
    if timeout == 0:
        return None
    if any(marker < credit < marker + timeout for credit in credits):
        return None
    return marker + timeout


def watchdog_self_test():
    """The firing rule at its boundaries, with the limits and credit delays that the bench's trials use."""
    marker = 1000
    cases = [
        (10, [marker + 9], None),
        (10, [marker + 10], marker + 10),
        (10, [marker + 10, marker + 15], marker + 10),
        (10, [], marker + 10),
        (40, [marker + 80], marker + 40),
        (10, [marker], marker + 10),
        (10, [marker, marker + 1], None),
        (1, [marker + 1], marker + 1),
        (1, [], marker + 1),
        (2, [marker + 1], None),
        (0, [], None),
        (0, [marker + 70000], None),
        (64, [marker + 6], None),
        (CREDIT_TIMEOUT_MAX, [], marker + CREDIT_TIMEOUT_MAX),
        (CREDIT_TIMEOUT_MAX, [marker + CREDIT_TIMEOUT_MAX - 1], None),
    ]
    for timeout, credits, expected in cases:
        fire = watchdog_fire(marker, timeout, credits)
        assert fire == expected, f"limit {timeout}, credits {credits}: fires at {fire}, expected {expected}"
    for bad in (-1, CREDIT_TIMEOUT_MAX + 1):
        try:
            watchdog_fire(marker, bad, [])
        except ValueError:
            continue
        raise AssertionError(f"limit {bad} accepted")
    assert CAUSE_BITS["CREDIT_TIMEOUT"] == 9


def random_value(rng, old):
    value = rng.getrandbits(32)
    while value == old:
        value = rng.getrandbits(32)
    return value


def self_test(seed=1, size=FULL_SIZE):
    """Checks the model against itself: frames decode to the sent image, injected faults to their cause."""
    rng = random.Random(seed)
    depth = 8
    entries = []
    for _ in range(16):
        entries.append(SlotTable.make_entry([(rng.randrange(size.rows), 1, rng.randrange(2)) for _ in range(BANKS)]))
    table = SlotTable(entries, size=size)
    sender = End(4, size)
    sender.set_schedule(table)
    receiver = Receiver(depth, size)
    image = [0] * size.words
    for cycle in range(6):
        for index in rng.sample(range(size.words), (200 if cycle else 600) * size.words // WORDS):
            image[index] = random_value(rng, image[index])
        _, _, words, _ = sender.cycle(image)
        receiver.receive(table, words)
        assert receiver.image == image, "receive image differs from the sent image"

    faults = {}
    base = list(image)
    for index in range(0, 64, 8):
        base[index] = random_value(rng, base[index])
    sender_copy = End(4, size)
    sender_copy.set_schedule(SlotTable([], 0, size))
    _, _, words, _ = sender_copy.cycle(base)
    three = overflow_word([(0, 1), (1, 2), (8, 3)])
    faults["BANK"] = [three, marker_word(0, 1)]
    faults["HEADER"] = [7 << 252, marker_word(0, 1)]
    faults["MARKER"] = words[:-1] + [words[-1] + 1]
    faults["SHORT"] = words[:-1]
    faults["LONG"] = words + [words[0]]
    faults["OVERRUN"] = [overflow_word([(0, 1), (1, 2)])] * (depth + 2) + [marker_word(0, depth + 2)]
    for cause, frame in faults.items():
        try:
            Receiver(depth, size).receive(SlotTable([], 0, size), frame)
        except FramingError as error:
            assert error.cause == cause, f"{cause} reported as {error.cause}"
        else:
            raise AssertionError(f"{cause} not detected")

    if size.index_limit < 1 << 10:
        index_self_test(size, depth)

    for trial in range(20):
        lockstep_trace(6, random.Random(trial), far_ahead=bool(trial & 1))

    watchdog_self_test()


def index_self_test(size, depth):
    """Indices at and above the word count, alone and with BANK, and the row field read modulo the rows."""
    limit = size.index_limit
    cases = [
        ([(limit, 1)], {"INDEX"}),
        ([(2, 1), (limit + 5, 2), (1023, 3)], {"INDEX"}),
        ([(0, 1), (1, 2), (limit, 3)], {"BANK", "INDEX"}),
        ([(0, 1), (1, 2), (8, 3)], {"BANK"}),
    ]
    for slots, expected in cases:
        try:
            Receiver(depth, size).receive(SlotTable([], 0, size), [overflow_word(slots), marker_word(0, 1)])
        except FramingError as error:
            assert error.causes == expected, f"slots {slots}: {error.causes}, expected {expected}"
        else:
            raise AssertionError(f"slots {slots}: no framing error")

    # A slot at or above the count is not checked
    word = overflow_word([(3, 1), (4, 2)]) | (limit << (42 * 2 + 32))
    Receiver(depth, size).receive(SlotTable([], 0, size), [word, marker_word(0, 1)])

    # Row fields of 64 and more address the row modulo the row count at both ends
    aliased = SlotTable([SlotTable.make_entry([(size.rows + 3, 1, 1)] * BANKS)], size=size)
    assert {index for _, index in aliased.slot_words(0)} == set(range(24, 32))
