#!/usr/bin/env python3
"""Event builder reference model"""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

BUNCH_MOD = 4096
GROUPS = 8
PAGES = 128
PAGE_HITS = 32
DEFAULT_ENABLE = 0xFF
DEFAULT_LIMIT = 0x1000

NEAR_BITS = 16
FAR_BITS = 23
CRC_BITS = 16

# Frame words: two type bits above 62 data bits
WORD_BITS = 64
DATA_BITS = 62
DATA_MASK = (1 << DATA_BITS) - 1
TYPE_HEADER = 0b11
TYPE_PAYLOAD = 0b10
TYPE_LAST = 0b01


# Words at the column-group ports

def hit_word(bunch, row, column, tot):
    return ((bunch & 0xFFF) << 19) | ((row & 0x1FF) << 10) | ((column & 0x3F) << 4) | (tot & 0xF)


def eob_word(bunch):
    return (1 << 31) | ((bunch & 0xFFF) << 19)


def split_word(word):
    return {
        "eob": (word >> 31) & 1,
        "bunch": (word >> 19) & 0xFFF,
        "row": (word >> 10) & 0x1FF,
        "column": (word >> 4) & 0x3F,
        "tot": word & 0xF,
    }


def hit_key(group, row, column, tot):
    return (group, row, column, tot)


def key_code(key):
    group, row, column, tot = key
    return (group << 19) | (row << 10) | (column << 4) | tot


def bunch_age(word_bunch, slot_bunch):
    """Return 'equal', 'newer' or 'older' for a word against its slot."""
    distance = (word_bunch - slot_bunch) % BUNCH_MOD
    if distance == 0:
        return "equal"
    if 1 <= distance <= 2047:
        return "newer"
    if distance >= 2049:
        return "older"
    raise ValueError("bunch IDs %d and %d are 2048 apart" % (word_bunch, slot_bunch))


# CRC-16 with polynomial 0x1021, start 0xFFFF, no reflection, no final XOR

def crc16_bits(bits, crc=0xFFFF):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return crc16_bits(bits)


def word_bits(word, width=64):
    return [(word >> (width - 1 - i)) & 1 for i in range(width)]


# Frame encoder and decoder

def fits_signed4(value):
    return -8 <= value <= 7


def hit_codes(hits):
    """Return (bit string, kinds) for hits in frame order."""
    previous = {}
    bits = []
    kinds = []
    for group, row, column, tot in hits:
        last = previous.get(group)
        near = False
        if last is not None:
            row_step = row - last[0]
            column_step = column - last[1]
            near = fits_signed4(row_step) and fits_signed4(column_step)
        if near:
            bits.append(1)
            bits.extend(word_bits(group, 3))
            bits.extend(word_bits(row_step & 0xF, 4))
            bits.extend(word_bits(column_step & 0xF, 4))
            bits.extend(word_bits(tot, 4))
            kinds.append("near")
        else:
            bits.append(0)
            bits.extend(word_bits(group, 3))
            bits.extend(word_bits(row, 9))
            bits.extend(word_bits(column, 6))
            bits.extend(word_bits(tot, 4))
            kinds.append("far")
        previous[group] = (row, column)
    return bits, kinds


