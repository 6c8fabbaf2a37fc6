"""Bit-exact reference model of the periodicity detector and the constrainer.

We turn each finished region row into codes at once, in stream order rather
than in clock cycles, which matches the hardware because rows pass through the
spectrum engine in order. The exception is an abort that arrives while the
previous frame's last row is still in the spectrum engine. The late swap then
sets MAP_VALID again in the hardware, so stimulus for this model keeps aborts
clear of a pending swap.
"""

import math
from collections import namedtuple

REGION = 16
WINDOW = 32
BINS = 16
MAX_COLS = 80
MAX_ROWS = 45
FIELDS_PER_WORD = 5
WORDS_PER_ROW = 16
X_RANGE = (-1024, 1023)
Y_RANGE = (-512, 511)


# Tables

def hann_table():
    return [round(128 * (1 - math.cos(2 * math.pi * n / WINDOW))) for n in range(WINDOW)]


def twiddle_tables():
    cosine = [round(127 * math.cos(2 * math.pi * m / WINDOW)) for m in range(WINDOW)]
    sine = [round(127 * math.sin(2 * math.pi * m / WINDOW)) for m in range(WINDOW)]
    return cosine, sine


def period_table():
    # Entry n is the period 256/(n+1) quarter pixels with 10 fraction bits.
    # Entry 0 is never used, because index 0 is never confident.
    table = [0]
    for n in range(1, 32):
        table.append((2 * 262144 + n + 1) // (2 * (n + 1)))
    return table


HANN = hann_table()
COSINE, SINE = twiddle_tables()
PERIOD = period_table()


# Projections of one region row

def column_sums(lines, cols):
    return [sum(line[x] for line in lines) for x in range(REGION * cols)]


def row_sums(lines, cols):
    return [[sum(lines[y][REGION * c:REGION * c + REGION]) for y in range(REGION)]
            for c in range(cols)]


# Windows

def mirror_column(column, cols):
    width = REGION * cols
    if column < 0:
        return -1 - column
    if column >= width:
        return 2 * width - 1 - column
    return column


def horizontal_window(colsums, c, cols):
    start = REGION * c - REGION // 2
    return [colsums[mirror_column(start + n, cols)] for n in range(WINDOW)]


def vertical_window(rowsums_above, rowsums, c):
    # The first row of a frame has nothing above it, so its own lines are
    # mirrored into the upper half of the window.
    own = rowsums[c]
    if rowsums_above is None:
        return own[::-1] + own
    return rowsums_above[c] + own


# Spectrum

def windowed_samples(samples):
    return [(x * h) >> 4 for x, h in zip(samples, HANN)]


def dft_bin(weighted, k):
    real = sum(w * COSINE[(k * n) % WINDOW] for n, w in enumerate(weighted))
    imag = sum(w * SINE[(k * n) % WINDOW] for n, w in enumerate(weighted))
    return real, imag


def mean_correction(samples):
    # 508 = 4 x 127 cancels the leak of the window mean into bin 1.
    return 508 * sum(samples)


def spectrum(samples):
    weighted = windowed_samples(samples)
    bins = [dft_bin(weighted, k) for k in range(1, BINS + 1)]
    real, imag = bins[0]
    bins[0] = (real + mean_correction(samples), imag)
    for real, imag in bins:
        assert -(1 << 29) <= real < (1 << 29) and -(1 << 29) <= imag < (1 << 29)
    return bins


def bin_schedule(lanes):
    """Bins of each pass and lane; bins above 16 are computed and dropped."""
    passes = -(-BINS // lanes)
    return [[lane + 1 + p * lanes for lane in range(lanes)] for p in range(passes)]


# Peak picker

Threshold = namedtuple("Threshold", "magnitude ratio")
ENTER_RESET = Threshold(0x1000, 2)
KEEP_RESET = Threshold(0x0800, 1)


def magnitude(real, imag):
    large = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    return large + ((3 * small) >> 3)


def find_peak(magnitudes):
    peak = max(magnitudes)
    return magnitudes.index(peak) + 1, peak


def half_bin_index(magnitudes, peak_bin):
    peak = magnitudes[peak_bin - 1]
    if peak == 0:
        return 0
    below = magnitudes[peak_bin - 2] if peak_bin > 1 else 0
    above = magnitudes[peak_bin] if peak_bin < BINS else 0
    # A Hann main lobe puts a neighbour at 5/7 of the peak when the tone is a quarter bin off
    if above > below and 7 * above > 5 * peak:
        return 2 * peak_bin
    if below >= above and 7 * below > 5 * peak:
        return 2 * peak_bin - 2
    return 2 * peak_bin - 1


def passes(peak, total, threshold):
    return peak >= threshold.magnitude * 1024 and 8 * peak >= threshold.ratio * total


def axis_code(bins, previous_index, enter, keep):
    """Confident bit and index of one axis.

    previous_index is the usable previous index of the same region and axis,
    or None when the previous code is not usable.
    """
    magnitudes = [magnitude(real, imag) for real, imag in bins]
    peak_bin, peak = find_peak(magnitudes)
    index = half_bin_index(magnitudes, peak_bin)
    if peak == 0:
        return False, index
    total = sum(magnitudes)
    if previous_index is not None and abs(index - previous_index) <= 1:
        return passes(peak, total, keep), index
    return passes(peak, total, enter), index


# Codes and map layout

def pack_code(h_conf, h_index, v_conf, v_index):
    return (int(h_conf) << 11) | (h_index << 6) | (int(v_conf) << 5) | v_index


def unpack_code(code):
    return (bool(code >> 11 & 1), code >> 6 & 31, bool(code >> 5 & 1), code & 31)


def confident_index(conf, index):
    """Index of a confident axis, or None. Index 0 is never confident."""
    return index if conf and index != 0 else None


def map_word(r, c):
    return WORDS_PER_ROW * r + c // FIELDS_PER_WORD


def map_field(c):
    return c % FIELDS_PER_WORD


def map_macro(map_index, word):
    return 3 * map_index + word // 256, word % 256


class FrameMaps:
    """The two frame maps, the write-map index, MAP_VALID and the stored size."""

    def __init__(self):
        self.codes = [{}, {}]
        self.write_index = 0
        self.valid = False
        self.cols = 0
        self.rows = 0

    def write(self, r, c, code):
        self.codes[self.write_index][(r, c)] = code

    def word(self, map_index, word):
        value = 0
        for field in range(FIELDS_PER_WORD):
            c = FIELDS_PER_WORD * (word % WORDS_PER_ROW) + field
            code = self.codes[map_index].get((word // WORDS_PER_ROW, c), 0)
            value |= code << (12 * field)
        return value

    def inside(self, r, c):
        return self.valid and r < self.rows and c < self.cols

    def completed_code(self, r, c):
        """Code of (r, c) in the completed map, or None where it can't be used."""
        if not self.inside(r, c):
            return None
        return self.codes[1 - self.write_index][(r, c)]

    def swap(self, cols, rows):
        self.write_index ^= 1
        self.cols = cols
        self.rows = rows
        self.valid = True

    def clear(self):
        self.valid = False


# Frame handling and the luma port

class Pdc:
    """The detector from luma beats to completed maps, with its counters."""

    def __init__(self, cols=MAX_COLS, rows=MAX_ROWS, enter=ENTER_RESET, keep=KEEP_RESET):
        self.maps = FrameMaps()
        self.enter = enter
        self.keep = keep
        self.constrain_enable = False
        self.set_geometry(cols, rows)
        self.frames = 0
        self.regions = 0
        self.dropped = 0
        self.bad_lines = 0
        self.aborts = 0
        self.completed = []
        self.state = "drop"

    def set_geometry(self, cols, rows):
        self.geometry = (min(max(cols, 1), MAX_COLS), min(max(rows, 1), MAX_ROWS))

    # Frame state

    def start_frame(self):
        self.cols, self.rows = self.geometry
        self.state = "frame"
        self.lines_seen = 0
        self.beat_index = 0
        self.lines = []
        self.line = []
        self.rowsums_above = None

    def abort(self, counted=True):
        self.lines = []
        self.line = []
        self.maps.clear()
        if counted:
            self.aborts = min(self.aborts + 1, 0xFFFF)

    def bist_entry(self):
        self.abort(counted=False)
        self.state = "drop"

    def beat(self, data, sof=False, eol=False):
        if sof:
            if self.state == "frame":
                self.abort()
            self.start_frame()
        if self.state == "drop":
            return
        last = self.beat_index == 4 * self.cols - 1
        if self.state == "surplus":
            self.surplus_beat(eol or last)
        elif eol != last:
            self.bad_lines = min(self.bad_lines + 1, 0xFFFF)
            self.abort()
            self.state = "drop"
        else:
            self.frame_beat(data, last)

    def surplus_beat(self, line_end):
        if line_end:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.beat_index = 0
        else:
            self.beat_index += 1

    def frame_beat(self, data, last):
        self.line.extend((data >> (8 * p)) & 0xFF for p in range(4))
        if not last:
            self.beat_index += 1
            return
        self.beat_index = 0
        self.lines.append(self.line)
        self.line = []
        self.lines_seen += 1
        if len(self.lines) == REGION:
            self.finish_row(self.lines_seen // REGION - 1)
            self.lines = []
        if self.lines_seen == REGION * self.rows:
            self.state = "surplus"

    # Spectrum and peak picker of one region row

    def region_code(self, colsums, rowsums, r, c):
        previous = self.maps.completed_code(r, c)
        if previous is None:
            previous = (False, 0, False, 0)
        else:
            previous = unpack_code(previous)
        h_bins = spectrum(horizontal_window(colsums, c, self.cols))
        v_bins = spectrum(vertical_window(self.rowsums_above, rowsums, c))
        h_conf, h_index = axis_code(h_bins, confident_index(*previous[0:2]), self.enter, self.keep)
        v_conf, v_index = axis_code(v_bins, confident_index(*previous[2:4]), self.enter, self.keep)
        return pack_code(h_conf, h_index, v_conf, v_index)

    def finish_row(self, r):
        colsums = column_sums(self.lines, self.cols)
        rowsums = row_sums(self.lines, self.cols)
        for c in range(self.cols):
            self.maps.write(r, c, self.region_code(colsums, rowsums, r, c))
            self.regions = (self.regions + 1) & 0xFFFFFFFF
        self.rowsums_above = rowsums
        if r == self.rows - 1:
            written = self.maps.codes[self.maps.write_index]
            self.completed.append([written[(rr, cc)] for rr in range(self.rows)
                                   for cc in range(self.cols)])
            self.maps.swap(self.cols, self.rows)
            self.frames = (self.frames + 1) & 0xFFFF

    # Registers

    def status(self):
        return (int(self.maps.valid) | self.maps.write_index << 1
                | self.maps.cols << 8 | self.maps.rows << 16)

    def map_code_register(self, r, c):
        code = self.maps.completed_code(r, c)
        return 0 if code is None else code | 1 << 16

    def constrain(self, vector, prediction, block):
        return constrain(vector, prediction, block, self.maps, self.constrain_enable)


# Vectors and blocks

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_vector(y, x):
    return ((y & 0x3FF) << 11) | (x & 0x7FF)


def unpack_vector(vector):
    return signed(vector >> 11, 10), signed(vector, 11)


def pack_block(by, bx):
    return (by & 0x7F) << 8 | (bx & 0xFF)


def unpack_block(block):
    return block >> 8 & 0x7F, block & 0xFF


# Constrainer

def constrain_component(value, prediction, index):
    difference = prediction - value
    quotient = difference * (index + 1)
    multiple = (quotient + 128) >> 8
    displacement = (multiple * PERIOD[index] + 512) >> 10
    return value + displacement


def constrain(vector, prediction, block, maps, enabled=True):
    """Returns (replaced, vector) for one candidate against the completed map."""
    by, bx = unpack_block(block)
    r, c = by >> 1, bx >> 1
    if not enabled or not maps.inside(r, c):
        return False, vector
    h_conf, h_index, v_conf, v_index = unpack_code(maps.completed_code(r, c))
    y, x = unpack_vector(vector)
    pred_y, pred_x = unpack_vector(prediction)
    new_y, new_x = y, x
    h_index = confident_index(h_conf, h_index)
    v_index = confident_index(v_conf, v_index)
    if h_index is not None:
        new_x = constrain_component(x, pred_x, h_index)
        if not X_RANGE[0] <= new_x <= X_RANGE[1]:
            return False, vector
    if v_index is not None:
        new_y = constrain_component(y, pred_y, v_index)
        if not Y_RANGE[0] <= new_y <= Y_RANGE[1]:
            return False, vector
    if h_index is None and v_index is None:
        return False, vector
    return True, pack_vector(new_y, new_x)
