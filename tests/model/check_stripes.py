#!/usr/bin/env python3
"""Two overlapping stripes in the reference model against one wide image."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import dms_model  # noqa: E402
from dms_stream import Word, run  # noqa: E402

PASSES = 1
REACH = 4 + PASSES

# register selects
WIDTH, HEIGHT, PHASE = 0, 1, 2

parser = argparse.ArgumentParser()
parser.add_argument("--overlap", type=int, default=2 * REACH, help="raw columns that both stripes take")
parser.add_argument("--seed", type=int, default=7)
arguments = parser.parse_args()


# raw image

def scene(rng, height, width, seam):
    """Colour image of straight edges at several slopes through the seam, a band of
    fine stripes across it and some noise, so that every direction gets picked."""
    lines = []
    for _ in range(4):
        slope_y, slope_x = rng.choice(((0, 1), (1, 0), (1, 1), (1, -1), (3, 1), (1, 3), (-2, 1), (1, -4)))
        lines.append((slope_y, slope_x, rng.randrange(-6, 7)))
    colours = [tuple(rng.randrange(4096) for _ in range(3)) for _ in range(16)]
    stripe_colours = [tuple(rng.randrange(4096) for _ in range(3)) for _ in range(2)]
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            region = 0
            for bit, (slope_y, slope_x, offset) in enumerate(lines):
                if slope_y * (y - height // 2) + slope_x * (x - seam) > offset:
                    region |= 1 << bit
            rgb = colours[region]
            if 2 <= y < 5:
                rgb = stripe_colours[(x + y) // 2 % 2]
            noise = rng.randrange(-60, 61)
            row.append(tuple(max(0, min(4095, channel + noise)) for channel in rgb))
        image.append(row)
    return image


def mosaic(image, phase):
    return [[rgb["RGB".index(dms_model.colour(y, x, phase))] for x, rgb in enumerate(row)]
            for y, row in enumerate(image)]


# one stripe through the stream model

def stripe(raw, first, width, phase):
    words = [
        Word(WIDTH << 13 | width, 2, 0),
        Word(HEIGHT << 13 | len(raw), 2, 0),
        Word(PHASE << 13 | phase[0] << 3 | phase[1], 2, 0),
    ]
    for y, row in enumerate(raw):
        values = row[first:first + width]
        for x, value in enumerate(values):
            words.append(Word(value, int(y == 0 and x == 0), int(x == width - 1)))
    result = run(words, PASSES)
    assert len(result.frames) == 1 and result.frames[0]["config"]["width"] == width
    return result.frames[0]["image"]


def picks(raw, phase):
    candidates = dms_model.estimate(raw, phase)
    labs = {d: [[dms_model.convert(p) for p in row] for row in candidates[d]] for d in dms_model.DIRECTIONS}
    counts = dms_model.score(labs)
    return dms_model.select(candidates, counts)[1]


# one split

def check(rng, height, left_width, right_width, phases, count_picks):
    """Returns the phases whose kept columns differ, the widest band of differing
    columns at each inner edge and the pick counts near the seam."""
    right_first = left_width - arguments.overlap
    width = right_first + right_width
    keep = right_first + arguments.overlap // 2
    image = scene(rng, height, width, keep)
    misses = []
    widest = [0, 0]
    chosen = dict.fromkeys(dms_model.DIRECTIONS, 0)
    for phase in phases:
        raw = mosaic(image, phase)
        whole = dms_model.demosaic(raw, phase, PASSES, 1)
        left = stripe(raw, 0, left_width, phase)
        right = stripe(raw, right_first, right_width, (phase[0], (phase[1] + right_first) % 6))

        # columns next to the inner edges that differ from the wide image
        left_bad = [x for x in range(left_width) if any(left[y][x] != whole[y][x] for y in range(height))]
        right_bad = [x for x in range(right_width)
                     if any(right[y][x] != whole[y][right_first + x] for y in range(height))]
        band = (left_width - min(left_bad) if left_bad else 0, max(right_bad) + 1 if right_bad else 0)
        widest = [max(widest[0], band[0]), max(widest[1], band[1])]
        if band[0] > left_width - keep or band[1] > keep - right_first:
            misses.append((phase, band))

        if count_picks:
            pick = picks(raw, phase)
            for y in range(height):
                for x in range(right_first - REACH, left_width + REACH):
                    chosen[pick[y][x]] += 1

    print(f"  {width} columns, left stripe 0 to {left_width - 1}, right stripe {right_first} to {width - 1}, "
          f"outputs kept 0 to {keep - 1} and {keep} to {width - 1}")
    phase_count = f"{len(phases)} phases" if len(phases) > 1 else "1 phase"
    print(f"  {phase_count}, {len(misses)} with a kept column that differs, at most the last "
          f"{widest[0]} columns of the left stripe and the first {widest[1]} of the right differ")
    for phase, band in misses[:6]:
        print(f"    phase {phase}: last {band[0]} and first {band[1]} columns differ")
    return misses, widest, chosen


rng = random.Random(arguments.seed)
all_phases = [(row, col) for row in range(6) for col in range(6)]
print(f"overlap {arguments.overlap} columns, {PASSES} cleanup pass")

# every phase on a short image, then the 1,000-column example at one phase
small_misses, widest, chosen = check(rng, 8, 44, 32, all_phases, True)
example_misses, _, _ = check(rng, 8, 510, 500, [(2, 5)], False)
print("  directions picked near the seam: " + ", ".join(f"{d} {n}" for d, n in chosen.items()))

# A band narrower than the reach would let a short overlap pass unseen, so the
# image must differ across the whole reach at both edges and use every direction.
exercised = min(widest) >= REACH and all(chosen.values())
if not exercised:
    print(f"  the image does not exercise the window reach of {REACH} columns or every direction")
if small_misses or example_misses or not exercised:
    print("FAIL")
    sys.exit(1)
print("PASS")
