#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dmx_model import (BANKS, FULL_SIZE, End, Receiver, Size, SlotTable, random_value, self_test)

CASE_MAGIC = 0x444D5843
CASE_END = 0x454E4421
NO_TABLE = 0xFFFFFFFF
FLAG_RESTART = 1
FLAG_FAR_END = 2

# The far-end model sends against the smallest accepted buffer depth, so it suits any depth from 4 to 16.
FAR_TX_DEPTH = 4
# Depth used by the model's own receivers; only a legal frame reaches them, so any accepted depth works.
MODEL_RX_DEPTH = 4

COMMAND = "python3 models/reference/generate.py"


class Case:
    """Records of one bench run: stimulus for both ends and the checksum of the expected streamed image."""

    def __init__(self, name, far_end, seed, size):
        self.name = size.prefix + name
        self.size = size
        self.far_end = far_end
        self.rng = random.Random(seed)
        self.tables = []
        self.records = []
        self.near = End(MODEL_RX_DEPTH, size)
        self.far = End(FAR_TX_DEPTH, size)
        self.near_receiver = Receiver(MODEL_RX_DEPTH, size)
        self.far_receiver = Receiver(MODEL_RX_DEPTH, size)
        self.near_table = None
        self.far_table = None
        self.pending_restart = True
        self.near_source = [0] * size.words
        self.far_source = [0] * size.words
        self.notes = []

    def table(self, entries, slots=None):
        self.tables.append(SlotTable(entries, slots, self.size))
        return len(self.tables) - 1

    def schedule(self, near_table, far_table=None):
        self.near_table = near_table
        self.near.set_schedule(self.tables[near_table])
        if self.far_end:
            self.far_table = far_table
            self.far.set_schedule(self.tables[far_table])

    def restart(self):
        self.pending_restart = True

    def cycle(self, near_image, far_image=None, note=""):
        restart = self.pending_restart
        self.pending_restart = False
        if restart:
            for end in (self.near, self.far):
                end.initialize()
            self.near_receiver.initialize()
            self.far_receiver.initialize()
            self.near_source = [0] * self.size.words
            self.far_source = [0] * self.size.words

        near_table = self.tables[self.near_table]
        _, near_unscheduled, near_words, _ = self.near.cycle(near_image)
        if self.far_end:
            self.far_receiver.receive(near_table, near_words)
            assert self.far_receiver.image == list(near_image), f"{self.name}: far receive image"
            far_table = self.tables[self.far_table]
            _, far_unscheduled, far_words, far_overflow_words = self.far.cycle(far_image)
            self.near_receiver.receive(far_table, far_words)
            expected = list(far_image)
        else:
            self.near_receiver.receive(near_table, near_words)
            far_unscheduled, far_overflow_words = [], 0
            expected = list(near_image)
        assert self.near_receiver.image == expected, f"{self.name}: receive image"

        record = {
            "flags": (FLAG_RESTART if restart else 0) | (FLAG_FAR_END if self.far_end else 0),
            "near_table": self.near_table,
            "far_table": self.far_table if self.far_end else NO_TABLE,
            "near_delta": delta(self.near_source, near_image),
            "near_overflow": near_unscheduled,
            "far_delta": delta(self.far_source, far_image) if self.far_end else [],
            "far_overflow": far_unscheduled,
            "far_overflow_words": far_overflow_words,
            "stream_checksum": image_checksum(expected),
        }
        self.near_source = list(near_image)
        if self.far_end:
            self.far_source = list(far_image)
        self.records.append(record)
        self.notes.append(f"record {len(self.records) - 1}: {note}" if note else f"record {len(self.records) - 1}")
        return len(self.records) - 1

    def words(self):
        out = [CASE_MAGIC, 1, len(self.tables), len(self.records)]
        for table in self.tables:
            out += [table.slots, len(table.entries)]
            for entry in table.entries:
                out += [entry & 0xFFFFFFFF, entry >> 32]
        for record in self.records:
            out += [record["flags"], record["near_table"], record["far_table"]]
            out += pairs(record["near_delta"])
            out += [len(record["near_overflow"])] + record["near_overflow"]
            out += pairs(record["far_delta"])
            out += [len(record["far_overflow"])] + record["far_overflow"]
            out += [record["far_overflow_words"], record["stream_checksum"]]
        out.append(CASE_END)
        return out

    def write(self, folder):
        words = self.words()
        path = os.path.join(folder, f"{self.name}.hex")
        command = COMMAND if self.size.words == FULL_SIZE.words else f"{COMMAND} --words {self.size.words}"
        with open(path, "w") as handle:
            handle.write(f"// Generated by {command}; do not edit.\n")
            handle.write(f"// Run {self.name}: {len(self.tables)} slot tables, {len(self.records)} records, "
                         f"{len(words)} words.\n")
            for note in self.notes:
                handle.write(f"// {note}\n")
            for start in range(0, len(words), 8):
                handle.write(" ".join(f"{word:x}" for word in words[start:start + 8]) + "\n")
        return path, len(words)


