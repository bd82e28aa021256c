#!/usr/bin/env python3
# Calw-ME reference model

import argparse
import os
import sys
from collections import namedtuple
from dataclasses import dataclass

LINE_STREAMS = ("n", "n1", "n2", "n3")
STREAMS = LINE_STREAMS + ("vin",)
STREAM_LABELS = {"n": "n", "n1": "n-1", "n2": "n-2", "n3": "n-3", "vin": "vin"}
RING_LINES = {"n": 8, "n1": 16, "n2": 16, "n3": 16, "vin": 4}

PERIOD_NUMBERS = 8

MAX_WORDS = 120
MAX_ROWS = 135
SEARCH_X = 32
SEARCH_Y = 4
COUNTER_MAX = 255

# CROSS_VECTORS of the build, as calw_me sets it
BUILD_CROSS_VECTORS = 3

UPDATES = ((1, 0), (-1, 0), (2, 0), (-2, 0), (0, 1), (0, -1), (3, 0), (-3, 0))
LFSR_TAPS = 0xB400
CANDIDATE_NAMES = ("left", "left+update", "above-right", "above-right+update",
                   "temporal even", "temporal odd", "zero")

DEFAULT_REGISTERS = (0x00008778, 0x0C040800, 0x00100606, 0x02800100, 0x0000ACE1)
CONFIG_REGISTER_NAMES = ("GEOMETRY", "PENALTY_SPATIAL", "PENALTY_OTHER", "THRESHOLD", "SEED")
STATUS_REGISTERS = ("STATUS_EARLY", "STATUS_EXTRA", "STATUS_VIN", "STATUS_DISCARD", "STATUS_DISCARD_VIN")

Beat = namedtuple("Beat", "sof bottom data period", defaults=(0,))
VoutEntry = namedtuple("VoutEntry", "check sof data")


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(count):
    return min(count, COUNTER_MAX)


def lfsr_next(state):
    return ((state >> 1) ^ (LFSR_TAPS if state & 1 else 0)) & 0xFFFF


def add_vectors(first, second):
    return (first[0] + second[0], first[1] + second[1])


def vector_halfword(vector):
    return (vector[0] & 0xFF) | ((vector[1] & 0xFF) << 8)


def halfword_vector(halfword):
    return (signed8(halfword), signed8(halfword >> 8))


# Configuration set

@dataclass(frozen=True)
class Config:
    words: int
    rows: int
    penalties: tuple
    match_threshold: int
    cross_threshold: int
    seed: int

    @property
    def lines(self):
        return 4 * self.rows

    @classmethod
    def from_registers(cls, geometry, penalty_spatial, penalty_other, threshold, seed):
        words = geometry & 0x7F
        if words == 0 or words > MAX_WORDS:
            words = MAX_WORDS
        rows = (geometry >> 8) & 0xFF
        if rows == 0 or rows > MAX_ROWS:
            rows = MAX_ROWS
        penalties = tuple((penalty_spatial >> (8 * i)) & 0xFF for i in range(4))
        penalties += tuple((penalty_other >> (8 * i)) & 0xFF for i in range(3))
        return cls(words, rows, penalties, threshold & 0x1FFF, (threshold >> 16) & 0x1FFF, seed & 0xFFFF)

    def registers(self):
        geometry = self.words | (self.rows << 8)
        spatial = sum(self.penalties[i] << (8 * i) for i in range(4))
        other = sum(self.penalties[4 + i] << (8 * i) for i in range(3))
        threshold = self.match_threshold | (self.cross_threshold << 16)
        return (geometry, spatial, other, threshold, self.seed)


# Field pictures

class Picture:
    """Samples of one field as the engine reads them, with a flag for every sample the model cannot predict."""

    def __init__(self, rows, taint=None):
        self.rows = rows
        self.taint = taint if taint is not None else [None] * len(rows)
        self.lines = len(rows)
        self.width = len(rows[0])

    def tainted(self, y, start, stop):
        flags = self.taint[y]
        return flags is not None and any(flags[start:stop])

    def sample_tainted(self, y, x):
        flags = self.taint[y]
        return flags is not None and flags[x]


# Stream writers

@dataclass
class FieldRecord:
    base: int
    parity: int
    lines: int
    words: int
    number: int = 0
    discarded: bool = False
    received: int = 0

    @property
    def complete(self):
        return self.received == self.lines * self.words


