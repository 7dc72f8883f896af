"""How many distinct windows of a die the sign-off DRC runs checked together.

Sign-off's DRC cuts the die into windows of about 10 um and checks a sample of
them, and its report gives their number but not their places. Each checked
window leaves its clipped GDS (drc/windowN.gds). Two runs that check the same
window cut the same shapes, so a window is known by the extent and the shape
count of each of its layers, and the union of several runs is the number of
distinct such signatures. Windows that hold nothing of their own (over the
notch, or over an SRAM with its straps only) can share a signature, so the union
is never overstated.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0


def cannot_run(message):
    print(f"drc_windows: FAIL: {message}")
    print("DRC_WINDOWS FAIL")
    sys.exit(2)


def signature(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        cannot_run(f"{path} has no top cell")
    parts = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        count = top.shapes(index).size()
        parts.append((info.layer, info.datatype, round(box.left, 4), round(box.bottom, 4), round(box.right, 4),
                      round(box.top, 4), count))
    if not parts:
        cannot_run(f"{path} holds no shapes")
    return tuple(sorted(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders of drc runs")
    args = parser.parse_args()

    width, height = args.die
    total = math.ceil(width / WINDOW_UM) * math.ceil(height / WINDOW_UM)
    union = set()
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        try:
            report = json.load(open(report_path))
        except (OSError, ValueError) as error:
            cannot_run(f"cannot read {report_path}: {error}")
        drc = report.get("checks", {}).get("drc")
        if not drc or drc.get("status") not in ("pass", "fail"):
            cannot_run(f"{report_path} has no finished drc check")
        notes = " ".join(drc.get("notes", []))
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if match:
            if int(match.group(2)) != total:
                cannot_run(f"{run}: sign-off counts {match.group(2)} windows, {total} here")
            if int(match.group(1)) != len(files):
                cannot_run(f"{run}: sign-off ran {match.group(1)} windows, {len(files)} files are left")
        elif len(files) != total:
            cannot_run(f"{run}: no count of windows in the drc notes, and {len(files)} files for {total} windows")
        signatures = {signature(path) for path in files}
        figures = drc.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if violations is None:
            cannot_run(f"{report_path} gives no drc_violations")
        new = signatures - union
        union |= signatures
        print(f"drc_windows: {run}: drc {drc['status']}, {len(files)} windows ({len(signatures)} distinct), "
              f"{len(new)} not in an earlier run, {violations} violations, {stock} stock markers")
    print(f"drc_windows: {len(union)} distinct windows of the die's {total} checked, {100.0 * len(union) / total:.1f}%")


if __name__ == "__main__":
    main()