def image_checksum(image):
    """FNV-1a over the image's words, which the bench repeats on the image it expects to stream."""
    checksum = 0x811C9DC5
    for value in image:
        checksum = ((checksum ^ value) * 0x01000193) & 0xFFFFFFFF
    return checksum


def delta(old, new):
    return [(index, new[index]) for index in range(len(new)) if new[index] != old[index]]


def pairs(changes):
    out = [len(changes)]
    for index, value in changes:
        out += [index, value]
    return out


def changed(rng, image, indices):
    image = list(image)
    for index in indices:
        image[index] = random_value(rng, image[index])
    return image


def random_changes(rng, image, fraction, hot=(), hot_fraction=0.0):
    hot = set(hot)
    chosen = []
    for index in range(len(image)):
        rate = hot_fraction if index in hot else fraction
        if rng.random() < rate:
            chosen.append(index)
    return changed(rng, image, chosen)


def random_table(rng, slots, fill=0.75, exclude=(), upper_bits=False, rows=FULL_SIZE.rows, aliased=False):
    """Random entries; with aliased set, the row field's top bit is set at random, which adds a whole
    number of row counts to the field (a revision with fewer rows than the field holds)."""
    exclude = set(exclude)
    entries = []
    for _ in range(slots):
        banks = []
        for bank in range(BANKS):
            row = rng.randrange(rows)
            if aliased:
                row += rows * rng.randrange(2)
            low = rng.random() < fill and (8 * (row % rows) + 2 * bank) not in exclude
            high = rng.random() < fill and (8 * (row % rows) + 2 * bank + 1) not in exclude
            banks.append((row, low, high))
        upper = rng.getrandbits(28) if upper_bits and rng.random() < 0.25 else 0
        entries.append(SlotTable.make_entry(banks, upper))
    return entries


def distinct_rows_table(rng, slots, row_count):
    """Scheduled words on distinct rows of each bank, both halves valid: 8 words a slot."""
    rows = [rng.sample(range(row_count), slots) for _ in range(BANKS)]
    return [SlotTable.make_entry([(rows[bank][slot], 1, 1) for bank in range(BANKS)]) for slot in range(slots)]


def lane_words(lanes, rows):
    return [8 * row + lane for row in rows for lane in lanes]


# Runs

def workload(seed, size):
    case = Case("workload", far_end=False, seed=seed, size=size)
    rng = case.rng
    hot_table = case.table(distinct_rows_table(rng, 32, size.rows))
    case.schedule(hot_table)
    hot = case.tables[hot_table].scheduled_map()
    image = [0] * size.words
    image = random_changes(rng, image, 0.15)
    case.cycle(image, note="start from zero, 15% of words set")
    for number in range(1, 12):
        image = random_changes(rng, image, 0.04, hot, 0.5)
        case.cycle(image, note=f"cycle {number}, scheduled words change at 50%, others at 4%")
    return case


