import argparse
import re
import sys

IDLE_MAX_PCT = 15.0
PARTIAL_MAX_PCT = 65.0
MIN_ANNOTATED = 0.95
# A level read without its extraction leaves over 17,000 drivers bare.
MAX_BARE_DRIVERS = 1000
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CLOCK_PINS = ("CLK", "GCLK")
RUNS = ("workload", "idle", "partial_load", "reset_hold")
SRAMS = ("u_cov_a", "u_cov_b", "u_tmpl_a", "u_tmpl_b", "u_img_even_a", "u_img_even_b", "u_img_odd_a", "u_img_odd_b",
         "u_score")


def cannot_run(message):
    print(f"power_ratio: FAIL: {message}")
    print("POWER_RATIO FAIL")
    sys.exit(2)


# POWER REPORT
# Standard cells are every group but the macros and pads, in the total column.
def read_power(path):
    number = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
    row = re.compile(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+[0-9.]+%$")
    groups = {}
    annotated = None
    unannotated = None
    bare_drivers = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    for line in lines:
        match = row.match(line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = float(match.group(5))
        match = re.match(r"^saif\s+(\d+)$", line.strip())
        if match:
            annotated = int(match.group(1))
        match = re.match(r"^unannotated\s+(\d+)$", line.strip())
        if match:
            unannotated = int(match.group(1))
        match = re.match(r"^Found (\d+) unannotated drivers with a load\.$", line.strip())
        if match:
            bare_drivers = int(match.group(1))
    missing = [group for group in GROUPS if group not in groups]
    if missing or annotated is None or unannotated is None:
        cannot_run(f"{path} lacks {', '.join(missing) or 'the annotation counts'}")
    total = sum(groups[group] for group in GROUPS[:-1])
    if abs(total - groups["Total"]) > 0.01 * groups["Total"]:
        cannot_run(f"{path}: the groups add up to {total:.4e} W, the total reads {groups['Total']:.4e} W")
    share = annotated / max(annotated + unannotated, 1)
    if share < MIN_ANNOTATED:
        cannot_run(f"{path}: activity on {100 * share:.1f}% of the pins only")
    if bare_drivers is not None and bare_drivers > MAX_BARE_DRIVERS:
        cannot_run(f"{path}: {bare_drivers} drivers have no parasitics")
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    return cells, groups, annotated, unannotated


# ACTIVITY
# Pins that are unknown for part of the window: none may be a clock pin, because
# a gated clock that is unknown would hide its registers' power.
def read_activity(path, window_ps):
    net = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)")
    nets = 0
    unknown = 0
    unknown_clocks = 0
    duration = None
    try:
        with open(path) as activity:
            for line in activity:
                match = net.match(line)
                if match:
                    nets += 1
                    if int(match.group(4)) > 0:
                        unknown += 1
                        unknown_clocks += match.group(1) in CLOCK_PINS
                elif line.startswith("(DURATION"):
                    duration = int(line.split()[1].rstrip(")"))
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    if duration is None or nets == 0:
        cannot_run(f"{path} is not a complete activity file")
    if abs(duration - window_ps) > 0.005 * window_ps:
        cannot_run(f"{path} covers {duration} ps of a {window_ps} ps window")
    if unknown_clocks:
        cannot_run(f"{path}: {unknown_clocks} clock pins are unknown in the window")
    return nets, unknown


# BOUND FOR THE UNKNOWN NETS
# A copy of the activity in which a net's unknown time toggles once a core
# cycle, the most that a register-driven net can, split evenly between 0 and 1.
def write_bound(path, out, period_ps):
    net = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(.*)$")
    changed = 0
    try:
        with open(path) as activity, open(out, "w") as bound:
            for line in activity:
                match = net.match(line)
                if match and int(match.group(4)) > 0:
                    name, low, high, unknown, toggles, rest = match.groups()
                    unknown = int(unknown)
                    low = int(low) + unknown // 2
                    high = int(high) + unknown - unknown // 2
                    toggles = int(toggles) + round(unknown / period_ps)
                    line = f"({name} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}){rest}\n"
                    changed += 1
                bound.write(line)
    except OSError as error:
        cannot_run(f"cannot write {out} from {path}: {error}")
    if changed == 0 and "(TX " not in open(path).read(4096):
        cannot_run(f"{path} has no net lines with T0, T1, TX and TC")
    print(f"power_ratio: {out}: {changed} nets unknown for part of the window now toggle once a cycle there")


# SRAM ACCESSES
# Counted by the held-reset testbench over its window, one line per macro.
def read_accesses(path):
    line = re.compile(r"^FIGURE sram_(accesses|writes)_(\w+) (\d+)$")
    counts = {}
    cycles = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    for text in lines:
        match = line.match(text)
        if match:
            counts[(match.group(2), match.group(1))] = int(match.group(3))
        match = re.match(r"^FIGURE power_cycles (\d+)$", text)
        if match:
            cycles = int(match.group(1))
    missing = [sram for sram in SRAMS if (sram, "accesses") not in counts or (sram, "writes") not in counts]
    if missing or not cycles:
        cannot_run(f"{path} gives no access counts for {', '.join(missing) or 'the window'}")
    return cycles, {sram: (counts[(sram, "accesses")], counts[(sram, "writes")]) for sram in SRAMS}


def percent_limit(text):
    try:
        limit = float(text)
    except ValueError:
        cannot_run(f"the held-reset limit {text!r} is not a number")
    if not 0 < limit <= 100:
        cannot_run(f"the held-reset limit {limit} is not a percentage")
    return limit


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--bound":
        write_bound(sys.argv[2], sys.argv[3], float(sys.argv[4]))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=7, action="append", required=True,
                        metavar=("NAME", "WINDOW_PS", "ACTIVITY", "REPORT", "BOUND_REPORT", "RANDOM_ACTIVITY",
                                 "RANDOM_REPORT"))
    parser.add_argument("--tile", metavar="REPORT", required=True)
    parser.add_argument("--tile-reset-hold", metavar="REPORT", required=True)
    parser.add_argument("--accesses", nargs=2, required=True, metavar=("LOG", "RANDOM_LOG"))
    parser.add_argument("--reset-hold-max-pct", type=percent_limit)
    args = parser.parse_args()

    cells = {}
    bounds = {}
    randoms = {}
    macros = {}
    random_macros = {}
    for name, window, activity, report, bound_report, random_activity, random_report in args.run:
        nets, unknown = read_activity(activity, int(window))
        cells[name], groups, annotated, unannotated = read_power(report)
        bounds[name], _, _, _ = read_power(bound_report)
        random_nets, random_unknown = read_activity(random_activity, int(window))
        randoms[name], random_groups, _, _ = read_power(random_report)
        macros[name] = groups["Macro"]
        random_macros[name] = random_groups["Macro"]
        print(f"power_ratio: {name} from a random two-state start: standard cells {1e3 * randoms[name]:.3f} mW "
              f"(clock {1e3 * random_groups['Clock']:.3f}, {100 * random_groups['Clock'] / randoms[name]:.1f}%), "
              f"macros {1e3 * random_groups['Macro']:.3f} mW, "
              f"{100 * random_unknown / random_nets:.1f}% of the nets unknown for part of the window")
        print(f"power_ratio: {name}: standard cells {1e3 * cells[name]:.3f} mW "
              f"(sequential {1e3 * groups['Sequential']:.3f}, combinational {1e3 * groups['Combinational']:.3f}, "
              f"clock {1e3 * groups['Clock']:.3f}), macros {1e3 * groups['Macro']:.3f} mW, "
              f"{int(window) / 1e3:.0f} ns window, {annotated} pins annotated and {unannotated} not, "
              f"{100 * unknown / nets:.1f}% of the nets unknown for part of it")
    for name in RUNS:
        if name not in cells:
            cannot_run(f"no {name} run")

    for path, start in zip(args.accesses, ("in four states", "from a random two-state start")):
        cycles, counts = read_accesses(path)
        listed = ", ".join(f"{sram} {accesses} ({writes} writes)" for sram, (accesses, writes) in counts.items())
        print(f"power_ratio: reset_hold {start}: SRAM accesses in the {cycles} cycles of the window: {listed}")

    tile, groups, _, _ = read_power(args.tile)
    print(f"power_ratio: aln_tile u_tile0 at full load: standard cells {1e3 * tile:.3f} mW")
    held, held_groups, _, _ = read_power(args.tile_reset_hold)
    print(f"power_ratio: aln_tile u_tile0 in the held reset from a random two-state start: standard cells "
          f"{1e3 * held:.3f} mW (sequential {1e3 * held_groups['Sequential']:.3f}, clock {1e3 * held_groups['Clock']:.3f}), "
          f"{100 * held / tile:.1f}% of its full load; not judged")

    # RATIOS
    # Both starts are judged. The bound is printed for the margin only, since a
    # net behind a stopped clock cannot toggle at all.
    full = cells["workload"]
    random_full = randoms["workload"]
    if full <= 0 or random_full <= 0:
        cannot_run("no power at full load")
    failed = 0
    for name, key, limit in (("idle", "idle_power_pct", IDLE_MAX_PCT),
                             ("partial_load", "partial_power_pct", PARTIAL_MAX_PCT)):
        percent = 100 * cells[name] / full
        verdict = "PASS" if percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{key} {percent:.1f} (at most {limit:.0f}) {verdict}")
        percent = 100 * randoms[name] / random_full
        verdict = "PASS" if percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{key}_random {percent:.1f} (at most {limit:.0f}) {verdict}, from a random two-state start")
        print(f"{key}_bound {100 * bounds[name] / full:.1f}: {1e3 * bounds[name]:.3f} mW with the unknown nets "
              f"toggling once a core cycle, against full load as measured; not judged")

    # HELD RESET
    # With a limit, the larger of the two starts must be within it. Without one the
    # ratio is recorded only, as for release 1.0.
    limit = args.reset_hold_max_pct
    for suffix, value, base, note in (("", cells["reset_hold"], full, ""),
                                      ("_random", randoms["reset_hold"], random_full,
                                       ", from a random two-state start")):
        percent = 100 * value / base
        if limit is None:
            print(f"reset_hold_power_pct{suffix} {percent:.1f}{note}, not judged")
            continue
        verdict = "PASS" if percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"reset_hold_power_pct{suffix} {percent:.1f} (at most {limit:g}) {verdict}{note}")
    print(f"reset_hold_power_pct_bound {100 * bounds['reset_hold'] / full:.1f}: {1e3 * bounds['reset_hold']:.3f} mW "
          f"with the unknown nets toggling once a core cycle; not judged")
    print(f"reset_hold_macro_mw {1e3 * macros['reset_hold']:.3f} in four states, "
          f"{1e3 * random_macros['reset_hold']:.3f} from a random two-state start, from the SRAMs' Liberty alone "
          f"({1e3 * macros['workload']:.3f} and {1e3 * random_macros['workload']:.3f} at full load); not judged")
    print("POWER_RATIO PASS" if failed == 0 else "POWER_RATIO FAIL")
    sys.exit(1 if failed else 0)


main()
