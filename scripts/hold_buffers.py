#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py
# Hold buffers of a routed netlist by endpoint class
# ==============================================================================

import argparse
import collections
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
LEFS.append(os.path.join(LEF_DIR, "fakeram7_256x256.lef"))

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=])"
    r"|(?P<other>.)",
    re.S,
)
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_REGISTER = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PORT = None


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF views
# ------------------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"LEF {path} not found")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif words[0] == "SIZE" and macro and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not cells:
        raise NetlistError("no MACRO in the LEFs")
    return cells


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------
def tokenize(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    lines = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "word":
            tokens.append(match.group())
            lines.append(line)
        elif kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        line += match.group().count("\n")
    return tokens, lines


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.tokens, self.lines = tokenize(path)
        self.position = 0
        self.parse()
        self.connect()

    def fail(self, message):
        position = min(self.position, len(self.lines) - 1)
        line = self.lines[position] if self.lines else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # Names and expressions
    def identifier(self):
        word = self.take()
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            self.fail(f"expected a name, found '{word}'")
        return word.lstrip("\\")

    def range_declaration(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            nets = self.expression()
            while self.peek() == ",":
                self.take(",")
                nets.extend(self.expression())
            self.take("}")
            return nets
        if "'" in word:
            self.take()
            width = int(word.split("'")[0])
            return [None] * width
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if not index.isdigit() or self.peek() != "]":
                self.fail(f"unsupported select on {name}")
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    # Module body
    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.position != len(self.tokens):
            self.fail("more than one module in a flat netlist")
        if not self.instances:
            self.fail("no instance")

    def declaration(self):
        kind = self.take()
        bits = self.range_declaration()
        while True:
            name = self.identifier()
            if bits:
                self.buses[name] = bits
            if kind != "wire":
                if bits:
                    high, low = bits
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
            if self.peek() == ";":
                break
            self.take(",")
        self.take(";")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment widths differ")
        for target, value in zip(left, right):
            if target is None or value is None:
                self.fail("constant assignment")
            target, value = self.find(target), self.find(value)
            if target != value:
                self.alias[target] = value

    def instance(self):
        cell = self.identifier()
        name = self.identifier()
        if cell not in self.cells:
            self.fail(f"cell {cell} of {name} has no LEF view")
        pins = self.cells[cell]["pins"]
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in pins:
                if len(nets) > 1:
                    self.fail(f"{len(nets)} nets on scalar pin {name}/{pin}")
                if nets:
                    connections[pin] = nets[0]
            else:
                width = sum(1 for bit in pins if bit.startswith(pin + "["))
                if width == 0:
                    self.fail(f"cell {cell} has no pin {pin}")
                if nets and len(nets) != width:
                    self.fail(f"{len(nets)} nets on {width}-bit pin {name}/{pin}")
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{width - 1 - offset}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, connections)

    # Drivers and loads of every net
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, kind in self.ports.items():
            net = self.find(port)
            if kind == "input":
                self.driver[net] = (PORT, port)
            elif kind == "output":
                self.loads[net].append((PORT, port))
            else:
                raise NetlistError(f"{self.path}: inout port {port} is not supported")
        for name, (cell, connections) in self.instances.items():
            pins = self.cells[cell]["pins"]
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.find(net)
                direction = pins[pin]
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                else:
                    raise NetlistError(f"{self.path}: pin {name}/{pin} is {direction}")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            raise NetlistError(f"{self.path}: pin {name}/{pin} is unconnected")
        return self.find(net)


def is_hold(name):
    return name is not PORT and name.startswith("hold")


def bus_of(bit):
    return bit.split("[")[0]


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def scan_targets(netlist, net):
    # Repeaters on a flop output also carry functional fanout, so every branch
    # is searched and exactly one scan target must remain.
    targets = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name is PORT:
                if bus_of(pin) == "scan_out":
                    targets.append((PORT, pin))
            elif REPEATER.match(netlist.cell(name)):
                pending.append(netlist.net(name, "Y"))
            elif pin == "SI" and SCAN_REGISTER.match(netlist.cell(name)):
                targets.append((name, pin))
    return targets


def trace_chains(netlist):
    inputs = sorted((port for port in netlist.ports if bus_of(port) == "scan_in"),
                    key=lambda port: int(port.split("[")[1].rstrip("]")) if "[" in port else 0)
    if not inputs:
        raise NetlistError(f"{netlist.path}: no scan_in port")
    chain_of = {}
    lengths = {}
    for port in inputs:
        chain = port.split("[")[1].rstrip("]") if "[" in port else "0"
        net = netlist.find(port)
        length = 0
        while True:
            targets = scan_targets(netlist, net)
            if len(targets) != 1:
                raise NetlistError(f"{netlist.path}: chain {chain} has {len(targets)} scan targets after {length} flops")
            name, pin = targets[0]
            if name is PORT:
                if pin != f"scan_out[{chain}]":
                    raise NetlistError(f"{netlist.path}: chain {chain} ends at {pin}")
                break
            if name in chain_of:
                raise NetlistError(f"{netlist.path}: flop {name} is reached by chains {chain_of[name]} and {chain}")
            chain_of[name] = chain
            length += 1
            net = netlist.net(name, "QN")
        lengths[chain] = length
    return chain_of, lengths


# ------------------------------------------------------------------------------
# Hold buffer classes
# ------------------------------------------------------------------------------
def unit_of(name):
    head = name.split(".")[0]
    if head == name:
        return "(top)"
    if head == "phase_detect":
        register = re.sub(r"\[\d+\].*$", "", name.split(".")[1])
        return f"phase_detect.{register}"
    return head


def endpoint_class(netlist, chain_of, name, pin):
    if name is PORT:
        return "output", bus_of(pin)
    cell = netlist.cell(name)
    if REGISTER.match(cell):
        if pin == "SI":
            if name not in chain_of:
                raise NetlistError(f"{netlist.path}: flop {name} is on no scan chain")
            return "scan", f"chain {chain_of[name]}"
        if pin == "D":
            return "functional", unit_of(name)
    if CLOCK_GATE.match(cell) and pin == "ENA":
        return "functional", unit_of(name)
    if MACRO.match(cell):
        return "sram_in", bus_of(pin)
    raise NetlistError(f"{netlist.path}: no class for hold load {name}/{pin} ({cell})")


def is_endpoint(netlist, name):
    if name is PORT:
        return True
    cell = netlist.cell(name)
    return bool(REGISTER.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell))


