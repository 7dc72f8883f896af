import json
import os
import re
import sys
import tomllib

# The specification's static drop per rail, shared between the levels, counts
# against the SS supply of 0.63 V. Sign-off gives its percentages of the typical
# corner's supply, where it takes the power, so the drops are judged in mV.
TOTAL_PCT = 3.0
SUPPLY_MV = 630.0
LEVELS = ("aln_tile", "aln_top")


def could_not_run(reason):
    print(f"FAIL ir_split: could not run: {reason}")
    sys.exit(2)


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) and not isinstance(value, bool) else None


# DROPS FROM A SIGN-OFF REPORT
# The worst drop of the level, and that of each rail from the items drop/NET, in mV.
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        could_not_run(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        could_not_run(f"{path} has no ir check")
    worst = number(check.get("figures", {}).get("ir_drop_mv"))
    if worst is None:
        worst = number(report.get("figures", {}).get("ir_drop_mv"))
    if worst is None:
        could_not_run(f"{path} has no figure ir_drop_mv (ir: {check.get('status')})")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"[-+0-9.eE]+ % \(at most [0-9.]+\), ([-+0-9.eE]+) mV ", item.get("text", ""))
        if not found:
            could_not_run(f"{path}: unparsed item {item.get('name')}: {item.get('text')!r}")
        rails[item["name"][len("drop/"):]] = float(found[1])
    if not rails or abs(max(rails.values()) - worst) > 0.01 * max(1.0, worst):
        could_not_run(f"{path}: the rails {rails} do not give the figure {worst}")
    return report.get("name"), worst, rails


def limit(level, name):
    path = f"signoff/{name}.limits.toml"
    if not os.path.exists(path):
        path = f"signoff/{level}.limits.toml"
    try:
        with open(path, "rb") as stream:
            value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    except (OSError, tomllib.TOMLDecodeError) as error:
        could_not_run(f"{path}: {error}")
    if number(value) is None:
        could_not_run(f"{path} has no ir_drop_pct")
    return value


if len(sys.argv) != 3:
    could_not_run("usage: ir_split.py TILE_REPORT TOP_REPORT")

results = {}
for level, path in zip(LEVELS, sys.argv[1:]):
    name, worst, rails = drops(path)
    # A variant of a level, such as the ECO's aln_tile-eco1, has the level's limits,
    # and a grade, such as aln_tile_1200, has limits of its own.
    if name != level and not str(name).startswith((level + "-", level + "_")):
        could_not_run(f"{path} is the report of {name}, not of {level} or a variant of it")
    results[level] = (worst, rails, limit(level, name))

# SUM OF THE LEVELS
# The worst drops of the two levels are added, wherever they lie, because the
# top's drop at a tile's supply pins adds to every drop inside that tile. Each
# level is also held to its own share, as a percentage of 0.63 V.
def percent(millivolts):
    return 100 * millivolts / SUPPLY_MV


(tile, tile_rails, tile_limit), (top, top_rails, top_limit) = results["aln_tile"], results["aln_top"]
if tile_rails.keys() != top_rails.keys():
    could_not_run(f"the levels have different rails: {sorted(tile_rails)} and {sorted(top_rails)}")
for rail in sorted(tile_rails):
    both = tile_rails[rail] + top_rails[rail]
    print(f"ir_split {rail}: tile {tile_rails[rail]:.2f} mV + top {top_rails[rail]:.2f} mV = {both:.2f} mV, "
          f"{percent(both):.2f}% of 0.63 V")
print(f"ir_split: tile {tile:.2f} mV, {percent(tile):.2f}% (limit {tile_limit:.1f}%) + top {top:.2f} mV, "
      f"{percent(top):.2f}% (limit {top_limit:.1f}%) = {tile + top:.2f} mV, {percent(tile + top):.2f}% of 0.63 V, "
      f"at most {TOTAL_PCT:.1f}%")
misses = []
for level, drop, share in (("tile", tile, tile_limit), ("top", top, top_limit)):
    if percent(drop) > share:
        misses.append(f"the {level} drops {percent(drop):.2f}% of 0.63 V, over its {share:.1f}%")
if percent(tile + top) > TOTAL_PCT:
    misses.append(f"{percent(tile + top):.2f}% in all")
if tile_limit + top_limit > TOTAL_PCT:
    misses.append(f"the levels' limits add up to {tile_limit + top_limit:.1f}%")

if misses:
    print("FAIL ir_split: " + ", ".join(misses))
    sys.exit(1)
print("ir_split: PASS")
