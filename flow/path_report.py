#!/usr/bin/env python3
# ============================================================================
# path_report.py  Every failing endpoint of a routed image, by unit
# ============================================================================
# nextpnr-ecp5 prints one worst path per clock. With --detailed-timing-report
# its JSON report also holds the latest arrival at every register, RAM and I/O
# register input, which this script compares with the clock period and groups
# by unit. The likely start of each failing path is found by walking back
# through the fan-in cone, taking at each cell the input whose driver lies
# farthest away on the die; that walk is an estimate and names units only.
import argparse
import collections
import json
import re
import sys

# Setup times in ns, as nextpnr-ecp5 0.11.1 prints them for speed grade 8
LSR_SETUP   = 0.287
RAM_SETUP   = 0.266
OTHER_SETUP = 0.100
UNIT_DEPTH  = 2
SEQUENTIAL  = ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO")

BEL = re.compile(r"X(\d+)/Y(\d+)/")


# ============================================================================
# Netlist
# ============================================================================

def fail(message):
    """Bad input: exit status 2, apart from the status 1 of failing endpoints."""
    print(f"path_report: {message}", file=sys.stderr)
    sys.exit(2)


def load_design(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected the packed top only")
    return next(iter(modules.values()))["cells"]


def location(cell):
    match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def drivers_of(cells):
    """Driving cell of every net bit."""
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        driver[bit] = name
    return driver


def start_of(cells, driver, name, port):
    """Walks back from an endpoint pin to the register that likely starts it."""
    bits = cells[name]["connections"].get(port, [])
    current = name
    for _ in range(60):
        here = location(cells[current])
        best = None
        for bit in bits:
            source = driver.get(bit) if isinstance(bit, int) else None
            if source is None:
                continue
            there = location(cells[source])
            distance = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else 0
            if best is None or distance > best[0]:
                best = (distance, source)
        if best is None:
            break
        current = best[1]
        if cells[current]["type"] in SEQUENTIAL:
            break
        bits = [bit for pin, direction in cells[current]["port_directions"].items()
                if direction == "input" and pin not in ("CLK", "WCK")
                for bit in cells[current]["connections"].get(pin, [])]
    return current


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[]", name).split(".")[:-1]
    return ".".join(parts[:UNIT_DEPTH]) if parts else "top"


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("design", help="nextpnr --write JSON of the same run")
    parser.add_argument("--paths", type=int, default=2, help="endpoints printed per pair of units")
    parser.add_argument("--margin", type=float, default=0.0, help="list endpoints this fraction short of each period too")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    for section in ("fmax", "detailed_net_timings"):
        if not report.get(section):
            fail(f"{args.report} has no {section} section")
    cells = load_design(args.design)
    driver = drivers_of(cells)

    # Latest arrival at each endpoint pin, per capturing clock
    periods = {f"posedge {name}": 1000.0 / figures["constraint"] for name, figures in report["fmax"].items()}
    arrivals = collections.defaultdict(dict)
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            cell = cells.get(sink["cell"])
            if cell is None:
                fail(f"{sink['cell']} is not in {args.design}")
            # Paths between clocks are listed by nextpnr, not timed here
            if cell["type"] in ("TRELLIS_IO", "USRMCLK") or net["event"] != sink["event"]:
                continue
            delay = sink["delay"]
            late = max(delay) if isinstance(delay, list) else float(delay)
            key = (sink["cell"], sink["port"])
            clock = sink["event"]
            if late > arrivals[clock].get(key, -1.0):
                arrivals[clock][key] = late

    failing_total = 0
    for clock, pins in sorted(arrivals.items()):
        if clock not in periods:
            print(f"{clock:48s} not constrained, {len(pins)} endpoints")
            continue
        period = periods[clock] * (1.0 - args.margin)
        failing = []
        worst = 0.0
        for (name, port), late in pins.items():
            kind = cells[name]["type"]
            if kind == "TRELLIS_FF":
                setup = LSR_SETUP if port == "LSR" else 0.0
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                setup = RAM_SETUP
            else:
                setup = OTHER_SETUP
            required = late + setup
            worst = max(worst, required)
            if required > period:
                failing.append((required, name, port))
        failing_total += len(failing)
        print(f"{clock:48s} period {period:6.3f} ns  worst {worst:6.3f} ns  endpoints {len(pins):6d}  "
              f"failing {len(failing)}")
        groups = collections.defaultdict(list)
        for required, name, port in failing:
            start = start_of(cells, driver, name, port)
            groups[(unit_of(start), unit_of(name))].append((required, name, port, start))
        for (start_unit, end_unit), group in sorted(groups.items(), key=lambda item: -max(item[1])[0]):
            group.sort(reverse=True)
            print(f"  {start_unit} -> {end_unit}: {len(group)} endpoints, worst {group[0][0]:.3f} ns")
            for required, name, port, start in group[:args.paths]:
                print(f"      {required:6.3f} ns  {start}  ->  {name}.{port}")
    print(f"failing endpoints in all clocks: {failing_total}")
    return 1 if failing_total else 0


if __name__ == "__main__":
    sys.exit(main())
