#!/usr/bin/env python3
"""Stall patterns for scripts/allowance_sweep.sh: one line "DEPTH BASE PER_ROW STALL_AT FIRST_AT SEED" each.

usage: scripts/allowance_patterns.py DEPTH BASE PER_ROW [RANDOM_PATTERNS]

The greedy pattern stalls from spectrum 10 as long as every run of N spectra stays at or below
BASE + PER_ROW N stall cycles. Patterns: the first stall and the later ones at one fixed beat
(any beat, 0, 1, 64, 128, 129, 200, 255); the first at beat 0 and the later ones at a fixed beat;
the first at beat 0, 13, 64, 128 or 200 and the later ones at beat 192, 224, 239, 247 or 255;
RANDOM_PATTERNS (default 40) with the first stall and the later ones at random beats of their
own; and 10 with the first at a random beat and the later ones at a random beat of each spectrum.
The random beats come from a fixed seed, so the list is the same on every call.
"""
import random
import sys

depth, base, per_row = (int(value) for value in sys.argv[1:4])
count = int(sys.argv[4]) if len(sys.argv) > 4 else 40
draw = random.Random(1000 * depth + base)
lines = []
for beat in (-1, 0, 1, 64, 128, 129, 200, 255):
    lines.append((beat, -3, 1))
for beat in (1, 64, 128, 129, 200, 255):
    lines.append((beat, 0, 1))
# later stalls late in each spectrum after a first stall elsewhere: the patterns that lost rows most
# often in the random ones
for first_at in (0, 13, 64, 128, 200):
    for beat in (192, 224, 239, 247, 255):
        lines.append((beat, first_at, 1))
for index in range(count):
    lines.append((draw.randrange(256), draw.randrange(256), 1))
for index in range(10):
    lines.append((-2, draw.randrange(256), 2 + index))
for stall_at, first_at, seed in lines:
    print(depth, base, per_row, stall_at, first_at, seed)
