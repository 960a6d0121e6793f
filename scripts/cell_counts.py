#!/usr/bin/env python3
# ==============================================================================
# cell_counts.py
# Cells of a flat netlist by unit and threshold
# ==============================================================================

import collections
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
THRESHOLDS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "(top)"
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", head)


def kind_of(cell):
    if cell.startswith("fakeram7_"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("INV", "BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def threshold_of(cell):
    for suffix, label in THRESHOLDS:
        if cell.endswith(suffix):
            return label
    return "other"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py NETLIST")

    units = collections.defaultdict(collections.Counter)
    thresholds = collections.Counter()
    total = 0
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            kind = kind_of(cell)
            units[unit_of(name)][kind] += 1
            units[unit_of(name)]["all"] += 1
            thresholds[threshold_of(cell)] += 1
            total += 1

    if total == 0:
        sys.exit("cell_counts.py: no instance found in " + sys.argv[1])

    # Units
    kinds = ("all", "flop", "gate", "buffer", "logic", "tie", "macro")
    print("%-22s" % "unit" + "".join("%9s" % kind for kind in kinds))
    for unit in sorted(units, key=lambda name: -units[name]["all"]):
        print("%-22s" % unit + "".join("%9d" % units[unit][kind] for kind in kinds))
    summed = collections.Counter()
    for counts in units.values():
        summed.update(counts)
    print("%-22s" % "total" + "".join("%9d" % summed[kind] for kind in kinds))

    # Thresholds
    print()
    for label in ("RVT", "LVT", "SLVT", "other"):
        print("%-6s %7d  %5.1f%%" % (label, thresholds[label], 100.0 * thresholds[label] / total))


if __name__ == "__main__":
    main()