def cone_endpoints(netlist, start, cache):
    # Walk the combinational fanout of one cell to the registers, macros and
    # ports that it feeds.
    if start in cache:
        return cache[start]
    found = set()
    pending = [start]
    seen = {start}
    while pending:
        name = pending.pop()
        cell, connections = netlist.instances[name]
        for pin, direction in netlist.cells[cell]["pins"].items():
            if direction != "OUTPUT" or connections.get(pin) is None:
                continue
            for load, load_pin in netlist.loads.get(netlist.find(connections[pin]), []):
                if is_endpoint(netlist, load):
                    found.add((load, load_pin))
                elif load not in seen:
                    seen.add(load)
                    pending.append(load)
    cache[start] = found
    return found


def hold_endpoints(netlist, holds):
    # A string that ends on a repeater or gate is followed on to the
    # registers behind it, and the cells it passed are noted.
    endpoints = {}
    passed = {}
    state = {}
    cones = {}

    def visit(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "done":
                stack.pop()
                continue
            state[name] = "open"
            loads = netlist.loads.get(netlist.net(name, "Y"), [])
            waiting = [load for load, _ in loads if is_hold(load) and state.get(load) != "done"]
            for load in waiting:
                if state.get(load) == "open":
                    raise NetlistError(f"{netlist.path}: hold buffers {name} and {load} form a loop")
            if waiting:
                stack.extend(waiting)
                continue
            found = set()
            through = set()
            for load, pin in loads:
                if is_hold(load):
                    found |= endpoints[load]
                    through |= passed[load]
                elif is_endpoint(netlist, load):
                    found.add((load, pin))
                else:
                    found |= cone_endpoints(netlist, load, cones)
                    through.add("repeater" if REPEATER.match(netlist.cell(load)) else "logic")
            if not found:
                raise NetlistError(f"{netlist.path}: hold buffer {name} has no terminal load")
            endpoints[name] = found
            passed[name] = through
            state[name] = "done"
            stack.pop()

    for name in holds:
        visit(name)
    return endpoints, passed


def hold_source(netlist, name):
    # Back through hold buffers, then through any other repeaters, to the
    # cell or port that starts the path.
    seen = set()
    through = False
    while True:
        if name in seen:
            raise NetlistError(f"{netlist.path}: repeaters loop through {name}")
        seen.add(name)
        net = netlist.net(name, "A")
        if net not in netlist.driver:
            raise NetlistError(f"{netlist.path}: net {net} at {name}/A has no driver")
        driver, pin = netlist.driver[net]
        if driver is PORT or not REPEATER.match(netlist.cell(driver)):
            return driver, pin, net, through
        through = through or not is_hold(driver)
        name = driver


def source_class(netlist, driver, pin):
    if driver is PORT:
        return f"input port {bus_of(pin)}"
    cell = netlist.cell(driver)
    if MACRO.match(cell):
        return f"SRAM {bus_of(pin)}"
    if REGISTER.match(cell):
        return f"flop {pin}"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    return "logic"


def functional_fanout(netlist, net):
    # Loads of a flop output beside the scan path and the hold strings
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name is PORT:
                if bus_of(pin) != "scan_out":
                    return True
            elif is_hold(name):
                continue
            elif REPEATER.match(netlist.cell(name)):
                pending.append(netlist.net(name, "Y"))
            elif pin != "SI":
                return True
    return False


def string_size(netlist, head):
    size = 0
    pending = [head]
    while pending:
        name = pending.pop()
        size += 1
        pending.extend(load for load, _ in netlist.loads.get(netlist.net(name, "Y"), []) if is_hold(load))
    return size


def analyse(path, cells):
    netlist = Netlist(path, cells)
    chain_of, lengths = trace_chains(netlist)
    holds = sorted(name for name in netlist.instances if is_hold(name))
    if not holds:
        raise NetlistError(f"{path}: no hold buffer")
    for name in holds:
        cell = netlist.cell(name)
        if not cell.startswith("BUF"):
            raise NetlistError(f"{path}: hold instance {name} is a {cell}")
    endpoints, passed = hold_endpoints(netlist, holds)

    # Class of every hold buffer
    counts = collections.Counter()
    area = 0.0
    kinds_of = {}
    for name in holds:
        cell = netlist.cell(name)
        if cells[cell]["size"] is None:
            raise NetlistError(f"LEF view of {cell} has no SIZE")
        width, height = cells[cell]["size"]
        area += width * height
        counts[("cell", cell)] += 1

        classes = {endpoint_class(netlist, chain_of, load, pin) for load, pin in endpoints[name]}
        kinds = sorted({kind for kind, _ in classes})
        kinds_of[name] = kinds
        if len(kinds) > 1:
            counts[("mixed", "+".join(kinds))] += 1
        elif len(classes) > 1:
            counts[(kinds[0], "several: " + ", ".join(sorted(detail for _, detail in classes)))] += 1
        else:
            counts[classes.pop()] += 1

        driver, pin, net, through = hold_source(netlist, name)
        counts[("source", source_class(netlist, driver, pin))] += 1
        if through:
            counts[("path", "source behind a non-hold repeater")] += 1
        for cells_passed in sorted(passed[name]):
            counts[("path", f"endpoint behind {cells_passed}")] += 1

    # Strings and the flops that start them
    heads = [name for name in holds if not is_hold(netlist.driver[netlist.net(name, "A")][0])]
    sizes = [string_size(netlist, head) for head in heads]
    counts[("string", "strings")] = len(heads)
    counts[("string", "longest string (cells)")] = max(sizes)
    shared = set()
    for head, size in zip(heads, sizes):
        driver, pin, net, _ = hold_source(netlist, head)
        if kinds_of[head] != ["scan"] or driver is PORT or not REGISTER.match(netlist.cell(driver)):
            continue
        counts[("string", "scan strings from a flop QN")] += 1
        counts[("string", "scan string cells from a flop QN")] += size
        if functional_fanout(netlist, netlist.net(driver, pin)):
            counts[("string", "scan strings from a shared QN")] += 1
            counts[("string", "scan string cells from a shared QN")] += size
            shared.add(driver)
    counts[("string", "flops with a shared QN")] = len(shared)

    return {"counts": counts, "cells": len(holds), "area": area, "flops": len(chain_of)}


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
SECTIONS = (
    ("scan", "scan (SI), by chain"),
    ("functional", "functional (D, ENA), by unit"),
    ("sram_in", "SRAM inputs, by pin"),
    ("output", "output ports"),
    ("mixed", "mixed endpoints"),
    ("source", "source of the string"),
    ("path", "paths through other cells"),
    ("string", "strings"),
    ("cell", "cells"),
)


def order_key(detail):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", detail)]


def build_rows(summaries):
    rows = []
    for kind, title in SECTIONS:
        details = {}
        for summary in summaries:
            details.update((detail, None) for key, detail in summary["counts"] if key == kind)
        if kind != "string":
            details = sorted(details, key=order_key)
        rows.append(("title", title, None))
        for detail in details:
            rows.append(("row", detail, [summary["counts"][(kind, detail)] for summary in summaries]))
        if kind in ("scan", "functional", "sram_in", "output", "mixed", "source"):
            totals = [sum(count for (key, _), count in summary["counts"].items() if key == kind)
                      for summary in summaries]
            rows.append(("row", "total", totals))
    rows.append(("title", "totals", None))
    rows.append(("row", "hold buffer cells", [summary["cells"] for summary in summaries]))
    rows.append(("row", "area (um2)", [round(summary["area"], 4) for summary in summaries]))
    rows.append(("row", "scan flops on chains", [summary["flops"] for summary in summaries]))
    return rows


def with_difference(rows, count):
    if count != 2:
        return rows
    result = []
    for kind, label, values in rows:
        if values is not None:
            difference = values[1] - values[0]
            values = values + [round(difference, 4) if isinstance(difference, float) else difference]
        result.append((kind, label, values))
    return result


def format_value(value):
    return f"{value:.2f}" if isinstance(value, float) else str(value)


def print_table(rows, headers):
    width = max(len(label) for _, label, _ in rows) + 4
    column = max(len(header) for header in headers) + 2
    print(f"{'':<{width}}" + "".join(f"{header:>{column}}" for header in headers))
    for kind, label, values in rows:
        if kind == "title":
            print()
            print(label)
        else:
            print(f"  {label:<{width - 2}}" + "".join(f"{format_value(value):>{column}}" for value in values))


def write_tsv(path, rows, headers):
    with open(path, "w") as output:
        output.write("\t".join(["section", "row"] + headers) + "\n")
        section = ""
        for kind, label, values in rows:
            if kind == "title":
                section = label
            else:
                output.write("\t".join([section, label] + [format_value(value) for value in values]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by endpoint class.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST", help="one netlist, or two to compare")
    parser.add_argument("--lef", action="append", help="LEF view (repeat), the kit's by default")
    parser.add_argument("--tsv", help="also write the table as tab-separated values")
    arguments = parser.parse_args()
    if len(arguments.netlists) > 2:
        parser.error("at most two netlists")

    try:
        cells = read_lefs(arguments.lef or LEFS)
        summaries = [analyse(path, cells) for path in arguments.netlists]
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"hold_buffers.py: {error}")

    headers = [os.path.basename(path) for path in arguments.netlists]
    if len(headers) == 2:
        headers.append("difference")
    rows = with_difference(build_rows(summaries), len(arguments.netlists))
    print_table(rows, headers)
    if arguments.tsv:
        write_tsv(arguments.tsv, rows, headers)


if __name__ == "__main__":
    main()
