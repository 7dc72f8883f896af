import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import aln_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "aln_pkg.sv"
COMMAND = "python3 model/gen_cases.py"

# PLAN WORD LAYOUT
PLAN_WORDS = 80
PLAN_CLIP_START = 16
PLAN_ACTION = 48
MAX_CLIPS = 32
PIPELINE_CLIPS = 4  # two coverage and two template buffers
FLAT_GREY = 128     # grey level of a one-level window: bits 0 to 6 clear
NONE = 0xFFFF

# ACTIONS BEFORE A CLIP'S FIRST RECTANGLE
LOAD = 1                  # shift a configuration word and pulse cfg_load
RING_RESET = 2            # ring reset alone
RING_RESET_LOAD = 3       # ring reset, cfg_load high on the first ring clock after it
RING_RESET_SHIFT = 4      # ring reset, shift from the first ring clock after it, then cfg_load
CORE_RESET_LOAD = 5       # core reset, shift and cfg_load, released as the toggle crosses
LOAD_AT_START = 6         # shift and cfg_load, the clip's first rectangle taken on the next core edge

IDENTITY = model.Config((4095, 0, 0, 0), 0xFF)
U = model.SUBPIXELS


class Random:
    """SplitMix64, so that every platform draws the same numbers."""

    def __init__(self, seed):
        self.state = seed & (2**64 - 1)

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & (2**64 - 1)
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & (2**64 - 1)
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & (2**64 - 1)
        return value ^ (value >> 31)

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.integer(0, index)
            items[index], items[other] = items[other], items[index]

    def noise(self, spread, shape):
        total = np.zeros(shape, dtype=np.int64)
        for _ in range(3):
            draw = [self.integer(-spread, spread) for _ in range(shape[0] * shape[1])]
            total += np.array(draw, dtype=np.int64).reshape(shape)
        return total


# LAYOUTS

def separated(rect, placed, spacing):
    x0, x1, y0, y1 = rect
    for a0, a1, b0, b1 in placed:
        if x0 < a1 + spacing and a0 < x1 + spacing and y0 < b1 + spacing and b0 < y1 + spacing:
            return False
    return True


def make_layout(rng, lines, vias, region=(-320, 1360)):
    """Non-overlapping wires and vias in clip coordinates, over the clip and its surroundings."""
    low, high = region
    placed = []
    for _ in range(lines * 6):
        if sum(1 for r in placed if r[1] - r[0] > 64 or r[3] - r[2] > 64) >= lines:
            break
        width = rng.integer(16, 48)
        length = rng.integer(96, 880)
        if rng.integer(0, 1):
            x0 = rng.integer(low, high - length)
            y0 = rng.integer(low, high - width)
            rect = (x0, x0 + length, y0, y0 + width)
        else:
            x0 = rng.integer(low, high - width)
            y0 = rng.integer(low, high - length)
            rect = (x0, x0 + width, y0, y0 + length)
        if separated(rect, placed, 12):
            placed.append(rect)
    for _ in range(vias * 6):
        if sum(1 for r in placed if r[1] - r[0] <= 64 and r[3] - r[2] <= 64) >= vias:
            break
        side = rng.integer(20, 44)
        x0 = rng.integer(low, high - side)
        y0 = rng.integer(low, high - side)
        rect = (x0, x0 + side, y0, y0 + side)
        if separated(rect, placed, 12):
            placed.append(rect)
    return placed


def touches_clip(rect):
    x0, x1, y0, y1 = rect
    return x0 < model.CLIP_PX * U and x1 > 0 and y0 < model.CLIP_PX * U and y1 > 0


def clip_rects(rng, layout, outside=2):
    """The rectangles that a geometry engine sends for the clip, in its own order."""
    inside = [r for r in layout if touches_clip(r)]
    near = [r for r in layout if not touches_clip(r)][:outside]
    rects = inside + near
    rng.shuffle(rects)
    return rects


def rect_words(rects, spare=None):
    words = []
    for index, rect in enumerate(rects):
        bits = 0 if spare is None else spare[index % len(spare)]
        words.append(model.encode_rect(*rect, last=index == len(rects) - 1, spare=bits))
    return words


# IMAGES

