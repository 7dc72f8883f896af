"""Share of the die, and of its routed signal wire, that the sign-off DRC runs checked.

Sign-off's DRC cuts the die into ceil(W/10) by ceil(H/10) equal windows, a
little under 10 um on a side, and checks a sample of them. Each checked window
leaves drc/windowN.gds in die coordinates, with the shapes that touch the window
grown by 0.6 um. A window's place is the grid cell whose grown box its shapes
touch; where several fit, the routed wire decides, since the GDS holds the wire
of its own place only. A window that fits only places without wire (over the
notch) stays unplaced. The wire of the NETS section of the routed DEF is cut at
the window borders, and the runs are judged by the share of it they checked.
"""
import argparse
import collections
import concurrent.futures
import glob
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0
HALO_UM = 0.6

# Cells whose box touches the grown window come whole, and overhang it by up to
# a row. Some windows also carry one stray tap cell (32 shapes) from elsewhere in
# their row or column; allow two.
OVERHANG_UM = 0.3
STRAY_SHAPES = 64

ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET",
               "XTALK", "FREQUENCY"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NAME = re.compile(r"[A-Za-z_][\w.\-\[\]]*")
INTEGER = re.compile(r"-?\d+")
NUMBER = re.compile(r"-?\d+(\.\d*)?")


class CannotRun(Exception):
    pass