def schedule_full(seed, size):
    case = Case("schedule_full", far_end=True, seed=seed, size=size)
    rng = case.rng
    rows = size.rows
    last = size.max_slots - 1
    # Revisions with fewer rows than the row field holds get tables whose fields alias rows, at both ends
    aliased = rows < FULL_SIZE.rows
    near_entries = random_table(rng, size.max_slots, fill=0.6, upper_bits=True, rows=rows, aliased=aliased)
    # Give the last entry words that no other entry schedules, so a map built short of it loses them.
    covered = SlotTable(near_entries[:last], size=size).scheduled_map()
    unique = [index for index in rng.sample(range(size.words), size.words) if index not in covered]
    banks = []
    for bank in range(BANKS):
        pick = next(index for index in unique if (index >> 1) & 3 == bank)
        banks.append((pick >> 3, 1 - (pick & 1), pick & 1))
    near_entries[last] = SlotTable.make_entry(banks)
    near_a = case.table(near_entries)
    far_a = case.table(random_table(rng, size.max_slots, fill=0.5, rows=rows, aliased=aliased))
    full = [SlotTable.make_entry([(slot, 1, 1)] * BANKS) for slot in range(rows)]
    full += random_table(rng, size.max_slots - rows, fill=0.3, rows=rows)
    near_b = case.table(full)
    far_b = case.table(random_table(rng, 100 * size.max_slots // FULL_SIZE.max_slots, fill=0.8, rows=rows))
    case.schedule(near_a, far_a)
    near, far = [0] * size.words, [0] * size.words
    for number in range(4):
        near = random_changes(rng, near, 0.12)
        far = random_changes(rng, far, 0.12)
        unique_words = [8 * row + 2 * bank + high for bank, (row, low, high) in enumerate(banks)]
        near = changed(rng, near, unique_words)
        case.cycle(near, far, note=f"{size.max_slots}-slot schedules, cycle {number}")
    case.schedule(near_b, far_b)
    for number in range(3):
        near = random_changes(rng, near, 0.12)
        far = random_changes(rng, far, 0.12)
        case.cycle(near, far, note=f"after the schedule change, cycle {number}")
    if size.words < FULL_SIZE.words:
        # The longest frame: a full far table that carries no word, then every far word in an overflow word of
        # its own, which the far end sends on request
        far_c = case.table(random_table(rng, size.max_slots, fill=0.0, rows=rows, aliased=True))
        case.schedule(near_b, far_c)
        near = random_changes(rng, near, 0.12)
        far = changed(rng, far, range(size.words))
        case.cycle(near, far, note=f"far table of {size.max_slots} empty slots, every far word changes: "
                                   f"{size.max_slots + size.words + 1} link words at one word an overflow word")
    return case


def spill_and_lane(seed, size):
    case = Case("spill_and_lane", far_end=False, seed=seed, size=size)
    rng = case.rng
    rows = range(size.rows)
    # At 512 words lane 3 is left out of the schedule, so that one lane spills with no scheduled row
    unscheduled_lane = 3 if size.words < FULL_SIZE.words else None
    exclude = lane_words([unscheduled_lane], rows) if unscheduled_lane is not None else ()
    table = case.table(random_table(rng, 4, rows=size.rows, exclude=exclude))
    case.schedule(table)
    image = [0] * size.words
    image = changed(rng, image, range(size.words))
    case.cycle(image, note="every word changes")
    image = changed(rng, image, range(size.words))
    case.cycle(image, note="every word changes again")
    image = changed(rng, image, lane_words([0], rows))
    case.cycle(image, note="lane 0 changes in every row")
    image = changed(rng, image, lane_words([5], rows))
    case.cycle(image, note="lane 5 changes in every row")
    image = changed(rng, image, lane_words([0, 2, 4, 6], rows))
    case.cycle(image, note="the even lanes change in every row")
    image = changed(rng, image, lane_words([1, 3, 5, 7], rows))
    case.cycle(image, note="the odd lanes change in every row")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="5% of words change")
    # Seven backlogged FIFOs and one that runs dry early, so that the round-robin pointer steps past one FIFO
    image = changed(rng, image, lane_words([0, 1, 2, 4, 5, 6, 7], rows) + lane_words([3], range(2)))
    case.cycle(image, note="every lane but 3 changes in every row, lane 3 in rows 0 and 1")
    image = changed(rng, image, lane_words([0, 1, 2, 3, 4, 5, 7], rows) + lane_words([6], range(5)))
    case.cycle(image, note="every lane but 6 changes in every row, lane 6 in rows 0 to 4")
    if unscheduled_lane is not None:
        image = changed(rng, image, lane_words([unscheduled_lane], rows))
        case.cycle(image, note=f"lane {unscheduled_lane} changes in every row, none of its words scheduled")
    return case


def bank_skew(seed, size):
    case = Case("bank_skew", far_end=False, seed=seed, size=size)
    rng = case.rng
    rows = size.rows
    table = case.table([], 0)
    case.schedule(table)
    image = [0] * size.words
    image = random_changes(rng, image, 0.02)
    case.cycle(image, note="few changes")
    image = changed(rng, image, lane_words([0, 1], range(rows)))
    case.cycle(image, note=f"skewed: lanes 0 and 1 of every row, {2 * rows} words for bank 0")
    image = changed(rng, image, lane_words([0, 1], range(32)))
    case.cycle(image, note="skewed: 64 words in lanes 0 and 1")
    image = changed(rng, image, rng.sample(range(size.words), 64))
    case.cycle(image, note="64 words spread over the banks")
    for bank in range(1, 4):
        image = changed(rng, image, lane_words([2 * bank, 2 * bank + 1], range(64)))
        case.cycle(image, note=f"skewed: 128 words for bank {bank}")
    return case


def resets(seed, size):
    case = Case("resets", far_end=True, seed=seed, size=size)
    rng = case.rng
    near_table = case.table(random_table(rng, 8, rows=size.rows))
    far_table = case.table(random_table(rng, 6, rows=size.rows))
    case.schedule(near_table, far_table)
    near, far = [0] * size.words, [0] * size.words

    def step(near_rate, far_rate, note):
        nonlocal near, far
        near = random_changes(rng, near, near_rate)
        far = random_changes(rng, far, far_rate)
        return case.cycle(near, far, note=note)

    step(0.08, 0.08, "start")
    step(0.03, 0.03, "traffic")
    step(0.03, 0.03, "APB reset in mid-traffic")
    step(0.03, 0.03, "traffic after the APB reset")
    step(0.03, 0.15, "core reset while the far frame is received")
    case.restart()
    case.cycle(near, far, note="restart: the interrupted cycle again")
    step(0.03, 0.03, "traffic")
    step(0.15, 0.03, "core reset while this end's frame is sent")
    case.restart()
    case.cycle(near, far, note="restart: the interrupted cycle again")
    step(0.03, 0.03, "core reset after 50 beats")
    case.restart()
    case.cycle(near, far, note="restart: the interrupted cycle again")
    step(0.03, 0.03, "fab_in_last high on beat 5")
    step(0.03, 0.03, f"fab_in_last low on beat {size.rows - 1}")
    case.restart()
    case.cycle(near, far, note="restart after INIT")
    step(0.03, 0.03, "traffic")
    step(0.03, 0.03, "long link delay: traffic")
    step(0.03, 0.15, "long link delay: core reset in mid-frame")
    case.restart()
    case.cycle(near, far, note="long link delay: restart, the interrupted cycle again")
    step(0.03, 0.03, "long link delay: traffic after the restart")
    step(0.03, 0.03, "one cycle apart: both ends complete this cycle")
    resume_near, resume_far = list(near), list(far)
    step(0.03, 0.3, "one cycle apart: the far end sends this cycle and is reset")
    case.restart()
    case.cycle(resume_near, resume_far, note="one cycle apart: both resume at the cycle before")
    step(0.03, 0.03, "one cycle apart: traffic after the restart")
    return case


def enables(seed, size):
    case = Case("enables", far_end=False, seed=seed, size=size)
    rng = case.rng
    entries = random_table(rng, min(160, size.max_slots), fill=0.5, exclude=[5], rows=size.rows)
    banks = SlotTable.decode(entries[0])
    banks[2] = (0, 0, 1)
    entries[0] = SlotTable.make_entry(banks)
    with_word_5 = case.table(entries)
    without_word_5 = case.table(random_table(rng, 80, fill=0.5, exclude=[5], rows=size.rows))
    assert 5 in case.tables[with_word_5].scheduled_map()
    assert 5 not in case.tables[without_word_5].scheduled_map()
    case.schedule(with_word_5)
    image = [0] * size.words
    image = random_changes(rng, image, 0.2)
    case.cycle(image, note="start")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="TX_EN cleared in mid-frame")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="RX_EN cleared in mid-frame")
    image = changed(rng, random_changes(rng, image, 0.05), [5])
    case.cycle(image, note="word 5 changes while scheduled")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="TX_EN cleared in mid-frame, then the schedule change")
    case.schedule(without_word_5)
    image = changed(rng, random_changes(rng, image, 0.05), [5])
    case.cycle(image, note="word 5 changes, no longer scheduled")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="traffic")
    case.restart()
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="restart after INIT")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="traffic")
    return case


