#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

TOLERANCE = Decimal("0.0005")
MAX_LINES = 50
OUTLINE_KEYS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
TOKEN = re.compile(r'"[^"]*"|#|;|[^\s;#]+')
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
Shape = collections.namedtuple("Shape", "layer kind coords text")


class CannotRun(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage()
        print(f"FAIL lef_compare: could not run: {message}")
        sys.exit(2)


# READING
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        self.position = 0
        try:
            with open(path, encoding="ascii") as handle:
                self.lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for line_number, line in enumerate(self.lines, 1):
            for text in TOKEN.findall(line):
                if text == "#":
                    break
                self.items.append((text, line_number))

    def next(self, context):
        if self.position >= len(self.items):
            raise CannotRun(f"{self.path} ends inside {context}")
        self.position += 1
        return self.items[self.position - 1]

    def ends(self, word, name, context):
        if word != "END":
            return False
        end, line = self.next(context)
        if end != name:
            self.not_understood(line, context)
        return True

    def statement(self, context):
        words = []
        while True:
            word, _ = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def skip_to(self, *words):
        while self.position < len(self.items):
            if [text for text, _ in self.items[self.position:self.position + len(words)]] == list(words):
                self.position += len(words)
                return
            self.position += 1

    def not_understood(self, line, context):
        raise CannotRun(f"{self.path} line {line} in {context} not understood: {self.lines[line - 1].strip()}")


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        return None


def read_shapes(tokens, context):
    shapes = []
    layer = None
    while True:
        word, line = tokens.next(context)
        if word == "END":
            return shapes
        fields = tokens.statement(context)
        coords = [number(field) for field in fields]
        if word == "LAYER" and len(fields) == 1:
            layer = fields[0]
        elif word == "RECT" and layer and len(coords) == 4 and None not in coords:
            shapes.append(Shape(layer, word, tuple(coords), " ".join(fields)))
        elif word == "POLYGON" and layer and len(coords) >= 6 and len(coords) % 2 == 0 and None not in coords:
            shapes.append(Shape(layer, word, tuple(coords), " ".join(fields)))
        else:
            tokens.not_understood(line, context)


def read_pin(tokens, name, macro):
    context = f"PIN {name} of MACRO {macro}"
    pin = {"attributes": {}, "shapes": []}
    while True:
        word, line = tokens.next(context)
        if tokens.ends(word, name, context):
            return pin
        if word in PIN_KEYS:
            pin["attributes"][word] = " ".join(tokens.statement(context))
        elif word == "PORT":
            pin["shapes"] += read_shapes(tokens, context)
        else:
            tokens.not_understood(line, context)


def read_macro(tokens, name):
    context = f"MACRO {name}"
    macro = {"name": name, "outline": {}, "pins": {}, "obs": []}
    while True:
        word, line = tokens.next(context)
        if tokens.ends(word, name, context):
            return macro
        if word in OUTLINE_KEYS:
            macro["outline"].setdefault(word, []).append(tokens.statement(context))
        elif word == "PIN":
            pin_name, line = tokens.next(context)
            if pin_name in macro["pins"]:
                raise CannotRun(f"{tokens.path} line {line}: PIN {pin_name} appears twice in {context}")
            macro["pins"][pin_name] = read_pin(tokens, pin_name, name)
        elif word == "OBS":
            macro["obs"] += read_shapes(tokens, f"OBS of {context}")
        else:
            tokens.not_understood(line, context)


def read_lef(path, wanted):
    tokens = Tokens(path)
    macros = {}
    while tokens.position < len(tokens.items):
        word, _ = tokens.next("the library")
        if word == "MACRO":
            name, line = tokens.next("a MACRO line")
            if name in macros:
                raise CannotRun(f"{path} line {line}: MACRO {name} appears twice")
            macros[name] = read_macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_to("END", word)
        elif word in NAMED_BLOCKS:
            name, _ = tokens.next(word)
            tokens.skip_to("END", name)
        elif word == "END":
            break
        elif word != ";":
            tokens.statement("the library")

    if not macros:
        raise CannotRun(f"no MACRO in {path}")
    if wanted:
        if wanted not in macros:
            raise CannotRun(f"no MACRO {wanted} in {path}")
        return macros[wanted]
    if len(macros) > 1:
        raise CannotRun(f"{path} holds {len(macros)} macros, name one with --macro")
    return next(iter(macros.values()))


# OUTLINE EDGES
def outline_box(macro):
    size = macro["outline"].get("SIZE", [[]])[0]
    origin = macro["outline"].get("ORIGIN", [["0", "0"]])[0]
    values = [number(word) for word in size[0:1] + size[2:3] + origin]
    if len(size) != 3 or size[1] != "BY" or len(values) != 4 or None in values:
        raise CannotRun(f"MACRO {macro['name']} has no SIZE w BY h with a numeric ORIGIN")
    width, height, x, y = values
    return (-x, -y, width - x, height - y)


# Edges on lines of constant x, as (side, x, low y, high y)
def boundary(rects, sides):
    xs = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    ys = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})

    def inside(x, y):
        return any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for rect in rects)

    edges = []
    for i, x in enumerate(xs):
        run = None
        for low, high in zip(ys, ys[1:]):
            middle = (low + high) / 2
            before = i > 0 and inside((xs[i - 1] + x) / 2, middle)
            after = i + 1 < len(xs) and inside((x + xs[i + 1]) / 2, middle)
            side = sides[1] if before and not after else sides[0] if after and not before else None
            if run and run[0] == side and run[3] == low:
                run[3] = high
                continue
            if run and run[0]:
                edges.append(tuple(run))
            run = [side, x, low, high]
        if run and run[0]:
            edges.append(tuple(run))
    return edges


