#!/usr/bin/env python3
# Placement picture by unit

import argparse
import ast
import struct
import zlib

UNITS = [
    ("u_engine", (220, 40, 40)),
    ("u_stager", (240, 140, 30)),
    ("u_parser", (40, 150, 60)),
    ("u_mac", (30, 110, 200)),
    ("u_router", (150, 60, 200)),
    ("u_sram", (120, 80, 40)),
    ("u_cable", (20, 180, 190)),
    ("u_gateway", (200, 60, 160)),
    ("u_supervisor", (200, 60, 160)),
]
OTHER = (150, 150, 150)


def colour_of(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def load_regions(path):
    # the REGIONS literal of the floorplan script
    with open(path) as handle:
        tree = ast.parse(handle.read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") == "REGIONS":
            return ast.literal_eval(node.value)
    raise SystemExit(f"placement_png: no REGIONS in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5)
    parser.add_argument("--regions", help="floorplan script whose region outlines are drawn")
    args = parser.parse_args()

    cells = {}
    with open(args.csv) as handle:
        for line in handle:
            name, kind, x, y = line.rstrip("\n").rsplit(",", 3)
            if kind in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "CCU2C"):
                cells.setdefault((int(x), int(y)), []).append(colour_of(name))
    if not cells:
        raise SystemExit("placement_png: no logic cells in the dump")
    columns = max(x for x, _ in cells) + 1
    rows = max(y for _, y in cells) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), colours in cells.items():
        red = sum(c[0] for c in colours) // len(colours)
        green = sum(c[1] for c in colours) // len(colours)
        blue = sum(c[2] for c in colours) // len(colours)
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                base = ((y * args.scale + dy) * width + x * args.scale + dx) * 3
                pixels[base:base + 3] = bytes((red, green, blue))
    # outline each region in black
    for x0, y0, x1, y1 in (load_regions(args.regions).values() if args.regions else []):
        left, top = x0 * args.scale, y0 * args.scale
        right = min((x1 + 1) * args.scale - 1, width - 1)
        bottom = min((y1 + 1) * args.scale - 1, height - 1)
        for x in range(left, right + 1):
            for y in (top, bottom):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
        for y in range(top, bottom + 1):
            for x in (left, right):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {len(cells)} tiles, {width} x {height} pixels")


if __name__ == "__main__":
    main()
