# ==============================================================================
# cones.py
# Fan-in cones of new and changed registers
# ==============================================================================
"""Writes the fan-in cones of the registers that a patch adds or changes, from
the patched synthesized netlist, as Tcl lists for the ECO on the routed
database:

    python3 eco/cones.py OLD.v NEW.v REGISTERS PATCH.tcl LEF...

REGISTERS lists the changed registers by name, with * as the only
wildcard. The cones end at register, clock gate and macro outputs and at
ports. A register that is gone, or a new one that is not listed, stops the
script.
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|ASYNC|DHL|DLL|fakeram)")
FLOP = re.compile(r"^DFFHQNx\d_")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.cell_inputs = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            words = statement.split(" ", 1)
            if words[0] in ("input", "output"):
                self.ports(words[0], words[1])
                continue
            if words[0] == "wire" or words[0] == "endmodule":
                continue
            self.instance(statement, directions)

    def ports(self, kind, declaration):
        match = re.match(r"\[(\d+):(\d+)\] (.+)", declaration)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            names = ["%s[%d]" % (name, index) for index in range(low, high + 1)]
        else:
            names = [declaration]
        for name in names:
            (self.inputs if kind == "input" else self.outputs).add(name)
            if kind == "input":
                self.driver[name] = ("port", name)

    def instance(self, statement, directions):
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            raise SystemExit("cones.py: unparsed statement: %s" % statement[:120])
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        self.masters[name] = master
        self.pins[name] = {}
        for pin, net in self.bits(connections):
            self.pins[name][pin] = net
            direction = directions.get((master, pin))
            if direction is None:
                raise SystemExit("cones.py: no direction for %s/%s" % (master, pin))
            if direction == "OUTPUT":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
                self.cell_inputs.setdefault(name, []).append((pin, net))

    # A bus pin's concatenation lists its bits from the most significant down
    @staticmethod
    def bits(connections):
        for pin, value in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                nets = re.findall(r"\\\S+|[^\s,{}]+", value)
                for index, net in enumerate(nets):
                    yield "%s[%d]" % (pin, len(nets) - 1 - index), unescape(net)
            elif value:
                yield pin, unescape(value)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.masters[name]))


# ------------------------------------------------------------------------------
# Registers of the patch
# ------------------------------------------------------------------------------
# Synthesis restructures logic across the whole block from run to run, so
# the registers whose function the patch changes are named by the patch's
# register list and not found by comparing cones. Equivalence of the final
# netlist with the patched RTL proves that none was missed.
def read_patterns(path):
    patterns = []
    with open(path) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def compare(old, new, patterns):
    problems = []
    new_flops = []
    changed_flops = []
    matched = {pattern: 0 for pattern in patterns}

    for name in sorted(old.masters):
        if old.sequential(name) and name not in new.masters:
            problems.append("sequential cell %s is gone" % name)

    for name in sorted(new.masters):
        if not new.sequential(name):
            continue
        listed = [pattern for pattern in patterns if matches(name, pattern)]
        for pattern in listed:
            matched[pattern] += 1
        if name not in old.masters:
            if not FLOP.match(new.masters[name]):
                problems.append("new sequential cell %s is a %s" % (name, new.masters[name]))
            elif not listed:
                problems.append("new register %s is not on the register list" % name)
            new_flops.append(name)
        elif listed:
            if not FLOP.match(new.masters[name]):
                problems.append("listed cell %s is a %s" % (name, new.masters[name]))
            changed_flops.append(name)

    for pattern, count in matched.items():
        if count == 0:
            problems.append("pattern %s matches no register" % pattern)
    return new_flops, changed_flops, problems


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
# The logic cells behind the targets' data pins, up to sequential cells and
# ports. Each net is named by what drives it in the routed database: a new
# net, a sequential cell's pin, or a port.
def cone_cells(netlist, roots):
    cells = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit("cones.py: net %s in a cone has no driver" % net)
        if driver[0] == "port" or netlist.sequential(driver[1]) or driver[1] in cells:
            continue
        cells.add(driver[1])
        stack.extend(source for pin, source in netlist.cell_inputs[driver[1]])
    return cells


def net_key(netlist, net, cells, new_flops, names):
    driver = netlist.driver[net]
    if driver[0] == "port":
        return "port " + driver[1]
    if driver[1] in cells or driver[1] in new_flops:
        if net not in names:
            names[net] = "eco_net_%d" % len(names)
        return "new " + names[net]
    return "old %s %s" % (driver[1], driver[2])


def tcl_word(text):
    if re.search(r"[\s{}\\]", text) or not text:
        if "{" in text or "}" in text:
            raise SystemExit("cones.py: name with a brace: %s" % text)
        return "{%s}" % text
    return text


def write_patch(path, new, directions, new_flops, changed_flops):
    roots = [new.pins[flop]["D"] for flop in new_flops + changed_flops]
    cells = sorted(cone_cells(new, roots))
    names = {}
    cell_names = {cell: "eco_cell_%d" % index for index, cell in enumerate(cells)}
    with open(path, "w") as out:
        out.write("# Generated by eco/cones.py from the released and the patched netlist\n")
        out.write("set eco_logic {\n")
        for cell in cells:
            connections = []
            for pin, net in sorted(new.pins[cell].items()):
                connections.append("{%s {%s}}" % (pin, net_key(new, net, cells, new_flops, names)))
            out.write("    {%s %s {%s} {%s}}\n" % (cell_names[cell], new.masters[cell], " ".join(connections),
                                                  cell))
        out.write("}\n")

        # New registers, each with the released registers on its clock net
        groups = []
        out.write("set eco_new_flops {\n")
        for flop in new_flops:
            clock = new.pins[flop]["CLK"]
            siblings = sorted(name for name, pin in new.loads.get(clock, [])
                              if pin == "CLK" and name not in new_flops and FLOP.match(new.masters[name]))
            if not siblings:
                raise SystemExit("cones.py: the clock of %s reaches no released register" % flop)
            if siblings not in groups:
                groups.append(siblings)
            out.write("    {%s %s {%s} {%s} %d}\n" % (
                tcl_word(flop), new.masters[flop],
                net_key(new, new.pins[flop]["D"], cells, new_flops, names),
                net_key(new, new.pins[flop]["QN"], cells, new_flops, names),
                groups.index(siblings)))
        out.write("}\n")
        out.write("set eco_clock_groups {\n")
        for siblings in groups:
            out.write("    {%s}\n" % " ".join(tcl_word(name) for name in siblings))
        out.write("}\n")

        out.write("set eco_changed_flops {\n")
        for flop in changed_flops:
            out.write("    {%s {%s}}\n" % (tcl_word(flop), net_key(new, new.pins[flop]["D"], cells, new_flops, names)))
        out.write("}\n")
    return cells


def main(arguments):
    if len(arguments) < 5:
        raise SystemExit("usage: cones.py OLD.v NEW.v REGISTERS PATCH.tcl LEF...")
    old_path, new_path, registers_path, patch_path = arguments[:4]
    directions = read_directions(arguments[4:])
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    new_flops, changed_flops, problems = compare(old, new, read_patterns(registers_path))
    for problem in problems:
        print("cones: %s" % problem)
    if problems:
        raise SystemExit("cones: %d differences that the ECO does not handle" % len(problems))
    cells = write_patch(patch_path, new, directions, new_flops, changed_flops)
    masters = {}
    for cell in cells:
        masters[new.masters[cell]] = masters.get(new.masters[cell], 0) + 1
    print("cones: %d new registers, %d changed registers, %d logic cells" %
          (len(new_flops), len(changed_flops), len(cells)))
    for flop in new_flops:
        print("cones: new %s" % flop)
    for flop in changed_flops:
        print("cones: changed %s" % flop)
    for master in sorted(masters):
        print("cones: %5d %s" % (masters[master], master))


if __name__ == "__main__":
    main(sys.argv[1:])
