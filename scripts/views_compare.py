#!/usr/bin/env python3
# ==============================================================================
# views_compare.py
# Slack of the hand-off views against the block's own
# ==============================================================================

import argparse
import json
import sys

INTERFACES = ["pixel_in", "bayer_out", "bus_in", "bus_out", "scan_in", "scan_enable", "scan_out"]
CHECKS = ["setup", "hold"]


class Unreadable(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if words and words[0] == "sdc":
            continue
        if len(words) != 3 or words[0] not in CHECKS:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        value = None
        if words[2] != "none":
            try:
                value = float(words[2])
            except ValueError:
                raise Unreadable(f"{path}: unparsed line '{line}'")
        figures[(words[0], words[1])] = value
    for check in CHECKS:
        for interface in ["all"] + INTERFACES:
            if (check, interface) not in figures:
                raise Unreadable(f"{path}: no {check} figure for {interface}")
        if figures[(check, "all")] is None:
            raise Unreadable(f"{path}: no constrained {check} path")
    return figures


def difference(first, second):
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return float("inf")
    return second - first


def show(value):
    return "none" if value is None else f"{value:.3f}"


# ------------------------------------------------------------------------------
# Project constraints against the hand-off constraints
# ------------------------------------------------------------------------------
def compare_timing(arguments):
    failures = []
    rows = []
    handoff = {}
    for case in arguments.cases:
        *grade, mode, corner = case.split("_")
        mode = " ".join(grade + [mode])
        project = read_figures(f"{arguments.folder}/{case}_project.txt")
        handoff[case] = read_figures(f"{arguments.folder}/{case}_handoff.txt")
        largest = (0.0, "")
        for check in CHECKS:
            for interface in ["all"] + INTERFACES:
                key = (check, interface)
                gap = difference(project[key], handoff[case][key])
                if abs(gap) > abs(largest[0]):
                    largest = (gap, f"{check} {interface}")
                if abs(gap) > arguments.limit:
                    failures.append(f"FAIL {mode} {corner} {check} {interface}: project "
                                    f"{show(project[key])} ps, hand-off {show(handoff[case][key])} ps")
        rows.append([mode, corner,
                     show(project[("setup", "all")]), show(handoff[case][("setup", "all")]),
                     show(project[("hold", "all")]), show(handoff[case][("hold", "all")]),
                     f"{largest[0]:.3f} {largest[1]}".strip()])

    print(f"Worst slack (ps), project constraints against hand-off constraints, limit {arguments.limit} ps")
    table(["Mode", "Corner", "Setup project", "Setup hand-off", "Hold project", "Hold hand-off",
           "Largest difference, any interface"], rows)

    if arguments.signoff:
        failures += compare_signoff(arguments, handoff)

    for failure in failures:
        print(failure)
    print("views-timing:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def compare_signoff(arguments, handoff):
    try:
        figures = json.load(open(arguments.signoff))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{arguments.signoff}: no figures ({error})")
    failures = []
    rows = []
    for case in arguments.cases:
        *grade, mode, corner = case.split("_")
        for check in CHECKS:
            name = f"{check}_slack_{mode}_{corner}_ns"
            ours = handoff[case][(check, "all")]
            if name not in figures:
                failures.append(f"FAIL {mode} {corner} {check}: the sign-off report has no {name}")
                rows.append([mode, corner, check, "missing", show(ours), ""])
                continue
            theirs = 1000.0 * float(figures[name])
            gap = ours - theirs
            rows.append([mode, corner, check, f"{theirs:.3f}", show(ours), f"{gap:.3f}"])
            if abs(gap) > arguments.signoff_limit:
                failures.append(f"FAIL {mode} {corner} {check}: sign-off {theirs:.3f} ps, "
                                f"hand-off {show(ours)} ps")
    print()
    print(f"Worst slack (ps), sign-off report against hand-off constraints, limit {arguments.signoff_limit} ps")
    table(["Mode", "Corner", "Check", "Sign-off", "Hand-off", "Difference"], rows)
    return failures


# ------------------------------------------------------------------------------
# Flat block against its timing view in a wrapper
# ------------------------------------------------------------------------------
def compare_model(arguments):
    setup_model = read_figures(arguments.setup_model)
    setup_flat = read_figures(arguments.setup_flat)
    hold_model = read_figures(arguments.hold_model)
    hold_flat = read_figures(arguments.hold_flat)
    reference, other = arguments.labels.split(",")
    failures = []
    rows = []
    for interface in arguments.interfaces.split(","):
        if interface not in INTERFACES:
            raise Unreadable(f"unknown interface {interface}")
        row = [interface]
        for check, flat, model in (("setup", setup_flat, setup_model), ("hold", hold_flat, hold_model)):
            key = (check, interface)
            gap = difference(flat[key], model[key])
            row += [show(flat[key]), show(model[key]), f"{gap:.3f}"]
            unconstrained = flat[key] is None and not (arguments.none_equal and model[key] is None)
            if unconstrained or abs(gap) > arguments.limit:
                failures.append(f"FAIL {interface} {check}: {reference} {show(flat[key])} ps, "
                                f"{other} {show(model[key])} ps")
        rows.append(row)
    print(f"Worst slack (ps) by interface, {arguments.mode} mode, {arguments.title}, "
          f"limit {arguments.limit} ps")
    table(["Interface", f"Setup {arguments.setup_corner} {reference}", other.capitalize(), "Difference",
           f"Hold {arguments.hold_corner} {reference}", other.capitalize(), "Difference"], rows)
    for failure in failures:
        print(failure)
    print(f"{arguments.name} {arguments.mode}:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def table(heads, rows):
    widths = [max(len(str(row[i])) for row in [heads] + rows) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("folder")
    timing.add_argument("cases", nargs="+", help="MODE_CORNER")
    timing.add_argument("--limit", type=float, default=1.0)
    timing.add_argument("--signoff", help="report.json of a sign-off run")
    timing.add_argument("--signoff-limit", type=float, default=1.0)

    model = commands.add_parser("model")
    model.add_argument("setup_model")
    model.add_argument("setup_flat")
    model.add_argument("hold_model")
    model.add_argument("hold_flat")
    model.add_argument("--setup-corner", default="SS")
    model.add_argument("--hold-corner", default="FF")
    model.add_argument("--limit", type=float, default=5.0)
    model.add_argument("--mode", default="func")
    model.add_argument("--interfaces", default="pixel_in,bayer_out,bus_in,bus_out")
    model.set_defaults(labels="flat,timing view", title="flat block against its timing view", name="views-model",
                       none_equal=False)

    # The flow's own session against the sign-off kind of session, both flat,
    # setup at the slow corner and hold at the fast one
    flow = commands.add_parser("flow")
    flow.add_argument("setup_model", metavar="setup_flow")
    flow.add_argument("setup_flat", metavar="setup_signoff_kind")
    flow.add_argument("hold_model", metavar="hold_flow")
    flow.add_argument("hold_flat", metavar="hold_signoff_kind")
    flow.add_argument("--setup-corner", default="SS")
    flow.add_argument("--hold-corner", default="FF")
    flow.add_argument("--limit", type=float, default=1.0)
    flow.add_argument("--mode", default="func")
    flow.add_argument("--interfaces", default=",".join(INTERFACES))
    flow.set_defaults(labels="views-timing,flow", title="the flow's session against views-timing",
                      name="flow-timing", none_equal=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "timing":
            return compare_timing(arguments)
        return compare_model(arguments)
    except Unreadable as error:
        print(f"FAIL input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
