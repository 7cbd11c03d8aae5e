#!/usr/bin/env python3
# Placement picture from a routed netlist

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40),
]
OTHER = (150, 150, 150)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def group_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else "(top level)"


def main():
    parser = argparse.ArgumentParser(description="Draw placed cells of a nextpnr --write netlist, coloured by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--legend", help="Markdown legend file")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--grid", type=int, nargs=2, default=[127, 96], help="device tile columns and rows (LFE5U-85F)")
    args = parser.parse_args()

    print(f"placement: reading {args.netlist}", flush=True)
    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if not tops:
        sys.exit("placement: netlist has no module")

    cells = []
    for name, cell in tops[0].get("cells", {}).items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), group_of(name, args.depth), cell["type"]))
    if not cells:
        sys.exit("placement: no placed cell (NEXTPNR_BEL attributes) in the netlist")

    # Colour the largest units, the rest grey
    sizes = Counter(group for _, _, group, _ in cells)
    colours = {group: PALETTE[i] for i, (group, _) in enumerate(sizes.most_common(len(PALETTE)))}
    columns = max([args.grid[0]] + [x + 1 for x, _, _, _ in cells])
    rows = max([args.grid[1]] + [y + 1 for _, y, _, _ in cells])
    scale = max(1, args.width // columns)

    tiles = defaultdict(Counter)
    for x, y, group, _ in cells:
        tiles[(x, y)][group] += 1
    peak = max(sum(c.values()) for c in tiles.values())

    image = np.full((rows * scale, columns * scale, 3), 24, dtype=np.uint8)
    for (x, y), counter in tiles.items():
        group, _ = counter.most_common(1)[0]
        shade = 0.35 + 0.65 * min(1.0, sum(counter.values()) / peak)
        colour = np.array(colours.get(group, OTHER)) * shade
        image[y * scale:(y + 1) * scale - (1 if scale > 2 else 0), x * scale:(x + 1) * scale - (1 if scale > 2 else 0)] = colour
    write_png(args.out, image)
    print(f"placement: {len(cells)} cells on {len(tiles)} tiles, {image.shape[1]} x {image.shape[0]} px, written to {args.out}", flush=True)

    if args.legend:
        lines = ["| Colour | Unit | Cells |", "|---|---|---:|"]
        for group, count in sizes.most_common():
            colour = colours.get(group, OTHER)
            lines.append(f"| #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x} | {group} | {count:,} |")
        with open(args.legend, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