FRAMING_FAULTS = ["BANK", "HEADER", "MARKER_COUNT", "MARKER_SEQUENCE", "SHORT", "SHORT_SCHEDULED",
                  "LONG", "EARLY", "EARLY_AFTER_CREDIT", "OVERRUN", "CREDIT"]
# Received indices of 512 or more, in the first, a middle and the last overflow word, with BANK in one word,
# in the word that would overrun a bank, and in the first word of an early frame, which needs S_rx = 0
INDEX_FAULTS = ["INDEX_FIRST", "INDEX_MIDDLE", "INDEX_LAST", "INDEX_BANK", "INDEX_OVERRUN", "INDEX_EARLY"]


def framing_errors(seed, size):
    case = Case("framing_errors", far_end=True, seed=seed, size=size)
    rng = case.rng
    rows = size.rows
    near_table = case.table(random_table(rng, 4, rows=rows))
    far_table = case.table(random_table(rng, 4, rows=rows))
    case.schedule(near_table, far_table)
    faults = FRAMING_FAULTS + (INDEX_FAULTS if size.index_limit < 1 << 10 else [])
    for fault in faults:
        if fault == "INDEX_EARLY":
            case.schedule(near_table, case.table([], 0))
        case.restart()
        near = random_changes(rng, [0] * size.words, 0.03)
        far = random_changes(rng, [0] * size.words, 0.03)
        case.cycle(near, far, note=f"{fault}: first cycle")
        near = random_changes(rng, near, 0.03)
        far = random_changes(rng, far, 0.1)
        case.cycle(near, far, note=f"{fault}: cycle whose stream-out is held")
        near = random_changes(rng, near, 0.03)
        if fault.endswith("OVERRUN"):
            far = changed(rng, far, lane_words([0, 1], range(40)))
        else:
            # Rows near the end, streamed after the faulty frame has arrived
            far = changed(rng, far, lane_words([0, 1, 4, 7], range(rows - 16, rows)))
        case.cycle(near, far, note=f"{fault}: faulty frame")
    return case


