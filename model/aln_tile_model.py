import aln_model as model

PIXEL_BITS = 8
OPERAND_BITS = 9
PRODUCT_BITS = OPERAND_BITS + PIXEL_BITS
SCORE_BITS = model.SCORE_BITS
SCORE_MASK = (1 << SCORE_BITS) - 1


class Inputs:
    __slots__ = ("rst_n", "enable", "compute", "first", "last", "operand", "pixel", "shift")

    def __init__(self, rst_n=1, enable=0, compute=0, first=0, last=0, operand=0, pixel=0, shift=0):
        self.rst_n = rst_n
        self.enable = enable
        self.compute = compute
        self.first = first
        self.last = last
        self.operand = operand
        self.pixel = pixel
        self.shift = shift

    def word(self):
        return (self.rst_n | self.enable << 1 | self.compute << 2 | self.first << 3 | self.last << 4
                | (self.operand & 0x1FF) << 5 | (self.pixel & 0xFFFF) << 14 | self.shift << 30)


def _and(*bits):
    if any(bit == 0 for bit in bits):
        return 0
    if any(bit is None for bit in bits):
        return None
    return 1


def _or(*bits):
    if any(bit == 1 for bit in bits):
        return 1
    if any(bit is None for bit in bits):
        return None
    return 0


def _load(gate, new, old):
    if gate == 1:
        return new
    if gate == 0:
        return old
    return new if new == old else None


def _product(template, pixel):
    if template is None or pixel is None:
        return None
    signed = template - (1 << OPERAND_BITS) if template >> (OPERAND_BITS - 1) else template
    return (signed * pixel) & ((1 << PRODUCT_BITS) - 1)


def _extend(product):
    if product is None:
        return None
    if product >> (PRODUCT_BITS - 1):
        return product - (1 << PRODUCT_BITS) + (1 << SCORE_BITS)
    return product


def _add(total, product):
    if total is None or product is None:
        return None
    return (total + _extend(product)) & SCORE_MASK


def signed_score(value):
    return value - (1 << SCORE_BITS) if value >> (SCORE_BITS - 1) else value


# Every register loads only where its clock gate opens or in a reset cycle. A value never loaded is None,
# and so is every value computed from one, so that the testbench skips the cycles in which sc_score is unknown.
class Tile:
    CONTROLS = ("enable_edge", "compute_edge", "first_edge", "last_edge", "shift_request",
                "shift_load", "operand_load", "operand_first", "operand_last",
                "product_load", "product_first", "product_last",
                "accumulate_load", "accumulate_first", "accumulate_last", "capture")

    def __init__(self, lags_h):
        self.h = lags_h
        self.chain_length = 2 * lags_h
        for name in self.CONTROLS:
            setattr(self, name, None)
        self.pixel_edge = None
        self.operand_edge = None
        self.image_shift = [[None] * lags_h for _ in range(2)]
        lags = self.chain_length
        self.template_operand = [None] * lags
        self.pixel_operand = [None] * lags
        self.product = [None] * lags
        self.accumulator = [None] * lags
        self.shadow = [None] * lags

    def score(self):
        return self.shadow[0]

    def step(self, pins):
        """Advance one clock edge with the pins as they stand in the cycle before it."""
        reset = 1 - pins.rst_n
        h = self.h

        # GATES
        shadow_load = _or(self.capture, self.shift_request)
        edge_pixel_open = _or(self.enable_edge, reset)
        edge_operand_open = _or(_and(self.enable_edge, self.compute_edge), reset)
        shift_open = _or(self.shift_load, reset)
        operand_open = _or(self.operand_load, reset)
        product_open = _or(self.product_load, reset)
        accumulator_open = _or(self.accumulate_load, reset)
        shadow_open = _or(shadow_load, reset)

        # LAG ARRAY
        old_accumulator = list(self.accumulator)
        for row in range(2):
            stages = self.image_shift[row]
            for dx in range(h):
                k = row * h + dx
                old_product = self.product[k]
                new_product = _product(self.template_operand[k], self.pixel_operand[k])
                self.product[k] = _load(product_open, new_product, old_product)
                self.template_operand[k] = _load(operand_open, self.operand_edge, self.template_operand[k])
                self.pixel_operand[k] = _load(operand_open, stages[h - 1 - dx], self.pixel_operand[k])
                if self.accumulate_first == 1:
                    summed = _extend(old_product)
                elif self.accumulate_first == 0:
                    summed = _add(old_accumulator[k], old_product)
                else:
                    summed = None
                self.accumulator[k] = _load(accumulator_open, summed, old_accumulator[k])

        # SHADOW CHAIN
        following = self.shadow[1:] + [0]
        for k in range(self.chain_length):
            if self.capture == 1:
                new = old_accumulator[k]
            elif self.capture == 0:
                new = following[k]
            else:
                new = following[k] if following[k] == old_accumulator[k] else None
            self.shadow[k] = _load(shadow_open, new, self.shadow[k])

        # SHIFT REGISTERS AND EDGE DATA
        for row in range(2):
            stages = self.image_shift[row]
            byte = None if self.pixel_edge is None else (self.pixel_edge >> (row * PIXEL_BITS)) & 0xFF
            shifted = [byte] + stages[:-1]
            self.image_shift[row] = [_load(shift_open, new, old) for new, old in zip(shifted, stages)]
        self.pixel_edge = _load(edge_pixel_open, pins.pixel, self.pixel_edge)
        self.operand_edge = _load(edge_operand_open, pins.operand, self.operand_edge)

        # STAGE CONTROLS
        if reset:
            for name in self.CONTROLS:
                setattr(self, name, 0)
            return
        self.capture = self.accumulate_last
        self.accumulate_load, self.accumulate_first, self.accumulate_last = (
            self.product_load, self.product_first, self.product_last)
        self.product_load, self.product_first, self.product_last = (
            self.operand_load, self.operand_first, self.operand_last)
        slot = _and(self.enable_edge, self.compute_edge)
        self.operand_load = slot
        self.operand_first = _and(slot, self.first_edge)
        self.operand_last = _and(slot, self.last_edge)
        self.shift_load = self.enable_edge

        # EDGE CONTROLS
        self.enable_edge = pins.enable
        self.compute_edge = pins.compute
        self.first_edge = pins.first
        self.last_edge = pins.last
        self.shift_request = pins.shift
