#!/usr/bin/env python3
"""Placement picture from a routed nextpnr JSON"""
import argparse
import json
import re
import struct
import sys
import zlib

# Grey logic, blue RAM, purple DSP, orange pads, red I/O logic, green clock cells
COLOURS = {
    "logic": (120, 120, 120),
    "ram": (40, 90, 220),
    "dsp": (150, 60, 190),
    "pad": (240, 150, 20),
    "iologic": (220, 30, 30),
    "clock": (20, 170, 60),
}
BACKGROUND = (250, 250, 250)
GRID = (225, 225, 225)


def classify(cell_type):
    if cell_type in ("TRELLIS_IO",):
        return "pad"
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return "iologic"
    if cell_type in ("DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "TRELLIS_ECLKBUF", "DDRDLL",
                     "DQSBUFM"):
        return "clock"
    if cell_type in ("DP16KD", "TRELLIS_RAMW"):
        return "ram"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "dsp"
    return "logic"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for px in pixels[y] for v in px) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) +
                     chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    print(f"placement_png: reading {args.routed_json}")

    # Collect cell sites from the BEL attribute, for example X10/Y20/SLICEA
    sites = []
    for module in design["modules"].values():
        for cell in module["cells"].values():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL") or cell.get("attributes", {}).get("BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                sites.append((int(match.group(1)), int(match.group(2)), classify(cell["type"])))
    if not sites:
        print("placement_png: error: no placed cells found")
        return 1

    columns = max(x for x, _, _ in sites) + 2
    rows = max(y for _, y, _ in sites) + 2
    columns = max(columns, 127)
    rows = max(rows, 96)
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # Light grid every ten tiles
    for y in range(height):
        for x in range(width):
            if (x // scale) % 10 == 0 and x % scale == 0 or (y // scale) % 10 == 0 and y % scale == 0:
                pixels[y][x] = GRID

    # Draw pads as full squares and I/O logic as a smaller square on top, since they share a tile
    order = ["logic", "ram", "dsp", "pad", "iologic", "clock"]
    counts = {}
    for kind in order:
        inset = 1 if kind == "iologic" and scale > 3 else 0
        for x, y, k in sites:
            if k != kind:
                continue
            counts[kind] = counts.get(kind, 0) + 1
            for dy in range(inset, scale - 1 - inset):
                for dx in range(inset, scale - 1 - inset):
                    pixels[y * scale + dy][x * scale + dx] = COLOURS[kind]

    write_png(args.png, width, height, pixels)
    summary = ", ".join(f"{k} {counts[k]}" for k in order if k in counts)
    print(f"placement_png: {len(sites)} cells on a {columns}x{rows} grid ({summary}), wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