def shifted_image(rng, layout, lag, fraction, background=40, gain=170, spread=4, invert=False):
    """Acquired window: the blurred layout moved by the lag, with noise."""
    dx, dy = lag
    fx, fy = fraction
    moved = [(x0 + dx * U + fx, x1 + dx * U + fx, y0 + dy * U + fy, y1 + dy * U + fy)
             for x0, x1, y0, y1 in layout]
    coverage = model.rasterize(moved, model.WINDOW_PX, model.WINDOW_PX)
    blurred = model.blur(coverage, model.DEFAULT_CONFIG.coefs)
    signal = (blurred * gain) >> 8
    image = (255 - background - signal) if invert else (background + signal)
    image = image + rng.noise(spread, image.shape)
    return np.clip(image, 0, 255)


def random_image(rng, low=1, high=255):
    draw = [rng.integer(low, high) for _ in range(model.WINDOW_PX * model.WINDOW_PX)]
    return np.array(draw, dtype=np.int64).reshape(model.WINDOW_PX, model.WINDOW_PX)


# TEST CASES

class Case:
    def __init__(self, name, lags_h, stalls=(0, 0, 0), back_to_back=False):
        self.name = name
        self.lags_h = lags_h
        self.stalls = stalls
        self.back_to_back = back_to_back
        self.clips = []
        self.configs = []
        self.segment_start = None
        self.reset_window = NONE
        self.reset_beat = NONE
        self.hold_clip = NONE
        self.hold_rects = NONE
        self.image_after = 0

    def config(self, config):
        if config not in self.configs:
            self.configs.append(config)
        return self.configs.index(config)

    def clip(self, rects_or_words, image, action=None, words=False):
        entry = {
            "words": rects_or_words if words else rect_words(rects_or_words),
            "image": image,
            "action": action,
        }
        self.clips.append(entry)
        return len(self.clips) - 1

    def start_segment(self):
        """Clips from here on follow a core reset."""
        self.segment_start = len(self.clips)

    def apply(self, ring, core, action):
        """The ring traffic of an action, as the testbench sends it, seen by the core after every ring clock."""
        def clock(cfg_in, cfg_load):
            ring.clock(cfg_in, cfg_load)
            core.settle()

        kind, target = action
        if kind in (RING_RESET, RING_RESET_LOAD, RING_RESET_SHIFT):
            ring.reset()
            core.settle()
        if kind == RING_RESET_LOAD:
            clock(0, 1)
        if kind in (LOAD, RING_RESET_SHIFT, CORE_RESET_LOAD, LOAD_AT_START):
            word = self.configs[target].pack()
            for index in range(model.RING_BITS):
                clock((word >> index) & 1, 0)
            clock(0, 1)
        clock(0, 0)

    def evaluate(self):
        ring = model.Ring()
        core = model.CoreConfig(ring)
        ring.clock(0, 0)
        core.settle()
        pairing = model.Pairing(self.lags_h)
        results = []
        for index, clip in enumerate(self.clips):
            if index == self.segment_start:
                # Both senders restart with this clip: its first rectangle and beat 0 of its window.
                core.core_reset()
                pairing.core_reset()
            action = clip["action"]
            if action is not None and action[0] != LOAD_AT_START:
                if action[0] == CORE_RESET_LOAD:
                    core.core_reset()
                    pairing.core_reset()
                self.apply(ring, core, action)
            config = core.start_clip()
            # The clip has taken its configuration before a load at its start reaches the core.
            if action is not None and action[0] == LOAD_AT_START:
                self.apply(ring, core, action)
            rects = [model.decode_rect(word)[0] for word in clip["words"]]
            clip["config"] = config
            clip["result"] = model.clip_result(rects, clip["image"], config, self.lags_h)
            clip["updates"] = model.word_updates(rects)
            pairing.clip(rects, config)
            pairing.window(clip["image"])
            results.extend(pairing.results())
        return results

    def action_word(self, action):
        if action is None:
            return 0
        kind, target = action
        return (kind << 8) | (target or 0)

    def write(self):
        if len(self.clips) > MAX_CLIPS:
            raise ValueError(f"{self.name}: too many clips")
        results = self.evaluate()
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        rects = []
        starts = []
        for clip in self.clips:
            starts.append(len(rects))
            rects.extend(clip["words"])
        beats = []
        for clip in self.clips:
            beats.extend(model.window_beats(clip["image"]))
        segment = len(self.clips) if self.segment_start is None else self.segment_start

        plan = [0] * PLAN_WORDS
        plan[0:11] = [len(self.clips), len(self.clips), len(self.configs), len(results), len(rects),
                      segment, segment, self.reset_window, self.reset_beat, self.hold_clip,
                      self.hold_rects]
        plan[11:14] = list(self.stalls)
        plan[14] = int(self.back_to_back)
        plan[15] = self.image_after
        for index, clip in enumerate(self.clips):
            plan[PLAN_CLIP_START + index] = starts[index]
            plan[PLAN_ACTION + index] = self.action_word(clip["action"])

        write_hex(folder / "plan.hex", plan, 8)
        write_hex(folder / "rects.hex", rects, 16)
        write_hex(folder / "image.hex", beats, 32)
        write_hex(folder / "config.hex", [c.pack() for c in self.configs], 14)
        write_hex(folder / "expect.hex", results, 16)
        return results

    def summary(self):
        lines = []
        for index, clip in enumerate(self.clips):
            r = clip["result"]
            lines.append(
                f"  clip {index:2d}: rects {len(clip['words']):3d} updates {clip['updates']:4d} "
                f"enables {clip['config'].tile_enable:02x} score {r.score:10d} "
                f"lag ({r.dx:2d},{r.dy:2d}) q ({r.qx:4d},{r.qy:4d}) edges {int(r.edge_x)}{int(r.edge_y)}")
        return "\n".join(lines)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def realistic_clip(rng, lags_h, lag, config=model.DEFAULT_CONFIG, lines=None, vias=None,
                   expect_peak=True, invert=False):
    """A layout clip and its acquired window whose peak lies at the given lag."""
    for _ in range(200):
        layout = make_layout(rng, lines or rng.integer(24, 44), vias or rng.integer(14, 30))
        rects = clip_rects(rng, layout)
        if not 20 <= len(rects) <= 64 or model.word_updates(rects) > 2200:
            continue
        fraction = (rng.integer(-7, 7), rng.integer(-7, 7))
        image = shifted_image(rng, layout, lag, fraction, background=rng.integer(20, 60),
                              gain=rng.integer(140, 200), invert=invert)
        result = model.clip_result(rects, image, config, lags_h)
        if not expect_peak or (result.dx, result.dy) == tuple(lag):
            return rects, image
    raise RuntimeError(f"no clip with its peak at {lag}")


