#!/usr/bin/env python3
"""Draw a placement dump as a small PNG, one colour per unit."""
import struct
import sys
import zlib

COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]


def unit_of(name):
    if "pool[" in name:
        return "core" + name.split("pool[")[1].split("]")[0]
    for key in ("u_link_rx", "decoder[", "u_event_unit", "u_output_path", "u_clock_reset"):
        if key in name:
            index = name.split(key)[1][:1] if key.endswith(("rx", "[")) else ""
            return key.strip("u_[") + index
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((list(p) for p in pixels[y * width:(y + 1) * width]), []))
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    scale = 4
    cells = []
    for line in open(source):
        x, y, kind, name = line.rstrip("\n").split(",", 3)
        cells.append((int(x), int(y), kind, name))
    width = (max(c[0] for c in cells) + 1) * scale
    height = (max(c[1] for c in cells) + 1) * scale
    units = sorted({unit_of(c[3]) for c in cells})
    colour = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}
    colour["other"] = (90, 90, 90)
    pixels = [(0, 0, 0)] * (width * height)
    for x, y, kind, name in cells:
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[(y * scale + dy) * width + x * scale + dx] = colour[unit_of(name)]
    write_png(target, width, height, pixels)
    print("%s: %d cells, %d units, %dx%d" % (target, len(cells), len(units), width, height))
    for unit in units:
        print("  %-12s #%02x%02x%02x" % ((unit,) + colour[unit]))


if __name__ == "__main__":
    main()
