#!/usr/bin/env python3
# Calw-ME test case generator

import argparse
import os
import random
import sys
import time
from dataclasses import dataclass, field

# Keep numpy's BLAS to one thread, because its start-up threads cost more than the whole run.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from calw_model import (  # noqa: E402
    BUILD_CROSS_VECTORS,
    Beat, CalwModel, Config, DEFAULT_REGISTERS, LINE_STREAMS, PERIOD_NUMBERS, STATUS_REGISTERS, STREAMS,
    STREAM_LABELS, estimate_field, vector_halfword,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
LAG = {"n": 0, "n1": 1, "n2": 2, "n3": 3}

# Regions are (left, top, right, bottom) in fractions of the largest frame of a case, with the motion (vx, vy)
# between fields n and n-2. Later regions cover earlier ones.
STANDARD_REGIONS = [
    ((0.0, 0.0, 1.0, 1.0), (2, 0)),
    ((0.2, 0.0, 0.4, 1.0), (5, 1)),
    ((0.4, 0.0, 0.6, 1.0), (-30, -3)),
    ((0.6, 0.0, 0.8, 1.0), (31, 4)),
    ((0.8, 0.0, 1.0, 1.0), (-7, -2)),
    ((0.45, 0.3, 0.7, 0.75), (36, -5)),
    ((0.05, 0.5, 0.18, 1.0), (0, 0)),
]

EDGE_REGIONS = [
    ((0.0, 0.0, 1.0, 1.0), (-9, 3)),
    ((0.5, 0.0, 1.0, 1.0), (13, -3)),
    ((0.0, 0.5, 0.5, 1.0), (-1, -1)),
]

# Stripes two block columns wide, each with its own motion, so that the first block of a stripe
# finds its vector only through the above-right candidate
STRIPE_MOTIONS = [(2, 0), (-13, -1), (11, 0), (-6, -2), (21, -1), (-25, 0), (7, -3), (-18, -1)]


def stripe_regions(words, columns):
    # Put each edge half a sample into its block, because int() of an inexact fraction can fall short
    regions = []
    for index, left in enumerate(range(0, words, columns)):
        right = min(left + columns, words)
        regions.append((((8 * left + 0.5) / (8 * words), 0.0, (8 * right + 0.5) / (8 * words), 1.0),
                        STRIPE_MOTIONS[index % len(STRIPE_MOTIONS)]))
    return regions


EXTREME_VECTORS = [(127, 127), (-128, -128), (127, -128), (-128, 127), (40, 0), (-40, 0),
                   (0, 8), (0, -8), (33, 5), (-33, -5)]


def geometry(words, rows):
    return words | (rows << 8)


def registers(words, rows, spatial=DEFAULT_REGISTERS[1], other=DEFAULT_REGISTERS[2],
              threshold=DEFAULT_REGISTERS[3], seed=DEFAULT_REGISTERS[4]):
    return (geometry(words, rows), spatial, other, threshold, seed)


@dataclass
class CaseSpec:
    name: str
    summary: str
    seed: int
    registers: list
    regions: list = field(default_factory=lambda: STANDARD_REGIONS)
    first_parity: int = 0
    wild_vin: bool = False
    temporal_rows: int = 0
    short: dict = field(default_factory=dict)
    long: dict = field(default_factory=dict)
    leading: dict = field(default_factory=dict)
    wrong_parity: set = field(default_factory=set)
    flat_periods: set = field(default_factory=set)
    first_number: int = 0
    discarded: dict = field(default_factory=dict)
    tail: dict = field(default_factory=dict)
    stepped_vin: bool = False
    distinct: bool = False
    numbers: list = None