def interior_lag(rng, lags_h):
    return (rng.integer(2, lags_h - 3), rng.integer(2, 13))


# RUNS

def case_workload(lags_h):
    rng = Random(101)
    case = Case("workload", lags_h)
    means = []
    for lines in (24, 44, 30, 40):
        rects, image = realistic_clip(rng, lags_h, interior_lag(rng, lags_h), lines=lines)
        means.append(model.template_mean(model.clip_template(rects, model.DEFAULT_CONFIG)))
        case.clip(rects, image)
    if any(a == b for a, b in zip(means, means[1:])):
        raise RuntimeError("consecutive workload clips share a template mean")
    return case


def case_idle(lags_h):
    return Case("idle", lags_h)


def case_partial_load(lags_h):
    rng = Random(202)
    case = Case("partial_load", lags_h)
    partial = model.Config(model.DEFAULT_CONFIG.coefs, 0x0F)
    load = (LOAD, case.config(partial))
    lags = [(5, 3), (9, 7), (lags_h - 4, 11)]
    for index, lag in enumerate(lags):
        rects, image = realistic_clip(rng, lags_h, lag, partial, expect_peak=lag[1] < 8)
        case.clip(rects, image, load if index == 0 else None)
    if not case.evaluate() or not case.clips[1]["result"].edge_y:
        raise RuntimeError("partial load: the peak beside a disabled tile is not flagged")
    return case


