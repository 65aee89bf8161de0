#!/usr/bin/env python3
"""Places of the spare cell groups, written as flow settings.

cluster: a grid over the core rows, thinned to the fewest places that keep
every point of the core within the reach of one (Manhattan distance to the
place).

top: the fewest places, picked greedily, that keep every logic cell of a
placed DEF within the reach of one, on free points of the core outside the
macros with their halos and the keep-out boxes.
"""

import argparse
import heapq
import re
import sys

import numpy as np

HEADER = """# Written by spare/spare_places.py {args}; do not edit.
# {what}
"""


def manhattan(points, places):
    return np.abs(points[:, None, 0] - places[None, :, 0]) + np.abs(points[:, None, 1] - places[None, :, 1])


def thin(points, places, reach):
    """Drops places, last first, while every point stays within reach."""
    distance = manhattan(points, places)
    keep = list(range(len(places)))
    changed = True
    while changed:
        changed = False
        for index in reversed(list(keep)):
            rest = [other for other in keep if other != index]
            if rest and distance[:, rest].min(axis=1).max() <= reach:
                keep = rest
                changed = True
    return places[keep]


def cover(points, candidates, reach, start=()):
    """Greedy cover: the candidate that reaches the most points not yet
    reached, until every point is reached. Points are taken on a 2 um grid."""
    cells = np.unique(np.round(points / 2.0) * 2.0, axis=0)
    order = np.argsort(cells[:, 0])
    cells = cells[order]
    reached_by = []
    for x, y in candidates:
        low, high = np.searchsorted(cells[:, 0], [x - reach, x + reach + 1e-9])
        near = np.arange(low, high)
        near = near[np.abs(cells[near, 0] - x) + np.abs(cells[near, 1] - y) <= reach]
        reached_by.append(near)
    uncovered = np.ones(len(cells), dtype=bool)
    chosen = list(start)
    for index in chosen:
        uncovered[reached_by[index]] = False
    heap = [(-len(near), index) for index, near in enumerate(reached_by) if len(near)]
    heapq.heapify(heap)
    while uncovered.any():
        if not heap:
            left = cells[uncovered]
            sys.exit(f"{len(left)} points out of reach of every free place, such as "
                     + " ".join(f"({x:.1f}, {y:.1f})" for x, y in left[:8]))
        gain, index = heapq.heappop(heap)
        fresh = int(uncovered[reached_by[index]].sum())
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        chosen.append(index)
        uncovered[reached_by[index]] = False
    return chosen


