#!/usr/bin/env python3
"""Enumerates every pattern phase and border position and checks the two facts
that the specification's estimator rules rest on: every red or blue tap has two
green 4-neighbours, and every red or blue centre has a green within two taps on
at least one side of each direction."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import dms_model  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--pattern", help="six rows of six colour letters, comma separated")
arguments = parser.parse_args()

if arguments.pattern:
    dms_model.PATTERN = tuple(arguments.pattern.split(","))

raw = [[0] * 32 for _ in range(8)]
positions = 0
failures = 0
for row_offset in range(6):
    for col_offset in range(6):
        for y in range(8):
            for x in range(32):
                window = dms_model.Window(raw, y, x, (row_offset, col_offset))
                positions += 1
                try:
                    for direction in dms_model.DIRECTIONS:
                        window.candidate(direction)
                except AssertionError:
                    failures += 1

print(f"{positions} window positions over 36 phases, {failures} break the estimator's rules")
if failures or positions != 36 * 8 * 32:
    print("FAIL")
    sys.exit(1)
print("PASS")