def case_core_reset(lags_h):
    rng = Random(303)
    case = Case("core_reset", lags_h, stalls=(25, 25, 25))
    held = model.Config((1500, 1020, 260, 18), 0xF7)
    for index in range(5):
        if index == 3:
            case.start_segment()
        lag = (6, 5) if index in (0, 3) else interior_lag(rng, lags_h)
        rects, image = realistic_clip(rng, lags_h, lag, held, expect_peak=False)
        case.clip(rects, image, (LOAD, case.config(held)) if index == 0 else None)
    case.reset_window = 2
    case.reset_beat = 150
    case.hold_clip = 2
    case.hold_rects = len(case.clips[2]["words"]) // 2

    # A second reset, in which a word that enables tile 0 alone is loaded as the reset ends. The clip after
    # it peaks in tile 5 with the defaults, so a core that kept them shows a lag far from tile 0.
    tile0 = model.Config(IDENTITY.coefs, 0x01)
    rects, image = realistic_clip(rng, lags_h, (7, 10))
    case.clip(rects, image, (CORE_RESET_LOAD, case.config(tile0)))
    case.evaluate()
    loaded = case.clips[-1]["result"]
    if loaded.dy > 1 or not loaded.edge_y:
        raise RuntimeError("core reset: the clip after the load does not peak in tile 0")
    for other in (model.DEFAULT_CONFIG, held):
        if model.clip_result(rects, image, other, lags_h) == loaded:
            raise RuntimeError(f"core reset: the clip after the load gives the same result with {other}")

    # The held word is loaded on a ring edge half a core period before clip 6's first rectangle is taken, so
    # clip 6 keeps tile 0 alone and clip 7 takes the held word. Clip 6 peaks in tile 5 with the held word, so a
    # core that copied the word early shows a lag far from tile 0.
    rects, image = realistic_clip(rng, lags_h, (9, 10), held)
    start = case.clip(rects, image, (LOAD_AT_START, case.config(held)))
    rects, image = realistic_clip(rng, lags_h, interior_lag(rng, lags_h), held, expect_peak=False)
    case.clip(rects, image)
    case.evaluate()
    kept = case.clips[start]
    if kept["config"] != tile0 or case.clips[start + 1]["config"] != held:
        raise RuntimeError("core reset: the load at clip 6's start does not reach clip 7 alone")
    if kept["result"].dy > 1 or not kept["result"].edge_y:
        raise RuntimeError("core reset: the clip that starts with the load does not peak in tile 0")
    rects = [model.decode_rect(word)[0] for word in kept["words"]]
    if model.clip_result(rects, kept["image"], held, lags_h) == kept["result"]:
        raise RuntimeError("core reset: the clip that starts with the load gives its result with the held word")
    return case


def case_ring_reset(lags_h):
    rng = Random(404)
    case = Case("ring_reset", lags_h, stalls=(0, 0, 30))
    # Alternating coefficient bits, so that every ring bit is 1 in some clip.
    first = model.Config((0xAAA, 0x555, 0xAAA, 0x555), 0xF0)
    third = model.Config((0x555, 0xAAA, 0x555, 0xAAA), 0x3C)
    fourth = model.Config((1401, 1049, 251, 47), 0xFF)
    # The toggle is 0 before clip 1's reset, so a toggle that flips twice there shows. It is 1 before
    # clip 4's reset, so a toggle that misses its flip on the first clock shows.
    actions = [(LOAD, case.config(first)), (RING_RESET_LOAD, None), (RING_RESET_SHIFT, case.config(third)),
               (LOAD, case.config(fourth)), (RING_RESET, None)]
    lags = [(7, 10), (7, 10), (5, 4), interior_lag(rng, lags_h), interior_lag(rng, lags_h)]
    for action, lag in zip(actions, lags):
        rects, image = realistic_clip(rng, lags_h, lag, expect_peak=False)
        case.clip(rects, image, action)
    return case


def case_backpressure(lags_h):
    rng = Random(505)
    case = Case("backpressure", lags_h)
    for _ in range(4):
        rects, image = realistic_clip(rng, lags_h, interior_lag(rng, lags_h))
        case.clip(rects, image)
    return case


def clip_scores(clip, lags_h):
    rects = [model.decode_rect(word)[0] for word in clip["words"]]
    operand = model.template_operand(model.clip_template(rects, clip["config"]))
    return model.scores(operand, clip["image"], lags_h)


