#!/usr/bin/env python3
"""Picture and distances of a level's spare groups (doc/plan.rst, section
Spare cells), from a dump of scripts/spare_map_dump.tcl.

Writes a PNG of the core: spare cells red, the tile's chain stage registers
green, the lanes' accumulate registers orange, other registers blue, other
cells grey, macros outlined and hard blockages hatched dark. Prints, for each
group, its centre, the distance (Manhattan, between centres) to the nearest
accumulate register and chain register, and the number of each within 5 um
of the group's box.
"""
import argparse
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

COLOURS = {
    "cell": (205, 205, 205),
    "register": (70, 110, 220),
    "accumulator": (245, 150, 20),
    "chain": (20, 170, 60),
    "spare": (220, 20, 30),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--near", type=float, default=5.0, help="um around a group's box that are counted")
    parser.add_argument("--mark", type=float, default=0.0, help="um of red ring drawn around each group")
    args = parser.parse_args()

    die = None
    items = defaultdict(list)
    for line in open(args.dump):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("die", "core", "blockage", "macro") or kind in COLOURS:
            box = tuple(float(word) for word in words[1:5])
        else:
            sys.exit(f"spare_map: unread line: {line.strip()}")
        if kind == "die":
            die = box
        name = words[5] if len(words) > 5 else ""
        items[kind].append((box, name))
    if die is None or not items["spare"]:
        sys.exit("spare_map: no die or no spare cell in the dump")

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = np.full((height, width, 3), 255, np.uint8)

    def pixels(box):
        x0 = int((box[0] - die[0]) * args.scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * args.scale))
        y0 = height - max(1, int((box[3] - die[1]) * args.scale))
        y1 = height - int((box[1] - die[1]) * args.scale)
        return max(0, y0), min(height, y1), max(0, x0), min(width, x1)

    for box, _ in items["blockage"]:
        y0, y1, x0, x1 = pixels(box)
        image[y0:y1, x0:x1] = (60, 60, 60)
    for box, _ in items["macro"]:
        y0, y1, x0, x1 = pixels(box)
        image[y0:y1, x0:x1] = (235, 235, 250)
        image[y0:y1, x0:x0 + 2] = image[y0:y1, x1 - 2:x1] = (90, 90, 140)
        image[y0:y0 + 2, x0:x1] = image[y1 - 2:y1, x0:x1] = (90, 90, 140)
    for kind in ("cell", "register", "accumulator", "chain", "spare"):
        for box, _ in items[kind]:
            y0, y1, x0, x1 = pixels(box)
            image[y0:y1, x0:x1] = COLOURS[kind]
    groups = defaultdict(list)
    for box, name in items["spare"]:
        groups[name.split("_")[1]].append(box)
    if args.mark > 0:
        for boxes in groups.values():
            ring = (min(b[0] for b in boxes) - args.mark, min(b[1] for b in boxes) - args.mark,
                    max(b[2] for b in boxes) + args.mark, max(b[3] for b in boxes) + args.mark)
            y0, y1, x0, x1 = pixels(ring)
            for edge in (image[y0:y1, x0:x0 + 2], image[y0:y1, x1 - 2:x1],
                         image[y0:y0 + 2, x0:x1], image[y1 - 2:y1, x0:x1]):
                edge[...] = COLOURS["spare"]
    write_png(args.png, image)
    centres = {kind: np.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b, _ in items[kind]])
               for kind in ("accumulator", "chain")}
    print(f"{'group':8s} {'x':>7s} {'y':>7s} {'acc um':>7s} {'chain um':>8s} {'acc near':>8s} {'chain near':>10s}")
    for tag in sorted(groups):
        boxes = groups[tag]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        row = [tag, f"{cx:7.1f}", f"{cy:7.1f}"]
        counts = []
        for kind in ("accumulator", "chain"):
            points = centres[kind]
            if len(points):
                row.append(f"{np.min(np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy)):7.1f}")
                inside = ((points[:, 0] > x0 - args.near) & (points[:, 0] < x1 + args.near)
                          & (points[:, 1] > y0 - args.near) & (points[:, 1] < y1 + args.near))
                counts.append(f"{int(inside.sum()):8d}")
            else:
                row.append(f"{'-':>7s}")
                counts.append(f"{'-':>8s}")
        print(" ".join(row + counts))


if __name__ == "__main__":
    main()