def grid_places(core, reach, step, inset):
    x0, y0, x1, y1 = core
    gx, gy = np.meshgrid(np.arange(x0, x1 + step, step), np.arange(y0, y1 + step, step))
    points = np.c_[np.minimum(gx.ravel(), x1), np.minimum(gy.ravel(), y1)]
    best = None
    for offset_x in np.arange(0.0, 2 * reach, 8.0):
        for offset_y in np.arange(0.0, reach, 8.0):
            places = []
            for row in range(-2, int((y1 - y0) / reach) + 3):
                for column in range(-2, int((x1 - x0) / (2 * reach)) + 3):
                    x = x0 + offset_x + 2 * reach * column + (row % 2) * reach
                    y = y0 + offset_y + reach * row
                    places.append((min(max(x, x0 + inset[0]), x1 - inset[0]), min(max(y, y0 + inset[1]), y1 - inset[1])))
            places = np.unique(np.array(places), axis=0)
            places = thin(points, places, reach)
            if manhattan(points, places).min(axis=1).max() <= reach and (best is None or len(places) < len(best)):
                best = places
    return best


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    cells = []
    macros = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    entry = (name, master, float(x) / units, float(y) / units, orient)
                    if master.startswith("sky130_fd_sc_hd__"):
                        cells.append(entry)
                    else:
                        macros.append(entry)
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cluster", "top"])
    parser.add_argument("--core", nargs=4, type=float, help="core box in um")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--prefix", default="g_spare")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--macro", nargs=4, action="append", default=[], metavar=("MASTER", "WIDTH", "HEIGHT", "KEEPOUT"),
                        help="size of a macro and the depth kept free of groups beside it, in um")
    parser.add_argument("--margin", nargs=2, type=float, default=(6.0, 1.36), help="a group's least half width and height")
    parser.add_argument("--keepout", nargs=4, type=float, action="append", default=[])
    parser.add_argument("--leave-out", default=r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
    parser.add_argument("--leave-out-names", default=r"^$", help="instances that a fix never changes")
    parser.add_argument("--apb", default="", help="regular expression of the cells that take pclk groups")
    parser.add_argument("--apb-groups", type=int, default=0)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the cells, for their centres")
    parser.add_argument("--keep", help="places file whose places are kept, and added to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.mode == "cluster":
        places = grid_places(args.core, args.reach, 4.0, (14.0, 6.0))
        names = [f"{args.prefix}\\[{index}\\].u_group" for index in range(len(places))]
        what = f"{len(places)} groups on a grid over the core {args.core}, every point within {args.reach} um"
    else:
        cells, macros = read_def(args.def_file)
        sizes = {master: (float(width), float(height), float(keepout)) for master, width, height, keepout in args.macro}
        blocked = [tuple(box) for box in args.keepout]
        for name, master, x, y, orient in macros:
            if master not in sizes:
                sys.exit(f"no size for macro {master}")
            width, height, keepout = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocked.append((x - keepout, y - keepout, x + width + keepout, y + height + keepout))
        leave_out = re.compile(args.leave_out)
        leave_out_names = re.compile(args.leave_out_names)
        logic = [cell for cell in cells if not leave_out.match(cell[1]) and not leave_out_names.match(cell[0])]
        sizes = read_sizes(args.cell_lef)
        missing = {master for _, master, _, _, _ in logic if master not in sizes}
        if missing:
            sys.exit(f"no LEF size for {sorted(missing)[:5]}")
        points = np.array([(x + sizes[master][0] / 2, y + sizes[master][1] / 2) for _, master, x, y, _ in logic])
        x0, y0, x1, y1 = args.core
        margin_x, margin_y = args.margin
        gx, gy = np.meshgrid(np.arange(x0 + margin_x, x1 - margin_x, 5.0), np.arange(y0 + 1.36, y1 - 1.36 + 0.01, 2.72))
        candidates = np.c_[gx.ravel(), gy.ravel()]
        free = np.ones(len(candidates), dtype=bool)
        for bx0, by0, bx1, by1 in blocked:
            free &= ~((candidates[:, 0] > bx0 - margin_x) & (candidates[:, 0] < bx1 + margin_x)
                      & (candidates[:, 1] > by0 - margin_y) & (candidates[:, 1] < by1 + margin_y))
        candidates = candidates[free]
        kept = []
        if args.keep:
            kept = [(name, float(x), float(y)) for name, x, y in
                    re.findall(r"\{\{(\S+)\} ([\d.]+) ([\d.]+)\}", open(args.keep).read())]
            candidates = np.vstack([np.array([(x, y) for _, x, y in kept]).reshape(-1, 2), candidates])
        chosen = cover(points, candidates, args.reach, list(range(len(kept))))
        places = candidates[chosen]
        apb = np.zeros(len(places), dtype=bool)
        if kept:
            apb[:len(kept)] = ["_apb" in name for name, _, _ in kept]
        elif args.apb_groups:
            pattern = re.compile(args.apb)
            apb_points = np.array([(x, y) for name, _, x, y, _ in logic if pattern.match(name)])
            centre = apb_points.mean(axis=0)
            order = np.argsort(np.abs(places[:, 0] - centre[0]) + np.abs(places[:, 1] - centre[1]))
            apb[order[:args.apb_groups]] = True
        names = [name for name, _, _ in kept]
        clk_index = sum(1 for name in names if "_apb" not in name)
        apb_index = len(names) - clk_index
        for is_apb in apb[len(kept):]:
            if is_apb:
                names.append(f"{args.prefix}_apb\\[{apb_index}\\].u_group")
                apb_index += 1
            else:
                names.append(f"{args.prefix}\\[{clk_index}\\].u_group")
                clk_index += 1
        distance = manhattan(points, places).min(axis=1)
        what = (f"{clk_index} clk and {apb_index} pclk groups keep {len(points)} logic cells of {args.def_file} "
                f"within {args.reach} um (largest {distance.max():.1f} um)")

    with open(args.out, "w") as handle:
        handle.write(HEADER.format(args=" ".join(sys.argv[1:]), what=what))
        handle.write("set spare_group_places {\n")
        for name, (x, y) in zip(names, places):
            handle.write(f"  {{{{{name}}} {x:.2f} {y:.2f}}}\n")
        handle.write("}\n")
    print(what)


if __name__ == "__main__":
    main()
