#!/usr/bin/env python3
# ============================================================================
# placement_png.py  Placement picture from a placed nextpnr netlist
# ============================================================================
import argparse
import json
import re
import struct
import sys
import zlib

import numpy

COLUMNS, ROWS, SCALE = 127, 96, 4
PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190), (0, 128, 128), (170, 110, 40),
           (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128)]


# Trigger board units, first match wins
UNITS = [
    (r"core\.map\[0\]", "sector 0 map and sorter"),
    (r"core\.map\[1\]", "sector 1 map and sorter"),
    (r"core\.map\[2\]", "sector 2 map and sorter"),
    (r"core\.map\[3\]", "sector 3 map and sorter"),
    (r"core\.pairs", "pair lookup"),
    (r"core\.", "board sorter and framer"),
    (r"links\.(right|buffer\[(1[2-9]|2[0-3])\])", "right links"),
    (r"links\.", "left links, fast commands, timing"),
    (r"(clocks|control|clock_block)\.", "clocks, clock-loss control, always-on registers"),
    (r"(ethernet|readout_skid)\.", "Ethernet MAC"),
    (r"(engine|bridge_core|registers_board|registers_core|[a-z]+_slice)\.", "register engine and registers"),
    (r"readout\.", "L1 pipeline and readout"),
    (r"spy\.", "SRAM spy"),
    (r"flash\.", "flash controller"),
    (r"periph\.", "I/O placeholder"),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="JSON written by nextpnr --write")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--top", default="top")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a group")
    parser.add_argument("--units", action="store_true", help="group the trigger board's cells by unit")
    args = parser.parse_args()

    with open(args.placed) as handle:
        cells = json.load(handle)["modules"][args.top]["cells"]

    groups = {}
    places = {}
    image = numpy.full((ROWS * SCALE, COLUMNS * SCALE, 3), 24, dtype=numpy.uint8)
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            continue
        parts = re.split(r"[./]", name.lstrip("\\$"))
        group = ".".join(parts[:args.depth]) if len(parts) > args.depth else "(top)"
        if args.units:
            group = next((label for pattern, label in UNITS if re.match(pattern, name)), "other")
        colour = PALETTE[groups.setdefault(group, len(groups)) % len(PALETTE)]
        x, y = int(match.group(1)), int(match.group(2))
        places.setdefault(group, []).append((x, y))
        image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = colour

    write_png(args.output, image)
    # Legend with each group's cells and its region, the 10th to 90th
    # percentile of the columns and rows
    for group, index in sorted(groups.items(), key=lambda item: item[1]):
        where = numpy.array(places[group])
        low, high = numpy.percentile(where, [10, 90], axis=0).round().astype(int)
        print(f"{str(PALETTE[index % len(PALETTE)]):16s} {group:48s} {len(where):6d} cells  "
              f"columns {low[0]:3d} to {high[0]:3d}  rows {low[1]:2d} to {high[1]:2d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