class Grid:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.columns = math.ceil(width / WINDOW_UM)
        self.rows = math.ceil(height / WINDOW_UM)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def column(self, x):
        if not -1e-6 <= x <= self.width + 1e-6:
            raise ValueError(f"x {x:.4f} um lies off the die")
        return min(max(int(x // self.pitch_x), 0), self.columns - 1)

    def row(self, y):
        if not -1e-6 <= y <= self.height + 1e-6:
            raise ValueError(f"y {y:.4f} um lies off the die")
        return min(max(int(y // self.pitch_y), 0), self.rows - 1)

    def span(self, place):
        column, row = place
        return column * self.pitch_x, row * self.pitch_y, (column + 1) * self.pitch_x, (row + 1) * self.pitch_y

    def describe(self, place):
        left, bottom, right, top = self.span(place)
        return f"column {place[0]} row {place[1]} (x {left:.1f}-{right:.1f}, y {bottom:.1f}-{top:.1f} um)"


# Window places

def load_window(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        raise CannotRun(f"{path} has no top cell")

    # All layers on one, so that each box is a single query
    merged = layout.insert_layer(db.LayerInfo())
    for index in list(layout.layer_indexes()):
        if index != merged:
            top.shapes(merged).insert(top.shapes(index))
    return layout, top, merged


def window_places(path, grid):
    import klayout.db as db

    layout, top, merged = load_window(path)
    shapes = db.Region(top.begin_shapes_rec(merged)).count()
    if shapes == 0:
        raise CannotRun(f"{path} holds no shapes")

    def missed(left, bottom, right, top_edge):
        box = db.DBox(left - HALO_UM - OVERHANG_UM, bottom - HALO_UM - OVERHANG_UM,
                      right + HALO_UM + OVERHANG_UM, top_edge + HALO_UM + OVERHANG_UM)
        return shapes - db.Region(top.begin_shapes_rec_touching(merged, box)).count()

    columns = [column for column in range(grid.columns)
               if missed(column * grid.pitch_x, -grid.height, (column + 1) * grid.pitch_x,
                         2 * grid.height) <= STRAY_SHAPES]
    rows = [row for row in range(grid.rows)
            if missed(-grid.width, row * grid.pitch_y, 2 * grid.width, (row + 1) * grid.pitch_y) <= STRAY_SHAPES]
    places = [(column, row) for column in columns for row in rows
              if missed(*grid.span((column, row))) <= STRAY_SHAPES]
    if not places:
        raise CannotRun(f"{path}: its {shapes} shapes fit no window")
    return places


def holds_wire(path, places, points, grid):
    """Places of the window whose routed wire its GDS holds."""
    import klayout.db as db

    layout, top, merged = load_window(path)

    # Leave out the die and notch outlines, which cover every point
    shapes = db.Region(top.begin_shapes_rec(merged))
    shapes.merged_semantics = False
    shapes = (shapes.with_bbox_width(0, round(grid.pitch_x / layout.dbu), False)
              + shapes.with_bbox_height(0, round(grid.pitch_y / layout.dbu), False))

    # Some 16 points a place will do, since a wrong place lacks most of its wire
    marks = db.Region()
    marks.merged_semantics = False
    for place in places:
        wire_points = points.get(place, [])
        for x, y in wire_points[::max(1, len(wire_points) // 16)]:
            marks.insert(db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(layout.dbu))
    missing = {(grid.column(mark.bbox().center().x * layout.dbu), grid.row(mark.bbox().center().y * layout.dbu))
               for mark in marks.not_interacting(shapes).each()}
    return [place for place in places if place not in missing]


# Routed wire

def add_segment(start, end, units, grid, wire, points):
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise ValueError(f"segment ( {x1} {y1} ) ( {x2} {y2} ) is not orthogonal")
    if y1 == y2:
        low, high = min(x1, x2) / units, max(x1, x2) / units
        first, last, pitch = grid.column(low), grid.column(high), grid.pitch_x
        across = grid.row(y1 / units)
    else:
        low, high = min(y1, y2) / units, max(y1, y2) / units
        first, last, pitch = grid.row(low), grid.row(high), grid.pitch_y
        across = grid.column(x1 / units)
    edges = [low] + [index * pitch for index in range(first + 1, last + 1)] + [high]
    for index in range(first, last + 1):
        place = (index, across) if y1 == y2 else (across, index)
        begin, end = edges[index - first], edges[index - first + 1]
        if end > begin:
            wire[place] += end - begin
            middle = (begin + end) / 2
            points[place].append((middle, y1 / units) if y1 == y2 else (x1 / units, middle))


def read_point(tokens, position, previous):
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise ValueError(f"point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value != "*":
            point.append(int(value))
        elif previous is None:
            raise ValueError("'*' with no earlier point")
        else:
            point.append(previous[axis])
    return tuple(point), close + 1


def read_route(tokens, position, units, grid, wire, points):
    while True:
        if not NAME.fullmatch(tokens[position + 1]):
            raise ValueError(f"'{tokens[position + 1]}' is no layer")
        position += 2
        if tokens[position] == "TAPER":
            position += 1
        elif tokens[position] == "TAPERRULE":
            position += 2
        if tokens[position] == "STYLE":
            position += 2

        previous = None
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            token = tokens[position]
            if token == "(":
                point, position = read_point(tokens, position, previous)
                if previous is not None:
                    add_segment(previous, point, units, grid, wire, points)
                previous = point
            elif token == "VIRTUAL":
                previous, position = read_point(tokens, position + 1, previous)
            elif token == "RECT":
                # Patches carry no wire length
                values = tokens[position + 1:position + 7]
                if (len(values) != 6 or values[0] != "(" or values[5] != ")"
                        or not all(INTEGER.fullmatch(value) for value in values[1:5])):
                    raise ValueError(f"RECT {' '.join(values)}")
                position += 7
            elif token == "MASK" and INTEGER.fullmatch(tokens[position + 1]):
                position += 2
            elif previous is not None and NAME.fullmatch(token):
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
            else:
                raise ValueError(f"unexpected '{token}'")
        if previous is None:
            raise ValueError("routing statement without a point")
        if position == len(tokens) or tokens[position] != "NEW":
            return position


def read_net(tokens, units, grid, wire, points):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("no '- name' at the start")
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        position = tokens.index(")", position) + 1
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            raise ValueError(f"unexpected '{tokens[position]}'")
        keyword = tokens[position + 1]
        if keyword in ROUTE_KINDS:
            position = read_route(tokens, position + 1, units, grid, wire, points)
        elif keyword in NET_OPTIONS:
            position += 3
        elif keyword == "FIXEDBUMP":
            position += 2
        else:
            raise ValueError(f"unknown net option '+ {keyword}'")


def check_die(path, line, units, grid):
    numbers = [int(value) for value in INTEGER.findall(line)]
    if units is None or len(numbers) < 4 or len(numbers) % 2:
        raise CannotRun(f"{path}: cannot read the die from '{line.strip()}'")
    xs, ys = numbers[0::2], numbers[1::2]
    if min(xs) != 0 or min(ys) != 0:
        raise CannotRun(f"{path}: the die does not start at 0,0")
    if abs(max(xs) / units - grid.width) > 1e-3 or abs(max(ys) / units - grid.height) > 1e-3:
        raise CannotRun(f"{path}: die {max(xs) / units} x {max(ys) / units} um, {grid.width} x {grid.height} given")


def routed_wire(path, grid):
    wire = collections.defaultdict(float)
    points = collections.defaultdict(list)
    units = None
    announced = None
    nets = 0
    try:
        with open(path) as lines:
            number = 0
            for line in lines:
                number += 1
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    check_die(path, line, units, grid)
                elif line.startswith("NETS "):
                    announced = int(line.split()[1])
                    break
            if units is None or announced is None:
                raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS or no NETS section")

            # One net at a time, up to its closing ';'
            statement, start = [], number + 1
            for line in lines:
                number += 1
                if line.startswith("END NETS"):
                    break
                for token in line.split():
                    if token != ";":
                        statement.append(token)
                        continue
                    try:
                        read_net(statement, units, grid, wire, points)
                    except (ValueError, IndexError) as error:
                        net = statement[1] if len(statement) > 1 else "?"
                        raise CannotRun(f"{path}:{start}: net {net}: cannot parse: {error}")
                    nets += 1
                    statement, start = [], number + 1
            else:
                raise CannotRun(f"{path} ends inside the NETS section, after {nets} of {announced} nets")
            if statement:
                raise CannotRun(f"{path}:{start}: net left open before END NETS")
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if nets != announced:
        raise CannotRun(f"{path}: NETS announces {announced} nets, {nets} read")
    if not wire:
        raise CannotRun(f"{path} holds no routed signal wire")
    return dict(wire), dict(points)


# Markers

def read_markers(run, expected):
    path = os.path.join(run, "drc", "violations.txt")
    markers = []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 5 or not all(NUMBER.fullmatch(value) for value in fields[1:]):
                    raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
                markers.append((fields[0],) + tuple(float(value) for value in fields[1:]))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if len(markers) != expected:
        raise CannotRun(f"{path} lists {len(markers)} markers, the report {expected}")
    return markers


def read_run(run, total):
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {report_path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc or drc.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{report_path} has no finished drc check")

    notes = " ".join(drc.get("notes", []))
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if match:
        if int(match.group(2)) != total:
            raise CannotRun(f"{run}: sign-off counts {match.group(2)} windows, {total} here")
        if int(match.group(1)) != len(files):
            raise CannotRun(f"{run}: sign-off ran {match.group(1)} windows, {len(files)} files are left")
    elif len(files) != total:
        raise CannotRun(f"{run}: no count of windows in the drc notes, and {len(files)} files for {total} windows")

    figures = drc.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if violations is None or stock is None:
        raise CannotRun(f"{report_path} gives no drc_violations or drc_stock_markers")
    return drc["status"], files, violations, stock, read_markers(run, violations + stock)


def check(args):
    grid = Grid(*args.die)
    total = grid.columns * grid.rows
    runs = [(run,) + read_run(run, total) for run in args.runs]

    # Places and wire, on the worker processes
    pool = concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs)
    try:
        wire_job = pool.submit(routed_wire, args.routed_def, grid)
        place_jobs = {path: pool.submit(window_places, path, grid) for run in runs for path in run[2]}
        wire, points = wire_job.result()
        fits = {path: job.result() for path, job in place_jobs.items()}
    finally:
        pool.shutdown(cancel_futures=True)

    # A window that fits several places keeps those whose wire it holds. Windows
    # over the notch hold nothing but its outline and a stray tap cell, and fit
    # only places without wire; they stay unplaced.
    places = {}
    for path, candidates in fits.items():
        if len(candidates) > 1:
            candidates = holds_wire(path, candidates, points, grid)
        if not candidates:
            raise CannotRun(f"{path} lacks the routed wire of every place its shapes fit")
        if len(candidates) > 1 and any(place in wire for place in candidates):
            names = ", ".join(grid.describe(place) for place in candidates)
            raise CannotRun(f"{path} fits several places, some with signal wire: {names}")
        places[path] = candidates[0] if len(candidates) == 1 else None

    union = set()
    markers = set()
    unplaced = 0
    for run, status, files, violations, stock, found in runs:
        checked = {places[path] for path in files} - {None}
        empty = sum(places[path] is None for path in files)
        new = checked - union
        union |= checked
        unplaced += empty
        markers.update(found)
        print(f"drc_windows: {run}: drc {status}, {len(files)} windows ({len(checked)} distinct places, "
              f"{empty} unplaced), {len(new)} not in an earlier run, {violations} violations, {stock} stock markers")
    print(f"drc_windows: {len(union)} of the die's {total} windows checked, {100.0 * len(union) / total:.1f}%")
    if unplaced:
        print(f"drc_windows: {unplaced} windows left unplaced, each fitting only places without signal wire")

    wire_total = sum(wire.values())
    wire_checked = sum(length for place, length in wire.items() if place in union)
    share = 100.0 * wire_checked / wire_total
    print(f"drc_windows: signal wire in checked windows {wire_checked:.1f} of {wire_total:.1f} um, {share:.1f}%")

    # Markers by rule
    if not markers:
        print("drc_windows: no marker")
    for rule, count in collections.Counter(marker[0] for marker in markers).most_common():
        print(f"drc_windows: marker {rule}: {count}")

    # Unchecked windows by wire
    unchecked = sorted(((length, place) for place, length in wire.items() if place not in union), reverse=True)
    for length, place in unchecked[:args.unchecked]:
        print(f"drc_windows: unchecked {grid.describe(place)}: {length:.1f} um of wire")

    if args.min_wire_pct is None:
        return 0
    if share >= args.min_wire_pct:
        print(f"DRC_WINDOWS PASS: {share:.1f}% of the signal wire checked, {args.min_wire_pct:g}% needed")
        return 0
    missing = wire_total * args.min_wire_pct / 100.0 - wire_checked
    more = 0
    for length, place in unchecked:
        if missing <= 0:
            break
        missing -= length
        more += 1
    print(f"DRC_WINDOWS FAIL: {share:.1f}% of the signal wire checked, {args.min_wire_pct:g}% needed; "
          f"the {more} unchecked windows with the most wire would reach it")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF of the level")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders of drc runs")
    parser.add_argument("--min-wire-pct", type=float, help="share of the signal wire the runs must have checked")
    parser.add_argument("--unchecked", type=int, default=15, metavar="COUNT",
                        help="unchecked windows with the most wire to list")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes")
    args = parser.parse_args()

    try:
        sys.exit(check(args))
    except CannotRun as error:
        print(f"drc_windows: FAIL: {error}")
        print("DRC_WINDOWS FAIL")
        sys.exit(2)


if __name__ == "__main__":
    main()
