#!/usr/bin/env python3
"""Places of the spare groups of a level (doc/plan.rst, section Spare cells).

Reads a dump of a placed database (scripts/spare_places_dump.tcl: the core,
the obstacles and every register). With --reach, it chooses group centres
greedily, each one where it comes within the reach (Manhattan, um) of the
most registers not yet within reach of a chosen one, until every register
is. Candidates lie on a lattice of 1 um by one row, at least the group's half
size clear of every obstacle. With --lattice PITCH and --groups N, it lays
the centres on a diagonal lattice (points a*PITCH, b*PITCH with a+b even,
whose Manhattan balls tile the plane), at the offset that brings the
farthest register nearest, with at most N points inside the core. Prints
the places as x,y words for SPARE_PLACES, and the reach to a group centre on
standard error.
"""
import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--reach", type=float, help="um from a register to a group centre")
    parser.add_argument("--lattice", type=float, help="pitch of the diagonal lattice, um")
    parser.add_argument("--groups", type=int, help="most groups on the lattice")
    parser.add_argument("--merge", type=float, default=0.0,
                        help="drop a chosen place within this Manhattan distance (um) of an earlier one")
    parser.add_argument("--given", default="",
                        help="x,y places kept as they are; the greedy choice covers only what they leave")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="lattice points keep this far inside the core's edges, where the pins' flops are")
    parser.add_argument("--half-width", type=float, default=1.4)
    parser.add_argument("--half-height", type=float, default=0.54)
    parser.add_argument("--pitch", type=float, default=1.0)
    parser.add_argument("--row", type=float, default=0.27)
    args = parser.parse_args()

    core = None
    obstacles, registers = [], []
    for line in open(args.dump):
        words = line.split()
        if not words:
            continue
        values = [float(word) for word in words[1:]]
        if words[0] == "core":
            core = values
        elif words[0] == "obstacle":
            obstacles.append(values)
        elif words[0] == "register":
            registers.append(values)
        else:
            sys.exit(f"spare_places: unread line: {line.strip()}")
    if core is None or not registers:
        sys.exit("spare_places: no core or no register in the dump")

    regs = np.array(registers)
    if args.lattice:
        lattice(args, core, regs)
        return
    if args.reach is None:
        sys.exit("spare_places: give --reach or --lattice")

    xs = np.arange(core[0] + args.half_width, core[2] - args.half_width, args.pitch)
    ys = np.arange(core[1] + args.half_height, core[3] - args.half_height, args.row)
    gx, gy = np.meshgrid(xs, ys)
    gx, gy = gx.ravel(), gy.ravel()
    free = np.ones(gx.shape, bool)
    for x0, y0, x1, y1 in obstacles:
        free &= ~((gx + args.half_width > x0) & (gx - args.half_width < x1)
                  & (gy + args.half_height > y0) & (gy - args.half_height < y1))
    gx, gy = gx[free], gy[free]
    within = (np.abs(gx[:, None] - regs[None, :, 0]) + np.abs(gy[:, None] - regs[None, :, 1])) <= args.reach
    left = np.ones(len(regs), bool)
    places = []
    for word in args.given.split():
        x, y = (float(value) for value in word.split(","))
        left &= (np.abs(regs[:, 0] - x) + np.abs(regs[:, 1] - y)) > args.reach
        places.append((x, y))
    if places:
        print(f"spare_places: {len(places)} given places leave {int(left.sum())} registers beyond the reach",
              file=sys.stderr)
    while left.any():
        counts = within[:, left].sum(axis=1)
        best = int(np.argmax(counts))
        if counts[best] == 0:
            sys.exit(f"spare_places: {int(left.sum())} registers lie beyond the reach of every free place")
        places.append((gx[best], gy[best]))
        left &= ~within[best]
    kept = []
    for x, y in places:
        if any(abs(x - a) + abs(y - b) < args.merge for a, b in kept):
            print(f"spare_places: {x:.1f},{y:.1f} dropped, within {args.merge} um of an earlier place",
                  file=sys.stderr)
            continue
        kept.append((x, y))
    places = kept
    print(" ".join(f"{x:.1f},{y:.1f}" for x, y in places))
    print(f"spare_places: {len(places)} groups for {len(regs)} registers at a reach of {args.reach} um",
          file=sys.stderr)


def lattice(args, core, regs):
    pitch = args.lattice
    x0, y0 = core[0] + args.half_width + args.margin, core[1] + args.half_height + args.margin
    x1, y1 = core[2] - args.half_width - args.margin, core[3] - args.half_height - args.margin
    best = None
    steps = np.arange(0.0, 2 * pitch, pitch / 8)
    for ox in steps:
        for oy in steps:
            points = [(x0 + ox + a * pitch, y0 + oy + b * pitch)
                      for a in range(-1, int((x1 - x0) / pitch) + 2)
                      for b in range(-1, int((y1 - y0) / pitch) + 2)
                      if (a + b) % 2 == 0]
            points = np.array([(x, y) for x, y in points if x0 <= x <= x1 and y0 <= y <= y1])
            if not len(points) or (args.groups and len(points) > args.groups):
                continue
            reach = (np.abs(regs[:, None, 0] - points[None, :, 0])
                     + np.abs(regs[:, None, 1] - points[None, :, 1])).min(axis=1).max()
            key = (round(reach, 3), len(points))
            if best is None or key < best[0]:
                best = (key, points)
    if best is None:
        sys.exit("spare_places: no lattice offset fits the group count")
    (reach, count), points = best
    print(" ".join(f"{x:.1f},{y:.1f}" for x, y in points))
    print(f"spare_places: {count} groups on a lattice of {pitch} um, {reach:.1f} um from the farthest of "
          f"{len(regs)} registers to a group centre", file=sys.stderr)


if __name__ == "__main__":
    main()
