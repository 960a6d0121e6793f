#!/usr/bin/env python3
# ==============================================================================
# route_occupancy.py
# Share of a layer's tracks that routed signal wires use, band by band
# ==============================================================================
"""Reads the NETS section and the TRACKS of a routed DEF and prints, for
each band of a window on one layer, the length of signal wire that runs in
the layer's preferred direction inside the band, as a share of the band's
length times its track count. Power stripes are not subtracted: the share
counts against every track of the band. It judges nothing.

usage: route_occupancy.py DEF LAYER H|V X0 X1 Y0 Y1 STEP

Coordinates are in micrometres. H: horizontal wires, bands of STEP in y;
V: vertical wires, bands of STEP in x.
"""

import re
import sys


def main():
    if len(sys.argv) != 9:
        print(__doc__)
        return 2
    path, layer, direction = sys.argv[1:4]
    x0, x1, y0, y1, step = (float(value) for value in sys.argv[4:9])
    if direction not in ("H", "V"):
        print("route_occupancy: direction must be H or V")
        return 2
    try:
        text = open(path).read()
    except OSError as error:
        print(f"route_occupancy: {error}")
        return 2
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nNETS "), text.find("END NETS")
    axis = "Y" if direction == "H" else "X"
    track = re.search(rf"TRACKS {axis} \d+ DO \d+ STEP (\d+) LAYER {layer} ;", text)
    if not units or start < 0 or end < 0 or not track:
        print("route_occupancy: units, NETS or the layer's tracks are missing")
        return 2
    scale = int(units.group(1))
    pitch = int(track.group(1)) / scale
    segments = []
    pattern = re.compile(rf"(?:ROUTED|NEW) {layer} \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for match in pattern.finditer(text, start, end):
        ax, ay, bx, by = match.groups()
        ax, ay = int(ax) / scale, int(ay) / scale
        bx = ax if bx == "*" else int(bx) / scale
        by = ay if by == "*" else int(by) / scale
        segments.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    low, high = (y0, y1) if direction == "H" else (x0, x1)
    band = low
    while band < high - 1e-9:
        top = min(band + step, high)
        length = 0.0
        for sx0, sy0, sx1, sy1 in segments:
            if direction == "H" and sy0 == sy1 and band <= sy0 < top:
                length += max(0.0, min(sx1, x1) - max(sx0, x0))
            if direction == "V" and sx0 == sx1 and band <= sx0 < top:
                length += max(0.0, min(sy1, y1) - max(sy0, y0))
        span = (x1 - x0) if direction == "H" else (y1 - y0)
        tracks = (top - band) / pitch
        print(f"route_occupancy: {layer} {'y' if direction == 'H' else 'x'} {band:.2f} to {top:.2f}: "
              f"{100 * length / (span * tracks):.0f}% of {tracks:.0f} tracks")
        band = top
    return 0


if __name__ == "__main__":
    sys.exit(main())
