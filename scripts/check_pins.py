#!/usr/bin/env python3
# ==============================================================================
# check_pins.py
# Outline, pins and pin order against release 1.2
# ==============================================================================

import argparse
import csv
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTRACT_LEF = os.path.join(ROOT, "views", "release_1_2", "launceston.lef")
CONTRACT_ORDER = os.path.join(ROOT, "views", "release_1_2", "launceston_pd_pin_order.csv")
BUILT_LEF = os.path.join(ROOT, "build", "views", "launceston.lef")
BUILT_ORDER = os.path.join(ROOT, "build", "views", "launceston_pd_pin_order.csv")

ORDER_HEADER = ["port", "bit", "edge", "layer", "x_um", "y_um"]
SHOWN = 5

# Statements read past without comparison
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY",
                  "FOREIGN"}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
        for number, line in enumerate(lines, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.items.append((word, number))
        self.position = 0

    def next(self, context):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.path}: file ends inside {context}")
        word, self.line = self.items[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.items)

    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def fail(self, message):
        raise Unreadable(f"{self.path} line {self.line}: {message}")


def number(tokens, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        tokens.fail(f"'{text}' is not a number")


def read_port(tokens, pin):
    context = f"a PORT of {pin}"
    layers = []
    shapes = []
    layer = None
    while True:
        word = tokens.next(context)
        if word == "END":
            return layers, shapes
        words = tokens.statement(context)
        if word == "CLASS":
            continue
        if word == "LAYER":
            if not words:
                tokens.fail(f"LAYER without a name in {pin}")
            layer = words[0]
            layers.append(layer)
            continue
        if words[:1] == ["MASK"]:
            words = words[2:]
        if word == "RECT":
            if layer is None or len(words) != 4:
                tokens.fail(f"RECT of {pin} unreadable")
            x1, y1, x2, y2 = (number(tokens, value) for value in words)
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON":
            if layer is None or len(words) < 6 or len(words) % 2:
                tokens.fail(f"POLYGON of {pin} unreadable")
            shapes.append((layer, "POLYGON", tuple(number(tokens, value) for value in words)))
        elif word == "VIA":
            if len(words) != 3:
                tokens.fail(f"VIA of {pin} unreadable")
            shapes.append((words[2], "VIA", (number(tokens, words[0]), number(tokens, words[1]))))
        else:
            tokens.fail(f"'{word}' in a PORT of {pin} is not read by this check")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    context = f"PIN {name}"
    while True:
        word = tokens.next(context)
        if word == "END":
            closing = tokens.next(context)
            if closing != name:
                tokens.fail(f"PIN {name} closed by END {closing}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(context)
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif word == "SHAPE" or word.startswith("ANTENNA") or word in PIN_STATEMENTS:
            pass
        else:
            tokens.fail(f"'{word}' in PIN {name} is not read by this check")


def read_macro(tokens, name):
    macro = {"name": name, "class": None, "foreign": None, "origin": None, "size": None, "symmetry": None,
             "pins": {}, "order": []}
    context = f"MACRO {name}"
    while True:
        word = tokens.next(context)
        if word == "END":
            closing = tokens.next(context)
            if closing != name:
                tokens.fail(f"MACRO {name} closed by END {closing}")
            return macro
        if word == "PIN":
            pin = tokens.next(context)
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            macro["order"].append(pin)
            continue
        if word == "OBS":
            while tokens.next("OBS") != "END":
                tokens.statement("OBS")
            continue
        words = tokens.statement(context)
        if word == "CLASS":
            macro["class"] = " ".join(words)
        elif word == "FOREIGN":
            macro["foreign"] = " ".join(words)
        elif word == "SYMMETRY":
            macro["symmetry"] = " ".join(words)
        elif word == "ORIGIN":
            if len(words) != 2:
                tokens.fail("ORIGIN unreadable")
            macro["origin"] = tuple(number(tokens, value) for value in words)
        elif word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE unreadable")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word not in MACRO_STATEMENTS:
            tokens.fail(f"'{word}' in MACRO {name} is not read by this check")


def read_lef(path):
    tokens = Tokens(path)
    units = None
    macros = {}
    while not tokens.done():
        word = tokens.next("the library")
        if word == "UNITS":
            while True:
                word = tokens.next("UNITS")
                if word == "END":
                    tokens.next("UNITS")
                    break
                words = tokens.statement("UNITS")
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = words[1]
        elif word == "PROPERTYDEFINITIONS":
            while tokens.next("PROPERTYDEFINITIONS") != "END":
                tokens.statement("PROPERTYDEFINITIONS")
            tokens.next("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            name = tokens.next("MACRO")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            if tokens.next("the library") != "LIBRARY":
                tokens.fail("END outside a block")
            break
        elif word in LIBRARY_STATEMENTS:
            tokens.statement(word)
        else:
            tokens.fail(f"'{word}' is not read by this check")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {macro['name']} without SIZE")
    for name, pin in macro["pins"].items():
        if not pin["ports"]:
            raise Unreadable(f"{path}: PIN {name} without a PORT")
    macro["units"] = units
    return macro


# ------------------------------------------------------------------------------
# Pin-order reader
# ------------------------------------------------------------------------------
def read_order(path):
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    rows = []
    header = None
    for line_number, fields in enumerate(csv.reader(lines), 1):
        if not fields or fields[0].startswith("#"):
            continue
        if header is None:
            if fields != ORDER_HEADER:
                raise Unreadable(f"{path} line {line_number}: header {','.join(fields)}, expected {','.join(ORDER_HEADER)}")
            header = fields
            continue
        if len(fields) != len(ORDER_HEADER):
            raise Unreadable(f"{path} line {line_number}: {len(fields)} fields, expected {len(ORDER_HEADER)}")
        port, bit, edge, layer, x, y = fields
        try:
            rows.append((port, int(bit), edge, layer, Decimal(x), Decimal(y)))
        except (ValueError, InvalidOperation):
            raise Unreadable(f"{path} line {line_number}: '{','.join(fields)}' unreadable")
    if header is None or not rows:
        raise Unreadable(f"{path}: no header or no rows")
    return rows


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
failures = 0


def verdict(item, passed, detail):
    global failures
    if passed:
        print(f"PASS {item}: {detail}")
    else:
        print(f"FAIL {item}: {detail}")
        failures += 1


def listed(entries):
    shown = ", ".join(entries[:SHOWN])
    return shown + (f", and {len(entries) - SHOWN} more" if len(entries) > SHOWN else "")


def text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return " ".join(text(part) for part in value)
    return str(value)


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {text(values)}"


def layers_text(ports):
    return " and ".join(" ".join(layers) for layers in ports)


def port_layers(pin):
    return sorted(tuple(layers) for layers, shapes in pin["ports"])


def pin_shapes(pin, with_layers):
    return Counter(shape if with_layers else shape[1:] for layers, shapes in pin["ports"] for shape in shapes)


def compare_outline(built, contract):
    origin = (Decimal(0), Decimal(0))
    fields = [("macro", built["name"], contract["name"]),
              ("UNITS DATABASE MICRONS", built["units"], contract["units"]),
              ("CLASS", built["class"], contract["class"]),
              ("FOREIGN", built["foreign"], contract["foreign"]),
              ("SYMMETRY", built["symmetry"], contract["symmetry"]),
              ("ORIGIN", built["origin"] or origin, contract["origin"] or origin),
              ("SIZE", built["size"], contract["size"])]
    wrong = [f"{field} {text(mine)} against {text(theirs)}" for field, mine, theirs in fields if mine != theirs]
    width, height = contract["size"]
    verdict("outline", not wrong, listed(wrong) if wrong else
            f"{contract['name']} SIZE {width} BY {height} at ORIGIN {text(contract['origin'] or origin)}")


def compare_pins(built, contract):
    missing = [name for name in contract["order"] if name not in built["pins"]]
    extra = [name for name in built["order"] if name not in contract["pins"]]
    common = [name for name in contract["order"] if name in built["pins"]]
    total = len(contract["order"])
    absent = f", {len(missing)} missing" if missing else ""

    # Pin set
    wrong = []
    if missing:
        wrong.append(f"{len(missing)} of {total} missing ({listed(missing)})")
    if extra:
        wrong.append(f"{len(extra)} not in release 1.2 ({listed(extra)})")
    verdict("pin_set", not wrong, "; ".join(wrong) if wrong else f"the {total} pins of release 1.2, no other")

    # Direction and use
    wrong = []
    for name in common:
        mine, theirs = built["pins"][name], contract["pins"][name]
        fields = [f"{field.upper()} {text(mine[field])} against {text(theirs[field])}"
                  for field in ("direction", "use") if mine[field] != theirs[field]]
        if fields:
            wrong.append(f"{name} {' and '.join(fields)}")
    verdict("pin_direction", not wrong and not missing,
            f"{len(wrong)} of {len(common)} pins differ ({listed(wrong)})" if wrong else
            f"DIRECTION and USE of {len(common)} of {total} pins as in release 1.2{absent}")

    # Layers of every port
    wrong = []
    for name in common:
        mine, theirs = port_layers(built["pins"][name]), port_layers(contract["pins"][name])
        if mine != theirs:
            wrong.append(f"{name} on {layers_text(mine)}, release 1.2 {layers_text(theirs)}")
    verdict("pin_layer", not wrong and not missing,
            f"{len(wrong)} of {len(common)} pins on other layers ({listed(wrong)})" if wrong else
            f"layers of every port of {len(common)} of {total} pins as in release 1.2{absent}")

    # Rectangles, with their layers where the layers agree
    wrong = []
    shape_count = 0
    for name in common:
        mine, theirs = built["pins"][name], contract["pins"][name]
        same_layers = port_layers(mine) == port_layers(theirs)
        mine_shapes, their_shapes = pin_shapes(mine, same_layers), pin_shapes(theirs, same_layers)
        shape_count += sum(their_shapes.values())
        if mine_shapes != their_shapes:
            added = sorted(mine_shapes - their_shapes)
            lost = sorted(their_shapes - mine_shapes)
            shown = shape_text if same_layers else (lambda shape: f"{shape[0]} {text(shape[1])}")
            wrong.append(f"{name} has {'; '.join(shown(shape) for shape in added) or 'nothing'} "
                         f"where release 1.2 has {'; '.join(shown(shape) for shape in lost) or 'nothing'}")
    verdict("pin_shape", not wrong and not missing,
            f"{len(wrong)} of {len(common)} pins moved or reshaped ({listed(wrong)})" if wrong else
            f"{shape_count} shapes of {len(common)} of {total} pins in place{absent}")


def row_text(row):
    return ",".join(str(field) for field in row)


def compare_order(built, contract):
    wrong = []
    for row, (mine, theirs) in enumerate(zip(built, contract), 1):
        if mine != theirs:
            wrong.append(f"row {row} {row_text(mine)} against {row_text(theirs)}")
    if len(built) != len(contract):
        wrong.append(f"{len(built)} rows against {len(contract)}")
    verdict("pin_order", not wrong,
            f"{len(wrong)} rows differ ({listed(wrong)})" if wrong else
            f"{len(contract)} rows equal to release 1.2, row for row")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Compare the block's abstract and pin order with release 1.2.")
parser.add_argument("--lef", default=BUILT_LEF)
parser.add_argument("--order", default=BUILT_ORDER)
parser.add_argument("--contract-lef", default=CONTRACT_LEF)
parser.add_argument("--contract-order", default=CONTRACT_ORDER)
arguments = parser.parse_args()

print(f"lef: {os.path.relpath(arguments.lef)}")
print(f"order: {os.path.relpath(arguments.order)}")
print(f"contract: {os.path.relpath(arguments.contract_lef)}, {os.path.relpath(arguments.contract_order)}")
try:
    contract_macro = read_lef(arguments.contract_lef)
    built_macro = read_lef(arguments.lef)
    contract_rows = read_order(arguments.contract_order)
    built_rows = read_order(arguments.order)
except Unreadable as error:
    print(f"FAIL inputs: {error}")
    sys.exit(2)

compare_outline(built_macro, contract_macro)
compare_pins(built_macro, contract_macro)
compare_order(built_rows, contract_rows)

print("check_pins: all items passed" if failures == 0 else f"check_pins: {failures} of the items failed")
sys.exit(1 if failures else 0)