class StreamWriter:
    """One input stream and its ring, with lines counted in an absolute pointer that runs on across fields."""

    def __init__(self, name):
        self.name = name
        self.label = STREAM_LABELS[name]
        self.ring = RING_LINES[name]
        self.vector = name == "vin"
        self.fields = []
        self.memory = {}
        self.early = 0
        self.extra = 0

    @property
    def discards(self):
        return sum(1 for field in self.fields if field.discarded)

    def geometry(self, config):
        if self.vector:
            return config.rows, (config.words + 1) // 2
        return config.lines, config.words

    def accept(self, beat, layout):
        if beat.sof:
            index = len(self.fields)
            if index >= len(layout) or layout[index][0] is None:
                raise ValueError(f"{self.label}: start of field {index} has no configuration")
            config, discarded = layout[index]

            # A discarded field leaves the pointers where they were, so the next field starts at its base.
            base = 0
            if self.fields:
                current = self.fields[-1]
                if not current.discarded and not current.complete:
                    self.early += 1
                base = current.base if current.discarded else current.base + current.lines
            lines, words = self.geometry(config)
            parity = 0 if self.vector else beat.bottom
            self.fields.append(FieldRecord(base, parity, lines, words, beat.period % PERIOD_NUMBERS, discarded))

        current = self.fields[-1] if self.fields else None
        if current is not None and current.discarded:
            self.discard_beat(current)
            return
        if current is None or current.complete:
            self.extra += 1
            return

        line, word = divmod(current.received, current.words)
        self.memory.setdefault(current.base + line, {})[word] = beat.data
        current.received += 1

    def discard_beat(self, current):
        # The writer may have put this beat into the ring before the discard, so the slot is unknown.
        if current.received < current.lines * current.words:
            line, word = divmod(current.received, current.words)
            if line < self.ring:
                self.memory.setdefault(current.base + line, {})[word] = None
        current.received += 1

    def read(self, line, word):
        # Search down the same ring slot, because a line marked delivered holds what the slot held before.
        for older in range(line, -1, -self.ring):
            written = self.memory.get(older)
            if written is not None and word in written:
                if written[word] is None:
                    return None, True
                return written[word], older != line
        return None, True

    def closed(self, index):
        return index + 1 < len(self.fields) or self.fields[index].complete

    def check_closed(self, index):
        if not self.closed(index):
            raise ValueError(f"{self.label}: field {index} ends short at the end of the stream, "
                             "so the engine would wait for its missing lines")

    def picture(self, index, predict_stale=False):
        self.check_closed(index)
        field = self.fields[index]
        rows = []
        taint = []
        for y in range(field.lines):
            samples = []
            flags = []
            for word in range(field.words):
                data, stale = self.read(field.base + y, word)
                unpredicted = data is None or (stale and not predict_stale)
                data = data or 0
                samples.extend((data >> (8 * i)) & 0xFF for i in range(8))
                flags.extend([unpredicted] * 8)
            rows.append(samples)
            taint.append(flags if any(flags) else None)
        return Picture(rows, taint)

    def vectors(self, index, words, predict_stale=False):
        self.check_closed(index)
        field = self.fields[index]
        grid = []
        for row in range(field.lines):
            entries = []
            for column in range(words):
                data, stale = self.read(field.base + row, column // 2)
                unpredicted = data is None or (stale and not predict_stale)
                halfword = ((data or 0) >> (16 * (column & 1))) & 0xFFFF
                entries.append((halfword_vector(halfword), unpredicted))
            grid.append(entries)
        return grid


# Candidates

def clamp_vector(vector, bx, by, words, lines):
    vx = clamp(vector[0], max(-SEARCH_X, 8 * bx - 8 * words + 8), min(SEARCH_X, 8 * bx))
    vy = clamp(vector[1], max(-SEARCH_Y, 4 * by - lines + 4), min(SEARCH_Y, 4 * by))
    return (vx, vy)


def raw_candidates(left, above_right, temporal_even, temporal_odd, state):
    return [
        left,
        add_vectors(left, UPDATES[state & 7]),
        above_right,
        add_vectors(above_right, UPDATES[(state >> 3) & 7]),
        temporal_even,
        temporal_odd,
        (0, 0),
    ]


# Match and cross-check

def match_sad(current, previous, bx, by, vector):
    vx, vy = vector
    x = 8 * bx
    sad = 0
    tainted = False
    for r in range(4):
        y = 4 * by + r
        current_row = current.rows[y]
        previous_row = previous.rows[y - vy]
        for i in range(8):
            sad += abs(current_row[x + i] - previous_row[x + i - vx])
        tainted = tainted or current.tainted(y, x, x + 8) or previous.tainted(y - vy, x - vx, x - vx + 8)
    return sad, tainted


def interpolate(picture, y2, x2):
    last_line = picture.lines - 1
    last_sample = picture.width - 1
    y0 = y2 >> 1
    y1 = y0 + (y2 & 1)
    x0 = x2 >> 1
    x1 = x0 + (x2 & 1)
    y0 = clamp(y0, 0, last_line)
    y1 = clamp(y1, 0, last_line)
    x0 = clamp(x0, 0, last_sample)
    x1 = clamp(x1, 0, last_sample)
    top = picture.rows[y0]
    bottom = picture.rows[y1]
    value = (top[x0] + top[x1] + bottom[x0] + bottom[x1] + 2) >> 2
    tainted = (picture.sample_tainted(y0, x0) or picture.sample_tainted(y0, x1)
               or picture.sample_tainted(y1, x0) or picture.sample_tainted(y1, x1))
    return value, tainted


def cross_sad(reference, older, reference_parity, older_parity, bx, by, vector):
    vx, vy = vector
    sad = 0
    tainted = False
    for r in range(4):
        y = 4 * by + r
        y2 = 2 * y + reference_parity - vy - older_parity
        reference_row = reference.rows[y]
        for i in range(8):
            x = 8 * bx + i
            value, sample_tainted = interpolate(older, y2, 2 * x - vx)
            sad += abs(reference_row[x] - value)
            tainted = tainted or sample_tainted
        tainted = tainted or reference.tainted(y, 8 * bx, 8 * bx + 8)
    return sad, tainted


# Block estimation

@dataclass
class BlockResult:
    bx: int
    by: int
    state: int
    raw: list
    vectors: list
    sads: list
    costs: list
    kept: list
    sad_a: list
    sad_b: list
    totals: list
    choice: int
    vector: tuple
    sad: int
    confidence: int
    tainted: bool

    @property
    def candidate(self):
        return self.kept[self.choice]

    def word(self, parity):
        return (vector_halfword(self.vector) | (self.sad << 16) | (self.confidence << 29)
                | ((parity & 1) << 31))


def estimate_block(config, pictures, parities, bx, by, state, left, above_right,
                   temporal_even, temporal_odd, cross_vectors):
    current, older1, older2, older3 = pictures
    parity_n, parity_n1, parity_n2, parity_n3 = parities

    # form and clamp candidates
    raw = raw_candidates(left[0], above_right[0], temporal_even[0], temporal_odd[0], state)
    tainted = left[1] or above_right[1] or temporal_even[1] or temporal_odd[1]
    vectors = [clamp_vector(vector, bx, by, config.words, config.lines) for vector in raw]

    # match against n-2
    sads = []
    for vector in vectors:
        sad, sad_tainted = match_sad(current, older2, bx, by, vector)
        sads.append(sad)
        tainted = tainted or sad_tainted
    costs = [sad + penalty for sad, penalty in zip(sads, config.penalties)]
    kept = sorted(range(len(vectors)), key=lambda c: (costs[c], c))[:cross_vectors]

    # cross-check the kept vectors
    sad_a = []
    sad_b = []
    totals = []
    for c in kept:
        value_a, tainted_a = cross_sad(current, older1, parity_n, parity_n1, bx, by, vectors[c])
        value_b, tainted_b = cross_sad(older2, older3, parity_n2, parity_n3, bx, by, vectors[c])
        sad_a.append(value_a)
        sad_b.append(value_b)
        totals.append(costs[c] + value_a + value_b)
        tainted = tainted or tainted_a or tainted_b

    # decide
    choice = min(range(len(kept)), key=lambda j: (totals[j], j))
    selected = kept[choice]
    confidence = ((sad_a[choice] <= config.cross_threshold) + (sad_b[choice] <= config.cross_threshold)
                  + (sads[selected] <= config.match_threshold))
    return BlockResult(bx, by, state, raw, vectors, sads, costs, kept, sad_a, sad_b, totals, choice,
                       vectors[selected], sads[selected], confidence, tainted)


def estimate_field(config, pictures, parities, temporal, cross_vectors=BUILD_CROSS_VECTORS):
    state = (config.seed | 1) & 0xFFFF
    zero = ((0, 0), False)
    decisions = []
    blocks = []
    for by in range(config.rows):
        row = []
        temporal_row = temporal[min(by + 1, config.rows - 1)]
        for bx in range(config.words):
            left = row[bx - 1] if bx else zero
            above_right = decisions[by - 1][min(bx + 1, config.words - 1)] if by else zero
            temporal_even = temporal_row[bx & ~1]
            temporal_odd = temporal_row[min(bx | 1, config.words - 1)]
            block = estimate_block(config, pictures, parities, bx, by, state, left, above_right,
                                   temporal_even, temporal_odd, cross_vectors)
            row.append((block.vector, block.tainted))
            blocks.append(block)
            state = lfsr_next(state)
        decisions.append(row)
    return blocks


# Period alignment

def period_rank(number, reference):
    # rank against stream n: 0 to 2 behind, 3 level, 4 to 7 ahead, with a difference of 4 counted as ahead
    return (number - reference + 3) % PERIOD_NUMBERS


def align_fields(numbers):
    """Pair the streams' fields as the engine does: start a field when the five waiting period numbers agree,
    and otherwise discard every waiting field that is behind the most advanced one."""
    position = {name: 0 for name in STREAMS}
    starts = []
    owners = {name: [] for name in STREAMS}
    while all(position[name] < len(numbers[name]) for name in STREAMS):
        reference = numbers["n"][position["n"]]
        ranks = {name: period_rank(numbers[name][position[name]], reference) for name in STREAMS}
        target = max(ranks.values())
        if all(rank == target for rank in ranks.values()):
            for name in STREAMS:
                owners[name].append((len(starts), False))
            starts.append(dict(position))
            for name in STREAMS:
                position[name] += 1
            continue
        for name in STREAMS:
            if ranks[name] != target:
                owners[name].append((len(starts), True))
                position[name] += 1

    # fields after the last start belong to the following fields in order
    for name in STREAMS:
        for offset in range(len(numbers[name]) - position[name]):
            owners[name].append((len(starts) + offset, False))
    return starts, owners


# Whole case

@dataclass
class PeriodResult:
    index: int
    number: int
    config: Config
    parities: tuple
    parity_error: bool
    bases: dict
    blocks: list


@dataclass
class CaseResult:
    periods: list
    vout: list
    status: tuple
    writers: dict


def pack_lanes(counts):
    return sum(saturate(count) << (8 * lane) for lane, count in enumerate(counts))


class CalwModel:
    def __init__(self, cross_vectors=BUILD_CROSS_VECTORS, predict_stale=False):
        if not 1 <= cross_vectors <= 3:
            raise ValueError("CROSS_VECTORS must be 1 to 3")
        self.cross_vectors = cross_vectors
        self.predict_stale = predict_stale

    def run(self, streams, configs):
        numbers = {name: [beat.period % PERIOD_NUMBERS for beat in streams[name] if beat.sof] for name in STREAMS}
        starts, owners = align_fields(numbers)
        writers = {name: StreamWriter(name) for name in STREAMS}
        for name in STREAMS:
            layout = [(configs[index] if index < len(configs) else None, discarded)
                      for index, discarded in owners[name]]
            for beat in streams[name]:
                writers[name].accept(beat, layout)

        # run each field that the engine starts on the five fields it pairs
        periods = []
        vout = []
        parity_errors = 0
        for k, start in enumerate(starts):
            config = configs[k]
            pictures = [writers[name].picture(start[name], self.predict_stale) for name in LINE_STREAMS]
            temporal = writers["vin"].vectors(start["vin"], config.words, self.predict_stale)
            parities = tuple(writers[name].fields[start[name]].parity for name in LINE_STREAMS)
            parity_n, parity_n1, parity_n2, parity_n3 = parities
            parity_error = parity_n2 != parity_n or parity_n1 == parity_n or parity_n3 == parity_n
            parity_errors += parity_error
            bases = {name: writers[name].fields[start[name]].base for name in STREAMS}
            number = writers["n"].fields[start["n"]].number

            blocks = estimate_field(config, pictures, parities, temporal, self.cross_vectors)
            for block in blocks:
                first = block.bx == 0 and block.by == 0
                vout.append(VoutEntry(int(not block.tainted), int(first), block.word(parity_n)))
            periods.append(PeriodResult(k, number, config, parities, parity_error, bases, blocks))

        early = pack_lanes(writers[name].early for name in LINE_STREAMS)
        extra = pack_lanes(writers[name].extra for name in LINE_STREAMS)
        vin = pack_lanes((writers["vin"].early, writers["vin"].extra, parity_errors, len(starts)))
        discard = pack_lanes(writers[name].discards for name in LINE_STREAMS)
        discard_vin = pack_lanes((writers["vin"].discards,))
        return CaseResult(periods, vout, (early, extra, vin, discard, discard_vin), writers)


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                raise ValueError(f"{path}:{number}: blank line")
            values.append(int(text, 16))
    return values


@dataclass
class CaseFiles:
    streams: dict
    configs: list
    vout: list
    status: tuple
    periods: int


def load_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"))
    if len(counts) != 8:
        raise ValueError(f"{folder}: counts.hex holds {len(counts)} entries, expected 8")

    streams = {}
    for position, name in enumerate(LINE_STREAMS):
        entries = read_hex(os.path.join(folder, f"{name}.hex"))
        streams[name] = [Beat((e >> 65) & 1, (e >> 64) & 1, e & ((1 << 64) - 1), (e >> 66) & 7) for e in entries]
    entries = read_hex(os.path.join(folder, "vin.hex"))
    streams["vin"] = [Beat((e >> 32) & 1, 0, e & 0xFFFFFFFF, (e >> 33) & 7) for e in entries]
    vout = [VoutEntry((e >> 33) & 1, (e >> 32) & 1, e & 0xFFFFFFFF)
            for e in read_hex(os.path.join(folder, "vout.hex"))]
    words = read_hex(os.path.join(folder, "config.hex"))
    configs = [Config.from_registers(*words[i:i + 5]) for i in range(0, len(words), 5)]
    status = tuple(read_hex(os.path.join(folder, "status.hex")) + read_hex(os.path.join(folder, "discard.hex")))

    # check the counts against the files
    actual = [len(streams[name]) for name in STREAMS] + [len(vout), len(words), len(configs)]
    if actual != counts:
        raise ValueError(f"{folder}: counts.hex {counts} does not match the files {actual}")
    if len(words) % 5 or len(status) != len(STATUS_REGISTERS):
        raise ValueError(f"{folder}: config.hex, status.hex or discard.hex has the wrong length")
    return CaseFiles(streams, configs, vout, status, counts[7])


def describe_block(period, block):
    parts = [f"period {period.index} block ({block.bx},{block.by}) state {block.state:04x}"]
    for c in range(len(block.vectors)):
        parts.append(f"  c{c} {CANDIDATE_NAMES[c]:<19} raw {block.raw[c]} -> {block.vectors[c]}"
                     f" sad {block.sads[c]} cost {block.costs[c]}")
    for j, c in enumerate(block.kept):
        mark = "*" if j == block.choice else " "
        parts.append(f" {mark}kept c{c} sad_a {block.sad_a[j]} sad_b {block.sad_b[j]} total {block.totals[j]}")
    parts.append(f"  vector {block.vector} sad {block.sad} confidence {block.confidence}"
                 f" word {block.word(period.parities[0]):08x}{' unpredicted' if block.tainted else ''}")
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Run the Calw-ME model on a case folder and compare.")
    parser.add_argument("case", help="folder with the case files, for example tests/cases/small")
    parser.add_argument("--cross-vectors", type=int, default=BUILD_CROSS_VECTORS)
    parser.add_argument("--predict-stale", action="store_true",
                        help="predict vectors that read lines marked delivered")
    parser.add_argument("--dump", action="store_true", help="print every block's candidates and costs")
    arguments = parser.parse_args()

    print(f"loading {arguments.case}")
    files = load_case(arguments.case)
    print(f"running the model: {files.periods} periods, {len(files.vout)} vectors expected, "
          f"CROSS_VECTORS {arguments.cross_vectors}")
    result = CalwModel(arguments.cross_vectors, arguments.predict_stale).run(files.streams, files.configs)

    if arguments.dump:
        for period in result.periods:
            print(f"period {period.index} number {period.number}: {period.config} parities {period.parities}"
                  f" bases {period.bases}"
                  f"{' parity error' if period.parity_error else ''}")
            for block in period.blocks:
                print(describe_block(period, block))

    # compare with the expected files
    failures = 0
    if len(result.periods) != files.periods:
        print(f"FAIL periods: model {len(result.periods)}, file {files.periods}")
        failures += 1
    if len(result.vout) != len(files.vout):
        print(f"FAIL vector count: model {len(result.vout)}, file {len(files.vout)}")
        failures += 1
    for index, (model_entry, file_entry) in enumerate(zip(result.vout, files.vout)):
        if model_entry != file_entry:
            failures += 1
            if failures <= 10:
                print(f"FAIL vector {index}: model {model_entry.check} {model_entry.sof} {model_entry.data:08x}, "
                      f"file {file_entry.check} {file_entry.sof} {file_entry.data:08x}")
    if result.status != files.status:
        print("FAIL status: model " + " ".join(f"{v:08x}" for v in result.status)
              + ", file " + " ".join(f"{v:08x}" for v in files.status))
        failures += 1

    unpredicted = sum(1 for entry in result.vout if not entry.check)
    print(f"{len(result.vout)} vectors, {unpredicted} unpredicted, status "
          + " ".join(f"{v:08x}" for v in result.status))
    print("PASS" if failures == 0 else f"FAIL ({failures} mismatches)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
