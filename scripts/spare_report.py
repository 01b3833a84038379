#!/usr/bin/env python3
"""Spare report of a routed layout: register distances to spares, free tracks around each group and pin access."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

KINDS = "nand2 nor2 and2 xor2 mux2 aoi21 oai21 inv buf delay flop"
TIES = "tiehi tielo"
LAYERS = ("Metal2", "Metal3", "Metal4")
PLAN_COLUMNS = ["group", "unit", "registers", "centre_x_um", "centre_y_um", "instance", "kind", "master",
                "x_um", "y_um", "orient"]
ROTATED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "COVER"}


class ReportError(Exception):
    pass


def readable(path):
    if not Path(path).is_file():
        raise ReportError(f"no readable file {path}")
    return Path(path)


def read_rows(path, columns):
    """Rows of a CSV file with # comment lines, whose header must be exactly the given columns."""
    lines = [line for line in readable(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise ReportError(f"{path} is empty")
    reader = csv.reader(lines)
    header = next(reader)
    if header != columns:
        raise ReportError(f"{path} has the columns {','.join(header)}, expected {','.join(columns)}")
    rows = []
    for number, row in enumerate(reader, start=2):
        if len(row) != len(columns):
            raise ReportError(f"{path}: line {number} of the table has {len(row)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, row)))
    if not rows:
        raise ReportError(f"{path} has a header and no rows")
    return rows


def read_sizes(paths):
    """{master: (width, height)} in um from the LEF macros."""
    sizes = {}
    for path in paths:
        text = readable(path).read_text(errors="replace")
        for macro in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"^[ \t]*SIZE[ \t]+([\d.]+)[ \t]+BY[ \t]+([\d.]+)[ \t]*;", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise ReportError(f"no macro sizes in {' '.join(map(str, paths))}")
    return sizes


def read_components(path):
    """Die box and {instance: (master, status, x, y, orient)} in um from a DEF."""
    text = readable(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise ReportError(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    dbu = float(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ReportError(f"{path}: unparsed component statement '{' '.join(tokens[:8])}'")
        name, master = tokens[1].replace("\\", ""), tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in PLACED | {"UNPLACED"} and index > 0 and tokens[index - 1] == "+":
                status = token
                if token in PLACED:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise ReportError(f"{path}: unparsed placement of {name}")
                    x, y, orient = int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu, tokens[index + 5]
        components[name] = (master, status, x, y, orient)
    if not components:
        raise ReportError(f"{path} has no components")
    if len(components) != int(section.group(1)):
        raise ReportError(f"{path} declares {section.group(1)} components and holds {len(components)}")
    box = tuple(int(value) / dbu for value in die.groups())
    return box, components


def centre(path, sizes, components, name):
    """Centre of a placed instance in um."""
    if name not in components:
        raise ReportError(f"{name} is not in {path}")
    master, status, x, y, orient = components[name]
    if status not in PLACED:
        raise ReportError(f"{name} is {status.lower()} in {path}")
    if master not in sizes:
        raise ReportError(f"no LEF size for {master} of {name}")
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2, x, y, x + width, y + height


def percentile(values, share):
    """Nearest-rank percentile of a non-empty list."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def read_gcells(path):
    """Die box, grid lines and {layer: (direction, {(column, row): (capacity, usage)})} of the router's dump."""
    die, grid_x, grid_y, layers = None, None, None, {}
    for number, line in enumerate(readable(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(",")
        try:
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "grid_x":
                grid_x = [float(value) for value in fields[1:]]
            elif fields[0] == "grid_y":
                grid_y = [float(value) for value in fields[1:]]
            elif fields[0] == "gcell" and len(fields) == 7:
                layer, direction = fields[1], fields[2]
                entry = layers.setdefault(layer, (direction, {}))
                entry[1][(int(fields[3]), int(fields[4]))] = (int(fields[5]), int(fields[6]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ReportError(f"{path}: unparsed line {number}: {line[:80]}")
    if die is None or not grid_x or not grid_y:
        raise ReportError(f"{path} has no die or gcell grid lines")
    for layer in LAYERS:
        if layer not in layers:
            raise ReportError(f"{path} has no gcells on {layer}")
        direction, cells = layers[layer]
        if direction not in ("horizontal", "vertical"):
            raise ReportError(f"{path}: {layer} has the direction {direction}")
        if len(cells) != len(grid_x) * len(grid_y):
            raise ReportError(f"{path}: {layer} has {len(cells)} gcells, the grid {len(grid_x)} x {len(grid_y)}")
        if not any(capacity for capacity, _ in cells.values()) or not any(usage for _, usage in cells.values()):
            raise ReportError(f"{path}: {layer} has no capacity or no usage, so it holds no global route")
    return die, grid_x, grid_y, layers


def span(lines, low, high, end):
    """Indices of the gcells whose extent [lines[i], lines[i+1] or end) overlaps [low, high]."""
    bounds = lines + [end]
    return [index for index in range(len(lines)) if bounds[index] < high and bounds[index + 1] > low]


def window_tracks(direction, cells, columns, rows):
    """Mean capacity and usage of the cuts across the layer's direction, and the least free cut."""
    if direction == "vertical":
        cuts = [[cells[(column, row)] for column in columns] for row in rows]
    else:
        cuts = [[cells[(column, row)] for row in rows] for column in columns]
    capacity = [sum(cell[0] for cell in cut) for cut in cuts]
    usage = [sum(cell[1] for cell in cut) for cut in cuts]
    return (sum(capacity) / len(cuts), sum(usage) / len(cuts),
            min(total - used for total, used in zip(capacity, usage)), len(cuts[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="spare plan of the spare step")
    parser.add_argument("--units", required=True, help="registers of each spare unit")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--gcells", required=True, help="gcell capacity and usage of the global router")
    parser.add_argument("--router", required=True, help="where the gcell figures come from, for the report")
    parser.add_argument("--window-gcells", type=int, default=2, help="gcells added on each side of a group")
    parser.add_argument("--kinds", default=KINDS, help="spare types to report")
    parser.add_argument("--ties", default=TIES, help="tie cell types of a group, not reported")
    parser.add_argument("--tech-lef", help="technology LEF; with it the report also counts spare pins without a Via1 site")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    if args.window_gcells < 0:
        raise ReportError("the window cannot be negative")
    kinds = args.kinds.split()
    ties = args.ties.split()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.layout)
    plan = read_rows(args.plan, PLAN_COLUMNS)
    unit_rows = read_rows(args.units, ["unit", "register"])

    # Spares as placed in the layout
    spares = {kind: [] for kind in kinds}
    groups = {}
    problems = {}
    for row in plan:
        kind, name = row["kind"], row["instance"].replace("\\", "")
        if kind not in kinds and kind not in ties:
            raise ReportError(f"{args.plan}: {name} has the type {kind}, which is neither reported nor a tie")
        if name not in components:
            problem = "missing"
        elif components[name][0] != row["master"]:
            problem = f"{components[name][0]} instead of {row['master']}"
        elif components[name][1] not in PLACED:
            problem = components[name][1].lower()
        else:
            problem = None
        if problem:
            problems.setdefault((kind, problem), []).append(name)
            continue
        place = centre(args.layout, sizes, components, name)
        groups.setdefault(row["group"], {"unit": row["unit"], "cells": []})["cells"].append(place)
        if kind in spares:
            spares[kind].append(place[:2])
    if problems:
        (kind, problem), names = next(iter(problems.items()))
        raise ReportError(f"{len(names)} {kind} spares of the plan are {problem} in {args.layout} "
                          f"({names[0]} first), {sum(map(len, problems.values()))} spares in all")
    for kind in kinds:
        if not spares[kind]:
            raise ReportError(f"{args.plan} has no {kind} spare")

    # Registers of each unit
    units = {}
    for row in unit_rows:
        name = row["register"].replace("\\", "")
        units.setdefault(row["unit"], {})[name] = centre(args.layout, sizes, components, name)[:2]
    plan_units = {group["unit"] for group in groups.values()}
    if set(units) != plan_units:
        raise ReportError(f"units with groups ({' '.join(sorted(plan_units))}) and units with registers "
                          f"({' '.join(sorted(units))}) differ")

    def nearest(point, kind):
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in spares[kind])

    distances = {}
    for unit, registers in units.items():
        distances[unit] = {kind: [nearest(point, kind) for point in registers.values()] for kind in kinds}
    everyone = {}
    for registers in units.values():
        everyone.update(registers)
    block = {kind: [nearest(point, kind) for point in everyone.values()] for kind in kinds}
    farthest = max(((block[kind][index], kind, name) for kind in kinds for index, name in enumerate(everyone)))

    # Tracks around each group
    grid_die, grid_x, grid_y, layers = read_gcells(args.gcells)
    if any(abs(a - b) > 0.01 for a, b in zip(grid_die, die)):
        raise ReportError(f"the die of {args.gcells} differs from that of {args.layout}")
    pitch_x = min(b - a for a, b in zip(grid_x, grid_x[1:]))
    pitch_y = min(b - a for a, b in zip(grid_y, grid_y[1:]))
    tracks = {}
    for name, group in groups.items():
        box = (min(cell[2] for cell in group["cells"]), min(cell[3] for cell in group["cells"]),
               max(cell[4] for cell in group["cells"]), max(cell[5] for cell in group["cells"]))
        margin_x, margin_y = args.window_gcells * pitch_x, args.window_gcells * pitch_y
        window = (max(die[0], box[0] - margin_x), max(die[1], box[1] - margin_y),
                  min(die[2], box[2] + margin_x), min(die[3], box[3] + margin_y))
        columns = span(grid_x, window[0], window[2], die[2])
        rows = span(grid_y, window[1], window[3], die[3])
        if not columns or not rows:
            raise ReportError(f"the window of {name} covers no gcell")
        figures = {layer: window_tracks(layers[layer][0], layers[layer][1], columns, rows) for layer in LAYERS}
        tracks[name] = (group["unit"], len(group["cells"]), window, len(columns), len(rows), figures)

    # Free tracks per gcell of width, in the windows and over the die
    density = {}
    for layer in LAYERS:
        free = sum(capacity - usage for capacity, usage in layers[layer][1].values())
        windows = [(figures[layer][0] - figures[layer][1]) / figures[layer][3] for *_, figures in tracks.values()]
        density[layer] = (sum(windows) / len(windows), free / len(grid_x) / len(grid_y))

    # Report
    lines = [
        f"spare report of {args.layout}",
        f"plan {args.plan}, units {args.units}",
        "",
        "Distances",
        "Manhattan distance in um from the centre of every register of a unit to the centre of the nearest",
        "spare of each type anywhere in the block, as placed in the routed DEF. p95 is the nearest-rank",
        "95th percentile.",
        "",
    ]
    for title, measure in (("largest", max), ("95th percentile", lambda values: percentile(values, 0.95))):
        lines.append(f"{title} (um)")
        lines.append(f"{'unit':<14} {'registers':>9} " + " ".join(f"{kind:>7}" for kind in kinds) + f" {'worst':>7}")
        for unit in sorted(units):
            values = [measure(distances[unit][kind]) for kind in kinds]
            lines.append(f"{unit:<14} {len(units[unit]):>9} " + " ".join(f"{value:7.1f}" for value in values)
                         + f" {max(values):7.1f}")
        values = [measure(block[kind]) for kind in kinds]
        lines.append(f"{'block':<14} {len(everyone):>9} " + " ".join(f"{value:7.1f}" for value in values)
                     + f" {max(values):7.1f}")
        lines.append("")
    lines.append(f"farthest register: {farthest[2]} is {farthest[0]:.1f} um from the nearest {farthest[1]} spare")
    lines.append("")

    lines += [
        "Free tracks",
        f"From {args.router}, on a grid of {pitch_x:.2f} x {pitch_y:.2f} um gcells. A group's window is the",
        f"bounding box of its cells widened by {args.window_gcells} gcells on each side and taken in whole gcells.",
        "Tracks are counted across the window in the layer's direction (Metal2 and Metal4 vertical, Metal3",
        "horizontal), as the mean over the window's gcell rows or columns, and min is the least free of them.",
        "Used tracks include those that the router holds back by its layer adjustments and for obstructions,",
        "so free is what it could still assign.",
        "",
    ]
    header = f"{'group':<22} {'cells':>5} {'window (um)':<34} {'gcells':<7}"
    for layer in LAYERS:
        header += f" | {layer:<6} {'tracks':>6} {'used':>6} {'free':>6} {'min':>4}"
    lines.append(header)
    least = {layer: None for layer in LAYERS}
    for name in sorted(tracks, key=lambda group: (tracks[group][0], group)):
        unit, count, window, columns, rows, figures = tracks[name]
        line = (f"{name:<22} {count:>5} ({window[0]:6.1f}, {window[1]:6.1f}) to ({window[2]:6.1f}, {window[3]:6.1f})"
                f" {columns:>2} x {rows:<2}")
        for layer in LAYERS:
            capacity, usage, low, _ = figures[layer]
            line += f" | {'':<6} {capacity:6.1f} {usage:6.1f} {capacity - usage:6.1f} {low:4d}"
            if least[layer] is None or capacity - usage < least[layer][0]:
                least[layer] = (capacity - usage, name)
        lines.append(line)
    lines.append("")
    for layer in LAYERS:
        mean = sum(figures[layer][0] - figures[layer][1] for *_, figures in tracks.values()) / len(tracks)
        lines.append(f"{layer}: {mean:.1f} free tracks across a group's window on average, least {least[layer][0]:.1f}"
                     f" at {least[layer][1]}; {density[layer][0]:.2f} free per gcell of width in the windows,"
                     f" {density[layer][1]:.2f} over the die with its RAMs and keep-out")

    # Pin access, whose target is no pin without a site
    if args.tech_lef:
        import spare_access
        try:
            results, summary = spare_access.count(plan, args.layout, args.tech_lef, args.lef)
        except spare_access.AccessError as error:
            raise ReportError(str(error))
        access_lines, shut = spare_access.report_lines(results, summary)
        lines += [""] + access_lines

    Path(args.out).write_text("\n".join(lines) + "\n")

    # Summary
    print(f"spare_report: {len(groups)} groups, {sum(len(group['cells']) for group in groups.values())} spares, "
          f"{len(everyone)} registers in {len(units)} units, report in {args.out}")
    print("spare_report: block largest / p95 um: " + ", ".join(
        f"{kind} {max(block[kind]):.1f}/{percentile(block[kind], 0.95):.1f}" for kind in kinds))
    print(f"spare_report: farthest register {farthest[0]:.1f} um from a {farthest[1]} spare")
    print("spare_report: free tracks around a group, mean / least: " + ", ".join(
        f"{layer} {sum(f[layer][0] - f[layer][1] for *_, f in tracks.values()) / len(tracks):.1f}"
        f"/{least[layer][0]:.1f}" for layer in LAYERS))
    if args.tech_lef:
        print(f"spare_report: pin access, {len(shut)} of {len(results)} spare pins without a Via1 site (target none)")
        for pin in shut:
            print(f"spare_report: no Via1 site on {pin['instance']}.{pin['pin']}, {pin['reason']}")
        if shut:
            raise ReportError(f"{len(shut)} spare pins have no Via1 site, {shut[0]['instance']}.{shut[0]['pin']} "
                              f"first, see {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL spare_report: {error}")
        sys.exit(1)
