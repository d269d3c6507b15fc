#!/usr/bin/env python3
"""Write the testbench cases under tests/cases/<case>/ from fixed seeds."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32
import spmv_model
from spmv_model import Header, LANES, PANEL_BEATS, PANEL_COLUMNS

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000


class ZeroValues:
    """Stands in for the value stream where only the packing matters."""

    next_beat = 0

    def take(self):
        return 0

    def end_panel(self):
        pass


class Case:
    """A matrix and its x panels, kept as the streams that the ports receive."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.headers = []
        self.panel_values = [[]]
        self.x_panels = []
        self.next_row = self.rng.getrandbits(31)
        self.half_empty = 0.0
        self.unmarked_panels = set()

    # Matrix building

    def new_row_id(self):
        row = self.next_row
        self.next_row = (self.next_row + 1 + self.rng.randrange(3)) & 0xFFFFFFFF
        return row

    def add_header(self, row, block, mask, eor, values):
        assert len(values) == bin(mask).count("1")
        self.headers.append(Header(row=row, block=block, mask=mask, eor=eor))
        self.panel_values[-1].extend(values)

    def add_row(self, blocks, values):
        """A row from (block, mask) pairs, values in header and mask order."""
        row = self.new_row_id()
        taken = 0
        for index, (block, mask) in enumerate(blocks):
            count = bin(mask).count("1")
            self.add_header(row, block, mask, index == len(blocks) - 1,
                            values[taken:taken + count])
            taken += count
        assert taken == len(values)
        return row

    def end_panel(self, x, unmarked=False):
        """Close the panel. An unmarked panel sends its last value beat without nz_tlast."""
        assert len(x) == PANEL_COLUMNS
        if unmarked:
            assert self.panel_values[-1]
            self.unmarked_panels.add(len(self.x_panels))
        self.headers.append(Header(eop=True))
        self.x_panels.append(x)
        self.panel_values.append([])

    def open_beat(self):
        """Slots used and whether a tail is present in the beat that is still open."""
        panel_headers = self.headers[len(self.headers) - self.headers_in_panel():]
        items = spmv_model.panel_items(panel_headers, ZeroValues())
        last = spmv_model.pack_beats(items, 0)[-1]
        if not last.is_beat:
            return 0, False
        used = [slot for slot in last.slots if slot is not None]
        return len(used), any(slot.tail for slot in used)

    def start_beat(self):
        """Fill the open beat with one row, so that the next row starts in slot 0."""
        used, tail = self.open_beat()
        if used:
            self.random_row(LANES - used + (LANES if tail else 0))

    def headers_in_panel(self):
        count = 0
        for header in reversed(self.headers):
            if header.eop:
                break
            count += 1
        return count

    # Random parts

    def value(self, low=112, high=142):
        return (self.rng.getrandbits(1) << 31) | (self.rng.randint(low, high) << 23) \
            | self.rng.getrandbits(23)

    def values(self, count, **limits):
        return [self.value(**limits) for _ in range(count)]

    def x(self, **limits):
        return [self.value(**limits) for _ in range(PANEL_COLUMNS)]

    def mask(self, count):
        bits = self.rng.sample(range(16), count)
        return sum(1 << bit for bit in bits)

    def blocks(self, sizes):
        """Distinct random blocks with masks of the given populations."""
        chosen = self.rng.sample(range(PANEL_COLUMNS // 16), len(sizes))
        return [(block, self.mask(size)) for block, size in zip(chosen, sizes)]

    def split(self, total, smallest=1, largest=16):
        """Block populations that add up to total, each within the limits when possible."""
        sizes = []
        remaining = total
        while remaining:
            if remaining <= largest:
                sizes.append(remaining)
                break
            size = self.rng.randint(smallest, largest)
            if 0 < remaining - size < smallest:
                size = remaining - smallest
            sizes.append(size)
            remaining -= size
        return sizes

    def random_row(self, count, smallest=1, largest=16, **limits):
        sizes = self.split(count, smallest, largest) if count else []
        return self.add_row(self.blocks(sizes), self.values(count, **limits))

    # Streams

    def header_beats(self):
        words = []
        for header in self.headers:
            while self.half_empty and self.rng.random() < self.half_empty:
                words.append(Header(valid=False, row=self.rng.getrandbits(32)).encode())
            words.append(header.encode())
        if len(words) % 2:
            words.append(Header(valid=False).encode())
        return [words[index] | words[index + 1] << 64 for index in range(0, len(words), 2)]

    def value_beats(self):
        beats = []
        for panel, values in enumerate(self.panel_values):
            chunks = [values[index:index + LANES] for index in range(0, len(values), LANES)]
            for index, chunk in enumerate(chunks):
                # Lanes past the panel's last value carry junk, which must be ignored.
                padded = chunk + [self.rng.getrandbits(32) for _ in range(LANES - len(chunk))]
                data = sum(word << (32 * lane) for lane, word in enumerate(padded))
                last = index == len(chunks) - 1 and panel not in self.unmarked_panels
                beats.append((data, int(last)))
        return beats

    def panel_beats(self):
        beats = []
        for x in self.x_panels:
            for beat in range(PANEL_BEATS):
                data = sum(x[LANES * beat + lane] << (32 * lane) for lane in range(LANES))
                beats.append((data, int(beat == PANEL_BEATS - 1)))
        return beats

    def write(self, root):
        header_beats = self.header_beats()
        value_beats = self.value_beats()
        panel_beats = self.panel_beats()
        outcome = spmv_model.run(header_beats, value_beats, panel_beats)
        assert outcome.stream_errors == len(self.unmarked_panels)

        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        counts = [len(header_beats), len(value_beats), len(panel_beats),
                  len(outcome.results), len(outcome.tokens), outcome.stream_errors]
        write_lines(directory, "meta.hex", [f"{count:08x}" for count in counts])
        write_lines(directory, "hdr.hex", [f"{beat:032x}" for beat in header_beats])
        write_lines(directory, "nz.hex", [f"{data | last << 256:065x}" for data, last in value_beats])
        write_lines(directory, "panel.hex", [f"{data | last << 256:065x}" for data, last in panel_beats])
        write_lines(directory, "res.hex", [spmv_model.format_result(result)
                                           for result in outcome.results])
        write_lines(directory, "beats.hex", [spmv_model.format_token(token)
                                             for token in outcome.tokens])
        return outcome


def write_lines(directory, name, lines):
    with open(os.path.join(directory, name), "w") as out:
        for line in lines:
            out.write(line + "\n")


# Cases

def workload():
    case = Case("workload", 1)
    for _ in range(2):
        total = 0
        while total < 2500:
            count = case.rng.randint(8, 40)
            case.random_row(count, smallest=4, largest=16)
            total += count
        case.end_panel(case.x())
    return case


def mixed():
    case = Case("mixed", 2)
    for _ in range(2):
        for _ in range(60):
            case.random_row(case.rng.choice((1, 3, 4, 7, 8, 30)))
        case.random_row(8)
        case.end_panel(case.x())
    return case


def panels():
    case = Case("panels", 3)
    case.end_panel(case.x())
    for count in (3, 5, 4):
        case.random_row(count)
    case.end_panel(case.x())
    for _ in range(8):
        total = 0
        while total < 40:
            count = min(case.rng.randint(1, 12), 40 - total)
            case.random_row(count)
            total += count
        case.end_panel(case.x())
    return case


def long_short():
    case = Case("long_short", 4)
    for _ in range(2):
        for _ in range(3):
            case.random_row(case.rng.randint(100, 300))
        for _ in range(150):
            case.random_row(case.rng.randint(1, 3))
        case.end_panel(case.x())
    return case


SPECIAL_VALUES = [
    POS_ZERO, NEG_ZERO,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001,
    0x7F7FFFFF, 0xFF000000, 0x7E800000,
    0x00800000, 0x80800000, 0x01000000, 0x1F800000,
]


ONE = 0x3F800000


def near(case, bits, place):
    """bits moved by a random number of units in the last place, below 2^place."""
    if place == 0:
        return bits
    steps = case.rng.randint(1 << (place - 1), (1 << place) - 1)
    return bits + steps if case.rng.getrandbits(1) else bits - steps


def addend_for(partial, target):
    """The value v for which partial (+) v comes nearest target."""
    if partial is None:
        return target
    guess = fp32.from_float(fp32.to_float(target) - fp32.to_float(partial))
    best = None
    for candidate in range(guess - 4, guess + 5):
        if fp32.decode(candidate)[0] != fp32.NORMAL or candidate >> 32:
            continue
        miss = abs(fp32.to_float(fp32.add(partial, candidate)) - fp32.to_float(target))
        if best is None or miss < best[0]:
            best = (miss, candidate)
    return best[1]


def cancelling_close(case, x, unit_blocks, plain_blocks, place, depth):
    """A row of full beats and one closing product, tuned so that one add of the carry
    accumulator (the carry update, or the low, high or final close add) cancels to within
    2^depth units in the last place of its operands. A depth of 0 must cancel exactly, and
    the row is drawn again until it does."""
    case.start_beat()
    beats = {"update": 4, "final": case.rng.choice((3, 4))}.get(place, 3)
    tuned_beat = {"low": 1, "update": 3}.get(place)
    while True:
        blocks = case.rng.sample(sorted(plain_blocks), beats + 1)
        unit_block = case.rng.choice(unit_blocks)
        headers = []
        partials = []
        for beat in range(beats):
            count = 7 if beat == tuned_beat else 8
            columns = sorted(case.rng.sample(plain_blocks[blocks[beat]], count))
            values = case.values(count)
            partial = None
            for column, value in zip(columns, values):
                partial = spmv_model.add_partial(partial, fp32.mul(value, x[column]))
            headers.append((blocks[beat], sum(1 << (column % 16) for column in columns), values))
            if beat == tuned_beat:
                # Unit x, so the product is the value itself.
                value = addend_for(partial, near(case, partials[0] ^ fp32.NEG_ZERO, depth))
                partial = fp32.add(partial, value)
                headers.append((unit_block, 1 << case.rng.randrange(16), [value]))
                exact = fp32.add(partials[0], partial) == fp32.POS_ZERO
            partials.append(partial)

        carries = [None] * 3
        for index, partial in enumerate(partials):
            carries[index % 3] = spmv_model.add_partial(carries[index % 3], partial)
        if place == "high":
            value = near(case, carries[2] ^ fp32.NEG_ZERO, depth)
            headers.append((unit_block, 1 << case.rng.randrange(16), [value]))
            exact = True
        elif place == "final":
            low = spmv_model.add_partial(carries[0], carries[1])
            value = addend_for(carries[2], near(case, low ^ fp32.NEG_ZERO, depth))
            headers.append((unit_block, 1 << case.rng.randrange(16), [value]))
            exact = fp32.add(low, fp32.add(carries[2], value)) == fp32.POS_ZERO
        else:
            column = case.rng.choice(plain_blocks[blocks[beats]])
            headers.append((blocks[beats], 1 << (column % 16), case.values(1)))
        if depth or exact:
            break

    row = case.new_row_id()
    for index, (block, mask, values) in enumerate(headers):
        case.add_header(row, block, mask, index == len(headers) - 1, values)
    return row


def probe_row(case, fillers, plain_blocks, block, bits, values):
    """A row that starts in slot 0 with zero-valued nonzeros, so that the probe products after
    them meet one lane's multiplier and adder alone, and whose sum is the result."""
    case.start_beat()
    row = case.new_row_id()
    if fillers:
        filler_block = case.rng.choice(sorted(plain_blocks))
        columns = case.rng.sample(plain_blocks[filler_block], fillers)
        case.add_header(row, filler_block, sum(1 << (column % 16) for column in columns), False,
                        [case.rng.choice((POS_ZERO, NEG_ZERO)) for _ in columns])
    case.add_header(row, block, sum(1 << bit for bit in bits), True, values)


def tie_factor(case):
    """1 + k x 2^-12 for odd k, scaled and signed, so that two of them multiply to a tie."""
    return (case.rng.getrandbits(1) << 31 | case.rng.randint(120, 134) << 23
            | (2 * case.rng.randrange(1024) + 1) << 11)


def specials():
    case = Case("specials", 5)
    for _ in range(2):
        # Blocks 0 to 31 are kept for the cancelling rows, which set their own x.
        x = case.x(low=100, high=154)
        for column in case.rng.sample(range(512, PANEL_COLUMNS), 600):
            x[column] = case.rng.choice(SPECIAL_VALUES)
        zero_columns = [column for column in range(PANEL_COLUMNS)
                        if fp32.decode(x[column])[0] == fp32.ZERO]
        cancel_blocks = list(range(32))
        case.rng.shuffle(cancel_blocks)

        # Blocks of unit x, and blocks with at least eight moderate x, for the close rows
        unit_blocks = [cancel_blocks.pop() for _ in range(4)]

        # Probe blocks: x that gives ties to even, and pairs of tiny x one to fifteen units apart
        tie_block = cancel_blocks.pop()
        tiny_block = cancel_blocks.pop()
        for bit in range(16):
            x[16 * tie_block + bit] = tie_factor(case)
        for pair in range(8):
            tiny = case.rng.randint(1, 12) << 23 | case.rng.getrandbits(22)
            x[16 * tiny_block + 2 * pair] = tiny
            x[16 * tiny_block + 2 * pair + 1] = tiny + case.rng.randint(1, 15)
        for block in unit_blocks:
            x[16 * block:16 * block + 16] = [ONE] * 16
        plain_blocks = {}
        for block in range(32, PANEL_COLUMNS // 16):
            columns = [column for column in range(16 * block, 16 * block + 16)
                       if x[column] not in SPECIAL_VALUES]
            if len(columns) >= 8:
                plain_blocks[block] = columns
        # Depths 0 to 5 leave at most 32 units, a cancellation of 18 places or more.
        closes = [("final", depth) for depth in (0, 0, 1, 2, 3, 4, 6, 9, 12, 16, 20, 23)]
        closes += [(place, depth) for place in ("low", "high", "update")
                   for depth in (0, 2, 5, 11, 23)]
        case.rng.shuffle(closes)

        # Probe rows: a tie product in every slot, and in every lane's adder a sum that
        # flushes to a zero of each sign
        probes = [("tie", slot, 0) for slot in range(LANES)]
        probes += [("flush", slot, sign) for slot in range(LANES - 1) for sign in (0, 1)]

        kinds = list(range(12)) * 6 + [12] * len(closes) + [13] * len(probes)
        case.rng.shuffle(kinds)
        case.rng.shuffle(probes)
        for kind in kinds:
            if kind == 13:
                probe, slot, sign = probes.pop()
                if probe == "tie":
                    probe_row(case, slot, plain_blocks, tie_block, [case.rng.randrange(16)],
                              [tie_factor(case)])
                else:
                    # The larger product takes the sign that the flushed zero must keep.
                    pair = case.rng.randrange(8)
                    values = [ONE ^ (1 - sign) << 31, ONE ^ sign << 31]
                    probe_row(case, slot, plain_blocks, tiny_block, [2 * pair, 2 * pair + 1],
                              values)
                continue
            if kind == 12:
                cancelling_close(case, x, unit_blocks, plain_blocks, *closes.pop())
                continue
            if kind < 5:
                # Random values with specials mixed in
                count = case.rng.randint(1, 24)
                values = case.values(count, low=100, high=154)
                for index in range(count):
                    if case.rng.random() < 0.25:
                        values[index] = case.rng.choice(SPECIAL_VALUES)
                case.add_row(case.blocks(case.split(count)), values)
            elif kind < 7:
                # Every product -0.0, over enough beats to use all three carries
                count = case.rng.choice((1, 2, 9, 17, 30))
                blocks = []
                values = []
                while len(values) < count:
                    column = case.rng.choice(zero_columns)
                    block = column // 16
                    if any(existing == block for existing, _ in blocks):
                        continue
                    blocks.append((block, 1 << (column % 16)))
                    sign = 1 ^ (x[column] >> 31)
                    values.append(sign << 31 | case.rng.randint(1, 254) << 23
                                  | case.rng.getrandbits(23))
                case.add_row(blocks, values)
            elif kind < 9:
                # A single product
                case.random_row(1, low=0, high=255)
            elif kind < 10:
                # Products that overflow
                case.random_row(case.rng.randint(1, 12), low=200, high=254)
            elif kind < 11:
                # Products that underflow
                case.random_row(case.rng.randint(1, 12), low=1, high=40)
            else:
                # Pairs of products that cancel exactly or to below 2^-126
                row = case.new_row_id()
                pairs = case.rng.randint(1, 3)
                for pair in range(pairs):
                    block = cancel_blocks.pop()
                    first, second = sorted(case.rng.sample(range(16), 2))
                    magnitude = case.rng.randint(1, 12) << 23 | case.rng.getrandbits(23)
                    x[16 * block + first] = magnitude
                    x[16 * block + second] = magnitude ^ (case.rng.getrandbits(1) << 9)
                    values = [0x3F800000, 0xBF800000]
                    case.rng.shuffle(values)
                    case.add_header(row, block, 1 << first | 1 << second, pair == pairs - 1, values)
        case.end_panel(x)
    return case


def empty_rows():
    case = Case("empty_rows", 6)
    case.half_empty = 0.3
    for _ in range(2):
        positions = list(range(LANES)) * 3
        case.rng.shuffle(positions)
        for position in positions:
            # Bring the open beat to slot 0, then put a close-only tail at the position.
            case.start_beat()
            row = case.new_row_id()
            if position:
                block = case.rng.randrange(256)
                case.add_header(row, block, case.mask(position), False, case.values(position))
            case.add_header(row, case.rng.randrange(256), 0, True, [])

            choice = case.rng.randrange(5)
            if choice == 0:
                case.random_row(case.rng.randint(1, 10))
            elif choice == 1:
                row = case.new_row_id()
                for _ in range(case.rng.randint(1, 3)):
                    case.add_header(row, case.rng.randrange(256), 0, False, [])
                case.add_header(row, case.rng.randrange(256), 0, True, [])
            elif choice == 2:
                row = case.new_row_id()
                case.add_header(row, case.rng.randrange(256), 0x00FF, False, case.values(8))
                case.add_header(row, case.rng.randrange(256), 0x0000, True, [])
            elif choice == 3:
                row = case.new_row_id()
                block = case.rng.randrange(254)
                count = case.rng.randint(1, 16)
                case.add_header(row, block, case.mask(count), False, case.values(count))
                case.add_header(row, block + 1, 0, False, [])
                case.add_header(row, block + 2, 0, True, [])
            else:
                case.random_row(0)
        case.end_panel(case.x())
    return case


def ending_panel(case, ending):
    """A panel whose last slot beat ends as named, built from random rows and one last row.

    straddle: the last beat takes values from two value beats.
    part_used: the last beat takes values from one value beat, which is part used.
    full: the last value beat is full and the last beat is not.
    close_only: the last beat holds only a close-only slot.
    bare_end: the last beat is full, so the panel end leaves as a bare token."""
    while True:
        for _ in range(case.rng.randint(1, 5)):
            case.random_row(case.rng.choice((1, 2, 3, 5, 7, 9, 12)))
        used, tail = case.open_beat()
        # The last row's first items complete the open beat, and the rest form the last beat.
        fill = LANES - used if used else 0
        before = (len(case.panel_values[-1]) + fill) % LANES
        if ending == "close_only":
            row = case.new_row_id()
            count = fill or LANES
            case.add_header(row, case.rng.randrange(256), case.mask(count), False,
                            case.values(count))
            case.add_header(row, case.rng.randrange(256), 0, True, [])
            return
        if ending == "bare_end":
            # A tail in the open beat would close it early, so the row takes one more beat.
            case.random_row(fill + (LANES if tail or not used else 0))
            return
        if ending == "straddle" and before > 1:
            last = case.rng.randint(LANES - before + 1, LANES - 1)
        elif ending == "part_used" and LANES - before > 1:
            last = case.rng.randint(1, LANES - before - 1)
        elif ending == "full" and before:
            last = LANES - before
        else:
            continue
        case.random_row(fill + last)
        return


def stream_ends():
    case = Case("stream_ends", 7)
    endings = ["straddle", "part_used", "full", "close_only", "bare_end"]
    panels = [(ending, unmarked) for ending in endings for unmarked in (False, True)]
    case.rng.shuffle(panels)
    case.end_panel(case.x())
    for ending, unmarked in panels:
        ending_panel(case, ending)
        case.end_panel(case.x(), unmarked)
    # A panel of empty rows sends no value beat, so it has no nz_tlast to miss.
    for _ in range(3):
        case.add_header(case.new_row_id(), case.rng.randrange(256), 0, True, [])
    case.end_panel(case.x())
    return case


def latin_square(case):
    """A random 8 x 8 Latin square, from the cyclic or the XOR table."""
    rows = case.rng.sample(range(LANES), LANES)
    columns = case.rng.sample(range(LANES), LANES)
    symbols = case.rng.sample(range(LANES), LANES)
    xor = case.rng.getrandbits(1)
    return [[symbols[row ^ column if xor else (row + column) % LANES] for column in columns]
            for row in rows]


def grants():
    """Panels of at most eight beats, with bubbles and close-only slots so that the lanes see
    different entries. Slot k of beat b asks bank square[b][k] of a Latin square, so requests
    that meet on a bank always come from different beats and a lane never asks one bank
    twice in a panel. The oldest-beat-first rule alone then decides every grant."""
    case = Case("grants", 8)
    for _ in range(16):
        first = len(case.headers)
        while True:
            # One header per nonzero, so that any slot can take any bank afterwards.
            size = len(case.headers)
            row = case.new_row_id()
            count = case.rng.randint(2, 12)
            close_only = case.rng.random() < 0.25
            for index in range(count):
                case.add_header(row, 0, 1, index == count - 1 and not close_only, [0])
            if close_only:
                case.add_header(row, 0, 0, True, [])
            items = spmv_model.panel_items(case.headers[first:], ZeroValues())
            beats = [token for token in spmv_model.pack_beats(items, 0) if token.is_beat]
            if len(beats) > LANES:
                del case.headers[size:]
                del case.panel_values[-1][len(case.panel_values[-1]) - count:]
                break

        items = spmv_model.panel_items(case.headers[first:], ZeroValues())
        beats = [token for token in spmv_model.pack_beats(items, 0) if token.is_beat]
        square = latin_square(case)
        nonzero_headers = [header for header in case.headers[first:] if header.mask]
        banks = [square[beat][slot] for beat, token in enumerate(beats)
                 for slot, item in enumerate(token.slots) if item is not None and item.nonzero]
        blocks = {}
        for header, bank in zip(nonzero_headers, banks):
            # A row never names one block twice.
            taken = blocks.setdefault(header.row, set())
            header.block = case.rng.choice([block for block in range(PANEL_COLUMNS // 16)
                                            if block not in taken])
            taken.add(header.block)
            header.mask = 1 << (bank + LANES * case.rng.getrandbits(1))
        case.panel_values[-1] = case.values(len(case.panel_values[-1]))
        case.end_panel(case.x())
    return case


CASES = {
    "workload": workload,
    "mixed": mixed,
    "panels": panels,
    "long_short": long_short,
    "specials": specials,
    "empty_rows": empty_rows,
    "stream_ends": stream_ends,
    "grants": grants,
}


def close_only_positions(outcome):
    positions = set()
    for token in outcome.beats:
        for lane, item in enumerate(token.slots):
            if item is not None and item.tail and not item.nonzero:
                positions.add(lane)
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        case = CASES[name]()
        outcome = case.write(args.out)
        if name == "empty_rows":
            assert close_only_positions(outcome) == set(range(LANES))
        nonzeros = sum(len(values) for values in case.panel_values)
        print(f"{name}: {outcome.panels} panels, {nonzeros} nonzeros, "
              f"{len(outcome.beats)} beats, {len(outcome.results)} results")


if __name__ == "__main__":
    main()