def tile_rows(tiles):
    return [dy for dy in range(model.LAG_ROWS) if (tiles >> (dy // 2)) & 1]


def check_dropped_tiles(case):
    """A clip whose successor disables tiles must depend on those tiles' scores.

    Its peak and the vertical neighbours of the fit lie in the dropped tiles, and the result changes if
    their score rows were lost: left at zero or at the scores of the last clip that ran those tiles.
    """
    case.evaluate()
    for index, (clip, after) in enumerate(zip(case.clips, case.clips[1:])):
        dropped = clip["config"].tile_enable & ~after["config"].tile_enable & 0xFF
        if not dropped:
            continue
        result = clip["result"]
        used = [result.dy] if result.edge_y else [result.dy - 1, result.dy, result.dy + 1]
        if not set(used) <= set(tile_rows(dropped)):
            raise RuntimeError(f"{case.name}: clip {index} has its peak outside the tiles "
                               f"that clip {index + 1} drops")
        score = clip_scores(clip, case.lags_h)
        fills = [np.zeros_like(score)]
        for earlier in reversed(case.clips[:index]):
            if earlier["config"].tile_enable & dropped == dropped:
                fills.append(clip_scores(earlier, case.lags_h))
                break
        for fill in fills:
            lost = score.copy()
            lost[tile_rows(dropped)] = fill[tile_rows(dropped)]
            if model.peak(lost, clip["config"], case.lags_h) == result:
                raise RuntimeError(f"{case.name}: clip {index} would not show the loss of the dropped tiles")


def case_config_change(lags_h):
    rng = Random(606)
    # No rectangle or image stalls, so that the feeder goes from each clip straight into the next.
    case = Case("config_change", lags_h, stalls=(0, 0, 10), back_to_back=True)
    # The image sender holds its first window until the rectangles of four clips are taken, so that both
    # template buffers and both coverage buffers hold a clip before clip 0 is fed: clip 0's side data wait
    # in buffer A while the blur has filled buffer B and waits for A to come free.
    case.image_after = PIPELINE_CLIPS
    lower = model.Config(model.DEFAULT_CONFIG.coefs, 0x0F)
    upper = model.Config(model.DEFAULT_CONFIG.coefs, 0xF0)
    other = model.Config((1403, 1049, 251, 47), 0xFF)
    none = model.Config(model.DEFAULT_CONFIG.coefs, 0x00)
    # Clip 1, in buffer B, disables tiles 0 to 3 while its window matches best at a lag of tile 1.
    steps = [(None, model.DEFAULT_CONFIG, (8, 5), True), (upper, upper, (6, 3), False),
             (lower, lower, (5, 4), True), (other, other, (7, 6), True), (none, none, (6, 6), False)]
    for load, config, lag, expect_peak in steps:
        rects, image = realistic_clip(rng, lags_h, lag, config, expect_peak=expect_peak)
        case.clip(rects, image, None if load is None else (LOAD, case.config(load)))
    check_dropped_tiles(case)
    if case.clips[-1]["result"] != model.NO_TILE_RESULT:
        raise RuntimeError("config change: the clip with no tile enabled is not the no-tile result")
    check_buffer_side_data(case)
    return case


def check_buffer_side_data(case):
    """Side data that wait in a template buffer must be those of their own clip.

    Clip 0 waits in buffer A until its window comes, after clip 1 has filled buffer B, so its result must
    change with the template mean of clip 1, alone or with the tile enables of clip 1 or 2, and with the
    tile enables of clip 1 alone. Clip 1 in buffer B
    disables a tile that holds its best lag, so its result must change with any of the enables of
    clip 0 or clip 2.
    """
    case.evaluate()
    clips = case.clips
    rects = [[model.decode_rect(word)[0] for word in clip["words"]] for clip in clips]

    def result_with(index, config, mean=None):
        operand = model.template_operand(model.clip_template(rects[index], config))
        if mean is not None:
            template = model.clip_template(rects[index], config)
            operand = template.astype(np.int64) - mean
        return model.peak(model.scores(operand, clips[index]["image"], case.lags_h), config, case.lags_h)

    first = clips[0]
    means = [model.template_mean(model.clip_template(r, c["config"])) for r, c in zip(rects, clips)]
    if means[0] == means[1] or result_with(0, first["config"], means[1]) == first["result"]:
        raise RuntimeError(f"{case.name}: clip 0 would not show clip 1's template mean")
    for other in (1, 2):
        swapped = model.Config(first["config"].coefs, clips[other]["config"].tile_enable)
        if result_with(0, swapped, means[1]) == first["result"]:
            raise RuntimeError(f"{case.name}: clip 0 would not show clip 1's mean with clip {other}'s enables")
    if result_with(0, model.Config(first["config"].coefs, clips[1]["config"].tile_enable)) == first["result"]:
        raise RuntimeError(f"{case.name}: clip 0 would not show the tile enables of clip 1")
    second = clips[1]
    for other in (0, 2):
        swapped = model.Config(second["config"].coefs, clips[other]["config"].tile_enable)
        if result_with(1, swapped) == second["result"]:
            raise RuntimeError(f"{case.name}: clip 1 would not show the tile enables of clip {other}")
    best = result_with(1, model.Config(second["config"].coefs, 0xFF))
    tile = best.dy // (model.LAG_ROWS // model.TILES)
    if second["config"].tile_enable >> tile & 1:
        raise RuntimeError(f"{case.name}: clip 1's best lag is not in a disabled tile")
    enabled = model.Config(second["config"].coefs, second["config"].tile_enable | 1 << tile)
    if result_with(1, enabled) == second["result"]:
        raise RuntimeError(f"{case.name}: clip 1 would not show tile {tile} enabled in buffer B")


def contacts(column, row, count, step=(0, 3)):
    """count one-pixel contacts from (column, row), stepping in pixels."""
    return [((column + k * step[0]) * U, (column + k * step[0] + 1) * U,
             (row + k * step[1]) * U, (row + k * step[1] + 1) * U) for k in range(count)]


def case_raster(lags_h):
    rng = Random(707)
    case = Case("raster", lags_h)
    identity = (LOAD, case.config(IDENTITY))

    # hazards: one word, one column, the same word at distances 1 to 3
    word = [(80, 96, 32, 48), (80, 96, 96, 112)]
    column = [(160, 176, 48, 64), (160, 176, 320, 336), (160, 176, 640, 656), (160, 176, 960, 976)]
    distance = [(320, 336, 272, 288), (320, 336, 304, 320), (400, 416, 800, 816),
                (320, 336, 336, 352), (480, 496, 80, 96), (500, 510, 544, 576),
                (320, 336, 368, 384), (322, 330, 370, 380)]
    block = [(480, 544, 160, 640), (531, 537, 626, 638), (482, 490, 162, 170), (500, 520, 400, 420)]
    spread = contacts(40, 2, 20, (0, 3)) + contacts(41, 1, 20, (0, 3)) + contacts(50, 0, 16, (1, 4))

    # outside the clip, zero area, and edges, ending on an empty rectangle
    outside = [(-400, -16, 100, 300), (-50, 0, 100, 200), (1024, 1100, 300, 400), (1030, 16383, 0, 1024),
               (100, 300, -300, 0), (100, 300, 1024, 1500), (-16384, -16383, -16384, 16383),
               (-16384, 16383, 16382, 16383), (100, 100, 50, 200), (200, 150, 50, 200),
               (100, 200, 300, 300), (100, 200, 400, 300), (-30, -60, -30, -60),
               (-5, 20, 500, 600), (1000, 1030, -7, 40), (1020, 1024, 1020, 1024),
               (0, 1, 0, 1), (1023, 1024, 700, 1023), (600, 700, 600, 700), (64, 900, 900, 930),
               (300, 300, 0, 50)]
    rects = word + column + distance + block + spread + outside
    case.clip(rect_words(rects, spare=[0, 5, 7, 2, 1, 0, 6, 3]), random_image(rng), identity, words=True)

    # saturation, ending on a rectangle outside the clip
    base = 16 * 40
    saturate = [(0, 512, 0, 512), (600, 700, 600, 700), (650, 750, 650, 750),
                (base, base + 10, base, base + 10), (base, base + 10, base, base + 10),
                (base, base + 10, base, base + 10),
                (base + 32, base + 42, base + 32, base + 42), (base + 32, base + 42, base + 32, base + 42),
                (base + 32, base + 37, base + 32, base + 42), (base + 32, base + 33, base + 32, base + 42),
                (-16384, 16383, 16 * 50, 16 * 50 + 8), (-16384, 16383, 16 * 50 + 4, 16 * 50 + 12),
                (16 * 55, 16 * 55 + 16, 16 * 55, 16 * 55 + 16), (16 * 55, 16 * 55 + 16, 16 * 55, 16 * 55 + 16),
                (1100, 1200, 0, 100)]
    case.clip(saturate, random_image(rng))

    # empty clip
    case.clip([(0, 0, 0, 0)], random_image(rng))

    case.evaluate()
    if case.clips[2]["result"] != model.Result(0, 0, 0, 0, 0, True, True):
        raise RuntimeError("raster: the empty clip does not give the zero result")
    coverage = model.rasterize([model.decode_rect(w)[0] for w in case.clips[1]["words"]])
    if coverage[40, 40] != 255 or coverage[42, 42] != 255:
        raise RuntimeError("raster: the saturation clip does not saturate")
    return case


def wrapped_template(rects, coefs, bits):
    """The template with pass sums cut to bits, to show that a test sees a narrow adder."""
    def cut_pass(image, axis):
        taps = [coefs[abs(k)] for k in range(-3, 4)]
        size = image.shape[axis]
        padded = np.pad(image, [(3, 3) if a == axis else (0, 0) for a in range(2)])
        total = sum(tap * np.take(padded, range(o, o + size), axis=axis) for o, tap in enumerate(taps))
        return np.minimum(255, ((total + 2048) % (1 << bits)) >> 12)
    return cut_pass(cut_pass(model.rasterize(rects), 1), 0)


def case_kernel(lags_h):
    rng = Random(808)
    case = Case("kernel", lags_h, stalls=(0, 0, 20))
    kernels = [(4095, 4095, 4095, 4095), (100, 200, 300, 400), (2048, 0, 0, 0)]
    for index, coefs in enumerate(kernels):
        config = model.Config(coefs, 0xFF)
        lag = interior_lag(rng, lags_h)
        if index == 0:
            layout = [(0, 640, 0, 1024)] + [r for r in make_layout(rng, 10, 8) if r[0] > 720]
            rects = clip_rects(rng, layout)
            image = shifted_image(rng, layout, lag, (3, -2))
            full = model.clip_result(rects, image, config, lags_h)
            operand = model.template_operand(wrapped_template(rects, coefs, 21))
            narrow = model.peak(model.scores(operand, image, lags_h), config, lags_h)
            if full == narrow:
                raise RuntimeError("kernel: a 21-bit pass sum would not be seen")
        else:
            rects, image = realistic_clip(rng, lags_h, lag, config, expect_peak=False)
        case.clip(rects, image, (LOAD, case.config(config)))
    return case


def diagonal_image(values):
    rows, columns = np.indices((model.WINDOW_PX, model.WINDOW_PX))
    return np.array(values, dtype=np.int64)[(columns - rows) % len(values)]


def pixel_image(values):
    image = np.zeros((model.WINDOW_PX, model.WINDOW_PX), dtype=np.int64)
    for (x, y), value in values.items():
        image[y, x] = value
    return image


def rounding_image():
    """With a template of two unit pixels at (10,10) and (40,10), offsets of exactly +0.5 and -0.5."""
    return pixel_image({(16, 15): 255, (46, 15): 255, (15, 15): 253, (17, 15): 255,
                        (16, 14): 255, (16, 16): 253})


def shallow_image():
    """The same template, with neighbour scores a few units below the peak, so that every quotient bit counts."""
    return pixel_image({(16, 15): 255, (46, 15): 255, (15, 15): 255, (45, 15): 250, (17, 15): 250,
                        (47, 15): 250, (16, 14): 255, (46, 14): 252, (16, 16): 249, (46, 16): 249})


def negative_image(operand, lag):
    """Near-white window, one grey level darker under the negative operand pixels at the lag."""
    dx, dy = lag
    image = np.full((model.WINDOW_PX, model.WINDOW_PX), 255, dtype=np.int64)
    image[dy:dy + model.CLIP_PX, dx:dx + model.CLIP_PX] -= (operand < 0).astype(np.int64)
    return image


def case_peaks(lags_h):
    rng = Random(909)
    case = Case("peaks", lags_h, stalls=(20, 20, 20))
    for lag in [(0, 6), (7, 0)]:
        rects, image = realistic_clip(rng, lags_h, lag)
        case.clip(rects, image)

    # ties along a diagonal, with tile 0 off
    no_tile0 = model.Config(model.DEFAULT_CONFIG.coefs, 0xFE)
    rects, _ = realistic_clip(rng, lags_h, (5, 5))
    case.clip(rects, diagonal_image([40, 200, 90, 150]), (LOAD, case.config(no_tile0)))

    # offsets that round away from zero
    pixels = [(160, 161, 160, 161), (640, 641, 160, 161)]
    case.clip(pixels, rounding_image(), (LOAD, case.config(IDENTITY)))
    case.clip(pixels, shallow_image())

    # every score negative, the peak in the far corner of the window
    for _ in range(400):
        layout = make_layout(rng, rng.integer(6, 12), rng.integer(4, 10))
        rects = clip_rects(rng, layout)
        operand = model.template_operand(model.clip_template(rects, model.DEFAULT_CONFIG))
        if int(operand.sum()) < -1500 and len(rects) >= 8:
            break
    else:
        raise RuntimeError("peaks: no layout with a strongly negative operand sum")
    corner = (lags_h - 1, model.LAG_ROWS - 1)
    image = negative_image(operand, corner)
    case.clip(rects, image, (LOAD, case.config(model.DEFAULT_CONFIG)))

    # a window of one grey level: every lag scores the same, and the first lag in order wins
    for _ in range(400):
        flat_rects = clip_rects(rng, make_layout(rng, rng.integer(24, 44), rng.integer(14, 30)))
        template = model.clip_template(flat_rects, model.DEFAULT_CONFIG)
        residue = int(template.sum()) - model.template_mean(template) * template.size
        if residue > 1000 and 20 <= len(flat_rects) <= 64:
            break
    else:
        raise RuntimeError("peaks: no layout whose operand sums to over 1,000")
    case.clip(flat_rects, np.full((model.WINDOW_PX, model.WINDOW_PX), FLAT_GREY, dtype=np.int64))

    case.evaluate()
    results = [clip["result"] for clip in case.clips]
    for result, edges in zip(results, [(True, False), (False, True)]):
        if (result.edge_x, result.edge_y) != edges:
            raise RuntimeError(f"peaks: edge case landed at ({result.dx},{result.dy})")
    tie = results[2]
    tied = model.scores(model.template_operand(model.clip_template(
        [model.decode_rect(w)[0] for w in case.clips[2]["words"]], no_tile0)), case.clips[2]["image"], lags_h)
    winners = [(dy, dx) for dy in range(2, 16) for dx in range(lags_h) if tied[dy, dx] == tie.score]
    by_dx = min(winners, key=lambda lag: (lag[1], lag[0]))
    if len(winners) < 3 or by_dx == (tie.dy, tie.dx):
        raise RuntimeError("peaks: the diagonal ties do not separate the two orders")
    if (results[3].qx, results[3].qy) != (1, -1):
        raise RuntimeError("peaks: the rounding clip does not give offsets of +1 and -1")
    if (results[4].dx, results[4].dy, results[4].qx, results[4].qy) != (6, 5, -43, -77):
        raise RuntimeError("peaks: the shallow clip does not give offsets of -43 and -77")
    if model.scores(operand, image, lags_h).max() >= 0 or (results[5].dx, results[5].dy) != corner:
        raise RuntimeError("peaks: the negative clip is not negative everywhere with its peak in the corner")
    flat = clip_scores(case.clips[6], lags_h)
    if flat.min() != flat.max() or flat.min() <= 0 or (results[6].dx, results[6].dy) != (0, 0):
        raise RuntimeError("peaks: the one-grey window does not tie every lag at a positive score")
    return case


def case_realign(lags_h):
    rng = Random(1010)
    case = Case("realign", lags_h, stalls=(0, 20, 0))
    for index in range(5):
        if index == 4:
            case.start_segment()
        rects, image = realistic_clip(rng, lags_h, interior_lag(rng, lags_h))
        case.clip(rects, image)
    case.reset_window = 3
    case.reset_beat = 137
    return case


def skewed_results(case, first_clip, first_window):
    """Results after the reset, had the senders resumed with clip first_clip and window first_window."""
    pairing = model.Pairing(case.lags_h)
    for clip in case.clips[first_clip:]:
        pairing.clip([model.decode_rect(word)[0] for word in clip["words"]], clip["config"])
    for clip in case.clips[first_window:]:
        pairing.window(clip["image"])
    return pairing.results()


def case_reset_ahead(lags_h):
    rng = Random(1111)
    case = Case("reset_ahead", lags_h)
    restart = 1
    for index in range(restart + 4):
        if index == restart:
            case.start_segment()
        rects, image = realistic_clip(rng, lags_h, interior_lag(rng, lags_h))
        case.clip(rects, image)
    # Reset while clip 1 is correlated: clip 2 waits in a template buffer, clip 3 in a coverage buffer, and
    # the rectangle sender is halfway through clip 4 while the image sender waits at beat 0 of window 3.
    case.hold_clip = restart + 3
    case.hold_rects = len(case.clips[case.hold_clip]["words"]) // 2
    case.reset_window = restart + 2
    case.reset_beat = 0
    expected = case.evaluate()[restart:]
    for first_clip, first_window in ((restart, restart + 1), (restart + 1, restart)):
        skewed = skewed_results(case, first_clip, first_window)
        if any(word == good for word, good in zip(skewed, expected)):
            raise RuntimeError(f"reset ahead: clips from {first_clip} with windows from {first_window} "
                               "give an expected result")
    return case


CASE_BUILDERS = [case_workload, case_idle, case_partial_load, case_core_reset, case_ring_reset,
                 case_backpressure, case_config_change, case_raster, case_realign, case_kernel,
                 case_peaks, case_reset_ahead]


def main():
    lags_h = model.lags_from_package(PACKAGE)
    # Every case is built and checked before the old files go, so a failed run leaves them in place.
    cases = [builder(lags_h) for builder in CASE_BUILDERS]
    if CASES.exists():
        for entry in CASES.iterdir():
            if entry.is_dir() and not entry.name.startswith("tile_"):
                shutil.rmtree(entry)
    CASES.mkdir(parents=True, exist_ok=True)
    with open(CASES / "README", "w") as handle:
        handle.write(f"Generated by `{COMMAND}` from the reference model; do not edit by hand.\n")
    for case in cases:
        results = case.write()
        print(f"{case.name}: {len(case.clips)} clips, {len(results)} results, H = {lags_h}")
        if case.clips:
            print(case.summary())


if __name__ == "__main__":
    main()
