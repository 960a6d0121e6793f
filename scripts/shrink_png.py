#!/usr/bin/env python3
# ==============================================================================
# shrink_png.py
# Box-filter a layout picture down for the documents
# ==============================================================================

import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[i] = (line[i] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows, comment):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: shrink_png.py INPUT OUTPUT FACTOR COMMENT")
    source, target, factor, comment = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    width, height, channels, rows = read_png(source)
    small_width, small_height = width // factor, height // factor
    # Colours are rounded to steps of 16, which keeps the picture and shrinks the file.
    small = []
    for y in range(small_height):
        line = bytearray(small_width * 3)
        block = rows[y * factor:(y + 1) * factor]
        for x in range(small_width):
            for c in range(3):
                total = 0
                for row in block:
                    for dx in range(factor):
                        total += row[(x * factor + dx) * channels + c]
                value = total // (factor * factor)
                line[x * 3 + c] = min(255, (value + 8) // 16 * 16)
        small.append(line)
    write_png(target, small_width, small_height, small, comment)


if __name__ == "__main__":
    main()
