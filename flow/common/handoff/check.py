import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SCRIPTS = "flow/common/handoff"

# Liberty against the level's own timing: the model's arcs are interpolated in
# tables, so a port may differ by this much.
VIEW_TOLERANCE_PS = 2.0


class CouldNotRun(Exception):
    pass


def run(command, log, environment=None, timeout=1800):
    """Runs a command with its output in log and returns that output."""
    merged = dict(os.environ, **(environment or {}))
    try:
        with open(log, "w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=merged, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CouldNotRun(f"{command[0]} ran out of time (see {log})")
    except OSError as error:
        raise CouldNotRun(f"{command[0]}: {error}")
    with open(log) as file:
        text = file.read()
    if status != 0:
        raise CouldNotRun(f"{' '.join(command[:2])} ended with {status} (see {log})")
    return text


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CouldNotRun(f"no {path}")
    return path


class Check:
    def __init__(self, arguments):
        self.handoff = arguments.handoff
        self.runs = arguments.runs
        self.builds = arguments.builds
        self.run_suffix = arguments.run_suffix
        self.constraints_suffix = arguments.constraints_suffix
        self.out = arguments.out
        self.levels = arguments.levels
        self.timer = shlex.split(os.environ.get("TIMER_COMMAND", ""))
        self.sta = shlex.split(os.environ.get("STA_COMMAND", ""))
        self.yosys = shlex.split(os.environ.get("YOSYS_COMMAND", ""))
        self.python = os.environ.get("LAYOUT_PYTHON", "")
        for name, command in (("TIMER_COMMAND", self.timer), ("STA_COMMAND", self.sta), ("YOSYS_COMMAND", self.yosys),
                              ("LAYOUT_PYTHON", [self.python] if self.python else [])):
            if not command:
                raise CouldNotRun(f"{name} is not set")
        self.rows = []
        self.failures = []

    def file(self, level, name):
        return need(os.path.join(self.handoff, level, name))

    def record(self, level, view, figure, handoff_value, reference_value, agrees, note=""):
        self.rows.append((level, view, figure, str(handoff_value), str(reference_value), "yes" if agrees else "NO", note))
        if not agrees:
            self.failures.append(f"{level} {view}: {figure} {handoff_value} against {reference_value} {note}".strip())

    # The timer stops the clock at a clock gate whose enable or test input is
    # held, since the condition of its clock arc can then never hold. Run-time
    # copies of the libraries drop that condition, so that the registers behind
    # a gate stay timed in shift mode, as in sign-off.
    def gate_libraries(self, corner):
        found = []
        for path in os.environ[f"LIB_FILES_{corner.upper()}"].split():
            if path.endswith(".gz"):
                found.append(path)
                continue
            text = open(path).read()
            condition = 'when : "(ENA) + (!ENA * SE)";'
            if "cell (ICG" not in text:
                found.append(path)
                continue
            if condition not in text:
                raise CouldNotRun(f"{path} has clock gates without the expected clock arc condition")
            copy = os.path.join(self.out, "liberty", os.path.basename(path))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as file:
                file.write(text.replace(condition, ""))
            found.append(copy)
        return found

    def libraries(self, level, corner):
        libs = self.gate_libraries(corner) + os.environ["MACRO_LIB_FILES_ALL"].split()
        if level != "aln_tile":
            libs.append(self.file("aln_tile", f"aln_tile_{corner}.lib"))
        return libs

    # LEF AGAINST GDS
    def abstract(self, level):
        command = [self.python, f"{SCRIPTS}/lef_gds.py", "--lef", self.file(level, f"{level}.lef"),
                   "--tech-lef", os.environ["TECH_LEF"], "--gds", self.file(level, f"{level}.gds"), "--top", level,
                   "--tech", os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")]
        if level != "aln_tile":
            command += ["--def", need(os.path.join(self.builds, level, "6_final.def"))]
        log = os.path.join(self.out, f"{level}.lef_gds.log")
        merged = dict(os.environ)
        with open(log, "w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=merged, timeout=1800).returncode
        text = open(log).read()
        if status not in (0, 1) or not re.search(r"^lef_gds: \S+ size", text, re.M):
            raise CouldNotRun(f"lef_gds ended with {status} (see {log})")
        size = re.search(r"size LEF (\S+ x \S+) um, GDS die (\S+ x \S+) um", text)
        self.record(level, "LEF", "size (um)", size.group(1), size.group(2), size.group(1) == size.group(2))
        for layer, lef, gds, both in re.findall(r"^lef_gds: \S+ (M\d) pin shapes LEF (\d+), GDS (\d+), (\d+) in both", text, re.M):
            self.record(level, "LEF", f"{layer} pin shapes", lef, gds, lef == gds == both, f"{both} in both")
        pins = re.search(r"pins LEF (\d+), GDS (\d+), (\d+) in both", text)
        self.record(level, "LEF", "pins by name and place", pins.group(1), pins.group(2),
                    pins.group(1) == pins.group(2) == pins.group(3) and not re.search(r"^FAIL lef_gds: M\d( pin |: \d+ pin)", text, re.M))
        blockages = re.findall(r"^lef_gds: \S+ (M\d) notch \S+: free in the abstract (\S+), GDS shapes inside (\d+), "
                               r"abstract pins inside (\d+)", text, re.M)
        if level != "aln_tile" and not blockages:
            raise CouldNotRun(f"no notch figures from lef_gds (see {log})")
        if blockages:
            free = sum(1 for _, done, _, _ in blockages if done == "yes")
            shapes = sum(int(count) for _, _, count, _ in blockages)
            self.record(level, "LEF", "notch free in the abstract on layers", free, len(blockages), free == len(blockages))
            self.record(level, "LEF", "GDS shapes and pins in the notch", shapes, 0,
                        shapes == 0 and all(pins == "0" for _, _, _, pins in blockages))
        cover = [line for line in text.splitlines() if "under the abstract's obstructions" in line]
        self.record(level, "LEF", "GDS metal outside the obstructions", len(cover), 0, not cover)
        findings = re.findall(r"^FAIL lef_gds: (.*)$", text, re.M)
        self.record(level, "LEF", "findings", len(findings), 0, not findings and status == 0, findings[0] if findings else "")

    # NETLISTS AGAINST THE DATABASE
    def netlists(self, level):
        text = run(self.timer + [f"{SCRIPTS}/database_cells.tcl"], os.path.join(self.out, f"{level}.database.log"),
                   {"HANDOFF_DATABASE": need(os.path.join(self.builds, level, "6_final.odb"))})
        database = {name: int(count) for name, count in re.findall(r"^database_cells (\S+) (\d+)$", text, re.M)}
        ports = re.search(r"^database_ports signal (\d+) supply (\d+)$", text, re.M)
        if not database or not ports:
            raise CouldNotRun(f"no cell counts from the database of {level}")
        for name, supply in ((f"{level}.v", False), (f"{level}.pg.v", True)):
            stat = os.path.join(self.out, f"{name}.stat")
            run(self.yosys + ["-p", f"read_verilog {self.file(level, name)}; hierarchy -top {level}; tee -q -o {stat} stat"],
                os.path.join(self.out, f"{name}.yosys.log"))
            report = open(stat).read()
            cells = {cell: int(count) for count, cell in re.findall(r"^\s+(\d+)\s{3}(\S+)$", report, re.M)}
            total = re.search(r"^\s+(\d+) cells$", report, re.M)
            bits = re.search(r"^\s+(\d+) port bits$", report, re.M)
            modules = re.findall(r"^=== (\S+) ===$", report, re.M)
            if not total or not bits or not cells:
                raise CouldNotRun(f"no statistics of {name} (see {stat})")
            self.record(level, f"netlist {name}", "modules", " ".join(modules), level, modules == [level])
            self.record(level, f"netlist {name}", "cells", total.group(1), sum(database.values()),
                        int(total.group(1)) == sum(database.values()))
            differ = sorted(cell for cell in set(cells) | set(database) if cells.get(cell) != database.get(cell))
            self.record(level, f"netlist {name}", "cell types with another count", len(differ), 0, not differ,
                        " ".join(differ[:4]))
            expected = int(ports.group(1)) + (int(ports.group(2)) if supply else 0)
            self.record(level, f"netlist {name}", "port bits", bits.group(1), expected, int(bits.group(1)) == expected)
            for block in ("aln_tile", "fakeram_256x128", "fakeram7_256x32"):
                if block in database:
                    self.record(level, f"netlist {name}", f"instances of {block}", cells.get(block, 0), database[block],
                                cells.get(block, 0) == database[block])

    # LIBERTY AGAINST THE LEVEL'S OWN TIMING
    # Both sessions take the constraints of the views with plain clock budgets, so
    # that the same external timing holds at the ports of the model and of the
    # layout. The model's delays carry no derate, so its session keeps the
    # derates; library cells other than the model's are not loaded there.
    def views(self, level):
        constraints = open(need(f"constraints/{level}{self.constraints_suffix}.func.sdc")).read()
        lines = [line for line in constraints.splitlines()
                 if not line.startswith("set_driving_cell") and not line.startswith("source /opt/signoff/")]
        common = re.sub(r"\[at_mean_arrival (\S+)\]", r"[list -clock \1]", "\n".join(lines)) + "\nset_propagated_clock [all_clocks]\n"
        own_sdc = os.path.join(self.out, f"{level}.views.own.sdc")
        model_sdc = os.path.join(self.out, f"{level}.views.model.sdc")
        open(own_sdc, "w").write(common)
        open(model_sdc, "w").write("\n".join(line for line in common.splitlines() if "get_lib_cells" not in line) + "\n")
        # Ports under a max delay that ignores the clock latency keep a bound that
        # the model turns into a check against its clock pin.
        bounded = set()
        for line in lines:
            if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
                for group in re.findall(r"-from \[get_ports \{?([^}\]]+)\}?\]", line):
                    bounded |= set(group.split())

        netlist = open(self.file(level, f"{level}.v")).read()
        header = re.search(r"module\s+" + re.escape(level) + r"\s*\((.*?)\);", netlist, re.S)
        if not header:
            raise CouldNotRun(f"no module {level} in its netlist")
        ports = [port.strip() for port in header.group(1).split(",")]
        declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", netlist[header.end():], re.M)[:len(ports)]
        wrapper = os.path.join(self.out, f"{level}.wrapper.v")
        with open(wrapper, "w") as file:
            file.write(f"module handoff_wrapper ({', '.join(ports)});\n")
            for direction, width, name in declarations:
                file.write(f"  {direction} {width or ''}{name};\n")
            file.write(f"  {level} u_{level} ({', '.join(f'.{port}({port})' for port in ports)});\nendmodule\n")

        for corner in CORNERS:
            environment = {"HANDOFF_LEVEL": level, "HANDOFF_BUILD": os.path.join(self.builds, level),
                           "CORNERS": corner, "PORT_SDC": own_sdc,
                           "MACRO_LIB_FILES": os.environ["MACRO_LIB_FILES_ALL"] if level != "aln_tile" else ""}
            for other in CORNERS:
                environment[f"TILE_LIB_{other.upper()}"] = os.path.join(self.handoff, "aln_tile", f"aln_tile_{other}.lib")
            own = run(self.timer + [f"{SCRIPTS}/own_timing.tcl"], os.path.join(self.out, f"{level}.views.own.{corner}.log"),
                      environment)
            model = run(self.sta + [f"{SCRIPTS}/model_timing.tcl"], os.path.join(self.out, f"{level}.views.model.{corner}.log"),
                        {"VIEW_LIB": self.file(level, f"{level}_{corner}.lib"), "WRAPPER": wrapper, "PORT_SDC": model_sdc})
            pattern = r"^port_slack (\S+) (\S+) setup (\S+) hold (\S+)$"
            own_ports = {name: (setup, hold) for name, _, setup, hold in re.findall(pattern, own, re.M)}
            model_ports = {name: (setup, hold) for name, _, setup, hold in re.findall(pattern, model, re.M)}
            if not own_ports or set(own_ports) != set(model_ports):
                raise CouldNotRun(f"{level} {corner}: the two sessions report different ports")
            for side, position in (("setup", 0), ("hold", 1)):
                worst = 0.0
                worst_port = ""
                apart = 0
                for name, values in own_ports.items():
                    if name in bounded:
                        continue
                    mine, theirs = values[position], model_ports[name][position]
                    if (mine == "none") != (theirs == "none"):
                        apart += 1
                        continue
                    if mine != "none" and abs(float(mine) - float(theirs)) >= worst:
                        worst = abs(float(mine) - float(theirs))
                        worst_port = name
                compared = len(own_ports) - len(bounded & set(own_ports))
                self.record(level, f"Liberty {corner}", f"port {side} slack, largest difference (ps)", f"{worst:.2f}",
                            f"< {VIEW_TOLERANCE_PS}", worst < VIEW_TOLERANCE_PS and not apart,
                            f"{compared} ports, worst at {worst_port}" + (f", {apart} timed on one side only" if apart else ""))
            for name in sorted(bounded & set(own_ports)):
                self.rows.append((level, f"Liberty {corner}", f"{name} setup slack (ps), not compared",
                                  model_ports[name][0], own_ports[name][0], "-",
                                  "its bound ignores the clock latency, which the model cannot"))
            crossing_pattern = r"^port_crossing (\S+) (\S+) setup (\S+) hold (\S+)$"
            own_crossing = {name: setup for name, _, setup, _ in re.findall(crossing_pattern, own, re.M)}
            model_crossing = {name: setup for name, _, setup, _ in re.findall(crossing_pattern, model, re.M)}
            for name in sorted(set(own_crossing) - bounded):
                self.rows.append((level, f"Liberty {corner}", f"{name} setup slack to another clock (ps), not compared",
                                  model_crossing.get(name, "none"), own_crossing[name], "-",
                                  "a crossing bound that ignores the clock latency, which the model cannot"))

    # NETLIST, PARASITICS AND CONSTRAINTS AGAINST SIGN-OFF
    # The worst slack of each mode and corner, as sign-off reported it. Where
    # sign-off's worst path starts or ends at a port, its own reference register
    # of that corner stands in for the hand-off's. Sign-off picks that register
    # with one corner loaded, and both are picked by the mean of the early and
    # late arrival, while a setup budget counts from the late one and a hold
    # budget from the early one. The timer gives both arrivals at both pins, and
    # a port path may differ by twice the larger of their distance and ours
    # from the mean.
    def timing(self, level):
        report = json.load(open(need(os.path.join(self.runs, level + self.run_suffix, "report.json"))))
        slack = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
        parasitics = {item["name"]: item["text"] for item in report["checks"]["parasitics"]["items"]}
        for mode in MODES:
            constraints = self.file(level, f"{level}.{mode}.sdc")
            notes = open(constraints).read()
            offsets = collections.defaultdict(float)
            for clock, means in re.findall(r"^# (\S+): mean arrival at the registers (.*) ps$", notes, re.M):
                reference = re.search(r"^# " + re.escape(clock) + r": reference \S+ at (.*) ps$", notes, re.M)
                if not reference:
                    raise CouldNotRun(f"{constraints} names no reference of {clock}")
                mean_values = dict(pair.split() for pair in means.split(", "))
                reference_values = dict(pair.split() for pair in reference.group(1).split(", "))
                for corner in CORNERS:
                    offsets[corner] = max(offsets[corner], abs(float(mean_values[corner]) - float(reference_values[corner])))
            ours = dict(re.findall(r"^# (\S+): reference (\S+) at ", notes, re.M))
            for corner, tag in CORNERS.items():
                effective = need(os.path.join(self.runs, level + self.run_suffix, "timing", mode, tag, "effective.sdc"))
                theirs = {}
                for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\] .*?-reference_pin \[get_pins \{(\S+)\}\]",
                                             open(effective).read()):
                    theirs.setdefault(clock, set()).add(pin)
                pairs = []
                for clock, pins in sorted(theirs.items()):
                    if clock not in ours:
                        raise CouldNotRun(f"{constraints} notes no reference of {clock}, which {effective} uses")
                    pairs += [(clock, ours[clock], pin) for pin in sorted(pins)]
                environment = {"HANDOFF_LEVEL": level, "HANDOFF_LIBS": " ".join(self.libraries(level, corner)),
                               "HANDOFF_NETLIST": self.file(level, f"{level}.v"),
                               "HANDOFF_SPEF": self.file(level, f"{level}_{corner}.spef"), "HANDOFF_SDC": constraints,
                               "HANDOFF_REFERENCE_PINS": " ".join(f"{clock} {pin}" for pair in pairs
                                                                  for clock, pin in (pair[:2], (pair[0], pair[2])))}
                log = os.path.join(self.out, f"{level}.timing.{mode}.{corner}.log")
                text = run(self.sta + [f"{SCRIPTS}/signoff_timing.tcl"], log, environment)
                reading = re.search(r"signoff_timing: constraints\n(.*?)signoff_timing: constraints read", text, re.S)
                result = re.search(r"signoff_timing: setup (\S+) ps, hold (\S+) ps", text)
                annotation = re.search(r"signoff_timing: (\d+) nets, (\d+) loaded drivers without parasitics", text)
                if not reading or not result or not annotation:
                    raise CouldNotRun(f"no result in {log}")
                arrivals = {(clock, pin): (float(early), float(late)) for clock, pin, early, late in
                            re.findall(r"^signoff_timing: arrival of (\S+) at (\S+) early (\S+) late (\S+) ps$", text, re.M)}
                distance = 0.0
                for clock, mine, sign_off in pairs:
                    if (clock, mine) not in arrivals or (clock, sign_off) not in arrivals:
                        raise CouldNotRun(f"no clock arrival of {clock} at {mine} or {sign_off} in {log}")
                    for edge in (0, 1):
                        distance = max(distance, abs(arrivals[(clock, mine)][edge] - arrivals[(clock, sign_off)][edge]))
                self.rows.append((level, f"SDC and SPEF {mode} {corner}",
                                  "sign-off's reference registers from ours (ps), not compared", f"{distance:.2f}", "-", "-",
                                  f"{len(pairs)} reference pins of sign-off; ours {offsets[corner]:.1f} ps from the mean"))
                messages = [line for line in reading.group(1).splitlines() if re.match(r"(Warning|Error)", line)]
                self.record(level, f"SDC {mode} {corner}", "messages while reading", len(messages), 0, not messages,
                            messages[0] if messages else "")

                worst = {}
                ports = {}
                for side, kinds in (("setup", ("setup", "output_setup", "recovery")), ("hold", ("hold", "output_hold", "removal"))):
                    values = []
                    for kind in kinds:
                        text_item = slack.get(f"{kind}/{mode}/{tag}")
                        if text_item:
                            match = re.match(r"(-?[\d.e+-]+) ns.*?, (\S+) to (\S+)$", text_item)
                            if not match:
                                raise CouldNotRun(f"unparsed sign-off item {kind}/{mode}/{tag}: {text_item}")
                            values.append((float(match.group(1)) * 1000, "/" not in match.group(2) or "/" not in match.group(3)))
                    if not values:
                        raise CouldNotRun(f"sign-off reports no {side} slack for {mode} {tag}")
                    worst[side], ports[side] = min(values)
                for side, value in (("setup", float(result.group(1))), ("hold", float(result.group(2)))):
                    tolerance = 0.5 + (2 * max(offsets[corner], distance) if ports[side] else 0.0)
                    self.record(level, f"SDC and SPEF {mode} {corner}", f"worst {side} slack (ps)", f"{value:.2f}",
                                f"{worst[side]:.2f}", abs(value - worst[side]) <= tolerance,
                                f"within {tolerance:.1f} ps" + (", a port path" if ports[side] else ""))
                if mode == MODES[0]:
                    signoff_count = re.match(r"(\d+) of (\d+) loaded nets", parasitics.get(tag, ""))
                    if not signoff_count:
                        raise CouldNotRun(f"no parasitics figure of {tag} in sign-off's report")
                    self.record(level, f"SPEF {corner}", "loaded drivers without parasitics", annotation.group(2),
                                signoff_count.group(1), annotation.group(2) == signoff_count.group(1),
                                f"{annotation.group(1)} nets read, sign-off {signoff_count.group(2)} loaded nets")


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with another tool than its writer.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--runs", required=True, help="the folder of the full sign-off runs")
    parser.add_argument("--builds", default="build", help="the folder of the levels' layouts")
    parser.add_argument("--run-suffix", default="", help="added to each level's name for its sign-off run")
    parser.add_argument("--constraints-suffix", default="", help="added to a level's name for its functional constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--only", nargs="*", default=["abstract", "netlists", "views", "timing"])
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        check = Check(arguments)
        for level in arguments.levels:
            for part in arguments.only:
                getattr(check, part)(level)
                print(f"handoff_check: {level} {part} done")
    except (CouldNotRun, KeyError, OSError) as error:
        print(f"FAIL handoff_check: could not run: {error}")
        sys.exit(2)

    summary = os.path.join(arguments.out, "summary.tsv")
    with open(summary, "w") as file:
        file.write("level\tview\tfigure\thand-off\treference\tagrees\tnote\n")
        for row in check.rows:
            file.write("\t".join(row) + "\n")
    for row in check.rows:
        print("handoff_check: " + " | ".join(row))
    if check.failures:
        for failure in check.failures:
            print(f"FAIL handoff_check: {failure}")
        sys.exit(1)
    print(f"handoff_check: PASS, {len(check.rows)} figures in {summary}")


if __name__ == "__main__":
    main()
