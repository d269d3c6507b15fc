#!/usr/bin/env python3
"""Bit-exact reference model of the spmv_cluster results and compaction beats.

The model reads the three input streams as the ports see them, packs the items into beats,
runs each beat through the segmented chain and closes rows through the three carries. An
empty partial is None throughout, rather than the -0.0 that the datapath carries.
"""

import argparse
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32

LANES = 8
PANEL_COLUMNS = 4096
PANEL_BEATS = PANEL_COLUMNS // LANES
CARRIES = 3


@dataclass
class Header:
    row: int = 0
    block: int = 0
    mask: int = 0
    eor: bool = False
    eop: bool = False
    valid: bool = True
    beat: int = -1

    def encode(self):
        return ((self.row & 0xFFFFFFFF)
                | (self.block & 0xFF) << 32
                | (self.mask & 0xFFFF) << 40
                | int(self.eor) << 56
                | int(self.eop) << 57
                | int(self.valid) << 58)

    @classmethod
    def decode(cls, bits):
        return cls(row=bits & 0xFFFFFFFF,
                   block=(bits >> 32) & 0xFF,
                   mask=(bits >> 40) & 0xFFFF,
                   eor=bool((bits >> 56) & 1),
                   eop=bool((bits >> 57) & 1),
                   valid=bool((bits >> 58) & 1))


@dataclass
class Item:
    """One slot's content: a nonzero, possibly the row's tail, or a close-only tail."""
    nonzero: bool
    tail: bool
    column: int = 0
    value: int = 0
    row: int = 0
    header_beat: int = -1
    value_beat: int = -1


@dataclass
class Token:
    """One compaction output: a beat of eight slots, a bare panel end, or both."""
    slots: list
    is_beat: bool
    is_end: bool
    panel: int = 0

    def encode(self):
        tail = 0
        nonzero = 0
        column = 0
        value = 0
        for lane, item in enumerate(self.slots):
            if item is None:
                continue
            tail |= int(item.tail) << lane
            if item.nonzero:
                nonzero |= 1 << lane
                column |= item.column << (12 * lane)
                value |= item.value << (32 * lane)
        return (int(self.is_end) << 369
                | int(self.is_beat) << 368
                | tail << 360
                | nonzero << 352
                | column << 256
                | value)


@dataclass
class Outcome:
    tokens: list = field(default_factory=list)
    results: list = field(default_factory=list)
    stream_errors: int = 0
    panels: int = 0

    @property
    def beats(self):
        return [token for token in self.tokens if token.is_beat]


# Partials, where None is empty