def backpressure(seed, size):
    case = Case("backpressure", far_end=True, seed=seed, size=size)
    rng = case.rng
    near_table = case.table(random_table(rng, 8, rows=size.rows))
    far_table = case.table(random_table(rng, 12, rows=size.rows))
    case.schedule(near_table, far_table)
    near, far = [0] * size.words, [0] * size.words
    for number in range(8):
        near = random_changes(rng, near, 0.05)
        far = random_changes(rng, far, 0.15)
        case.cycle(near, far, note=f"cycle {number}, 15% of far words change")
    for bank in range(BANKS):
        near = random_changes(rng, near, 0.05)
        far = changed(rng, far, lane_words([2 * bank, 2 * bank + 1], range(64)))
        case.cycle(near, far, note=f"skewed far traffic: 128 words for bank {bank}")
    return case


def farend(seed, size):
    case = Case("farend", far_end=True, seed=seed, size=size)
    rng = case.rng
    rows = size.rows
    near_table = case.table(random_table(rng, 16, rows=rows))
    far_a = case.table(random_table(rng, 40, rows=rows))
    far_b = case.table(random_table(rng, 24, rows=rows))
    case.schedule(near_table, far_a)
    near, far = [0] * size.words, [0] * size.words
    for number in range(6):
        near = random_changes(rng, near, 0.08)
        far = random_changes(rng, far, 0.08)
        case.cycle(near, far, note=f"far end one cycle ahead, cycle {number}")
    case.schedule(near_table, far_b)
    for number in range(4):
        near = random_changes(rng, near, 0.08)
        far = random_changes(rng, far, 0.08)
        case.cycle(near, far, note=f"after the far end's schedule change, cycle {number}")
    # This end's frame of the next cycle uses its new table; the far end sent its frame before the change
    near_c = case.table(random_table(rng, 12, rows=rows))
    far_c = case.table(random_table(rng, 32, rows=rows))
    case.schedule(near_c, far_b)
    near = random_changes(rng, near, 0.08)
    far = random_changes(rng, far, 0.08)
    case.cycle(near, far, note="schedule change with the far end one cycle ahead")
    case.schedule(near_c, far_c)
    for number in range(2):
        near = random_changes(rng, near, 0.08)
        far = random_changes(rng, far, 0.08)
        case.cycle(near, far, note=f"after the change of both schedules, cycle {number}")
    return case