CASES = [
    CaseSpec(
        "workload",
        "Sustained workload on full 960-sample lines and four block rows, two field periods, with the "
        "default penalties and thresholds. The testbench measures cycles per vector on it.",
        seed=101,
        registers=[registers(120, 4)] * 2,
    ),
    CaseSpec(
        "small",
        "Short run on 16 words by 4 block rows, three field periods of alternating parity, default "
        "configuration.",
        seed=202,
        registers=[registers(16, 4)] * 3,
    ),
    CaseSpec(
        "edges",
        "Geometries in which every block touches an edge (5 by 3, 3 by 2 and 1 by 1 blocks), each with "
        "both parities of field n. Large scene motion and out-of-range temporal vectors drive every "
        "candidate clamp and the edge repeat of the cross-check taps.",
        seed=303,
        registers=[
            registers(5, 3),
            registers(5, 3, spatial=0x02020202, other=0x00020101, seed=0x5A5A),
            registers(3, 2, spatial=0x01000100, other=0x00000000, threshold=0x00400020),
            registers(3, 2, seed=0x0001),
            registers(1, 1),
            registers(1, 1, spatial=0x00000000, other=0x00FF0000, seed=0xFFFF),
        ],
        regions=EDGE_REGIONS,
        first_parity=1,
        wild_vin=True,
    ),
    CaseSpec(
        "tall",
        "One field period on 32 words by 17 block rows (68 lines), in stripes two block columns wide "
        "that move apart. vin carries the true vectors in its first two rows and zero below, so from "
        "block row 1 on the first block of each stripe can find its vector only through the "
        "above-right candidate, which the spatial row buffer holds. The windows count past 64 lines.",
        seed=707,
        registers=[registers(32, 17)],
        regions=stripe_regions(32, 2),
        temporal_rows=2,
    ),
    CaseSpec(
        "config_change",
        "Five field periods on 12 words by 3 block rows with new penalties, thresholds and seeds in every "
        "period, and geometries of 9 words by 2 block rows in period 2 and 16 words by 4 block rows in "
        "period 4. Period 2 has zero penalties, so equal costs exercise the tie rules. Period 4 is a flat "
        "grey scene with only the field noise, so that nearly every bit of every penalty changes a "
        "decision.",
        seed=404,
        registers=[
            registers(12, 3),
            registers(12, 3, spatial=0x20100804, other=0x00FF0203, threshold=0x012C0064, seed=0x1234),
            registers(9, 2, spatial=0x00000000, other=0x00000000, threshold=0x1FFF1FFF, seed=0x0000),
            registers(12, 3, spatial=0x30201000, other=0x00405060, threshold=0x00000000, seed=0xFFFF),
            registers(16, 4, spatial=0x0B0A0908, other=0x00060C0D, seed=0x2468),
        ],
        flat_periods={4},
    ),
    CaseSpec(
        "short_long",
        "Five field periods on 12 words by 4 block rows. Field n-2 of period 2 ends early after 12 lines "
        "and 5 words, so vectors that read its missing lines are not predicted. Field n-1 of period 3 "
        "carries 7 extra beats. Stream n-3 starts with 2 beats and vin with 1 beat before the first "
        "start of field, which are dropped and counted.",
        seed=505,
        registers=[registers(12, 4)] * 5,
        short={("n2", 2): 12 * 12 + 5},
        long={("n1", 3): 7},
        leading={"n3": 2, "vin": 1},
    ),
    CaseSpec(
        "parity",
        "Three field periods on 8 words by 3 block rows. In period 1 stream n-1 carries the parity of "
        "field n, which counts one parity error, and the field is processed with the parities as "
        "delivered.",
        seed=606,
        registers=[registers(8, 3)] * 3,
        wrong_parity={("n1", 1)},
    ),
    CaseSpec(
        "slip_n2",
        "The streams as they arrive after a core reset that came when the n-2 writer had already accepted "
        "the start of field of period number 7 and the other writers had not. Stream n-2 first sends the "
        "last 48 beats of that field, which are extra beats, and then period 0. The other four streams "
        "send a whole field of period 7, which is discarded, and then period 0. Three field periods on 8 "
        "words by 3 block rows follow.",
        seed=808,
        registers=[registers(8, 3)] * 3,
        discarded={"n": 1, "n1": 1, "n3": 1, "vin": 1},
        tail={"n2": 48},
    ),
    CaseSpec(
        "slip_vin",
        "The streams as they arrive after a core reset that came when the vin writer had already accepted "
        "the start of field of period number 1 and the line writers had not. vin first sends the last 6 "
        "beats of that field, which are extra beats, and then period 2. The four line streams send a whole "
        "field of period 1, which is discarded, and then period 2. Three field periods on 8 words by 3 "
        "block rows follow.",
        seed=909,
        registers=[registers(8, 3)] * 3,
        first_number=2,
        discarded={"n": 1, "n1": 1, "n2": 1, "n3": 1},
        tail={"vin": 6},
    ),
    CaseSpec(
        "slip_two",
        "The streams as they arrive after a core reset that came when stream n was two periods ahead. Field "
        "n of period number 6 had ended early, and the start of field of period 7 with one more beat was "
        "held in the skid buffer, because the writer still had period 6 waiting. The reset cleared both, "
        "so stream n first sends the last 94 beats of period 7, which are extra beats, and then period 0. "
        "The other four streams send whole fields of periods 6 and 7, which are both discarded, and then "
        "period 0. Three field periods on 8 words by 3 block rows follow.",
        seed=1010,
        registers=[registers(8, 3)] * 3,
        discarded={"n1": 2, "n2": 2, "n3": 2, "vin": 2},
        tail={"n": 94},
    ),
    CaseSpec(
        "slip_long_n2",
        "A slip of one period with n-2 ahead, where the field that vin discards carries 64 extra beats. Its 3 "
        "rows fit in the vin window, so the field ends while it waits, and vin drops the extra beats while n-2 "
        "still sends the last 92 beats of its lost field. n-2 presents its start of field last, and the discard "
        "follows. No beat of the discarded field is counted. Three field periods on 8 words by 3 block rows "
        "follow.",
        seed=1111,
        registers=[registers(8, 3)] * 3,
        discarded={"n": 1, "n1": 1, "n3": 1, "vin": 1},
        tail={"n2": 92},
        long={("vin", -1): 64},
    ),
    CaseSpec(
        "slip_long_n1",
        "A slip of one period with n-1 ahead and the last 24 beats of its lost field, where n-3 presents its "
        "start of field last, after 224 beats of a field that ran long before the reset. n-2 and vin end their "
        "waiting fields and drop 96 and 64 extra beats before the discard, and none of them is counted. The "
        "period 0 field of n-1 carries 32 extra beats, which it drops while that field waits to start, and they "
        "are counted. Three field periods on 8 words by 3 block rows follow.",
        seed=1212,
        registers=[registers(8, 3)] * 3,
        discarded={"n": 1, "n2": 1, "n3": 1, "vin": 1},
        tail={"n1": 24},
        leading={"n3": 224},
        long={("n2", -1): 96, ("vin", -1): 64, ("n1", 0): 32},
    ),
    CaseSpec(
        "slip_long_vin",
        "A slip of one period with vin ahead and the last 8 beats of its lost field, where n presents its start "
        "of field last, after 192 beats of a field that ran long before the reset. n-1, n-2 and n-3 end their "
        "waiting fields and drop 48, 32 and 16 extra beats before the discard, and none of them is counted. The "
        "period 0 field of vin carries 20 extra beats, which it drops while that field waits to start, and they "
        "are counted. Three field periods on 8 words by 3 block rows follow.",
        seed=1313,
        registers=[registers(8, 3)] * 3,
        first_number=5,
        discarded={"n": 1, "n1": 1, "n2": 1, "n3": 1},
        tail={"vin": 8},
        leading={"n": 192},
        long={("n1", -1): 48, ("n2", -1): 32, ("n3", -1): 16, ("vin", 0): 20},
    ),
    CaseSpec(
        "reset_burst_short",
        "Sixteen field periods on 2 words by 1 block row, so that a vin field is one beat and a line field "
        "4 lines of 2 beats. The scene is flat grey with field noise, and every penalty except those of the "
        "temporal candidates is 255, so each block takes its vector from vin. The vin field of period k "
        "holds the vector (k - 8, 0) in both columns, which makes the vectors of every period differ from "
        "those of every other, and a field started with another period's vin differs from the expected "
        "one. The testbench pulses rst_n twice while vin runs three periods ahead of n.",
        seed=1414,
        registers=[registers(2, 1, spatial=0xFFFFFFFF, other=0x00FF0000)] * 16,
        flat_periods=set(range(16)),
        stepped_vin=True,
        distinct=True,
    ),
    CaseSpec(
        "reset_burst_long",
        "Sixteen field periods on 5 words by 2 block rows, so that a line field is 8 lines of 5 beats and a "
        "vin field 2 rows of 3 beats. The testbench pulses rst_n four times while the other streams run "
        "further ahead of n after each reset.",
        seed=1515,
        registers=[registers(5, 2)] * 16,
        distinct=True,
    ),
    CaseSpec(
        "reset_burst_restart",
        "Sixteen field periods on 2 words by 1 block row, built as reset_burst_short. The testbench stops the "
        "line streams before period 2 while vin runs on, resets the core three times, and then restarts all "
        "five streams at period 2 with a new first number.",
        seed=1616,
        registers=[registers(2, 1, spatial=0xFFFFFFFF, other=0x00FF0000)] * 16,
        flat_periods=set(range(16)),
        first_number=3,
        stepped_vin=True,
        distinct=True,
    ),
    CaseSpec(
        "reset_burst_overlap",
        "Sixteen field periods on 2 words by 1 block row, built as reset_burst_short. The testbench stops the "
        "line streams before period 2 while vin runs on, and resets the core twice, the second time together "
        "with a fabric reset.",
        seed=1717,
        registers=[registers(2, 1, spatial=0xFFFFFFFF, other=0x00FF0000)] * 16,
        flat_periods=set(range(16)),
        first_number=6,
        stepped_vin=True,
        distinct=True,
    ),
    CaseSpec(
        "reset_burst_chain",
        "Sixteen field periods on 2 words by 1 block row, built as reset_burst_short. The testbench stops the "
        "line streams before period 2 while vin runs on, and resets the core 43 times in a row.",
        seed=1818,
        registers=[registers(2, 1, spatial=0xFFFFFFFF, other=0x00FF0000)] * 16,
        flat_periods=set(range(16)),
        first_number=1,
        stepped_vin=True,
        distinct=True,
    ),
    CaseSpec(
        "restart_no_reset",
        "Nine field periods on 2 words by 7 block rows, so that a line field of 28 lines is longer than every "
        "window and a vin field is 7 beats, with the scene and vin of reset_burst_short. The numbers run 3, 4, "
        "5, then start again at 3 and later at 2 without a core reset. The testbench lets every field finish "
        "before each restart and has one stream offer its new start of field first, n at the first restart and "
        "vin at the second.",
        seed=1919,
        registers=[registers(2, 7, spatial=0xFFFFFFFF, other=0x00FF0000)] * 9,
        flat_periods=set(range(9)),
        stepped_vin=True,
        distinct=True,
        numbers=[3, 4, 5, 3, 4, 5, 2, 3, 4],
    ),
    CaseSpec(
        "rest_while_learnt",
        "Eight field periods on 1 word by 1 block row, so that a vin field is one beat and a line field four. "
        "The vin fields of periods 1 and 3 carry 6 extra beats each. The testbench stops the line streams "
        "before period 1 while vin runs on until it is held, and resets the core with a fabric reset inside "
        "the core reset. vin then sends the rest of its field 3 and goes on with period 4.",
        seed=2020,
        registers=[registers(1, 1)] * 8,
        long={("vin", 1): 6, ("vin", 3): 6},
    ),
]