def add_partial(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return fp32.add(a, b)


# Stream parsing

def split_headers(header_beats):
    """Header beats to a list of panels, each its row headers and then its end marker."""
    panels = []
    current = []
    for index, beat in enumerate(header_beats):
        for half in (beat & (1 << 64) - 1, beat >> 64):
            header = Header.decode(half)
            header.beat = index
            if not header.valid:
                continue
            if header.eop:
                current.append(header)
                panels.append(current)
                current = []
            else:
                current.append(header)
    if current:
        raise ValueError("header stream ends inside a panel")
    return panels


def split_panel_loads(panel_beats):
    """Panel load beats (data, last) to one list of 4,096 elements per panel."""
    if len(panel_beats) % PANEL_BEATS:
        raise ValueError("panel load is not a whole number of 512-beat panels")
    panels = []
    for start in range(0, len(panel_beats), PANEL_BEATS):
        elements = []
        for offset in range(PANEL_BEATS):
            data, last = panel_beats[start + offset]
            if bool(last) != (offset == PANEL_BEATS - 1):
                raise ValueError(f"panel_tlast misplaced at load beat {start + offset}")
            elements.extend((data >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES))
        panels.append(elements)
    return panels


class ValueStream:
    """Hands out values in order and applies the end-of-panel rule."""

    def __init__(self, value_beats):
        self.beats = value_beats
        self.next_beat = 0
        self.current = None
        self.used = 0
        self.errors = 0

    def take(self):
        if self.current is None or self.used == LANES:
            if self.next_beat >= len(self.beats):
                raise ValueError("value stream ran out")
            self.current = self.beats[self.next_beat]
            self.next_beat += 1
            self.used = 0
        data = self.current[0]
        value = (data >> (32 * self.used)) & 0xFFFFFFFF
        self.used += 1
        return value

    def end_panel(self):
        # The rest of a partly used beat is dropped, and a missing tlast counts once.
        if self.current is not None and not self.current[1]:
            self.errors += 1
        self.current = None
        self.used = 0


# Compaction

def panel_items(headers, values):
    """One panel's headers to its item sequence, taking values from the stream."""
    items = []
    for header in headers:
        if header.eop:
            break
        base = 16 * header.block
        start = len(items)
        for bit in range(16):
            if header.mask >> bit & 1:
                value = values.take()
                items.append(Item(nonzero=True, tail=False, column=base + bit, value=value,
                                  row=header.row, header_beat=header.beat,
                                  value_beat=values.next_beat - 1))
        if header.eor:
            if len(items) > start:
                items[-1].tail = True
            else:
                items.append(Item(nonzero=False, tail=True, row=header.row,
                                  header_beat=header.beat))
    values.end_panel()
    return items


def pack_beats(items, panel):
    """Items to tokens: full beats, beats cut by a second tail, and the panel end."""
    tokens = []
    slots = []
    for item in items:
        if item.tail and any(slot.tail for slot in slots):
            tokens.append(Token(slots + [None] * (LANES - len(slots)), True, False, panel))
            slots = []
        slots.append(item)
        if len(slots) == LANES:
            tokens.append(Token(slots, True, False, panel))
            slots = []
    if slots:
        tokens.append(Token(slots + [None] * (LANES - len(slots)), True, True, panel))
    else:
        tokens.append(Token([None] * LANES, False, True, panel))
    return tokens


# Segmented chain and carry accumulator

def chain(token, x):
    """One beat through lanes 0 to 7: the open partial and the closed segment, if any."""
    partial = None
    closed = False
    segment = None
    for item in token.slots:
        if item is None:
            continue
        if item.nonzero:
            product = fp32.mul(item.value, x[item.column])
            partial = add_partial(partial, product)
        if item.tail:
            closed = True
            segment = partial
            partial = None
    return partial, closed, segment


class CarryAccumulator:

    def __init__(self):
        self.carries = [None] * CARRIES
        self.count = 0

    def close(self, segment):
        c0, c1, c2 = self.carries
        result = add_partial(add_partial(c0, c1), add_partial(c2, segment))
        self.carries = [None] * CARRIES
        self.count = 0
        return fp32.POS_ZERO if result is None else result

    def accumulate(self, partial):
        if partial is None:
            return
        way = self.count % CARRIES
        self.carries[way] = add_partial(self.carries[way], partial)
        self.count += 1


# Whole cluster

def run(header_beats, value_beats, panel_beats):
    """Header beats (128-bit ints), value beats and panel beats ((data, last) pairs)."""
    header_panels = split_headers(header_beats)
    x_panels = split_panel_loads(panel_beats)
    if len(x_panels) < len(header_panels):
        raise ValueError("fewer panel loads than panels in the header stream")

    values = ValueStream(value_beats)
    accumulator = CarryAccumulator()
    outcome = Outcome(panels=len(header_panels))
    for panel, headers in enumerate(header_panels):
        row_ids = [header.row for header in headers if header.eor and not header.eop]
        items = panel_items(headers, values)
        tokens = pack_beats(items, panel)
        outcome.tokens.extend(tokens)

        for token in tokens:
            if not token.is_beat:
                continue
            partial, closed, segment = chain(token, x_panels[panel])
            if closed:
                outcome.results.append((row_ids.pop(0), accumulator.close(segment)))
            accumulator.accumulate(partial)

    outcome.stream_errors = values.errors
    return outcome


# Case files

def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def read_case(directory):
    header_beats = read_hex(os.path.join(directory, "hdr.hex"))
    value_words = read_hex(os.path.join(directory, "nz.hex"))
    panel_words = read_hex(os.path.join(directory, "panel.hex"))
    value_beats = [(word & (1 << 256) - 1, word >> 256 & 1) for word in value_words]
    panel_beats = [(word & (1 << 256) - 1, word >> 256 & 1) for word in panel_words]
    return header_beats, value_beats, panel_beats


def format_result(result):
    row, value = result
    return f"{row:08x}{value:08x}"


def format_token(token):
    return f"{token.encode():093x}"


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case directory.")
    parser.add_argument("case", help="directory holding hdr.hex, nz.hex and panel.hex")
    parser.add_argument("--check", action="store_true",
                        help="compare with the case's res.hex and beats.hex")
    args = parser.parse_args()

    outcome = run(*read_case(args.case))
    results = [format_result(result) for result in outcome.results]
    tokens = [format_token(token) for token in outcome.tokens]

    if not args.check:
        for line in results:
            print(line)
        print(f"panels {outcome.panels} beats {len(outcome.beats)} results {len(results)}"
              f" stream errors {outcome.stream_errors}", file=sys.stderr)
        return 0

    expected_results = [f"{word:016x}" for word in read_hex(os.path.join(args.case, "res.hex"))]
    expected_tokens = [f"{word:093x}" for word in read_hex(os.path.join(args.case, "beats.hex"))]
    failures = 0
    if results != expected_results:
        print(f"{args.case}: results differ from res.hex")
        failures += 1
    if tokens != expected_tokens:
        print(f"{args.case}: tokens differ from beats.hex")
        failures += 1
    if failures == 0:
        print(f"{args.case}: {len(results)} results and {len(tokens)} tokens match")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