def parity_table(rows):
    """Every word of the rows with an odd number of set bits, one row of all four banks a slot. A map build that
    compares any one bit of a row wrongly marks a row of the other parity, so a word is lost or sent twice."""
    odd = [row for row in range(rows) if bin(row).count("1") % 2]
    return [SlotTable.make_entry([(row, 1, 1)] * BANKS) for row in odd]


def registers(seed, size):
    case = Case("registers", far_end=False, seed=seed, size=size)
    rng = case.rng
    if size.words < FULL_SIZE.words:
        table = case.table(parity_table(size.rows))
    else:
        table = case.table(random_table(rng, 24, fill=0.3, rows=size.rows))
    case.schedule(table)
    image = random_changes(rng, [0] * size.words, 0.1)
    case.cycle(image, note="start")
    image = random_changes(rng, image, 0.05)
    case.cycle(image, note="traffic")
    if size.words < FULL_SIZE.words:
        image = changed(rng, image, range(size.words))
        case.cycle(image, note="every word changes, under a table of the rows of odd parity")
    return case


RUNS = [workload, schedule_full, spill_and_lane, bank_skew, resets, enables, framing_errors, backpressure,
        farend, registers]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases under tests/cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, choices=[512, 1024], action="append",
                        help="word count of the revision (1,024, or 512 for p512, whose cases are named p512_*); "
                             "both by default")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for words in arguments.words or [1024, 512]:
        size = Size(words)
        print(f"checking the reference model against itself at {words} words")
        self_test(arguments.seed, size)
        for number, run in enumerate(RUNS):
            case = run(arguments.seed * 1000 + number, size)
            path, count = case.write(arguments.out)
            length = os.path.getsize(path)
            total += length
            print(f"{case.name}: {len(case.records)} records, {count} words, {length} bytes")
    print(f"{total} bytes in all")


if __name__ == "__main__":
    main()