def outline_edges(macro):
    # Take the outline from the obstructions when they span the SIZE box, so the
    # top's L shape gives its two inner edges.
    box = outline_box(macro)
    rects = [shape.coords for shape in macro["obs"] if shape.kind == "RECT"]
    spanned = rects and (min(r[0] for r in rects), min(r[1] for r in rects),
                         max(r[2] for r in rects), max(r[3] for r in rects)) == box
    if not spanned:
        rects = [box]
    edges = [("vertical",) + edge for edge in boundary(rects, ("west", "east"))]
    flipped = [(r[1], r[0], r[3], r[2]) for r in rects]
    edges += [("horizontal",) + edge for edge in boundary(flipped, ("south", "north"))]

    named = {}
    for side in ("north", "east", "south", "west"):
        same = sorted((edge for edge in edges if edge[1] == side), key=lambda edge: edge[2])
        for rank, edge in enumerate(same):
            axis = "x" if edge[0] == "vertical" else "y"
            label = f"{side} edge" if len(same) == 1 else f"{side} edge at {axis}={edge[2]}"
            named[(side, rank)] = (label,) + edge
    return named


def gap(low, high, start, end):
    return max(start - high, low - end, Decimal(0))


def pin_edges(macro, edges):
    # Put every signal pin on its nearest edge, not only the ones touching it,
    # because the pins on the inner edges of the top's L stop 0.1 um short of
    # the outline.
    placed = {}
    for name, pin in macro["pins"].items():
        if pin["attributes"].get("USE") in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        best = None
        for shape in pin["shapes"]:
            x_low, x_high = min(shape.coords[0::2]), max(shape.coords[0::2])
            y_low, y_high = min(shape.coords[1::2]), max(shape.coords[1::2])
            for key, (label, kind, side, line, start, end) in edges.items():
                if kind == "vertical":
                    distance = gap(x_low, x_high, line, line) + gap(y_low, y_high, start, end)
                    position = (y_low + y_high) / 2
                else:
                    distance = gap(y_low, y_high, line, line) + gap(x_low, x_high, start, end)
                    position = (x_low + x_high) / 2
                if best is None or distance < best[0]:
                    best = (distance, key, position)
        placed[name] = best[1:]
    order = collections.defaultdict(list)
    for name, (key, _) in sorted(placed.items(), key=lambda item: (item[1][1], item[0])):
        order[key].append(name)
    return {name: key for name, (key, _) in placed.items()}, order


# COMPARISON
def same_words(reference, candidate):
    if reference is None or candidate is None or len(reference) != len(candidate):
        return reference == candidate
    for left, right in zip(reference, candidate):
        if len(left) != len(right):
            return False
        for a, b in zip(left, right):
            x, y = number(a), number(b)
            if a != b and (x is None or y is None or abs(x - y) > TOLERANCE):
                return False
    return True


