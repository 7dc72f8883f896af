import argparse
import re
import sys

TILES = 8
TILE_CHAINS = 2
TOP_OWN_CHAINS = range(16, 20)
MIN_CHECKED = 64


def cannot_run(message):
    print(f"scan_shift: FAIL: {message}")
    print("SCAN_SHIFT FAIL")
    sys.exit(2)


def scan_flops(path):
    cell = re.compile(r"^\s*SDFH\w*\s+\S+\s*\(")
    try:
        with open(path) as netlist:
            return sum(1 for line in netlist if cell.match(line))
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")


def read_trace(path):
    row = re.compile(r"^SHIFT (\d+) ([01xz]+) ([01xz]+) ([01xz]+) ([01xz]+)$")
    rows = []
    end = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        match = row.match(line)
        if match:
            if int(match.group(1)) != len(rows):
                cannot_run(f"cycle out of order: {line}")
            # %b prints the highest chain first
            rows.append([field[::-1] for field in match.groups()[1:]])
        elif re.match(r"^SHIFT END (\d+)$", line):
            end = int(line.split()[2])
        else:
            cannot_run(f"unparsed line: {line}")
    if end is None or end != len(rows) or not rows:
        cannot_run(f"the shift run did not finish ({len(rows)} cycles printed)")
    return rows


# A chain of L flops shows the bit taken in cycle k - L + 1 after the rising edge of
# cycle k, inverted by each SDFH, so its first known output gives its length.
def measure(rows, in_field, out_field, chain):
    inputs = [row[in_field][chain] for row in rows]
    outputs = [row[out_field][chain] for row in rows]
    first = next((k for k, bit in enumerate(outputs) if bit in "01"), None)
    if first is None:
        return None, None, 0, "no known bit at the output"
    length = first + 1
    inverting = outputs[first] != inputs[0]
    for k in range(first, len(rows)):
        expected = inputs[k - first]
        if inverting:
            expected = "1" if expected == "0" else "0"
        if outputs[k] != expected:
            return length, inverting, k - first, f"cycle {k}: {outputs[k]} where {expected} was due"
    checked = len(rows) - first
    if checked < MIN_CHECKED:
        return length, inverting, checked, f"only {checked} bits arrived"
    return length, inverting, checked, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    args = parser.parse_args()

    rows = read_trace(args.log)
    failed = 0
    lengths = {}

    # CHAINS
    levels = [("aln_tile", 0, 1, range(TILE_CHAINS)), ("aln_top", 2, 3, range(TILES * TILE_CHAINS + len(TOP_OWN_CHAINS)))]
    for level, in_field, out_field, chains in levels:
        for chain in chains:
            length, inverting, checked, fault = measure(rows, in_field, out_field, chain)
            lengths[level, chain] = length
            name = f"{level} chain scan_in[{chain}] to scan_out[{chain}]"
            if fault:
                failed += 1
                print(f"scan_shift: FAIL: {name}: {fault}")
                continue
            sense = "inverting" if inverting else "not inverting"
            parity = "" if inverting == bool(length % 2) else ", an odd number of inverters outside the flops"
            print(f"scan_shift: {name}: {length} flops, {sense}{parity}, {checked} bits checked")

    # EVERY SCAN FLOP IN A CHAIN
    tile_flops = scan_flops(args.tile_netlist)
    top_flops = scan_flops(args.top_netlist)
    tile_lengths = [lengths["aln_tile", chain] for chain in range(TILE_CHAINS)]
    if None not in tile_lengths:
        total = sum(tile_lengths)
        verdict = "" if total == tile_flops else "FAIL: "
        failed += total != tile_flops
        print(f"scan_shift: {verdict}aln_tile chains hold {total} of its {tile_flops} scan flops")
    own_lengths = [lengths["aln_top", chain] for chain in TOP_OWN_CHAINS]
    if None not in own_lengths:
        total = sum(own_lengths)
        verdict = "" if total == top_flops else "FAIL: "
        failed += total != top_flops
        print(f"scan_shift: {verdict}aln_top own chains hold {total} of its {top_flops} scan flops")
    for tile in range(TILES):
        for chain in range(TILE_CHAINS):
            at_top = lengths["aln_top", TILE_CHAINS * tile + chain]
            alone = lengths["aln_tile", chain]
            if at_top is not None and alone is not None and at_top != alone:
                failed += 1
                print(f"scan_shift: FAIL: tile {tile} chain {chain} has {at_top} flops at the top, {alone} alone")

    print(f"scan_chains_failed {failed}")
    print("SCAN_SHIFT PASS" if failed == 0 else "SCAN_SHIFT FAIL")
    sys.exit(1 if failed else 0)


main()
