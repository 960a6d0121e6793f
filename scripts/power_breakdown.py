#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Sign-off power split by class, unit and threshold
# ==============================================================================

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
THRESHOLDS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

CLOCK_TREE = re.compile(r"^(clkbuf_|clock_entry|sram_clock_tap)")
REPAIR = (("rebuffer", re.compile(r"^rebuffer\d+$")),
          ("load_slew", re.compile(r"^load_slew\d+$")),
          ("input", re.compile(r"^input\d+$")),
          ("output", re.compile(r"^output\d+$")),
          ("wire", re.compile(r"^wire\d+$")))
INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s,{}]*)\s*\)")
FAMILY = re.compile(r"^([A-Za-z0-9]+?)xp?\d")
OWNERS = {("clock", "tree buffers"): "clock tree", ("clock", "clock gates"): "clock gates",
          ("hold", ""): "hold", ("scan", ""): "scan-enable tree", ("registers", ""): "registers",
          **{("repair", label): "repair " + label for label, _ in REPAIR}}


class Failure(Exception):
    def __init__(self, message, code):
        super().__init__(message)
        self.code = code


def threshold_of(cell):
    for suffix, label in THRESHOLDS:
        if cell.endswith(suffix):
            return label
    return None


def family_of(cell):
    match = FAMILY.match(cell)
    return match.group(1) if match else cell


def clean(name):
    return name.lstrip("\\").strip()


# ==============================================================================
# Inputs
# ==============================================================================

def read_instances(path):
    rows = []
    try:
        table = open(path)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror), 2)
    with table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure("%s: missing column %s" % (path, ", ".join(missing)), 2)
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure("%s:%d: %d fields where the header has %d" % (path, number, len(fields), len(header)), 2)
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                raise Failure("%s:%d: unparsed power figure in '%s'" % (path, number, line.strip()), 2)
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise Failure("%s:%d: unparsed row '%s'" % (path, number, line.strip()), 2)
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure("%s:%d: total %g is not internal + switching + leakage" % (path, number, total), 2)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise Failure("%s: no instance rows" % path, 2)
    return rows


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror), 2)

    pins = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = clean(name)
        connections = []
        for pin, nets in PIN.findall(body):
            for net in nets.strip("{}").split(","):
                if clean(net):
                    connections.append((pin, clean(net)))
        pins[name] = connections
        for pin, net in connections:
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)
    if not pins:
        raise Failure("%s: no instance found" % path, 2)
    return pins, driver, loads


def read_macro_adder(path):
    try:
        with open(path, "rb") as limits:
            settings = tomllib.load(limits)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror), 2)
    except tomllib.TOMLDecodeError as error:
        raise Failure("%s: %s" % (path, error), 2)
    return settings.get("power", {}).get("macro_mw", {})


# ==============================================================================
# Classification
# ==============================================================================

def unit_through_netlist(name, units, netlist):
    # Cells that lost their hierarchy take the unit of a named net on their
    # pins, or else of the nearest hierarchical cell that drives or loads them.
    if netlist is None:
        return None
    pins, driver, loads = netlist
    seen = {name}
    frontier = [name]
    for _ in range(32):
        nearby = []
        for instance in frontier:
            for pin, net in sorted(pins.get(instance, ()), key=lambda item: item[0] not in OUTPUT_PINS):
                if "." in net and net.split(".")[0] in units:
                    return net.split(".")[0]
            for pin, net in pins.get(instance, ()):
                neighbours = loads.get(net, []) if pin in OUTPUT_PINS else [driver.get(net)]
                for neighbour in neighbours:
                    if neighbour is None or neighbour in seen:
                        continue
                    if "." in neighbour and neighbour.split(".")[0] in units:
                        return neighbour.split(".")[0]
                    seen.add(neighbour)
                    nearby.append(neighbour)
        if not nearby:
            return None
        frontier = nearby
    return None


def classify(name, cell, units, netlist):
    if cell.startswith("fakeram"):
        return ("macro", cell)
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return ("physical", "")
    if cell.startswith("ICG"):
        return ("clock", "clock gates")
    if CLOCK_TREE.match(name):
        return ("clock", "tree buffers")
    if cell.startswith(("SDF", "DFF")):
        return ("registers", "")
    if re.match(r"^hold\d+$", name):
        return ("hold", "")
    for label, pattern in REPAIR:
        if pattern.match(name):
            return ("repair", label)
    if name.startswith("scan_enable_"):
        return ("scan", "")
    if "." in name:
        return ("logic", name.split(".")[0])
    unit = unit_through_netlist(name, units, netlist)
    if unit:
        return ("logic", unit)
    return (None, "")


