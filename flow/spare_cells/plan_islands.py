#!/usr/bin/env python3
"""Spare cell islands of a routed or a globally placed layout"""

import argparse
import bisect
import collections
import math
import re

import numpy

SPACER = re.compile(r"sg13g2_(fill|decap)_")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_|^RM_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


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


def read_layout(path):
    """Units, rows, placed components, and the boxes of regions and placement blockages"""
    rows = []
    cells = []
    boxes = []
    units = 1000.0
    section = None
    rectangle = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, status, int(x), int(y), orient))
            elif section == "REGIONS" or (section == "BLOCKAGES" and "PLACEMENT" in words):
                boxes += [tuple(int(value) for value in match.groups()) for match in rectangle.finditer(line)]
            elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((words[1], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
    return units, rows, cells, boxes


def read_def(path):
    units, rows, cells, _ = read_layout(path)
    return units, {y: orient for _, _, y, orient, _, _ in rows}, [(name, master, x, y, orient)
                                                                  for name, master, _, x, y, orient in cells]


def island_items(mix, sizes, tie_loads):
    """The cells of one island: the mix, and ties with room for one more load each, widest first"""
    low_pins = sum(len(low) for _, _, low, _ in mix)
    high_pins = sum(len(high) for _, _, _, high in mix)
    items = [(function, master) for function, master, _, _ in mix]
    items += [(f"tie_lo{n}", "sg13g2_tielo") for n in range(math.ceil(low_pins / tie_loads))]
    items += [(f"tie_hi{n}", "sg13g2_tiehi") for n in range(math.ceil(high_pins / tie_loads))]
    items.sort(key=lambda item: (-sizes[item[1]][0], item[0]))
    return items


def near_flops(logic, flops, reach):
    """Indices of the logic cells within reach of a flip-flop"""
    found = set()
    grid = collections.defaultdict(list)
    for x, y in flops:
        grid[(int(x // reach), int(y // reach))].append((x, y))
    for index, (x, y) in enumerate(logic):
        gx, gy = int(x // reach), int(y // reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if any(abs(fx - x) + abs(fy - y) <= reach for fx, fy in grid.get((gx + dx, gy + dy), [])):
                    found.add(index)
    return found


# Island centres: the fewest that leave no cell farther than the radius, by
# k-centre refinement. In u = x + y, v = x - y the Manhattan distance is the
# larger of |du| and |dv|, so the best centre of a group of cells is the
# middle of their box in u and v.
def refine(u_all, v_all, members, fixed, count, rounds=60):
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


def fewest(u_all, v_all, members, fixed, radius):
    """Bisect on the count of centres"""
    low, high = 0, 1
    found = None
    while True:
        largest, centres = refine(u_all, v_all, members, fixed, high)
        if largest <= radius:
            found = centres
            break
        low, high = high, high * 2
    while high - low > 1:
        middle = (low + high) // 2
        largest, centres = refine(u_all, v_all, members, fixed, middle)
        if largest <= radius:
            high, found = middle, centres
        else:
            low = middle
    return found


def to_xy(centre):
    return ((centre[0] + centre[1]) / 2, (centre[0] - centre[1]) / 2)


def spread_of(island, sizes, units, row_height):
    """Distance of the island's farthest cell from its centre, in um"""
    return max(abs((start + sizes[master][0] * units / 2) / units - island["centre"][0])
               + abs((y + row_height / 2) / units - island["centre"][1])
               for _, master, start, y, _ in island["cells"])


def write_plan(path, source, islands, mix, rows, tie_loads):
    """Commands for the router: spacers out, spares in, inputs to the nearest tie"""
    with open(path, "w") as tcl:
        tcl.write(f"# Generated by flow/spare_cells/plan_islands.py from the {source} layout\n")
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
                               if loads[tie[0]] < tie_loads]
                    if not options:
                        raise SystemExit(f"spare: no tie with room for {inst}/{pin}")
                    tie = options[0][0]
                    loads[tie] += 1
                    tcl.write(f"spare_tie {prefix}_{level}{tie[-1]} {tie} {inst} {pin}\n")


def write_table(path, islands, sizes, units, row_height):
    with open(path, "w") as table:
        table.write("island\tx_um\ty_um\tcells\tfarthest_cell_um\tdecap_taken\tplaced_for\tcells_by_function\n")
        for number, island in enumerate(islands):
            decap_count = sum(spacer[2] for item in island["cells"] for spacer in item[4])
            spread = spread_of(island, sizes, units, row_height)
            functions = collections.Counter(re.sub(r"^(tie_(lo|hi))\d+$", r"\1", item[0]) for item in island["cells"])
            table.write(f"spare_{number:02d}\t{island['centre'][0]:.1f}\t{island['centre'][1]:.1f}\t"
                        f"{len(island['cells'])}\t{spread:.1f}\t{decap_count}\t{'dense' if island['dense'] else 'cover'}\t"
                        + " ".join(f"{name}:{count}" for name, count in sorted(functions.items())) + "\n")


def plan_routed(args, mix, sizes):
    """Islands in the fill and decap cells of a routed layout"""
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


    items = island_items(mix, sizes, args.tie_loads)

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
    dense_set = near_flops(logic, dense_flops, args.dense_reach)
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

    # Island centres. Each takes the nearest site that holds a whole island,
    # so the refinement aims 12 um inside the radius.
    points = numpy.array(logic)
    u_all = points[:, 0] + points[:, 1]
    v_all = points[:, 0] - points[:, 1]

    def nearest_candidate(point, used):
        return min((island for island in candidates if island["site"] not in used),
                   key=lambda island: abs(island["centre"][0] - point[0]) + abs(island["centre"][1] - point[1]))

    all_members = numpy.arange(len(logic))
    cover_centres = fewest(u_all, v_all, all_members, [], args.radius - 12.0)
    dense_members = numpy.array(sorted(dense_set), dtype=int)
    dense_centres = []
    if len(dense_members):
        dense_centres = fewest(u_all, v_all, dense_members, cover_centres, args.dense_radius - 12.0)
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
    spreads = sorted(spread_of(island, sizes, units, row_height) for island in islands)
    print(f"spare: cells lie within {spreads[len(spreads) // 2]:.0f} um of their island centre in half the "
          f"islands, within {spreads[-1]:.0f} um in all")
    print(f"spare: farthest logic cell from an island centre {worst:.1f} um, "
          f"{dense_left.bit_count()} ring, control and sequencer cells beyond {args.dense_radius:g} um")

    write_plan(args.tcl, "routed", islands, mix, rows, args.tie_loads)
    write_table(args.table, islands, sizes, units, row_height)


def plan_placed(args, mix, sizes):
    """Islands as blocks of whole rows in a globally placed layout, at spots with room"""
    units, rows, cells, boxes = read_layout(args.def_file)
    for master in [entry[1] for entry in mix] + ["sg13g2_tielo", "sg13g2_tiehi"]:
        if master not in sizes:
            raise SystemExit(f"spare: no LEF size for {master}")
    if not rows or not cells:
        raise SystemExit(f"spare: no rows or components in {args.def_file}")
    if any(name.startswith("spare_") for name, *_ in cells):
        raise SystemExit("spare: the layout already holds spare cells")
    row_height = round(sizes["sg13g2_tielo"][1] * units)
    bin_size = round(10.0 * units)

    # Logic cells, their area in 10 um bins, and what the rows must avoid
    logic = []
    dense_flops = []
    cell_area = collections.Counter()
    obstacles = list(boxes)
    for name, master, status, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"spare: no LEF size for {master}")
        width, height = (round(size * units) for size in sizes[master])
        if status != "PLACED":
            obstacles.append((x, y, x + width, y + height))
        if NOT_LOGIC.match(master):
            continue
        centre = ((x + width / 2) / units, (y + height / 2) / units)
        logic.append(centre)
        cell_area[(int(centre[0] * units) // bin_size, int(centre[1] * units) // bin_size)] += width * height
        if "df" in master and name.split(".")[0] in args.dense_units:
            dense_flops.append(centre)
    print(f"spare: {len(logic)} logic cells, {len(dense_flops)} flip-flops of "
          f"{' '.join(args.dense_units) or 'no unit'}, {len(obstacles)} fixed cells, regions and blockages")

    # Free stretches of the rows, and the row area in the bins
    free = collections.defaultdict(list)
    row_area = collections.Counter()
    orients = {}
    for name, x, y, orient, sites, step in rows:
        stretches = [(x, x + sites * step)]
        for x1, y1, x2, y2 in obstacles:
            if y1 < y + row_height and y2 > y:
                stretches = [piece for start, end in stretches
                             for piece in ([(start, end)] if x1 >= end or x2 <= start
                                           else [(start, min(end, x1)), (max(start, x2), end)])
                             if piece[1] > piece[0]]
        for start, end in stretches:
            free[y].append((start, end, x % step, step))
            for column in range(start // bin_size, (end - 1) // bin_size + 1):
                overlap = min(end, (column + 1) * bin_size) - max(start, column * bin_size)
                row_area[(column, (y + row_height // 2) // bin_size)] += overlap * row_height
        orients[y] = orient
    row_ys = sorted(free)

    # Points on every row, every 10 um
    # Repair, hold buffers and the clock tree also put cells where global
    # placement left the rows empty (at ports, at macro pins and in the
    # channels kept for routing), and each of them needs an island within
    # reach as well.
    spots = []
    for name, x, y, orient, sites, step in rows:
        end = x + sites * step
        spots += [(spot / units, (y + row_height / 2) / units) for spot in [*range(x + bin_size // 2, end, bin_size), end]]
    print(f"spare: {len(spots)} points on the rows")

    # Cells that global placement left off the rows (over a macro or in a
    # margin) will be legalized onto the nearest row: count them there
    row_spans = collections.defaultdict(list)
    for name, x, y, orient, sites, step in rows:
        row_spans[y // row_height].append((x, x + sites * step))
    spot_array = numpy.array(spots)
    snapped = 0
    for index, (px, py) in enumerate(logic):
        ux, uy = px * units, py * units
        if any(start <= ux <= end for start, end in row_spans.get(int(uy) // row_height, [])):
            continue
        nearest = numpy.argmin(numpy.abs(spot_array[:, 0] - px) + numpy.abs(spot_array[:, 1] - py))
        logic[index] = tuple(spot_array[nearest])
        snapped += 1
    print(f"spare: {snapped} cells off the rows counted at the nearest row point")

    def density(x1, y1, x2, y2):
        """Cell area over row area in the bins of a box and those around it"""
        area = room = 0
        for column in range(x1 // bin_size - 1, x2 // bin_size + 2):
            for line in range(y1 // bin_size - 1, y2 // bin_size + 2):
                area += cell_area.get((column, line), 0)
                room += row_area.get((column, line), 0)
        return area / room if room else 1.0

    # Lay the island out in rows of about equal width, in fewer rows where
    # a channel between macros is narrower
    layouts = {}
    for count in {args.island_rows, 2}:
        lines = [[] for _ in range(count)]
        widths = [0] * count
        for function, master in island_items(mix, sizes, args.tie_loads):
            index = widths.index(min(widths))
            lines[index].append((function, master))
            widths[index] += round(sizes[master][0] * units)
        layouts[count] = (lines, widths, max(widths), count * row_height)
    gap = round(args.island_gap * units)
    taken = []

    def place(target, search, count):
        """The cheapest block near a target, by distance and by the density it displaces"""
        lines, widths, block_width, block_height = layouts[count]
        tx, ty = round(target[0] * units), round(target[1] * units)
        best = None
        first = bisect.bisect_left(row_ys, ty - search - block_height)
        last = bisect.bisect_right(row_ys, ty + search)
        for index in range(first, last):
            ys = row_ys[index:index + count]
            if len(ys) < count or ys[-1] - ys[0] != (count - 1) * row_height:
                continue
            cy = ys[0] + block_height / 2
            if abs(cy - ty) > search:
                continue
            common = [(start, end, origin, step) for start, end, origin, step in free[ys[0]]]
            for y in ys[1:]:
                common = [(max(start, other[0]), min(end, other[1]), origin, step)
                          for start, end, origin, step in common for other in free[y]
                          if other[2] == origin and other[3] == step and min(end, other[1]) > max(start, other[0])]
            for start, end, origin, step in common:
                low = origin + math.ceil((max(start, tx - search - block_width // 2) - origin) / step) * step
                high = origin + math.floor((min(end - block_width, tx + search - block_width // 2) - origin) / step) * step
                if low > high:
                    continue
                near = origin + round((tx - block_width / 2 - origin) / step) * step
                xs = {min(max(near, low), high)} | set(range(low, high + 1, 10 * step))
                for x in xs:
                    box = (x, ys[0], x + block_width, ys[0] + block_height)
                    if any(box[0] < other[2] + gap and box[2] > other[0] - gap and box[1] < other[3] + gap
                           and box[3] > other[1] - gap for other in taken):
                        continue
                    cost = (abs(x + block_width / 2 - tx) + abs(cy - ty)) / units + args.density_cost * density(*box)
                    if best is None or cost < best[0]:
                        best = (cost, x, ys, step)
        if best is None:
            return None
        cost, x, ys, step = best
        taken.append((x, ys[0], x + block_width, ys[0] + block_height))
        placed = []
        for line, width, y in zip(lines, widths, ys):
            left = x + (block_width - width) // (2 * step) * step
            for function, master in line:
                placed.append((function, master, left, y, []))
                left += round(sizes[master][0] * units)
        return placed

    def centre_of(placed):
        x = sum(start + sizes[master][0] * units / 2 for _, master, start, _, _ in placed) / len(placed)
        y = sum(y + row_height / 2 for _, _, _, y, _ in placed) / len(placed)
        return x / units, y / units

    islands = []

    def add_island(centre, dense):
        for search in (args.search, 2 * args.search, 4 * args.search, 8 * args.search):
            for count in (args.island_rows, 2):
                placed = place(to_xy(centre), round(search * units), count)
                if placed is not None:
                    islands.append({"centre": centre_of(placed), "cells": placed, "dense": dense})
                    return
        raise SystemExit("spare: no room for an island near ({:.0f}, {:.0f})".format(*to_xy(centre)))

    # Island centres, 12 um inside the reach as on the routed layout
    points = numpy.array(logic + spots)
    u_all = points[:, 0] + points[:, 1]
    v_all = points[:, 0] - points[:, 1]
    all_members = numpy.arange(len(points))
    dense_members = numpy.array(sorted(near_flops(logic, dense_flops, args.dense_reach)), dtype=int)
    cover_centres = fewest(u_all, v_all, all_members, [], args.radius - 12.0)
    dense_centres = []
    if len(dense_members):
        dense_centres = fewest(u_all, v_all, dense_members, cover_centres, args.dense_radius - 12.0)
    for centre in dense_centres:
        add_island(centre, True)
    for centre in cover_centres:
        add_island(centre, False)
    print(f"spare: the cover takes {len(islands)} islands, {len(dense_centres)} of them for the dense units")

    # Add islands where a block moved too far from its centre
    # The blocks keep a margin to the reach, because repair and legalization
    # still move the logic cells a little.
    for _ in range(10):
        island_u = numpy.array([island["centre"][0] + island["centre"][1] for island in islands])
        island_v = numpy.array([island["centre"][0] - island["centre"][1] for island in islands])
        reach = numpy.maximum(numpy.abs(u_all[:, None] - island_u[None, :]),
                              numpy.abs(v_all[:, None] - island_v[None, :])).min(axis=1)
        far = all_members[reach > args.radius - args.margin]
        far_dense = dense_members[reach[dense_members] > args.dense_radius - args.margin]
        if not len(far) and not len(far_dense):
            break
        fixed = list(zip(island_u, island_v))
        if len(far):
            for centre in fewest(u_all, v_all, far, fixed, args.radius - 12.0):
                add_island(centre, False)
        else:
            for centre in fewest(u_all, v_all, far_dense, fixed, args.dense_radius - 12.0):
                add_island(centre, True)
    else:
        raise SystemExit(f"spare: {len(far)} logic cells and {len(far_dense)} dense ones still lack an island")

    # Number the islands from south-west to north-east
    islands.sort(key=lambda island: (round(island["centre"][1] / 50), island["centre"][0]))
    spreads = sorted(spread_of(island, sizes, units, row_height) for island in islands)
    densities = [density(*box) for box in taken]
    shapes = collections.Counter(len({y for _, _, _, y, _ in island["cells"]}) for island in islands)
    print(f"spare: {len(islands)} islands ({sum(island['dense'] for island in islands)} for the ring, control and "
          f"sequencer cells), {sum(len(island['cells']) for island in islands)} cells, "
          + ", ".join(f"{shapes[count]} in {count} rows" for count in sorted(shapes, reverse=True)))
    print(f"spare: cells lie within {spreads[-1]:.1f} um of their island centre, "
          f"placed cell density under the blocks {min(densities):.2f} to {max(densities):.2f}")
    print(f"spare: farthest logic cell or point from an island centre {reach.max():.1f} um, farthest dense cell "
          f"{reach[dense_members].max() if len(dense_members) else 0.0:.1f} um")

    write_plan(args.tcl, "globally placed", islands, mix, orients, args.tie_loads)
    write_table(args.table, islands, sizes, units, row_height)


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
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--island-rows", type=int, default=3)
    parser.add_argument("--island-gap", type=float, default=4.0)
    parser.add_argument("--search", type=float, default=20.0)
    parser.add_argument("--density-cost", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    mix = read_mix(args.mix)
    sizes = read_lef_sizes(args.lef)
    if args.placed:
        plan_placed(args, mix, sizes)
    else:
        plan_routed(args, mix, sizes)


if __name__ == "__main__":
    main()