# Synthetic scene

def box_blur(image, height, width):
    padded = np.pad(image, ((height // 2, height - 1 - height // 2), (width // 2, width - 1 - width // 2)),
                    mode="edge")
    sums = np.pad(padded.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    total = sums[height:, width:] - sums[:-height, width:] - sums[height:, :-width] + sums[:-height, :-width]
    return total // (height * width)


def random_plane(rng, height, width):
    raw = np.frombuffer(rng.randbytes(height * width), dtype=np.uint8).astype(np.int64)
    return raw.reshape(height, width) - 128


def make_texture(rng, height, width):
    rows, columns = np.mgrid[0:height, 0:width]

    # add gradients and two scales of random texture
    image = 60 + (columns * 110) // width + (rows * 50) // height
    image = image + box_blur(random_plane(rng, height, width), 1, 3) // 2
    image = image + box_blur(random_plane(rng, height, width), 5, 15) * 5

    # add a few sharp edges
    for _ in range(6):
        top = rng.randrange(height)
        left = rng.randrange(width)
        image[top:top + rng.randrange(4, 24), left:left + rng.randrange(8, 80)] += rng.choice((-70, 60))
    image = image + np.where(columns + 3 * rows > width // 2, 35, 0)
    image = image + np.where((columns // 37) % 5 == 2, -45, 0)
    return np.clip(image, 0, 255)


class Scene:
    def __init__(self, seed, words, rows, regions, fields, flat=False):
        self.width = 8 * words
        self.height = 8 * rows
        self.seed = seed
        self.motion_x = np.zeros((self.height, self.width), dtype=np.int64)
        self.motion_y = np.zeros((self.height, self.width), dtype=np.int64)
        for (left, top, right, bottom), (vx, vy) in regions:
            y0, y1 = int(top * self.height), int(bottom * self.height)
            x0, x1 = int(left * self.width), int(right * self.width)
            self.motion_x[y0:y1, x0:x1] = vx
            self.motion_y[y0:y1, x0:x1] = vy

        # size the texture so that every field's offset stays inside it
        largest_x = max(abs(vx) for _, (vx, _) in regions)
        largest_y = max(abs(vy) for _, (_, vy) in regions)
        self.margin_x = largest_x * fields + 8
        self.margin_y = largest_y * fields + 8
        shape = (self.height + 2 * self.margin_y, 2 * self.width + 2 * self.margin_x)
        if flat:
            self.texture = np.full(shape, 128, dtype=np.int64)
        else:
            self.texture = make_texture(random.Random(seed), *shape)
        self.frames = {}

    def frame(self, t):
        if t not in self.frames:
            rows, columns = np.mgrid[0:self.height, 0:self.width]
            texture_rows = self.margin_y + rows - t * self.motion_y
            texture_columns = self.margin_x + 2 * columns - t * self.motion_x
            image = self.texture[texture_rows, texture_columns]

            # add noise of -2 to 2 to every field
            rng = random.Random(self.seed * 1000 + t)
            first = np.frombuffer(rng.randbytes(image.size), dtype=np.uint8).astype(np.int64) % 3
            second = np.frombuffer(rng.randbytes(image.size), dtype=np.uint8).astype(np.int64) % 3
            noise = (first + second - 2).reshape(image.shape)
            self.frames[t] = np.clip(image + noise, 0, 255).astype(np.uint8)
        return self.frames[t]

    def field(self, t, parity, words, lines):
        return self.frame(t)[parity::2][:lines, :8 * words]

    def true_vector(self, bx, by):
        y = min(8 * by + 4, self.height - 1)
        x = min(8 * bx + 4, self.width - 1)
        return (int(self.motion_x[y, x]), int(self.motion_y[y, x]))


# Streams

def field_beats(samples, parity, number, rng, filler):
    lines, width = samples.shape
    words = width // 8
    data = np.ascontiguousarray(samples).tobytes()
    beats = []
    for index in range(lines * words):
        word = int.from_bytes(data[8 * index:8 * index + 8], "little")
        first = index == 0
        bottom = parity if first else rng.getrandbits(1)
        period = number if first else filler.getrandbits(3)
        beats.append(Beat(int(first), bottom, word, period))
    return beats


def junk_line_beats(rng, count, filler):
    return [Beat(0, rng.getrandbits(1), rng.getrandbits(64), filler.getrandbits(3)) for _ in range(count)]


def junk_vin_beats(rng, count, filler):
    return [Beat(0, 0, rng.getrandbits(32), filler.getrandbits(3)) for _ in range(count)]


def vin_field(rng, scene, config, previous, wild, temporal_rows=0):
    grid = []
    for by in range(config.rows):
        row = []
        for bx in range(config.words):
            if temporal_rows and by >= temporal_rows:
                vector = (0, 0)
            elif temporal_rows:
                vector = scene.true_vector(bx, by)
            elif previous is not None and rng.random() < 0.85:
                vector = previous[by][bx]
            else:
                vx, vy = scene.true_vector(bx, by)
                roll = rng.random()
                if roll < 0.15:
                    vx += rng.choice((-2, -1, 1, 2))
                elif roll < 0.25:
                    vy += rng.choice((-1, 1))
                elif roll < 0.3:
                    vx, vy = rng.randint(-40, 40), rng.randint(-6, 6)
                vector = (vx, vy)
            if wild and rng.random() < 0.5:
                vector = EXTREME_VECTORS[rng.randrange(len(EXTREME_VECTORS))]
            row.append(vector)
        grid.append(row)
    return grid


def vin_beats(rng, grid, config, number, filler):
    beats = []
    for row in grid:
        for k in range((config.words + 1) // 2):
            low = vector_halfword(row[2 * k])
            if 2 * k + 1 < config.words:
                high = vector_halfword(row[2 * k + 1])
            else:
                high = rng.getrandbits(16)
            period = filler.getrandbits(3) if beats else number
            beats.append(Beat(int(not beats), 0, low | (high << 16), period))
    return beats


# Case build

def field_parity(spec, t):
    return (t + spec.first_parity) % 2


def period_number(spec, k):
    if spec.numbers is not None and 0 <= k < len(spec.numbers):
        return spec.numbers[k]
    return (spec.first_number + k) % PERIOD_NUMBERS


def build_case(spec, cross_vectors):
    rng = random.Random(spec.seed)
    configs = [Config.from_registers(*values) for values in spec.registers]
    periods = len(configs)
    scene = Scene(spec.seed, max(c.words for c in configs), max(c.rows for c in configs), spec.regions,
                  periods + 3)

    # a flat grey scene with only the field noise, in which the penalties decide between vectors
    flat = Scene(spec.seed + 1, scene.width // 8, scene.height // 8, [((0.0, 0.0, 1.0, 1.0), (0, 0))],
                 periods + 3, flat=True)

    def scene_of(k):
        return flat if k in spec.flat_periods else scene

    # Draw the period numbers of beats without start of field from a generator of their own, so that the
    # scene and every other beat do not depend on them.
    filler = random.Random(f"{spec.name} period numbers")

    streams = {name: [] for name in STREAMS}
    for name, count in spec.leading.items():
        if name == "vin":
            streams[name] += junk_vin_beats(rng, count, filler)
        else:
            streams[name] += junk_line_beats(rng, count, filler)

    # send the fields before period 0 whole, to be discarded, or the last one's tail alone
    for name in STREAMS:
        config = configs[0]
        for k in range(-max(spec.discarded.get(name, 0), int(name in spec.tail)), 0):
            number = period_number(spec, k)
            if name == "vin":
                beats = vin_beats(rng, vin_field(rng, scene, config, None, spec.wild_vin), config, number, filler)
            else:
                t = k + 3 - LAG[name]
                parity = field_parity(spec, t)
                beats = field_beats(scene.field(t, parity, config.words, config.lines), parity, number, rng,
                                    filler)
            if name in spec.tail and k == -1:
                beats = beats[-spec.tail[name]:]
            if (name, k) in spec.long:
                junk = junk_vin_beats if name == "vin" else junk_line_beats
                beats += junk(rng, spec.long[(name, k)], filler)
            streams[name] += beats

    # stream field k+3-lag on each line stream
    for k, config in enumerate(configs):
        for name in LINE_STREAMS:
            t = k + 3 - LAG[name]
            parity = field_parity(spec, t)
            delivered = parity ^ 1 if (name, k) in spec.wrong_parity else parity
            beats = field_beats(scene_of(k).field(t, parity, config.words, config.lines), delivered,
                                period_number(spec, k), rng, filler)
            if (name, k) in spec.short:
                beats = beats[:spec.short[(name, k)]]
            if (name, k) in spec.long:
                beats += junk_line_beats(rng, spec.long[(name, k)], filler)
            streams[name] += beats

    # build vin period by period, since it repeats the model's previous vectors where the geometry allows
    model = CalwModel(cross_vectors)
    previous = None
    for k, config in enumerate(configs):
        if spec.stepped_vin:
            grid = [[(k - 8, 0)] * config.words for _ in range(config.rows)]
        else:
            grid = vin_field(rng, scene_of(k), config, previous, spec.wild_vin, spec.temporal_rows)
        streams["vin"] += vin_beats(rng, grid, config, period_number(spec, k), filler)
        if ("vin", k) in spec.long:
            streams["vin"] += junk_vin_beats(rng, spec.long[("vin", k)], filler)
        previous = None
        if k + 1 < periods and configs[k + 1].words == config.words and configs[k + 1].rows == config.rows:
            partial = model.run(streams, configs)
            blocks = partial.periods[k].blocks
            previous = [[blocks[by * config.words + bx].vector for bx in range(config.words)]
                        for by in range(config.rows)]

    result = model.run(streams, configs)
    if len(result.periods) != periods:
        raise RuntimeError(f"{spec.name}: model ran {len(result.periods)} periods, expected {periods}")
    if spec.distinct:
        check_distinct(spec, result, cross_vectors)
    return streams, configs, result


# Stop when two periods give the same vectors, or, with stepped vin, a field paired with another period's
# vin gives the expected vectors, because the testbench then cannot tell which fields the block started
def check_distinct(spec, result, cross_vectors):
    outputs = [tuple(block.word(period.parities[0]) for block in period.blocks) for period in result.periods]
    if len(set(outputs)) != len(outputs):
        raise RuntimeError(f"{spec.name}: two periods give the same vectors")
    if not spec.stepped_vin:
        return
    writers = result.writers
    for period in result.periods:
        config = period.config
        start = period.index
        pictures = [writers[name].picture(start) for name in LINE_STREAMS]
        for other in range(len(result.periods)):
            if other == start:
                continue
            temporal = writers["vin"].vectors(other, config.words)
            blocks = estimate_field(config, pictures, period.parities, temporal, cross_vectors)
            if tuple(block.word(period.parities[0]) for block in blocks) == outputs[start]:
                raise RuntimeError(f"{spec.name}: period {start} gives its own vectors with the vin of period {other}")


# Coverage summary

def clamp_hits(result):
    hits = {"x low": 0, "x high": 0, "y low": 0, "y high": 0}
    for period in result.periods:
        for block in period.blocks:
            for raw, vector in zip(block.raw, block.vectors):
                hits["x low"] += raw[0] < vector[0]
                hits["x high"] += raw[0] > vector[0]
                hits["y low"] += raw[1] < vector[1]
                hits["y high"] += raw[1] > vector[1]
    return hits


def chosen_candidates(result):
    counts = [0] * 7
    for period in result.periods:
        for block in period.blocks:
            counts[block.candidate] += 1
    return counts


# Files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(spec, streams, configs, result, cross_vectors):
    folder = os.path.join(CASES_FOLDER, spec.name)
    os.makedirs(folder, exist_ok=True)

    for name in LINE_STREAMS:
        write_lines(os.path.join(folder, f"{name}.hex"),
                    ((b.period << 66) | (b.sof << 65) | (b.bottom << 64) | b.data for b in streams[name]), 18)
    write_lines(os.path.join(folder, "vin.hex"),
                ((b.period << 33) | (b.sof << 32) | b.data for b in streams["vin"]), 9)
    write_lines(os.path.join(folder, "vout.hex"),
                ((e.check << 33) | (e.sof << 32) | e.data for e in result.vout), 9)
    config_words = [word for config in configs for word in config.registers()]
    write_lines(os.path.join(folder, "config.hex"), config_words, 8)
    write_lines(os.path.join(folder, "status.hex"), result.status[:3], 8)
    write_lines(os.path.join(folder, "discard.hex"), result.status[3:], 8)
    counts = [len(streams[name]) for name in STREAMS] + [len(result.vout), len(config_words), len(configs)]
    write_lines(os.path.join(folder, "counts.hex"), counts, 8)

    # describe the case next to its files
    notes = {}
    for (name, k), kept in spec.short.items():
        notes.setdefault(k, []).append(f"{STREAM_LABELS[name]} ends after {kept} beats")
    for (name, k), extra in spec.long.items():
        if k >= 0:
            notes.setdefault(k, []).append(f"{STREAM_LABELS[name]} has {extra} extra beats")
    for name, k in spec.wrong_parity:
        notes.setdefault(k, []).append(f"{STREAM_LABELS[name]} parity wrong")
    ahead = [STREAM_LABELS[name] for name in STREAMS if name in spec.tail]
    if ahead:
        discards = ", ".join(f"{spec.discarded[name]} on {STREAM_LABELS[name]}" for name in STREAMS
                             if name in spec.discarded)
        notes.setdefault(0, []).append(f"first field after discards ({discards}); {', '.join(ahead)} ahead")
        discarded_extra = [f"{extra} on {STREAM_LABELS[name]}" for (name, k), extra in spec.long.items() if k < 0]
        if discarded_extra:
            notes[0].append(f"extra beats after a discarded field ({', '.join(discarded_extra)})")
    unpredicted = sum(1 for entry in result.vout if not entry.check)
    lines = [
        f"Calw-ME test case {spec.name}",
        "",
        "These files are generated by model/gen_cases.py and must not be edited by hand.",
        "Regenerate every case with: python3 model/gen_cases.py",
        f"Regenerate this case alone with: python3 model/gen_cases.py {spec.name}",
        f"The expected vectors are computed with CROSS_VECTORS = {cross_vectors}.",
        "",
        spec.summary,
        "",
        "Period  Number  W    R    Parity of n  Vectors  Notes",
    ]
    for period in result.periods:
        config = period.config
        note = "; ".join(notes.get(period.index, []))
        lines.append(f"{period.index:<7} {period.number:<7} {config.words:<4} {config.rows:<4} "
                     f"{period.parities[0]:<12} {len(period.blocks):<8} {note}".rstrip())
    lines += [
        "",
        "Beats: " + ", ".join(f"{STREAM_LABELS[name]} {len(streams[name])}" for name in STREAMS),
        f"Vectors: {len(result.vout)}, of which {unpredicted} are not predicted (check = 0)",
        "Status: " + ", ".join(f"{register} 0x{value:08x}" for register, value
                               in zip(STATUS_REGISTERS, result.status)),
        "",
    ]
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("\n".join(lines))
    return counts, unpredicted


def main():
    parser = argparse.ArgumentParser(description="Write the Calw-ME test cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    parser.add_argument("--cross-vectors", type=int, default=BUILD_CROSS_VECTORS, help="CROSS_VECTORS of the build (1 to 3)")
    arguments = parser.parse_args()

    names = [spec.name for spec in CASES]
    unknown = [name for name in arguments.cases if name not in names]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(names)}")
    selected = [spec for spec in CASES if not arguments.cases or spec.name in arguments.cases]

    start = time.time()
    for spec in selected:
        case_start = time.time()
        print(f"{spec.name}: building {len(spec.registers)} field periods")
        streams, configs, result = build_case(spec, arguments.cross_vectors)
        counts, unpredicted = write_case(spec, streams, configs, result, arguments.cross_vectors)
        hits = clamp_hits(result)
        print(f"{spec.name}: beats n {counts[0]}, n-1 {counts[1]}, n-2 {counts[2]}, n-3 {counts[3]}, "
              f"vin {counts[4]}; vectors {counts[5]} ({unpredicted} not predicted)")
        print(f"{spec.name}: status " + " ".join(f"{value:08x}" for value in result.status)
              + "; clamps " + ", ".join(f"{key} {value}" for key, value in hits.items())
              + f"; chosen candidates {chosen_candidates(result)}")
        print(f"{spec.name}: written in {time.time() - case_start:.1f} s")
    print(f"generated {len(selected)} cases in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
