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

    def end_panel(self, x):
        assert len(x) == PANEL_COLUMNS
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
        for values in self.panel_values:
            chunks = [values[index:index + LANES] for index in range(0, len(values), LANES)]
            for index, chunk in enumerate(chunks):
                # Lanes past the panel's last value carry junk, which must be ignored.
                padded = chunk + [self.rng.getrandbits(32) for _ in range(LANES - len(chunk))]
                data = sum(word << (32 * lane) for lane, word in enumerate(padded))
                beats.append((data, int(index == len(chunks) - 1)))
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
        assert outcome.stream_errors == 0

        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        counts = [len(header_beats), len(value_beats), len(panel_beats),
                  len(outcome.results), len(outcome.tokens)]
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

        kinds = list(range(12)) * 6
        case.rng.shuffle(kinds)
        for kind in kinds:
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
            used, tail = case.open_beat()
            if used:
                fill = LANES - used + (LANES if tail else 0)
                case.random_row(fill)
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


CASES = {
    "workload": workload,
    "mixed": mixed,
    "panels": panels,
    "long_short": long_short,
    "specials": specials,
    "empty_rows": empty_rows,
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