def frame_words_for(code_bits):
    return 1 + -(-(code_bits + CRC_BITS) // DATA_BITS)


def header_data(bunch, bx, hits, missing, truncated, overflow, partial=0):
    """Bits 61:0 of a header word."""
    return ((bunch & 0xFFF) << 50) | ((bx & 0xFFF) << 38) | ((hits & 0x1FFF) << 25) \
        | ((missing & 0xFF) << 17) | ((truncated & 1) << 16) | ((overflow & 1) << 15) \
        | ((partial & 1) << 14)


def typed(kind, data):
    return (kind << DATA_BITS) | (data & DATA_MASK)


def encode_frame(bunch, bx, hits, missing=0, truncated=False, overflow=False, partial=False):
    """Return the 64-bit words of a frame whose hits are sent in the given order."""
    code_bits, _ = hit_codes(hits)
    length = frame_words_for(len(code_bits))
    body = code_bits + [0] * (DATA_BITS * (length - 1) - CRC_BITS - len(code_bits))
    header = header_data(bunch, bx, len(hits), missing, int(truncated), int(overflow), int(partial))
    crc = crc16_bits(word_bits(header, DATA_BITS) + body)
    body += word_bits(crc, 16)
    words = [typed(TYPE_HEADER, header)]
    for index in range(length - 1):
        chunk = body[DATA_BITS * index:DATA_BITS * (index + 1)]
        kind = TYPE_LAST if index == length - 2 else TYPE_PAYLOAD
        words.append(typed(kind, int("".join(str(b) for b in chunk), 2)))
    return words


class FrameError(Exception):
    pass


def decode_frame(words):
    """Decode one whole frame and check its CRC, length, padding and codes."""
    if not words:
        raise FrameError("empty frame")
    for index, word in enumerate(words):
        kind = word >> DATA_BITS
        expected = TYPE_HEADER if index == 0 else TYPE_LAST if index == len(words) - 1 else TYPE_PAYLOAD
        if kind != expected:
            raise FrameError("word %d has type %s, expected %s" % (index, format(kind, "02b"), format(expected, "02b")))
    header = words[0] & DATA_MASK
    if header & 0x3FFF:
        raise FrameError("header bits 13:0 are not 0")
    frame = {
        "bunch": (header >> 50) & 0xFFF,
        "bx": (header >> 38) & 0xFFF,
        "hits": (header >> 25) & 0x1FFF,
        "missing": (header >> 17) & 0xFF,
        "truncated": (header >> 16) & 1,
        "overflow": (header >> 15) & 1,
        "partial": (header >> 14) & 1,
    }
    if frame["hits"] > 4096:
        raise FrameError("hit count %d above 4096" % frame["hits"])
    body = []
    for word in words[1:]:
        body.extend(word_bits(word & DATA_MASK, DATA_BITS))
    position = 0
    previous = {}
    hits = []

    def take(count):
        nonlocal position
        if position + count > len(body):
            raise FrameError("frame ends inside hit code %d" % len(hits))
        value = 0
        for bit in body[position:position + count]:
            value = (value << 1) | bit
        position += count
        return value

    for _ in range(frame["hits"]):
        near = take(1)
        group = take(3)
        last = previous.get(group)
        if near:
            if last is None:
                raise FrameError("first hit of group %d coded near" % group)
            row_step = take(4)
            column_step = take(4)
            row_step -= 16 if row_step & 8 else 0
            column_step -= 16 if column_step & 8 else 0
            row = last[0] + row_step
            column = last[1] + column_step
            if not (0 <= row <= 511 and 0 <= column <= 63):
                raise FrameError("near code leaves the pixel range")
        else:
            row = take(9)
            column = take(6)
            if last is not None and fits_signed4(row - last[0]) and fits_signed4(column - last[1]):
                raise FrameError("hit of group %d coded far where near fits" % group)
        tot = take(4)
        previous[group] = (row, column)
        hits.append(hit_key(group, row, column, tot))
    if len(words) != frame_words_for(position):
        raise FrameError("frame of %d words, %d code bits need %d" %
                         (len(words), position, frame_words_for(position)))
    crc_start = len(body) - CRC_BITS
    if any(body[position:crc_start]):
        raise FrameError("bits after the last code are not 0")
    expected_crc = crc16_bits(word_bits(header, DATA_BITS) + body[:crc_start])
    received_crc = words[-1] & 0xFFFF
    if expected_crc != received_crc:
        raise FrameError("CRC %04x, expected %04x" % (received_crc, expected_crc))
    frame["codes"] = hits
    frame["code_bits"] = position
    return frame


# Slots, bunch alignment and drops

class Slot:
    def __init__(self, bunch):
        self.bunch = bunch
        self.closed = 0
        self.missing = 0
        self.sent = []
        self.stored = []
        self.truncated = False
        self.overflow = False
        self.partial = False


class EventBuilder:
    """Bunch alignment of the column-group words as the ports see it.

    Words are taken in the order given. The page store is taken as ideally
    packed, so the model flags overflow only where even an ideal store is full,
    and only when frames are held back (hold_output).

    Every group starts out joining, as after a core reset. The first word of a
    joining group that lands in a bunch (a hit or EOB marker of the slot's bunch,
    the slot's first word included) sets the bunch's partial flag and ends the
    joining, because hits that the group sent before may be lost."""

    def __init__(self, enable=DEFAULT_ENABLE, limit=DEFAULT_LIMIT, hold_output=False):
        self.enable = enable
        self.limit = min(limit & 0x1FFF, 4096)
        self.hold_output = hold_output
        self.slots = []
        self.pointer = [0] * GROUPS
        self.counters = Counter()
        self.stored_in_flight = 0
        self.joining = (1 << GROUPS) - 1

    def core_reset(self):
        """Let every group join again; slots in flight are left to the caller."""
        self.joining = (1 << GROUPS) - 1

    def complete(self, slot):
        return (slot.closed | (~self.enable & 0xFF)) == 0xFF

    def take(self, group, word):
        fields = split_word(word)
        if not (self.enable >> group) & 1:
            self.counters["WORDS_DISCARDED"] += 1
            return
        while True:
            index = self.pointer[group]
            if index == len(self.slots):
                self.slots.append(Slot(fields["bunch"]))
            slot = self.slots[index]
            age = bunch_age(fields["bunch"], slot.bunch)
            if age == "equal":
                if (self.joining >> group) & 1:
                    slot.partial = True
                    self.joining &= ~(1 << group)
                if fields["eob"]:
                    slot.closed |= 1 << group
                    self.pointer[group] += 1
                else:
                    self.store(slot, hit_key(group, fields["row"], fields["column"], fields["tot"]))
                return
            if age == "older":
                self.counters["WORDS_DISCARDED"] += 1
                return
            slot.closed |= 1 << group
            slot.missing |= 1 << group
            self.counters["MISSING_EOB"] += 1
            self.pointer[group] += 1

    def store(self, slot, key):
        slot.sent.append(key)
        if len(slot.stored) >= self.limit:
            slot.truncated = True
            self.counters["HITS_TRUNCATED"] += 1
        elif self.hold_output and self.stored_in_flight >= PAGES * PAGE_HITS:
            slot.overflow = True
            self.counters["HITS_OVERFLOW"] += 1
        else:
            slot.stored.append(key)
            self.stored_in_flight += 1
            self.counters["HITS_STORED"] += 1

    def frames(self):
        """Expected frames in slot order; stops at the first incomplete slot."""
        result = []
        for slot in self.slots:
            if not self.complete(slot):
                break
            result.append({
                "bunch": slot.bunch,
                "hits": Counter(slot.stored),
                "count": len(slot.stored),
                "sent": Counter(slot.sent),
                "missing": slot.missing,
                "truncated": slot.truncated,
                "overflow": slot.overflow,
                "partial": slot.partial,
            })
        return result


def run_streams(streams, enable=DEFAULT_ENABLE, limit=DEFAULT_LIMIT, hold_output=False):
    """Expected frames and counters for per-group streams of (gap, word).

    A word is offered gap cycles after the previous one transferred and is
    taken to transfer at once, so the gaps set the order across groups."""
    timeline = []
    for group, stream in enumerate(streams):
        time = 0
        for gap, word in stream:
            time += gap + 1
            timeline.append((time, group, word))
    timeline.sort(key=lambda item: (item[0], item[1]))
    model = EventBuilder(enable, limit, hold_output)
    for _, group, word in timeline:
        model.take(group, word)
    frames = model.frames()
    counters = Counter(model.counters)
    counters["FRAMES_SENT"] = len(frames)
    if len(frames) != len(model.slots):
        raise ValueError("streams leave slot %d incomplete" % len(frames))
    return frames, counters


# Reference workload

def workload_bunch(rng):
    """64 hits, eight a group, each group inside an 8 by 8 box."""
    hits = []
    for group in range(GROUPS):
        top = rng.randrange(0, 512 - 7)
        left = rng.randrange(0, 64 - 7)
        places = rng.sample([(r, c) for r in range(8) for c in range(8)], 8)
        for r, c in places:
            hits.append(hit_key(group, top + r, left + c, rng.randrange(16)))
    return hits


# Cases for the testbench

COUNTER_NAMES = ["HITS_STORED", "HITS_TRUNCATED", "HITS_OVERFLOW", "WORDS_DISCARDED",
                 "MISSING_EOB", "FRAMES_SENT", "CHECK_ERRORS"]


def lost_eob_streams(rng):
    """Streams with lost EOB markers and words of passed bunches.

    Every bunch starts at a common time, 30 cycles after the previous one, and
    no group sends more than 8 words a bunch, so the FIFOs never fill and the
    words transfer at the times given. Group 2 loses its EOB marker of bunch
    index 3 after hits of that bunch. Group 5 sends nothing for index 6 and
    starts index 7 late. Group 1 repeats a hit of index 4 and group 4 its EOB
    marker of index 8, both once the next slot is open, so both are words of a
    passed bunch."""
    span = 30
    late = 15
    bunches = []
    bunch = rng.randrange(4096)
    for _ in range(12):
        bunches.append(bunch)
        bunch = (bunch + rng.choice([1, 1, 2, 7, 300])) % BUNCH_MOD
    timed = [[] for _ in range(GROUPS)]
    for index, bunch in enumerate(bunches):
        start = span * (index + 1)
        for group in range(GROUPS):
            words = []
            if group == 5 and index == 6:
                continue
            if group == 1 and index == 5:
                words.append((start + late, hit_word(bunches[4], 1, 2, 3)))
            if group == 4 and index == 9:
                words.append((start + late, eob_word(bunches[8])))
            if group == 5 and index == 7:
                start_group = start + late
            else:
                start_group = start + rng.randrange(3)
            count = rng.randrange(2, 6) if (group, index) == (2, 3) else rng.randrange(0, 6)
            time = max([start_group] + [t + 1 for t, _ in words])
            for _ in range(count):
                words.append((time, hit_word(bunch, rng.randrange(512), rng.randrange(64), rng.randrange(16))))
                time += 1 + rng.randrange(2)
            if (group, index) != (2, 3):
                words.append((time, eob_word(bunch)))
            timed[group].extend(words)
    streams = []
    for words in timed:
        stream = []
        previous = 0
        for time, word in words:
            stream.append((time - previous - 1, word))
            previous = time
        streams.append(stream)
    return streams


def write_case(path, title, streams, enable, limit):
    frames, counters = run_streams(streams, enable, limit)
    lines = ["// %s" % title,
             "// Generated by model/evb_model.py (python3 model/evb_model.py cases tests/cases); do not edit",
             "// config: group enable, truncation limit"]
    lines.append("%016x" % enable)
    lines.append("%016x" % limit)
    lines.append("// streams: word count, then gap << 32 | word")
    for stream in streams:
        lines.append("%016x" % len(stream))
        lines.extend("%016x" % ((gap << 32) | word) for gap, word in stream)
    lines.append("// frames: count, then bunch << 48 | hits << 32 | missing << 8 | partial << 2 | truncated << 1"
                 " | overflow, then hit keys")
    lines.append("%016x" % len(frames))
    for frame in frames:
        lines.append("%016x" % ((frame["bunch"] << 48) | (frame["count"] << 32) | (frame["missing"] << 8)
                                | (int(frame["partial"]) << 2) | (int(frame["truncated"]) << 1)
                                | int(frame["overflow"])))
        lines.extend("%016x" % key_code(key) for key in sorted(frame["hits"].elements()))
    lines.append("// counters: " + ", ".join(COUNTER_NAMES))
    lines.extend("%016x" % counters[name] for name in COUNTER_NAMES)
    Path(path).write_text("\n".join(lines) + "\n")
    return frames, counters


def write_frames(path, rng, count):
    """Model-encoded frames for the testbench's own decoder."""
    lines = ["// Frames for the testbench decoder",
             "// Generated by model/evb_model.py (python3 model/evb_model.py cases tests/cases); do not edit",
             "// count, then per frame: words, hits, hit keys in frame order, frame words"]
    lines.append("%016x" % count)
    for index in range(count):
        hits = random_hits(rng, index)
        words = encode_frame(rng.randrange(4096), rng.randrange(4096), hits,
                             rng.randrange(256), rng.random() < 0.2, rng.random() < 0.2, rng.random() < 0.2)
        lines.append("%016x" % len(words))
        lines.append("%016x" % len(hits))
        lines.extend("%016x" % key_code(key) for key in hits)
        lines.extend("%016x" % word for word in words)
    Path(path).write_text("\n".join(lines) + "\n")


def random_hits(rng, index):
    if index == 0:
        return []
    if index == 1:
        return workload_bunch(rng)
    count = rng.choice([1, 2, 3, 5, 8, 13, 40, 200])
    hits = []
    for _ in range(count):
        group = rng.randrange(GROUPS)
        if hits and rng.random() < 0.6:
            base = rng.choice([h for h in hits])
            row = min(511, max(0, base[1] + rng.randrange(-9, 10)))
            column = min(63, max(0, base[2] + rng.randrange(-9, 10)))
        else:
            row = rng.choice([0, 511, rng.randrange(512)])
            column = rng.choice([0, 63, rng.randrange(64)])
        hits.append(hit_key(group, row, column, rng.randrange(16)))
    return hits


# Self-test

def selftest(rounds=300, seed=1):
    rng = random.Random(seed)
    checks = 0

    # check the CRC
    crc = crc16_bytes(b"123456789")
    assert crc == 0x29B1, "CRC of 123456789 is %04x" % crc
    checks += 1
    print("selftest: CRC of 123456789 is %04X" % crc)

    # check the reference workload size
    hits = workload_bunch(rng)
    bits, kinds = hit_codes(hits)
    assert kinds.count("far") == 8 and kinds.count("near") == 56, kinds
    assert len(bits) == 1080 and frame_words_for(len(bits)) == 19
    checks += 1
    print("selftest: reference bunch codes to %d bits in %d words" % (len(bits), frame_words_for(len(bits))))

    # round-trip random frames
    for index in range(rounds):
        hits = random_hits(rng, index)
        bunch, bx, missing = rng.randrange(4096), rng.randrange(4096), rng.randrange(256)
        words = encode_frame(bunch, bx, hits, missing, index % 3 == 1, index % 5 == 2, index % 7 == 3)
        frame = decode_frame(words)
        assert frame["codes"] == hits and frame["bunch"] == bunch and frame["bx"] == bx
        assert frame["missing"] == missing and frame["hits"] == len(hits)
        assert frame["partial"] == (index % 7 == 3)
        checks += 1

        # corrupt one bit anywhere and expect a complaint
        position = rng.randrange(64 * len(words))
        bad = list(words)
        bad[position // 64] ^= 1 << (63 - position % 64)
        try:
            decoded = decode_frame(bad)
        except FrameError:
            pass
        else:
            raise AssertionError("bit %d flipped in frame %d went unnoticed: %r" % (position, index, decoded))
        checks += 1
    print("selftest: %d random frames encoded, decoded and caught with one bit flipped" % rounds)

    # check the gapless packing rule: CRC in the last payload word when 16 bits are left
    for code_bits, expected in [(0, 2), (46, 2), (47, 3), (108, 3), (109, 4), (184, 5)]:
        assert frame_words_for(code_bits) == expected
        checks += 1

    # check bunch alignment against hand results
    base = 4090
    streams = [[(0, hit_word(base, 1, 1, 1)), (0, eob_word(base)), (0, eob_word(base + 1))],
               [(0, hit_word(base, 2, 2, 2)), (0, hit_word((base + 1) % 4096, 3, 3, 3)),
                (0, eob_word((base + 1) % 4096))]]
    streams += [[(0, eob_word(base)), (0, eob_word((base + 1) % 4096))] for _ in range(GROUPS - 2)]
    frames, counters = run_streams(streams)
    assert [f["bunch"] for f in frames] == [base, (base + 1) % 4096]
    assert frames[0]["missing"] == 0b10 and frames[0]["count"] == 2
    assert frames[1]["missing"] == 0 and frames[1]["count"] == 1
    assert frames[0]["partial"] and not frames[1]["partial"]
    assert counters["MISSING_EOB"] == 1 and counters["WORDS_DISCARDED"] == 0
    checks += 1

    # check words of passed bunches and disabled groups
    streams = [[(0, eob_word(10)), (5, hit_word(10, 4, 4, 4)), (0, eob_word(11))],
               [(0, eob_word(10)), (0, eob_word(11))]] + [[] for _ in range(GROUPS - 2)]
    streams[7] = [(0, hit_word(10, 1, 1, 1))]
    frames, counters = run_streams(streams, enable=0x03)
    assert [f["count"] for f in frames] == [0, 0] and counters["WORDS_DISCARDED"] == 2
    checks += 1

    # check truncation
    streams = [[(0, hit_word(7, r, 0, 0)) for r in range(10)] + [(0, eob_word(7))]]
    streams += [[(0, eob_word(7))] for _ in range(GROUPS - 1)]
    frames, counters = run_streams(streams, limit=4)
    assert frames[0]["count"] == 4 and frames[0]["truncated"] and counters["HITS_TRUNCATED"] == 6
    assert sorted(frames[0]["hits"]) == [hit_key(0, r, 0, 0) for r in range(4)]
    checks += 1

    # check the partial flag: a group's first word that lands, and again after a core reset
    streams = [[(0, eob_word(10)), (0, eob_word(11)), (0, eob_word(12))],
               [(5, hit_word(9, 1, 1, 1)), (0, hit_word(11, 2, 2, 2)), (0, eob_word(11)), (0, eob_word(12))]]
    streams += [[(0, eob_word(10)), (0, eob_word(11)), (0, eob_word(12))] for _ in range(GROUPS - 2)]
    frames, counters = run_streams(streams)
    assert [f["partial"] for f in frames] == [True, True, False], frames
    assert frames[0]["missing"] == 0b10 and counters["WORDS_DISCARDED"] == 1
    model = EventBuilder()
    for group in range(GROUPS):
        model.take(group, eob_word(20))
    model.core_reset()
    model.take(3, hit_word(21, 5, 5, 5))
    for group in range(GROUPS):
        model.take(group, eob_word(21))
    for group in range(GROUPS):
        model.take(group, eob_word(22))
    assert [f["partial"] for f in model.frames()] == [True, True, False]
    checks += 1

    # check the lost EOB case of the testbench
    frames, counters = run_streams(lost_eob_streams(random.Random(7)))
    assert counters["MISSING_EOB"] == 2 and counters["WORDS_DISCARDED"] == 2, counters
    assert sum(1 for f in frames if f["missing"]) == 2
    assert [f["partial"] for f in frames] == [True] + [False] * (len(frames) - 1)
    checks += 1

    print("selftest: %d checks passed" % checks)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--rounds", type=int, default=300)
    test.add_argument("--seed", type=int, default=1)
    cases = commands.add_parser("cases")
    cases.add_argument("folder")
    args = parser.parse_args(argv)

    if args.command == "selftest":
        return selftest(args.rounds, args.seed)

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    frames, counters = write_case(folder / "lost_eob.hex", "Lost EOB markers and words of passed bunches",
                                  lost_eob_streams(random.Random(7)), DEFAULT_ENABLE, DEFAULT_LIMIT)
    print("cases: lost_eob.hex with %d frames, %s" %
          (len(frames), ", ".join("%s %d" % (n, counters[n]) for n in COUNTER_NAMES)))
    write_frames(folder / "model_frames.hex", random.Random(11), 40)
    print("cases: model_frames.hex with 40 frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
