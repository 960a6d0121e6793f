#!/usr/bin/env python3
# ==============================================================================
# plant_faults.py
# Layout and netlist copies with known faults
# ==============================================================================
#
# usage: plant_faults.py DEF NETLIST OUTPUT_FOLDER LEF [LEF ...]
#
# Each fault is one that a check of scripts/checks.mk must report. The copies
# are launceston.def and launceston.v in OUTPUT_FOLDER.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chain_table  # noqa: E402


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def exchange(text, first, second):
    text = text.replace(first, "\0")
    text = text.replace(second, first)
    return text.replace("\0", second)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def statement(text, name):
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    match = re.search(r"\n *\w+ +" + re.escape(written) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"plant_faults.py: instance {name} not found")
    return match.start(), match.end()


def pin_text(text, span, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)[,)]", text[span[0]:span[1]], re.S)
    if not match:
        sys.exit(f"plant_faults.py: pin {pin} not found")
    return match.group(1)


def replace_pin(text, span, pin, value):
    body = re.sub(r"\." + pin + r"\((.*?)\)([,)])", lambda match: f".{pin}({value}){match.group(2)}",
                  text[span[0]:span[1]], count=1, flags=re.S)
    return text[:span[0]] + body + text[span[1]:]


def port_buffer(netlist, port):
    for name, (cell, pins) in netlist.instances.items():
        if pins.get("A") == [port]:
            return name
    sys.exit(f"plant_faults.py: no buffer on {port}")


def stage_flop(netlist, stage, bit):
    for name in netlist.instances:
        if name.startswith(f"phase_detect.{stage}[{bit}]"):
            return name
    sys.exit(f"plant_faults.py: no {stage} flop of bit {bit}")


