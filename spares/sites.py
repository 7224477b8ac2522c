#!/usr/bin/env python3
"""Spare cluster sites of one level, chosen from its signed-off layout.

Sites stand on a lattice over the level's standard cells, one in each lattice square that
holds at least a given number of cells, on the cell nearest the square's centre. Cells that
no lattice site reaches within the covering radius (Manhattan, centre to centre), in the
channels between macros and at the edges, get more sites by a greedy covering: each next
site goes on the cell that reaches the most of them. The radius is smaller than the
distance that the spares must reach, by the spread of a cluster's own cells.
"""

import argparse
import re
import sys

import numpy as np

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


def read_cells(path, sizes, classes, under):
    """Centres of the standard cells, below the lowest instance of the master 'under' if given."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    centres = []
    fill = []
    ceiling = np.inf
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.M):
        name, master, rest = match.groups()
        if master not in sizes:
            sys.exit(f"sites: no LEF gives {master}")
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if master == under and place:
            ceiling = min(ceiling, int(place.group(3)) / units)
        if re.match(r"^(FILLER|DECAP)", master) and place:
            fill.append((int(place.group(2)) / units, int(place.group(3)) / units, sizes[master][0]))
        if classes.get(master) != "CORE" or PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        if not place:
            sys.exit(f"sites: {name} is not placed")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres.append((int(place.group(2)) / units + width / 2, int(place.group(3)) / units + height / 2))
    centres = np.array(centres)
    if under:
        if ceiling == np.inf:
            sys.exit(f"sites: no instance of {under}")
        centres = centres[centres[:, 1] < ceiling]
    return centres, np.array(fill)


def distances(cells, sites):
    """Each cell's Manhattan distance to its nearest site."""
    nearest = np.full(len(cells), np.inf)
    for site in sites:
        nearest = np.minimum(nearest, np.abs(cells[:, 0] - site[0]) + np.abs(cells[:, 1] - site[1]))
    return nearest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--dense", type=int, required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--lattice-cluster", choices=("full", "small"), required=True)
    parser.add_argument("--mended-cluster", choices=("full", "small"), required=True)
    parser.add_argument("--room", type=float, required=True, help="least width of fill in a site's window, um")
    parser.add_argument("--flops", type=int, required=True, help="flip-flops in a cluster")
    parser.add_argument("--under", help="only the cells below the lowest instance of this master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    cells, fill = read_cells(args.def_file, sizes, classes, args.under)

    # A site needs room for its cluster in the window that the placement clears around it,
    # 7 by 3.3 um: fill adding up to the given width, and gaps of at least 1.4 um, where fill
    # cells abut, for each flip-flop and one more. A cell beside a macro or in the densest
    # logic is no site.
    fill = fill[np.lexsort((fill[:, 0], fill[:, 1]))]
    gaps = []
    start = 0
    for k in range(1, len(fill) + 1):
        if k == len(fill) or fill[k, 1] != fill[k - 1, 1] or abs(fill[k, 0] - fill[k - 1, 0] - fill[k - 1, 2]) > 1e-3:
            length = fill[k - 1, 0] + fill[k - 1, 2] - fill[start, 0]
            if length >= 1.4:
                gaps.append((fill[start, 0] + length / 2, fill[start, 1]))
            start = k
    gaps = np.array(gaps).reshape(-1, 2)
    bin_size = 0.5
    origin = cells.min(axis=0) - 10
    shape = (np.ceil((cells.max(axis=0) - origin + 10) / bin_size) + 1).astype(int)

    def window_sums(points, weights):
        """Sum of the weights of the points in each cell's window."""
        keep = (points[:, 0] >= origin[0]) & (points[:, 1] >= origin[1]) \
            & (points[:, 0] < origin[0] + shape[0] * bin_size) & (points[:, 1] < origin[1] + shape[1] * bin_size)
        grid = np.zeros(shape)
        np.add.at(grid, (((points[keep, 0] - origin[0]) / bin_size).astype(int),
                         ((points[keep, 1] - origin[1]) / bin_size).astype(int)), weights[keep])
        total = np.pad(grid.cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))
        low = np.clip(((cells - origin - np.array([3.5, 1.65])) / bin_size).astype(int), 0, shape)
        high = np.clip(((cells - origin + np.array([3.5, 1.65])) / bin_size).astype(int) + 1, 0, shape)
        return (total[high[:, 0], high[:, 1]] - total[low[:, 0], high[:, 1]]
                - total[high[:, 0], low[:, 1]] + total[low[:, 0], low[:, 1]])

    free = (window_sums(fill[:, :2], fill[:, 2]) >= args.room) \
        & (window_sums(gaps, np.ones(len(gaps))) >= args.flops + 1)

    # lattice
    low = cells.min(axis=0)
    extent = cells.max(axis=0) - low
    counts = np.maximum(1, np.ceil(extent / np.array(args.pitch))).astype(int)
    step = extent / counts
    column = np.minimum(((cells[:, 0] - low[0]) / step[0]).astype(int), counts[0] - 1)
    row = np.minimum(((cells[:, 1] - low[1]) / step[1]).astype(int), counts[1] - 1)
    sites = []
    for j in range(counts[1]):
        for i in range(counts[0]):
            inside = np.flatnonzero((column == i) & (row == j))
            if len(inside) < args.dense:
                continue
            inside = inside[free[inside]]
            if len(inside) == 0:
                continue
            centre = low + step * (np.array([i, j]) + 0.5)
            gap = np.abs(cells[inside, 0] - centre[0]) + np.abs(cells[inside, 1] - centre[1])
            sites.append((cells[inside[np.argmin(gap)]], args.lattice_cluster))
    lattice = len(sites)

    # greedy covering of what the lattice leaves
    nearest = distances(cells, [site for site, _ in sites])
    while (nearest > args.radius).any():
        left = np.unique(np.round(cells[nearest > args.radius] * 2) / 2, axis=0)
        candidates = np.unique(np.round(cells[free] * 2) / 2, axis=0)
        near = (np.abs(candidates[:, 0] - left[0, 0]) + np.abs(candidates[:, 1] - left[0, 1])) <= args.radius
        candidates = candidates[near]
        if len(candidates) == 0:
            sys.exit(f"sites: no free place within {args.radius} um of the cell at {left[0]}")
        reach = (np.abs(candidates[:, None, 0] - left[None, :, 0])
                 + np.abs(candidates[:, None, 1] - left[None, :, 1])) <= args.radius
        centre = candidates[int(np.argmax(reach.sum(axis=1)))]
        sites.append((centre, args.mended_cluster))
        nearest = np.minimum(nearest, np.abs(cells[:, 0] - centre[0]) + np.abs(cells[:, 1] - centre[1]))

    order = sorted(range(len(sites)), key=lambda k: (round(sites[k][0][1], 1), sites[k][0][0]))
    with open(args.out, "w") as out:
        out.write(f"# lattice {counts[0]} by {counts[1]} at {step[0]:.2f} by {step[1]:.2f} um, {lattice} sites on it, "
                  f"{len(sites) - lattice} more within {args.radius} um of every cell\n")
        out.write("# site x_um y_um cluster\n")
        for number, k in enumerate(order):
            out.write(f"{number} {sites[k][0][0]:.3f} {sites[k][0][1]:.3f} {sites[k][1]}\n")
    print(f"sites: {lattice} on a lattice of {counts[0]} by {counts[1]} at {step[0]:.2f} by {step[1]:.2f} um, "
          f"{len(sites) - lattice} more, for {len(cells)} cells; farthest cell {nearest.max():.1f} um")


if __name__ == "__main__":
    main()
