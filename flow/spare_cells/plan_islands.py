#!/usr/bin/env python3
"""Spare cell islands of a routed layout"""

import argparse
import bisect
import collections
import math
import re

SPACER = re.compile(r"sg13g2_(fill|decap)_")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_|^RM_")


def read_mix(path):
    """Function, cell, pins tied low, pins tied high ('-' for none), in columns"""
    mix = []
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            columns = re.split(r"\s{2,}", line)
            if len(columns) != 4:
                raise SystemExit(f"spare: a mix line needs four columns: {line}")
            function, master, low, high = columns
            mix.append((function, master, [] if low == "-" else low.split(), [] if high == "-" else high.split()))
    return mix


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    rows = {}
    cells = []
    units = 1000.0
    in_components = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as file:
        for line in file:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows[int(words[4])] = words[5]
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                name, master, status, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, rows, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--radius", type=float, default=150.0)
    parser.add_argument("--dense-units", nargs="*", default=[])
    parser.add_argument("--dense-radius", type=float, default=120.0)
    parser.add_argument("--dense-reach", type=float, default=20.0)
    parser.add_argument("--tie-loads", type=int, default=8)
    parser.add_argument("--window-x", type=float, default=40.0)
    parser.add_argument("--window-y", type=float, default=24.0)
    parser.add_argument("--site-step", type=float, default=15.0)
    parser.add_argument("--decap-cost", type=float, default=6.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    mix = read_mix(args.mix)
    sizes = read_lef_sizes(args.lef)
    units, rows, cells = read_def(args.def_file)
    for master in [entry[1] for entry in mix] + ["sg13g2_tielo", "sg13g2_tiehi"]:
        if master not in sizes:
            raise SystemExit(f"spare: no LEF size for {master}")
    if not rows or not cells:
        raise SystemExit(f"spare: no rows or components in {args.def_file}")
    if any(name.startswith("spare_") for name, *_ in cells):
        raise SystemExit("spare: the layout already holds spare cells")
    row_height = round(sizes["sg13g2_tielo"][1] * units)

    # Logic cells, flip-flops of the dense units, and spacers by row
    logic = []
    dense_flops = []
    spacers = collections.defaultdict(list)
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"spare: no LEF size for {master}")
        width = round(sizes[master][0] * units)
        if SPACER.match(master):
            spacers[y].append([x, x + width, master.startswith("sg13g2_decap"), name, master])
            continue
        if NOT_LOGIC.match(master):
            continue
        centre = ((x + width / 2) / units, (y + sizes[master][1] * units / 2) / units)
        logic.append(centre)
        if "df" in master and name.split(".")[0] in args.dense_units:
            dense_flops.append(centre)
    print(f"spare: {len(logic)} logic cells, {sum(len(s) for s in spacers.values())} spacer cells, "
          f"{len(dense_flops)} flip-flops of {' '.join(args.dense_units) or 'no unit'}")

    # Length of the run of abutting spacers that each spacer belongs to
    flop_width = max(round(sizes[master][0] * units) for _, master, _, _ in mix)
    starts = {}
    for y, row in spacers.items():
        row.sort()
        starts[y] = [spacer[0] for spacer in row]
        first = 0
        for index in range(1, len(row) + 1):
            if index == len(row) or row[index][0] != row[index - 1][1]:
                length = row[index - 1][1] - row[first][0]
                for member in row[first:index]:
                    member.append(length)
                first = index
    row_ys = sorted(spacers)

    # The cells of one island: the mix, and ties with room for one more load each
    low_pins = sum(len(low) for _, _, low, _ in mix)
    high_pins = sum(len(high) for _, _, _, high in mix)
    items = [(function, master) for function, master, _, _ in mix]
    items += [(f"tie_lo{n}", "sg13g2_tielo") for n in range(math.ceil(low_pins / args.tie_loads))]
    items += [(f"tie_hi{n}", "sg13g2_tiehi") for n in range(math.ceil(high_pins / args.tie_loads))]
    items.sort(key=lambda item: (-sizes[item[1]][0], item[0]))

    debug = False

    def pack(site_x, site_y, taken, flop_reach=1.0):
        """Put the island's cells into the spacers nearest a site, widest first"""
        sx, sy = site_x * units, site_y * units
        used = set()
        placed = []
        for function, master in items:
            width = round(sizes[master][0] * units)
            scale = flop_reach if width >= flop_width else max(1.0, flop_reach / 2)
            window_x = scale * args.window_x * units
            low = bisect.bisect_left(row_ys, sy - scale * args.window_y * units)
            high = bisect.bisect_right(row_ys, sy + scale * args.window_y * units)
            best = None
            for y in row_ys[low:high]:
                row = spacers[y]
                first_index = bisect.bisect_left(starts[y], sx - window_x - width)
                for first in range(first_index, len(row)):
                    start = row[first][0]
                    if start + width / 2 - sx > window_x:
                        break
                    if abs(start + width / 2 - sx) > window_x:
                        continue
                    edge = start
                    decaps = 0
                    members = []
                    for index in range(first, len(row)):
                        if edge - start >= width:
                            break
                        left, right, decap, name = row[index][:4]
                        if left != edge or (y, index) in used or name in taken:
                            break
                        decaps += decap
                        members.append(index)
                        edge = right
                    if edge - start < width:
                        continue
                    # A small cell takes the room of a flip-flop only where nothing else is near
                    length = row[first][5]
                    spoils = width < flop_width and length >= flop_width and length - width < flop_width
                    cost = abs(start + width / 2 - sx) / units + abs(y + row_height / 2 - sy) / units \
                        + decaps * args.decap_cost + 100.0 * spoils
                    if best is None or cost < best[0]:
                        best = (cost, y, start, members)
            if best is None:
                if debug:
                    print("spare: no room for", function, "near", site_x, site_y)
                return None
            cost, y, start, members = best
            used.update((y, index) for index in members)
            placed.append((function, master, start, y, [spacers[y][index] for index in members]))
        return placed

    def centre_of(placed):
        x = sum(start + sizes[master][0] * units / 2 for _, master, start, _, _ in placed) / len(placed)
        y = sum(y + row_height / 2 for _, _, _, y, _ in placed) / len(placed)
        return x / units, y / units

    # Cells near a flip-flop of the dense units
    dense_set = set()
    grid = collections.defaultdict(list)
    for x, y in dense_flops:
        grid[(int(x // args.dense_reach), int(y // args.dense_reach))].append((x, y))
    for index, (x, y) in enumerate(logic):
        gx, gy = int(x // args.dense_reach), int(y // args.dense_reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if any(abs(fx - x) + abs(fy - y) <= args.dense_reach for fx, fy in grid.get((gx + dx, gy + dy), [])):
                    dense_set.add(index)
    dense_bits = sum(1 << index for index in dense_set)

    # Cells in 50 um bins, for the cover of a centre
    bins = collections.defaultdict(list)
    for index, (x, y) in enumerate(logic):
        bins[(int(x // 50), int(y // 50))].append(index)

    def cover_bits(centre, radius, among=None):
        cx, cy = centre
        span = int(radius // 50) + 1
        bx, by = int(cx // 50), int(cy // 50)
        bits = 0
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for index in bins.get((bx + dx, by + dy), []):
                    x, y = logic[index]
                    if abs(x - cx) + abs(y - cy) <= radius:
                        bits |= 1 << index
        return bits

    # Candidate islands: each site on the grid, packed alone. Where no two
    # runs of spacers take a flip-flop near the site, its flip-flops may go
    # two, three or five times as far.
    x_low, x_high = min(x for x, _ in logic), max(x for x, _ in logic)
    y_low, y_high = min(y for _, y in logic), max(y for _, y in logic)
    candidates = []
    site_x = x_low
    while site_x <= x_high:
        site_y = y_low
        while site_y <= y_high:
            for flop_reach in (1.0, 2.0, 3.0, 5.0):
                placed = pack(site_x, site_y, set(), flop_reach)
                if placed is not None:
                    break
            if placed is not None:
                centre = centre_of(placed)
                candidates.append({"site": (site_x, site_y), "reach": flop_reach, "centre": centre,
                                   "cover": cover_bits(centre, args.radius)})
            site_y += args.site_step
        site_x += args.site_step
    print(f"spare: {len(candidates)} sites on a {args.site_step:g} um grid hold a whole island, "
          f"{sum(island['reach'] > 1 for island in candidates)} of them with their flip-flops farther out")

    # Island centres: the fewest that leave no cell farther than the radius,
    # by k-centre refinement. In u = x + y, v = x - y the Manhattan distance
    # is the larger of |du| and |dv|, so the best centre of a group of cells
    # is the middle of their box in u and v. Each centre then takes the
    # nearest site that holds a whole island, so the refinement aims 12 um
    # inside the radius.
    import numpy

    points = numpy.array(logic)
    u_all = points[:, 0] + points[:, 1]
    v_all = points[:, 0] - points[:, 1]

    def refine(members, fixed, count, rounds=60):
        """Centres for the cells in members, beside the fixed ones; the largest distance left"""
        u, v = u_all[members], v_all[members]
        order = [int(numpy.argmin(numpy.abs(u - u.mean()) + numpy.abs(v - v.mean())))]
        reach = numpy.full(len(members), numpy.inf)
        for fu, fv in fixed:
            reach = numpy.minimum(reach, numpy.maximum(numpy.abs(u - fu), numpy.abs(v - fv)))
        centres = []
        for _ in range(count):
            if centres or fixed:
                far = int(numpy.argmax(reach))
            else:
                far = order[0]
            centres.append((u[far], v[far]))
            reach = numpy.minimum(reach, numpy.maximum(numpy.abs(u - u[far]), numpy.abs(v - v[far])))
        all_u = numpy.array([c[0] for c in fixed] + [c[0] for c in centres])
        all_v = numpy.array([c[1] for c in fixed] + [c[1] for c in centres])
        best = None
        for _ in range(rounds):
            distance = numpy.maximum(numpy.abs(u[:, None] - all_u[None, :]), numpy.abs(v[:, None] - all_v[None, :]))
            nearest = distance.argmin(axis=1)
            largest = distance[numpy.arange(len(members)), nearest].max()
            if best is None or largest < best[0]:
                best = (largest, all_u.copy(), all_v.copy())
            for index in range(len(fixed), len(all_u)):
                group = nearest == index
                if group.any():
                    all_u[index] = (u[group].min() + u[group].max()) / 2
                    all_v[index] = (v[group].min() + v[group].max()) / 2
            # The farthest cell pulls its centre a step towards it
            worst = int(distance[numpy.arange(len(members)), nearest].argmax())
            owner = nearest[worst]
            if owner >= len(fixed):
                all_u[owner] += 0.1 * (u[worst] - all_u[owner])
                all_v[owner] += 0.1 * (v[worst] - all_v[owner])
        largest, best_u, best_v = best
        return largest, list(zip(best_u[len(fixed):], best_v[len(fixed):]))

    def fewest(members, fixed, radius):
        """Bisect on the count of centres"""
        low, high = 0, 1
        found = None
        while True:
            largest, centres = refine(members, fixed, high)
            if largest <= radius:
                found = centres
                break
            low, high = high, high * 2
        while high - low > 1:
            middle = (low + high) // 2
            largest, centres = refine(members, fixed, middle)
            if largest <= radius:
                high, found = middle, centres
            else:
                low = middle
        return found

    def to_xy(centre):
        return ((centre[0] + centre[1]) / 2, (centre[0] - centre[1]) / 2)

    def nearest_candidate(point, used):
        return min((island for island in candidates if island["site"] not in used),
                   key=lambda island: abs(island["centre"][0] - point[0]) + abs(island["centre"][1] - point[1]))

    all_members = numpy.arange(len(logic))
    cover_centres = fewest(all_members, [], args.radius - 12.0)
    dense_members = numpy.array(sorted(dense_set), dtype=int)
    dense_centres = []
    if len(dense_members):
        dense_centres = fewest(dense_members, cover_centres, args.dense_radius - 12.0)
    chosen = []
    used = set()
    for centre in dense_centres + cover_centres:
        island = nearest_candidate(to_xy(centre), used)
        used.add(island["site"])
        chosen.append(island)
    dense_count = len(dense_centres)

    print(f"spare: the cover takes {len(chosen)} islands, {dense_count} of them first for the dense units")

    # Pack the chosen islands together, so that none takes another's
    # spacers. One that no longer fits moves to the nearest site that does.
    taken = set()
    islands = []

    def add_island(island):
        options = sorted(candidates, key=lambda other: abs(other["site"][0] - island["site"][0])
                         + abs(other["site"][1] - island["site"][1]))
        placed = None
        for reach in (1.0, 2.0, 3.0, 5.0, 8.0):
            for other in options[:9]:
                if other["reach"] <= reach:
                    placed = pack(*other["site"], taken, reach)
                    if placed is not None:
                        break
            if placed is not None:
                break
        if placed is None:
            return False
        for item in placed:
            taken.update(spacer[3] for spacer in item[4])
        islands.append({"centre": centre_of(placed), "cells": placed, "reach": reach,
                        "dense": island in chosen[:dense_count]})
        return True

    for island in sorted(chosen, key=lambda island: -island["reach"]):
        add_island(island)
    cover = 0
    for island in islands:
        cover |= cover_bits(island["centre"], args.radius)
    everything = (1 << len(logic)) - 1
    tried = set()
    while cover != everything:
        options = [island for island in candidates if island["site"] not in tried]
        best = max(options, key=lambda island: (island["cover"] & ~cover).bit_count(), default=None)
        if best is None or not best["cover"] & ~cover:
            lost = [logic[index] for index in range(len(logic)) if not cover >> index & 1]
            lx, ly = lost[0]
            free = [(spacer[0] / units, y / units, spacer[5] / units) for y, row in spacers.items() for spacer in row
                    if spacer[5] >= flop_width and abs(spacer[0] / units - lx) + abs(y / units - ly) < 150
                    and spacer[3] not in taken]
            print(f"spare: {len(free)} spacers in long runs near ({lx:.0f}, {ly:.0f}) are free: {free[:10]}")
            test = [(island["site"], island["reach"]) for island in candidates
                    if abs(island["centre"][0] - lx) + abs(island["centre"][1] - ly) <= args.radius][:10]
            print(f"spare: candidates {test}, tried {len(tried)}")
            nonlocal_debug = True
            debug = True
            for site, reach in test[:3]:
                print(site, pack(*site, taken, 3.0) is not None, pack(*site, set(), reach) is not None)
            raise SystemExit(f"spare: {len(lost)} logic cells lost their island in packing, "
                             + " ".join(f"({x:.0f},{y:.0f})" for x, y in lost[:12]))
        tried.add(best["site"])
        if add_island(best):
            cover |= cover_bits(islands[-1]["centre"], args.radius)

    # The same for the ring, control and sequencer cells at their reach
    dense_left = dense_bits
    for island in islands:
        dense_left &= ~cover_bits(island["centre"], args.dense_radius)
    while dense_left:
        options = [island for island in candidates if island["site"] not in tried]
        best = max(options, key=lambda island: (cover_bits(island["centre"], args.dense_radius) & dense_left).bit_count(),
                   default=None)
        if best is None or not cover_bits(best["centre"], args.dense_radius) & dense_left:
            break
        tried.add(best["site"])
        if add_island(best):
            islands[-1]["dense"] = True
            dense_left &= ~cover_bits(islands[-1]["centre"], args.dense_radius)

    # Number the islands from south-west to north-east
    islands.sort(key=lambda island: (round(island["centre"][1] / 50), island["centre"][0]))
    total = sum(len(island["cells"]) for island in islands)
    decaps = [spacer for island in islands for item in island["cells"] for spacer in item[4] if spacer[2]]
    decap_area = sum(sizes[spacer[4]][0] * sizes[spacer[4]][1] for spacer in decaps)
    worst = max(min(abs(x - island["centre"][0]) + abs(y - island["centre"][1]) for island in islands)
                for x, y in logic)
    dense_islands = sum(island["dense"] for island in islands)
    print(f"spare: {len(islands)} islands ({dense_islands} for the ring, control and sequencer cells), "
          f"{total} cells, {len(decaps)} decap cells ({decap_area:.1f} um2) taken out")
    spreads = sorted(max(abs((start + sizes[master][0] * units / 2) / units - island["centre"][0])
                         + abs((y + row_height / 2) / units - island["centre"][1])
                         for _, master, start, y, _ in island["cells"]) for island in islands)
    print(f"spare: cells lie within {spreads[len(spreads) // 2]:.0f} um of their island centre in half the "
          f"islands, within {spreads[-1]:.0f} um in all")
    print(f"spare: farthest logic cell from an island centre {worst:.1f} um, "
          f"{dense_left.bit_count()} ring, control and sequencer cells beyond {args.dense_radius:g} um")

    # Commands for the router: spacers out, spares in, inputs to the nearest tie
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/spare_cells/plan_islands.py from the routed layout\n")
        for number, island in enumerate(islands):
            prefix = f"spare_{number:02d}"
            ties = {"lo": [], "hi": []}
            pins = {"lo": [], "hi": []}
            for function, master, start, y, members in island["cells"]:
                for spacer in members:
                    tcl.write(f"spare_remove {spacer[3]}\n")
                tcl.write(f"spare_place {prefix}_{function} {master} {start} {y} {rows[y]}\n")
                if function.startswith("tie_"):
                    ties[function[4:6]].append((f"{prefix}_{function}", start, y))
                for entry in mix:
                    if entry[0] == function:
                        pins["lo"] += [(f"{prefix}_{function}", pin, start, y) for pin in entry[2]]
                        pins["hi"] += [(f"{prefix}_{function}", pin, start, y) for pin in entry[3]]
            for level in ("lo", "hi"):
                loads = collections.Counter()
                for inst, pin, start, y in pins[level]:
                    options = [tie for tie in sorted(ties[level], key=lambda tie: (abs(tie[1] - start) + abs(tie[2] - y),
                                                                                   tie[0]))
                               if loads[tie[0]] < args.tie_loads]
                    if not options:
                        raise SystemExit(f"spare: no tie with room for {inst}/{pin}")
                    tie = options[0][0]
                    loads[tie] += 1
                    tcl.write(f"spare_tie {prefix}_{level}{tie[-1]} {tie} {inst} {pin}\n")

    with open(args.table, "w") as table:
        table.write("island\tx_um\ty_um\tcells\tfarthest_cell_um\tdecap_taken\tplaced_for\tcells_by_function\n")
        for number, island in enumerate(islands):
            decap_count = sum(spacer[2] for item in island["cells"] for spacer in item[4])
            spread = max(abs((start + sizes[master][0] * units / 2) / units - island["centre"][0])
                         + abs((y + row_height / 2) / units - island["centre"][1])
                         for _, master, start, y, _ in island["cells"])
            functions = collections.Counter(re.sub(r"^(tie_(lo|hi))\d+$", r"\1", item[0]) for item in island["cells"])
            table.write(f"spare_{number:02d}\t{island['centre'][0]:.1f}\t{island['centre'][1]:.1f}\t"
                        f"{len(island['cells'])}\t{spread:.1f}\t{decap_count}\t{'dense' if island['dense'] else 'cover'}\t"
                        + " ".join(f"{name}:{count}" for name, count in sorted(functions.items())) + "\n")


if __name__ == "__main__":
    main()
