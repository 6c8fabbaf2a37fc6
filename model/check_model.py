#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pdc_model as model

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(f"FAIL {name} {detail}".rstrip())


# Tables
check("hann ends", model.HANN[0] == 0 and model.HANN[8] == 128 and model.HANN[16] == 256)
check("twiddle ends", model.COSINE[0] == 127 and model.SINE[8] == 127 and model.COSINE[16] == -127)
check("period of index 27", model.PERIOD[27] == 9362, model.PERIOD[27])
for lanes in (3, 4, 6):
    covered = sorted(k for bins in model.bin_schedule(lanes) for k in bins if k <= model.BINS)
    check(f"bins of {lanes} lanes", covered == list(range(1, model.BINS + 1)))

# Index 27: 640 x 28 / 256 = 70 periods exactly, so the result is the prediction
for value in (-1000, -300, 0, 200):
    result = model.constrain_component(value, value + 640, 27)
    check("index 27 lands on the prediction", result == value + 640, f"{value} -> {result}")
for difference, expected in ((636, 640), (-636, -640)):
    result = model.constrain_component(0, difference, 27)
    check("index 27 rounds to the nearest period", result == expected, f"{difference} -> {result}")

# A prediction half a period away (64 of 128) rounds up, towards the larger multiple
check("tie above", model.constrain_component(0, 64, 1) == 128)
check("tie below", model.constrain_component(0, -64, 1) == 0)

# Constant window: 508 x 32 x M cancels the uncorrected -16256 x M in bin 1
level = 2080
real, imag = model.spectrum([level] * model.WINDOW)[0]
uncorrected = 16256 * level
check("constant window bin 1", model.magnitude(real, imag) < uncorrected // 100,
      f"{model.magnitude(real, imag)} against {uncorrected}")

# Tone at exactly bin 4 (a period of 8 samples) is index 2K-1 = 7
samples = [round(2040 + 1500 * math.cos(2 * math.pi * 4 * n / model.WINDOW)) for n in range(model.WINDOW)]
magnitudes = [model.magnitude(re, im) for re, im in model.spectrum(samples)]
peak_bin, peak = model.find_peak(magnitudes)
index = model.half_bin_index(magnitudes, peak_bin)
check("tone at bin 4", peak_bin == 4 and index == 7,
      f"peak bin {peak_bin}, index {index}, neighbours {magnitudes[2]} {magnitudes[4]} of {peak}")

# CONSTRAIN_EN resets to 0, so a confident map changes nothing until it is set
pdc = model.Pdc(1, 1)
pdc.maps.write(0, 0, model.pack_code(True, 7, True, 3))
pdc.maps.swap(1, 1)
vector, prediction, block = model.pack_vector(0, 0), model.pack_vector(20, 40), model.pack_block(1, 1)
check("constrainer off after reset", pdc.constrain(vector, prediction, block) == (False, vector))
pdc.constrain_enable = True
check("constrainer on once enabled", pdc.constrain(vector, prediction, block)[0])

# Mirroring at both picture edges
for cols in (1, 5, 80):
    width = model.REGION * cols
    check(f"mirror left {cols}", [model.mirror_column(-1 - k, cols) for k in range(8)] == list(range(8)))
    check(f"mirror right {cols}",
          [model.mirror_column(width + k, cols) for k in range(8)] == [width - 1 - k for k in range(8)])
colsums = list(range(16))
check("window of a single region",
      model.horizontal_window(colsums, 0, 1) == list(range(7, -1, -1)) + colsums + list(range(15, 7, -1)))
rows = [list(range(16))]
check("vertical window of the first row", model.vertical_window(None, rows, 0) == list(range(15, -1, -1)) + list(range(16)))

# Map layout
for (r, c), (word, field) in {(0, 0): (0, 0), (0, 4): (0, 4), (0, 5): (1, 0), (2, 7): (33, 2),
                              (44, 79): (719, 4)}.items():
    check(f"map word of ({r}, {c})", (model.map_word(r, c), model.map_field(c)) == (word, field))
check("map macro of word 719", model.map_macro(1, 719) == (5, 207))

for line in failures:
    print(line)
sys.exit(1 if failures else 0)
