import re
from dataclasses import dataclass

import numpy as np

# SIZES
CLIP_PX = 64
WINDOW_PX = 80
SUBPIXELS = 16            # rectangle units per pixel
ROWS_PER_WORD = 16
LAG_ROWS = 16             # vertical lags, two per tile
TILES = 8
SCORE_BITS = 30
COEF_BITS = 12
RING_BITS = 4 * COEF_BITS + TILES
SEQ_MODULO = 64

# RECTANGLE WORD
COORD_BITS = 15
RECT_LAST_BIT = 63


def lags_from_package(path):
    """LAGS_H as the package declares it."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"parameter\s+int\s+LAGS_H\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no LAGS_H declaration in {path}")
    return int(match.group(1))


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    coefs: tuple = (1612, 1000, 224, 18)    # c0, c1, c2, c3
    tile_enable: int = 0xFF

    def pack(self):
        word = 0
        for index, coef in enumerate(self.coefs):
            if not 0 <= coef < (1 << COEF_BITS):
                raise ValueError(f"coefficient {coef} out of range")
            word |= coef << (COEF_BITS * index)
        return word | ((self.tile_enable & 0xFF) << (4 * COEF_BITS))

    @staticmethod
    def unpack(word):
        mask = (1 << COEF_BITS) - 1
        coefs = tuple((word >> (COEF_BITS * index)) & mask for index in range(4))
        return Config(coefs, (word >> (4 * COEF_BITS)) & 0xFF)

    def tile_on(self, tile):
        return (self.tile_enable >> tile) & 1 == 1


DEFAULT_CONFIG = Config()


class Ring:
    """One aligner's ring register, clocked by ring_clk.

    A sender shifts bit 0 first: cfg_in enters at bit 55 and cfg_out is bit 0.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.shift = DEFAULT_CONFIG.pack()
        self.holding = self.shift
        self.toggle = 0
        self.first_clock = True

    @property
    def cfg_out(self):
        return self.shift & 1

    def clock(self, cfg_in, cfg_load):
        # The first clock after reset flips the toggle once, with or without a load.
        flip = self.first_clock
        self.first_clock = False
        if cfg_load:
            self.holding = self.shift
            flip = True
        else:
            self.shift = (self.shift >> 1) | ((cfg_in & 1) << (RING_BITS - 1))
        self.toggle ^= int(flip)
        return self.cfg_out


class CoreConfig:
    """Core side of the configuration: pending copy, taken by each clip at its first rectangle."""

    def __init__(self, ring):
        self.ring = ring
        self.core_reset()

    def core_reset(self):
        # The forced copy after reset gives the core whatever the ring holds.
        self.seen_toggle = self.ring.toggle
        self.pending = Config.unpack(self.ring.holding)

    def settle(self):
        if self.ring.toggle != self.seen_toggle:
            self.seen_toggle = self.ring.toggle
            self.pending = Config.unpack(self.ring.holding)

    def start_clip(self):
        self.settle()
        return self.pending


# RECTANGLES AND COVERAGE

def encode_rect(x0, x1, y0, y1, last=False, spare=0):
    word = 0
    mask = (1 << COORD_BITS) - 1
    for index, value in enumerate((x0, x1, y0, y1)):
        if not -(1 << (COORD_BITS - 1)) <= value < (1 << (COORD_BITS - 1)):
            raise ValueError(f"coordinate {value} out of range")
        word |= (value & mask) << (COORD_BITS * index)
    word |= (spare & 0x7) << 60
    return word | (int(last) << RECT_LAST_BIT)


def decode_rect(word):
    mask = (1 << COORD_BITS) - 1
    coords = []
    for index in range(4):
        value = (word >> (COORD_BITS * index)) & mask
        if value >> (COORD_BITS - 1):
            value -= 1 << COORD_BITS
        coords.append(value)
    return tuple(coords), bool((word >> RECT_LAST_BIT) & 1)


def overlaps(low, high, pixels):
    edges = np.arange(pixels, dtype=np.int64) * SUBPIXELS
    return np.maximum(0, np.minimum(high, edges + SUBPIXELS) - np.maximum(low, edges))


def rasterize(rects, width=CLIP_PX, height=CLIP_PX):
    """Coverage[y][x], each pixel the saturating sum of ox * oy over the rectangles."""
    coverage = np.zeros((height, width), dtype=np.int64)
    for x0, x1, y0, y1 in rects:
        area = np.outer(overlaps(y0, y1, height), overlaps(x0, x1, width))
        coverage = np.minimum(255, coverage + area)
    return coverage


def word_updates(rects):
    """Coverage word updates (column, row group) that the rectangles touch inside the clip."""
    count = 0
    for x0, x1, y0, y1 in rects:
        columns = np.count_nonzero(overlaps(x0, x1, CLIP_PX))
        rows = overlaps(y0, y1, CLIP_PX).reshape(-1, ROWS_PER_WORD)
        groups = np.count_nonzero(rows.sum(axis=1))
        count += columns * groups if columns and groups else 0
    return count


# BLUR AND TEMPLATE