def close(left, right):
    return (left.layer == right.layer and left.kind == right.kind and len(left.coords) == len(right.coords)
            and all(abs(a - b) <= TOLERANCE for a, b in zip(left.coords, right.coords)))


def unmatched(reference, candidate):
    exact = collections.Counter((shape.layer, shape.kind, shape.coords) for shape in candidate)
    missing = []
    for shape in reference:
        key = (shape.layer, shape.kind, shape.coords)
        if exact[key]:
            exact[key] -= 1
        else:
            missing.append(shape)
    extra = []
    for shape in candidate:
        key = (shape.layer, shape.kind, shape.coords)
        if exact[key]:
            exact[key] -= 1
            extra.append(shape)
    for shape in list(missing):
        match = next((other for other in extra if close(shape, other)), None)
        if match:
            missing.remove(shape)
            extra.remove(match)
    return missing, extra


def shape_lines(where, reference, candidate):
    missing, extra = unmatched(reference, candidate)
    lines = [f"{where}: only in reference: {s.layer} {s.kind} {s.text}" for s in missing]
    return lines + [f"{where}: only in candidate: {s.layer} {s.kind} {s.text}" for s in extra]


def joined(statements):
    return " / ".join(" ".join(words) for words in statements) if statements else "none"


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"MACRO {reference['name']} in reference, {candidate['name']} in candidate")

    for key in OUTLINE_KEYS:
        left, right = reference["outline"].get(key), candidate["outline"].get(key)
        if not same_words(left, right):
            differences.append(f"{key} differs: reference {joined(left)}, candidate {joined(right)}")

    ref_pins, cand_pins = reference["pins"], candidate["pins"]
    differences += [f"pin {name} missing in candidate" for name in ref_pins if name not in cand_pins]
    differences += [f"pin {name} only in candidate" for name in cand_pins if name not in ref_pins]
    for name, pin in ref_pins.items():
        if name not in cand_pins:
            continue
        other = cand_pins[name]
        for key in PIN_KEYS:
            left, right = pin["attributes"].get(key, "none"), other["attributes"].get(key, "none")
            if left != right:
                differences.append(f"pin {name}: {key} {left} in reference, {right} in candidate")
        differences += shape_lines(f"pin {name}", pin["shapes"], other["shapes"])

    # PIN ORDER
    # Both files are put on the reference outline, because a changed outline is
    # reported by SIZE and OBS already.
    edges = outline_edges(reference)
    ref_side, ref_order = pin_edges(reference, edges)
    cand_side, cand_order = pin_edges(candidate, edges)
    for name, key in ref_side.items():
        if name in cand_side and cand_side[name] != key:
            differences.append(f"pin {name} is on the {edges[key][0]} in reference, the {edges[cand_side[name]][0]} in candidate")
    for key, (label, *_) in edges.items():
        left = [name for name in ref_order[key] if cand_side.get(name) == key]
        right = [name for name in cand_order[key] if ref_side.get(name) == key]
        if left != right:
            place = next(i for i, (a, b) in enumerate(zip(left, right)) if a != b)
            differences.append(f"pin order on the {label} differs at place {place + 1} of {len(left)}: "
                               f"reference {' '.join(left[place:place + 3])}, candidate {' '.join(right[place:place + 3])}")

    differences += shape_lines("OBS", reference["obs"], candidate["obs"])
    return differences


def main():
    parser = Parser(description="Compare a candidate LEF abstract with a reference one.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", help="the macro to compare when a file holds several")
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
        differences = compare(reference, candidate)
        width, _, height = reference["outline"]["SIZE"][0]
    except CannotRun as error:
        print(f"FAIL lef_compare: could not run: {error}")
        return 2

    for line in differences[:MAX_LINES]:
        print(line)
    if len(differences) > MAX_LINES:
        print(f"... and {len(differences) - MAX_LINES} more differences")
    if differences:
        print(f"FAIL lef_compare: {len(differences)} differences")
        return 1
    print(f"lef_compare: PASS ({len(reference['pins'])} pins, outline {width} x {height} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