# ==============================================================================
# Report
# ==============================================================================

class Sum:
    def __init__(self):
        self.count = 0
        self.figures = [0.0, 0.0, 0.0, 0.0]

    def add(self, internal, switching, leakage, total):
        self.count += 1
        for i, value in enumerate((internal, switching, leakage, total)):
            self.figures[i] += value * 1e3


def line(label, count, figures):
    cells = "%7s" % (count if count != "" else "")
    values = "".join("%11.3f" % value if value is not None else "%11s" % "-" for value in figures)
    return "  %-38s%s%s" % (label, cells, values)


def title(text):
    print()
    print("=" * 80)
    print(text)
    print("=" * 80)
    print("  %-38s%7s%11s%11s%11s%11s" % ("", "cells", "internal", "switching", "leakage", "total"))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Split the sign-off power of one run into classes, in mW.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", help="final netlist, to place cells that lost their hierarchy")
    parser.add_argument("--limits", default=os.path.join(root, "signoff", "launceston.limits.toml"))
    parser.add_argument("--report", help="report.json of the same run, to check the sums against")
    parser.add_argument("--top", type=int, default=15)
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    adders = read_macro_adder(arguments.limits)
    netlist = read_netlist(arguments.netlist) if arguments.netlist else None
    units = {name.split(".")[0] for name, *_ in rows if "." in name}

    # Classes
    groups = collections.defaultdict(Sum)
    families = collections.defaultdict(Sum)
    leakage = collections.Counter()
    threshold_count = collections.Counter()
    everything = Sum()
    macro_cells = collections.Counter()
    unplaced = []
    for name, cell, internal, switching, leak, total in rows:
        kind, detail = classify(name, cell, units, netlist)
        if kind is None:
            if total != 0.0:
                unplaced.append((name, cell, total))
            kind, detail = "unplaced", ""
        groups[(kind, detail)].add(internal, switching, leak, total)
        everything.add(internal, switching, leak, total)
        if kind == "macro":
            macro_cells[cell] += 1
            leakage["macro"] += leak * 1e3
            continue
        if kind == "physical":
            continue
        threshold = threshold_of(cell)
        if threshold is None and leak != 0.0:
            raise Failure("%s (%s): leakage on a cell of no known threshold" % (name, cell), 1)
        leakage[threshold] += leak * 1e3
        threshold_count[threshold] += 1
        owner = OWNERS.get((kind, detail), detail if kind == "logic" else kind)
        families[(owner, family_of(cell))].add(internal, switching, leak, total)

    if unplaced:
        shown = ", ".join("%s (%s, %.4f mW)" % (name, cell, total * 1e3) for name, cell, total in unplaced[:5])
        hint = "" if netlist else "; give --netlist to place cells without hierarchy"
        raise Failure("%d instance(s) with power fit no class: %s%s" % (len(unplaced), shown, hint), 1)

    missing = [cell for cell in macro_cells if cell not in adders]
    if missing:
        raise Failure("%s: no power.macro_mw for %s" % (arguments.limits, ", ".join(missing)), 1)
    adder = sum(adders[cell] * count for cell, count in macro_cells.items())

    # SRAMs
    title("SRAM macros (mW)")
    macro = Sum()
    for cell in sorted(macro_cells):
        group = groups[("macro", cell)]
        print(line(cell + ", Liberty", group.count, group.figures))
        print(line(cell + ", limits %.1f mW each" % adders[cell], group.count, (None, None, None, adders[cell] * group.count)))
        macro.count += group.count
        macro.figures = [a + b for a, b in zip(macro.figures, group.figures)]
    print(line("macros", macro.count, macro.figures[:3] + [macro.figures[3] + adder]))

    # Clock network
    title("Clock network (mW)")
    clock = Sum()
    for detail in ("tree buffers", "clock gates"):
        group = groups[("clock", detail)]
        print(line(detail, group.count, group.figures))
        clock.count += group.count
        clock.figures = [a + b for a, b in zip(clock.figures, group.figures)]
    print(line("tree and gates", clock.count, clock.figures))
    print("  Register clock pins are not separable: instances.tsv holds one internal")
    print("  figure per instance, so the registers are given whole below.")

    # Registers, buffers
    title("Registers and inserted buffers (mW)")
    inserted = Sum()
    for key, label in ((("registers", ""), "registers (SDFH, DFF)"),
                       (("hold", ""), "hold buffers"),
                       *((("repair", repair), "repair " + repair) for repair, _ in REPAIR),
                       (("scan", ""), "scan-enable tree")):
        group = groups[key]
        print(line(label, group.count, group.figures))
        if key[0] != "registers":
            inserted.count += group.count
            inserted.figures = [a + b for a, b in zip(inserted.figures, group.figures)]
    print(line("hold, repair and scan buffers", inserted.count, inserted.figures))

    # Logic by unit
    title("Combinational logic by unit (mW)")
    logic = Sum()
    for (kind, unit), group in sorted(groups.items(), key=lambda item: -item[1].figures[3]):
        if kind != "logic":
            continue
        print(line(unit, group.count, group.figures))
        logic.count += group.count
        logic.figures = [a + b for a, b in zip(logic.figures, group.figures)]
    print(line("logic", logic.count, logic.figures))

    # Totals
    title("Totals (mW)")
    physical = groups[("physical", "")]
    print(line("physical cells", physical.count, physical.figures))
    if ("unplaced", "") in groups:
        print(line("no class, no power", groups[("unplaced", "")].count, groups[("unplaced", "")].figures))
    print(line("Liberty power of every instance", everything.count, everything.figures))
    print(line("limits macro adder", macro.count, (None, None, None, adder)))
    print(line("total", "", everything.figures[:3] + [everything.figures[3] + adder]))
    print(line("movable (total less the adder)", "", everything.figures))
    print(line("standard cells", everything.count - macro.count,
               [a - b for a, b in zip(everything.figures, macro.figures)]))

    # Leakage by threshold
    print()
    print("=" * 80)
    print("Leakage by threshold at the run's corner (mW)")
    print("=" * 80)
    standard = sum(value for key, value in leakage.items() if key != "macro")
    print("  %-38s%7s%11s%11s" % ("", "cells", "leakage", "share"))
    for label in ("RVT", "LVT", "SLVT"):
        print("  %-38s%7d%11.3f%10.1f%%" % (label, threshold_count[label], leakage[label],
                                               100.0 * leakage[label] / standard if standard else 0.0))
    print("  %-38s%7d%11.3f" % ("standard cells", sum(threshold_count.values()), standard))
    print("  %-38s%7d%11.3f" % ("macros", macro.count, leakage["macro"]))

    # Largest groups
    title("Largest standard-cell groups, owner and cell family (mW)")
    ranked = sorted(families.items(), key=lambda item: -item[1].figures[3])[:arguments.top]
    for (owner, family), group in ranked:
        print(line("%s %s" % (owner, family), group.count, group.figures))

    # Sign-off figures
    if arguments.report:
        try:
            with open(arguments.report) as report:
                figures = json.load(report)["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise Failure("cannot read figures from %s: %s" % (arguments.report, error), 2)
        checks = (("power_mw", everything.figures[3] + adder),
                  ("internal_power_mw", everything.figures[0]),
                  ("switching_power_mw", everything.figures[1]),
                  ("leakage_power_mw", everything.figures[2]),
                  ("macro_power_mw", macro.figures[3] + adder))
        print()
        print("=" * 80)
        print("Against the sign-off figures (mW)")
        print("=" * 80)
        print("  %-38s%11s%11s%11s" % ("", "summed", "signoff", "result"))
        wrong = []
        for key, summed in checks:
            if key not in figures:
                raise Failure("%s: no figure %s" % (arguments.report, key), 2)
            agrees = abs(summed - figures[key]) <= 0.005
            print("  %-38s%11.3f%11.3f%11s" % (key, summed, figures[key], "PASS" if agrees else "FAIL"))
            if not agrees:
                wrong.append(key)
        if wrong:
            raise Failure("sums differ from %s in %s" % (arguments.report, ", ".join(wrong)), 1)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("power_breakdown.py: FAIL: %s" % failure, file=sys.stderr)
        sys.exit(failure.code)