def blur_pass(image, coefs, axis):
    """One kernel pass along axis, zeros outside, (sum + 2048) >> 12 saturated to 0..255."""
    taps = [coefs[abs(k)] for k in range(-3, 4)]
    size = image.shape[axis]
    padded = np.pad(image, [(3, 3) if a == axis else (0, 0) for a in range(2)])
    total = np.zeros_like(image)
    for offset, tap in enumerate(taps):
        window = np.take(padded, range(offset, offset + size), axis=axis)
        total = total + tap * window
    if total.max(initial=0) >= 1 << 23:
        raise ValueError("pass sum exceeds 23 bits")
    return np.minimum(255, (total + 2048) >> 12)


def blur(coverage, coefs):
    return blur_pass(blur_pass(coverage, coefs, axis=1), coefs, axis=0)


def template_mean(template):
    return (int(template.sum()) + 2048) >> 12


def template_operand(template):
    return template - template_mean(template)


# CORRELATION

def scores(operand, image, lags_h):
    """score[dy][dx] over dy 0..15 and dx 0..lags_h-1."""
    result = np.zeros((LAG_ROWS, lags_h), dtype=np.int64)
    for dy in range(LAG_ROWS):
        for dx in range(lags_h):
            window = image[dy:dy + CLIP_PX, dx:dx + CLIP_PX]
            result[dy, dx] = int((operand * window).sum())
    if np.abs(result).max(initial=0) >= 1 << (SCORE_BITS - 1):
        raise ValueError("score exceeds 30 bits")
    return result


# PEAK FIT

def lag_enabled(config, dy):
    return 0 <= dy < LAG_ROWS and config.tile_on(dy // 2)


def subpixel(minus, centre, plus):
    """Offset in 1/256 pixel, rounded to nearest with ties away from zero."""
    num = 256 * (minus - plus)
    den = 2 * (minus - 2 * centre + plus)
    if den == 0 or num == 0:
        return 0
    sign = 1 if (num > 0) == (den > 0) else -1
    return sign * ((2 * abs(num) + abs(den)) // (2 * abs(den)))


@dataclass(frozen=True)
class Result:
    score: int
    dx: int
    dy: int
    qx: int
    qy: int
    edge_x: bool
    edge_y: bool

    def word(self, seq):
        fields = (
            (self.score & ((1 << SCORE_BITS) - 1))
            | (self.dx << 30)
            | (self.dy << 34)
            | ((self.qx & 0x1FF) << 38)
            | ((self.qy & 0x1FF) << 47)
            | (int(self.edge_x) << 56)
            | (int(self.edge_y) << 57)
        )
        return fields | ((seq % SEQ_MODULO) << 58)


NO_TILE_RESULT = Result(0, 0, 0, 0, 0, True, True)


def peak(score, config, lags_h):
    best = None
    for dy in range(LAG_ROWS):
        if not lag_enabled(config, dy):
            continue
        for dx in range(lags_h):
            if best is None or score[dy, dx] > score[best]:
                best = (dy, dx)
    if best is None:
        return NO_TILE_RESULT
    dy, dx = best
    edge_x = dx == 0 or dx == lags_h - 1
    edge_y = not (lag_enabled(config, dy - 1) and lag_enabled(config, dy + 1))
    qx = 0 if edge_x else subpixel(int(score[dy, dx - 1]), int(score[dy, dx]), int(score[dy, dx + 1]))
    qy = 0 if edge_y else subpixel(int(score[dy - 1, dx]), int(score[dy, dx]), int(score[dy + 1, dx]))
    return Result(int(score[dy, dx]), dx, dy, qx, qy, edge_x, edge_y)


# CLIP

def clip_template(rects, config):
    return blur(rasterize(rects), config.coefs)


def clip_result(rects, image, config, lags_h):
    operand = template_operand(clip_template(rects, config))
    return peak(scores(operand, image, lags_h), config, lags_h)


# STREAM PAIRING

class Pairing:
    """Rectangle clips and image windows, paired by order of arrival since the last core reset.

    Nothing on either stream carries a clip number: the k-th complete clip and the k-th complete window
    after a core reset make the k-th result, whose sequence number is k modulo 64. A core reset discards
    every clip and window that has not given a result. After it both senders restart with the same clip,
    the rectangle sender from that clip's first rectangle and the image sender from beat 0 of its window;
    a sender that restarts elsewhere shifts every later pair, and the block cannot tell.
    """

    def __init__(self, lags_h):
        self.lags_h = lags_h
        self.core_reset()

    def core_reset(self):
        self.clips = []
        self.windows = []
        self.seq = 0

    def clip(self, rects, config):
        """A complete clip: its rectangles and the configuration it took at its first rectangle."""
        self.clips.append((rects, config))

    def window(self, image):
        self.windows.append(image)

    def results(self):
        """Result words of every pair that is complete, in clip order."""
        words = []
        while self.clips and self.windows:
            rects, config = self.clips.pop(0)
            image = self.windows.pop(0)
            words.append(clip_result(rects, image, config, self.lags_h).word(self.seq))
            self.seq += 1
        return words


# IMAGE STREAM

def window_beats(image):
    """400 beats, group-major, row r of the group in bits 8r+7:8r."""
    beats = []
    for group in range(WINDOW_PX // ROWS_PER_WORD):
        for column in range(WINDOW_PX):
            word = 0
            for row in range(ROWS_PER_WORD):
                word |= int(image[group * ROWS_PER_WORD + row, column]) << (8 * row)
            beats.append(word)
    return beats