def plant_netlist(path, output, lefs):
    directions = scan_chain_table.read_directions(lefs)
    netlist = scan_chain_table.read_netlist(path, "launceston")
    rows = scan_chain_table.trace(netlist, directions)[1]
    with open(path) as source:
        text = source.read()
    notes = []

    # Chains 0 and 1 exchange their scan outputs
    text = exchange(text, "(scan_out[0])", "(scan_out[1])")
    notes.append("scan_out[0] and scan_out[1] exchanged")

    # Chain 5 skips its eleventh flop, which is tied off the chain
    members = rows[5][4]
    shifted_in = pin_text(text, statement(text, members[10]), "SI")
    text = replace_pin(text, statement(text, members[10]), "SI", "1'b0")
    text = replace_pin(text, statement(text, members[11]), "SI", shifted_in)
    notes.append(f"{members[10]} off chain 5")

    # The first flop of chain 2 loses its scan enable
    text = replace_pin(text, statement(text, rows[2][4][0]), "SE", "1'b0")
    notes.append(f"{rows[2][4][0]} without scan enable")

    # Bus bit 7 skips its first stage, bit 9 passes a gate, bit 11 an
    # inverter, and bit 13 takes a gated clock
    buffer = port_buffer(netlist, "pd_in[7]")
    text = replace_pin(text, statement(text, stage_flop(netlist, "centre_stage", 7)), "D",
                       pin_text(text, statement(text, buffer), "Y"))
    notes.append("pd_in[7] into the second stage")
    buffer = port_buffer(netlist, "pd_in[9]")
    span = statement(text, buffer)
    gate = re.sub(r"^(\n *)BUF\w+", r"\1AND2x2_ASAP7_75t_R", text[span[0]:span[1]])
    gate = gate.replace(".A(pd_in[9])", ".A(pd_in[9]),\n    .B(rst_n)")
    text = text[:span[0]] + gate + text[span[1]:]
    notes.append("pd_in[9] through a gate")
    span = statement(text, port_buffer(netlist, "pd_in[11]"))
    text = text[:span[0]] + re.sub(r"^(\n *)BUF\w+", r"\1INVx2_ASAP7_75t_R", text[span[0]:span[1]]) + text[span[1]:]
    notes.append("pd_in[11] inverted")
    gate = next(name for name, (cell, pins) in netlist.instances.items() if cell.startswith("ICG"))
    gated = pin_text(text, statement(text, gate), "GCLK")
    text = replace_pin(text, statement(text, stage_flop(netlist, "centre_stage", 13)), "CLK", gated)
    notes.append(f"bit 13 of the second stage clocked by {gate}")

    with open(output, "w") as copy:
        copy.write(text)
    return notes


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def plant_def(path, output):
    with open(path) as source:
        text = source.read()
    notes = []

    # Chains 0 and 1 exchange their scan outputs
    start, end = section(text, "NETS")
    nets = text[start:end]
    drivers = {}
    for bit in (0, 1):
        match = re.search(r"- scan_out\[" + str(bit) + r"\] \( PIN scan_out\[" + str(bit) + r"\] \)(.*?) \+ USE", nets, re.S)
        drivers[bit] = (match.start(1), match.end(1), match.group(1))
    first, second = drivers[0], drivers[1]
    nets = nets[:first[0]] + second[2] + nets[first[1]:second[0]] + first[2] + nets[second[1]:]
    notes.append("scan_out[0] and scan_out[1] exchanged")

    # The first flop of chain 0 leaves the chain, whose input then goes on
    # to the second flop
    bodies = list(re.finditer(r"\n    - (\S+) (.*?) ;(?=\n)", nets, re.S))

    def net_with(pattern):
        for match in bodies:
            if re.search(pattern, match.group(2)):
                return match
        sys.exit(f"plant_faults.py: no net with {pattern}")

    masters = dict(re.findall(r"\n    - (\S+) (\S+) ", text[slice(*section(text, "COMPONENTS"))]))

    # From a net through repeaters to the nearest net that has a register's pin
    def walk(net, pin):
        pending = [net]
        while pending:
            net = pending.pop(0)
            for name in re.findall(r"\( (\S+) " + pin + r" \)", net.group(2)):
                if re.match(r"(S?DFF|SDF)", masters.get(name, "")):
                    return net, name
            for name in re.findall(r"\( (\S+) A \)", net.group(2)):
                if re.match(r"(BUF|INV|HB)", masters.get(name, "")):
                    pending.append(net_with(r"\( " + re.escape(name) + r" Y \)"))
        sys.exit(f"plant_faults.py: no register pin {pin} behind the net")

    first_net, first = walk(net_with(r"\( PIN scan_in\[0\] \)"), "SI")
    second_net, second = walk(net_with(r"\( " + re.escape(first) + r" QN \)"), "SI")
    edits = sorted([
        (first_net.start(2), first_net.end(2), first_net.group(2).replace(f"( {first} SI )", f"( {second} SI )")),
        (second_net.start(2), second_net.end(2), second_net.group(2).replace(f" ( {second} SI )", "")),
    ], reverse=True)
    for begin, finish, body in edits:
        nets = nets[:begin] + body + nets[finish:]
    notes.append(f"{first} off chain 0")

    # The reset port register takes its clock from the port, ahead of the tree
    bodies = list(re.finditer(r"\n    - (\S+) (.*?) ;(?=\n)", nets, re.S))
    register = walk(net_with(r"\( PIN rst_n \)"), "D")[1]
    leaf = net_with(r"\( " + re.escape(register) + r" CLK \)")
    root = net_with(r"\( PIN pix_clk \)")
    edits = sorted([
        (leaf.start(2), leaf.end(2), leaf.group(2).replace(f" ( {register} CLK )", "")),
        (root.start(2), root.end(2), root.group(2).replace("( PIN pix_clk )", f"( PIN pix_clk ) ( {register} CLK )")),
    ], reverse=True)
    for begin, finish, body in edits:
        nets = nets[:begin] + body + nets[finish:]
    notes.append(f"{register} clocked from the pix_clk port")

    # One scan enable pin is left open
    match = re.search(r" \( \S+ SE \)", nets)
    nets = nets[:match.start()] + nets[match.end():]
    notes.append(f"{match.group(0).strip()} left open")
    text = text[:start] + nets + text[end:]

    # One flop moves to the far corner of the die
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x_far, y_far = int(die.group(3)) - 2000, int(die.group(4)) - 2000
    start, end = section(text, "COMPONENTS")
    components = text[start:end]
    match = re.search(r"(- \S+ SDFH\w+ \+ PLACED )\( (\d+) (\d+) \)", components)
    x_far = 2000 if int(match.group(2)) > x_far / 2 else x_far
    y_far = 2000 if int(match.group(3)) > y_far / 2 else y_far
    components = components[:match.start()] + f"{match.group(1)}( {x_far} {y_far} )" + components[match.end():]
    notes.append(f"{match.group(1).split()[1]} moved to ( {x_far} {y_far} )")

    # Every cell becomes its SLVT twin
    components = re.sub(r"_ASAP7_75t_(R|L) ", "_ASAP7_75t_SL ", components)
    notes.append("every cell in SLVT")
    text = text[:start] + components + text[end:]

    # Bus pins 5 and 6 of pd_in exchange places, pd_out[0] leaves M6 and
    # pd_out[1] the edge
    start, end = section(text, "PINS")
    pins = text[start:end]
    places = {}
    for bit in (5, 6):
        match = re.search(r"- pd_in\[" + str(bit) + r"\] .*?\+ FIXED (\( \d+ \d+ \))", pins, re.S)
        places[bit] = (match.start(1), match.end(1), match.group(1))
    first, second = places[5], places[6]
    pins = pins[:first[0]] + second[2] + pins[first[1]:second[0]] + first[2] + pins[second[1]:]
    notes.append("pd_in[5] and pd_in[6] exchange places")
    pins = re.sub(r"(- pd_out\[0\] .*?\+ LAYER )M6", r"\1M4", pins, count=1, flags=re.S)
    notes.append("pd_out[0] on M4")
    match = re.search(r"- pd_out\[1\] .*?\+ FIXED \( (\d+) (\d+) \)", pins, re.S)
    pins = pins[:match.start(1)] + str(int(match.group(1)) - 5000) + pins[match.end(1):]
    notes.append("pd_out[1] 5 um inside the east edge")
    text = text[:start] + pins + text[end:]

    with open(output, "w") as copy:
        copy.write(text)
    return notes


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: plant_faults.py DEF NETLIST OUTPUT_FOLDER LEF [LEF ...]")
    def_path, netlist_path, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    for note in plant_def(def_path, os.path.join(folder, "launceston.def")):
        print(f"layout: {note}")
    for note in plant_netlist(netlist_path, os.path.join(folder, "launceston.v"), sys.argv[4:]):
        print(f"netlist: {note}")


if __name__ == "__main__":
    main()
