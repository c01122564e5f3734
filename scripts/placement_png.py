#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (170, 110, 40), (0, 128, 128),
    (128, 0, 0), (128, 128, 0), (0, 0, 128), (128, 128, 128),
]


def unit_of(name, cell):
    # hierarchical cell names from yosys keep the instance path; cells made by
    # nextpnr carry the source location of their logic instead
    text = name if name.startswith("core.") else cell.get("attributes", {}).get("src", "")
    match = re.match(r"core\.access\[(\d)\]\.parse\.", name)
    if match:
        return "parser " + match.group(1)
    match = re.match(r"core\.(access|worker|windows|lookup|buffer|registers|reassembly)\[?", name)
    if match:
        return match.group(1)
    match = re.search(r"rtl/(\w+)/", text)
    if match:
        return match.group(1)
    return "top and i/o"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draw the placed cells of a nextpnr-ecp5 netlist")
    parser.add_argument("placed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--legend", help="text file for the colour legend")
    args = parser.parse_args()

    with open(args.placed) as handle:
        netlist = json.load(handle)
    top = next(iter(netlist["modules"].values()))
    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell), cell["type"]))
    if not placed:
        sys.exit("placement_png: no placed cells found")

    columns = max(x for x, _, _, _ in placed) + 1
    rows = max(y for _, y, _, _ in placed) + 1
    units = sorted({unit for _, _, unit, _ in placed})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))
    # a one-pixel gap between tiles only where a tile is large enough to keep it
    size = scale - 1 if scale > 2 else scale
    for x, y, unit, kind in placed:
        colour = colours[unit]
        if kind == "DP16KD":
            colour = tuple(value // 2 for value in colour)
        for dy in range(size):
            for dx in range(size):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width, height, pixels)
    if args.legend:
        with open(args.legend, "w") as handle:
            for unit in units:
                count = sum(1 for _, _, name, _ in placed if name == unit)
                handle.write(f"{unit}\trgb{colours[unit]}\t{count} cells\n")
    print(f"placement_png: {len(placed)} cells, {len(units)} units, {width}x{height}")


if __name__ == "__main__":
    main()
