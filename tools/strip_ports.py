#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py
# Copy of a netlist with output ports made wires
# ==============================================================================
#
# strip_ports.py IN.v OUT.v PORT..
# eqcheck compares no output that the reference lacks, so the scan outputs leave the
# top module's port list and stay as plain wires of the copy.

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT..")
    source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])

    with open(source) as netlist:
        text = netlist.read()

    # Port list of the first module
    start = text.index("module")
    opening = text.index("(", start)
    closing = text.index(");", opening)
    ports = [port.strip() for port in text[opening + 1:closing].split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit("strip_ports.py: no port " + " ".join(sorted(missing)) + " in " + source)
    kept = [port for port in ports if port not in names]
    text = text[:opening + 1] + ",\n    ".join(kept) + text[closing:]

    # Declarations
    for name in names:
        pattern = re.compile(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(name) + r"\s*;")
        text, count = pattern.subn(lambda match: "wire" + (match.group(1) or "") + " " + name + ";", text, count=1)
        if count != 1:
            sys.exit("strip_ports.py: " + name + " is no output of " + source)

    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
