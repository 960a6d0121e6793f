#!/usr/bin/env python3
# ==============================================================================
# scan_chain_table.py
# Scan chain lengths and inversion of a netlist
# ==============================================================================
#
# usage: scan_chain_table.py NETLIST TABLE LEF [LEF ...]

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\},;.:=]|\S")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAINS = 16


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pin directions from the LEF views
# ------------------------------------------------------------------------------
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def net_reference(tokens, position):
    name = tokens[position].lstrip("\\")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def expression(tokens, position):
    # One net, a constant or a concatenation, as a list of nets
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position)
            nets.extend(part)
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    if "'" in tokens[position] or tokens[position].isdigit():
        return [None], position + 1
    name, position = net_reference(tokens, position)
    return [name], position


def read_netlist(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    inside = False
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            inside = tokens[position + 1] == top
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if not inside:
            position += 1
            continue
        if word == "endmodule":
            inside = False
            position += 1
            continue

        # Declarations
        if word in ("input", "output", "inout", "wire"):
            position += 1
            low = high = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if word != "wire":
                        if low is None:
                            netlist.ports[name] = word
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                netlist.ports[f"{name}[{bit}]"] = word
                position += 1
            position += 1
            continue

        # Continuous assignments join their two nets
        if word == "assign":
            left, position = expression(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"unparsed assignment near token {position}")
            right, position = expression(tokens, position + 1)
            if tokens[position] != ";" or len(left) != len(right):
                raise NetlistError(f"unparsed assignment near token {position}")
            for target, value in zip(left, right):
                if target and value:
                    netlist.join(target, value)
            position += 1
            continue

        # Instances
        cell = word
        name = tokens[position + 1].lstrip("\\")
        position += 2
        if tokens[position] != "(":
            raise NetlistError(f"unparsed statement at {cell} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"positional connection in {name}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"unparsed pin {pin} of {name}")
            nets, position = expression(tokens, position + 3)
            if tokens[position] != ")":
                raise NetlistError(f"unparsed pin {pin} of {name}")
            pins[pin] = nets
            position += 1
        if tokens[position + 1] != ";":
            raise NetlistError(f"unparsed end of {name}")
        position += 2
        netlist.instances[name] = (cell, pins)
    if not netlist.ports:
        raise NetlistError(f"no module {top} with ports")
    return netlist


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def load_map(netlist, directions):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            raise NetlistError(f"no LEF view of cell {cell}")
        for pin, nets in pins.items():
            if len(nets) == 1 and nets[0] and directions[cell].get(pin) == "INPUT":
                loads.setdefault(netlist.find(nets[0]), []).append((name, pin))
    return loads


def output_net(netlist, directions, name):
    cell, pins = netlist.instances[name]
    for pin, nets in pins.items():
        if directions[cell].get(pin) == "OUTPUT" and len(nets) == 1 and nets[0]:
            return netlist.find(nets[0])
    return None


# Every scan input and scan output port reached from a net through
# repeaters, with the inversion of the path to it.
def next_stops(netlist, directions, loads, ports_by_net, net):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in ports_by_net.get(net, []):
            stops.append(("port", port, parity))
        for name, pin in loads.get(net, []):
            cell = netlist.instances[name][0]
            if pin == "SI":
                stops.append(("flop", name, parity))
            elif REPEATER.match(cell):
                following = output_net(netlist, directions, name)
                if following:
                    pending.append((following, parity ^ (1 if INVERTER.match(cell) else 0)))
    return stops


def trace(netlist, directions):
    loads = load_map(netlist, directions)
    ports_by_net = {}
    for port, direction in netlist.ports.items():
        if direction == "output" and port.startswith("scan_out["):
            ports_by_net.setdefault(netlist.find(port), []).append(port)
    flops = [name for name, (cell, pins) in netlist.instances.items() if "SI" in directions[cell]]

    rows = []
    problems = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            problems.append(f"chain {chain}: no port {port}")
            rows.append((chain, 0, 0, -1, []))
            continue
        net = netlist.find(port)
        length = 0
        parity = 0
        end = -1
        visited = []
        seen = set()
        while True:
            stops = next_stops(netlist, directions, loads, ports_by_net, net)
            if len(stops) != 1:
                problems.append(f"chain {chain}: {len(stops)} scan loads after {length} flops")
                length = 0
                break
            kind, item, inversion = stops[0]
            parity ^= inversion
            if kind == "port":
                end = int(item[len("scan_out["):-1])
                if end != chain:
                    problems.append(f"chain {chain}: ends at {item}")
                break
            if item in seen:
                problems.append(f"chain {chain}: meets {item} twice")
                length = 0
                break
            visited.append(item)
            seen.add(item)
            length += 1
            parity ^= 1
            net = output_net(netlist, directions, item)
            if net is None:
                problems.append(f"chain {chain}: open output at {item}")
                length = 0
                break
        rows.append((chain, length, parity, end, visited))
    return len(flops), rows, problems


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: scan_chain_table.py NETLIST TABLE LEF [LEF ...]")
    netlist_path, table_path = sys.argv[1:3]
    try:
        directions = read_directions(sys.argv[3:])
        netlist = read_netlist(netlist_path, "launceston")
        flops, rows, problems = trace(netlist, directions)
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        sys.exit(2)

    # Table for the bench, numbers only
    with open(table_path, "w") as table:
        table.write(f"{flops} {CHAINS}\n")
        for chain, length, parity, end, members in rows:
            table.write(f"{chain} {length} {parity} {end}\n")

    print(f"{flops} scan flops in {netlist_path}")
    for chain, length, parity, end, members in rows:
        polarity = "inverted" if parity else "true"
        print(f"chain {chain:2d}: {length} flops, output {polarity}, ends at scan_out[{end}]")
    for problem in problems:
        print(f"NOTE {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
