#!/usr/bin/env python3
"""Spare pins of a routed DEF without a Via1 site that a metal-only change could use."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

TIE_KINDS = ("tiehi", "tielo")
PLACED = {"PLACED", "FIXED", "COVER"}
CUT_LAYER = "Via1"
PAD_LAYER = "Metal1"
TOP_LAYER = "Metal2"
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}

# Search grid of the Via1 centre, as the metal-only change stepped it
STEP = 10
# Raster of the pin's Metal1, fine enough for every LEF and via edge
RASTER = 5
# Shapes are kept only this far around a spare pin, in database units.
MARGIN = 2000
BUCKET = 4000


class AccessError(Exception):
    pass


def readable(path):
    if not Path(path).is_file():
        raise AccessError(f"no readable file {path}")
    return Path(path).read_text(errors="replace")


# Technology LEF
def lef_statements(text):
    """Lines of a LEF without comments, each split into tokens."""
    for line in text.splitlines():
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if tokens:
            yield tokens


def read_tech(path, dbu):
    """Layers in order, the two spacings, each layer's width and the DEFAULT vias from Metal1."""
    layers, kinds, widths, spacing, vias = [], {}, {}, {}, {}
    layer, via, via_layer, skipped = None, None, None, None
    for tokens in lef_statements(readable(path)):
        keyword = tokens[0].upper()
        if skipped is not None:
            if keyword == "END" and len(tokens) > 1 and tokens[1] == skipped:
                skipped = None
            continue
        if via is not None:
            if keyword == "END":
                via = None
            elif keyword == "LAYER":
                via_layer = tokens[1]
            elif keyword == "RECT":
                values = [float(value) for value in tokens[1:5]]
                vias[via]["boxes"].append((via_layer, *[round(value * dbu) for value in values]))
            continue
        if layer is not None:
            if keyword == "END" and len(tokens) > 1 and tokens[1] == layer:
                layer = None
            elif keyword == "TYPE":
                kinds[layer] = tokens[1].upper()
            elif keyword == "WIDTH" and kinds.get(layer) == "ROUTING" and layer not in widths:
                widths[layer] = round(float(tokens[1]) * dbu)
            elif keyword == "SPACING" and len(tokens) == 3 and layer not in spacing:
                spacing[layer] = round(float(tokens[1]) * dbu)
            elif keyword == "WIDTH" and tokens[1] == "0.00" and layer not in spacing:
                spacing[layer] = round(float(tokens[2]) * dbu)
            continue
        if keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(tokens) >= 2:
            skipped = tokens[1]
        elif keyword in ("PROPERTYDEFINITIONS", "SPACING", "UNITS"):
            skipped = keyword
        elif keyword == "LAYER" and len(tokens) >= 2:
            layer = tokens[1]
            layers.append(layer)
        elif keyword == "VIA" and len(tokens) >= 2:
            via = tokens[1]
            vias[via] = {"default": "DEFAULT" in (token.upper() for token in tokens[2:]), "boxes": []}
    for name in (PAD_LAYER, CUT_LAYER, TOP_LAYER):
        if name not in layers:
            raise AccessError(f"{path} has no layer {name}")
    for name in (CUT_LAYER, TOP_LAYER):
        if name not in spacing:
            raise AccessError(f"{path} gives no spacing of {name}")
    sites = []
    for name, via in sorted(vias.items()):
        by_layer = {}
        for layer_name, *box in via["boxes"]:
            by_layer.setdefault(layer_name, []).append(tuple(box))
        if not via["default"] or set(by_layer) != {PAD_LAYER, CUT_LAYER, TOP_LAYER}:
            continue
        if len(by_layer[PAD_LAYER]) != 1 or len(by_layer[TOP_LAYER]) != 1:
            raise AccessError(f"{path}: via {name} has more than one {PAD_LAYER} or {TOP_LAYER} box")
        sites.append({"name": name, "pad": by_layer[PAD_LAYER][0], "cuts": by_layer[CUT_LAYER],
                      "top": by_layer[TOP_LAYER][0]})
    if not sites:
        raise AccessError(f"{path} has no DEFAULT via from {PAD_LAYER} to {TOP_LAYER}")
    return layers, widths, spacing, vias, sites


# Cell LEFs
def read_cells(paths, dbu):
    """{master: {"size", "pins": {pin: (direction, use, [(layer, box)])}, "obs": [(layer, box)]}}"""
    cells = {}
    for path in paths:
        macro, pin, shapes, layer, skipped = None, None, None, None, None
        for tokens in lef_statements(readable(path)):
            keyword = tokens[0].upper()
            if skipped is not None:
                if keyword == "END" and len(tokens) > 1 and tokens[1].upper() == skipped:
                    skipped = None
                continue
            if macro is None:
                if keyword == "PROPERTYDEFINITIONS":
                    skipped = keyword
                elif keyword == "MACRO" and len(tokens) >= 2:
                    macro = {"size": None, "pins": {}, "obs": []}
                    pin, shapes = None, None
                    cells[tokens[1]] = macro
                    name = tokens[1]
                continue
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                macro = None
            elif keyword == "SIZE" and len(tokens) >= 4:
                macro["size"] = (round(float(tokens[1]) * dbu), round(float(tokens[3]) * dbu))
            elif keyword == "PIN" and len(tokens) >= 2:
                pin = [None, "SIGNAL", []]
                macro["pins"][tokens[1]] = pin
                shapes = pin[2]
            elif keyword == "OBS":
                shapes = macro["obs"]
            elif keyword == "DIRECTION" and pin is not None and shapes is pin[2]:
                pin[0] = tokens[1].upper()
            elif keyword == "USE" and pin is not None and shapes is pin[2]:
                pin[1] = tokens[1].upper()
            elif keyword == "LAYER" and shapes is not None:
                layer = tokens[1]
            elif keyword == "RECT" and shapes is not None:
                values = [token for token in tokens[1:] if token != ";"]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                box = [round(float(value) * dbu) for value in values[:4]]
                shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]),
                                       max(box[1], box[3]))))
            elif keyword == "POLYGON" and shapes is not None:
                raise AccessError(f"{path}: {name} has a polygon, which this count does not read")
    if not cells:
        raise AccessError(f"no macros in {' '.join(map(str, paths))}")
    return cells


def place(box, location, orient, size):
    """A master's box placed at a DEF location and orientation."""
    x, y = location
    width, height = size
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    if orient == "N":
        moved = [(x + a, y + b) for a, b in corners]
    elif orient == "S":
        moved = [(x + width - a, y + height - b) for a, b in corners]
    elif orient == "FN":
        moved = [(x + width - a, y + b) for a, b in corners]
    elif orient == "FS":
        moved = [(x + a, y + height - b) for a, b in corners]
    elif orient == "W":
        moved = [(x + height - b, y + a) for a, b in corners]
    elif orient == "E":
        moved = [(x + b, y + width - a) for a, b in corners]
    elif orient == "FW":
        moved = [(x + b, y + a) for a, b in corners]
    elif orient == "FE":
        moved = [(x + height - b, y + width - a) for a, b in corners]
    else:
        raise AccessError(f"unknown orientation {orient}")
    (a0, b0), (a1, b1) = moved
    return min(a0, a1), min(b0, b1), max(a0, a1), max(b0, b1)


# DEF
def def_section(text, name, path, required=True):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        if required:
            raise AccessError(f"{path} has no {name} section")
        return 0, []
    statements = [statement.split() for statement in found.group(2).split(";")]
    return int(found.group(1)), [tokens for tokens in statements if tokens]


def generated_via(tokens, name, path):
    """Boxes of a DEF via made by a via rule, centred on its origin."""
    options = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            options[key] = tokens[index + 2:end]
            index = end
        else:
            index += 1
    if "RECT" in options or "POLYGON" in options:
        raise AccessError(f"{path}: via {name} is given by shapes, which this count does not read")
    try:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
    except (KeyError, ValueError):
        raise AccessError(f"{path}: unparsed via {name}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x0, y0 = origin[0] - width // 2, origin[1] - height // 2
    boxes = [(bottom, (x0 - bottom_x + offset[0], y0 - bottom_y + offset[1],
                       x0 + width + bottom_x + offset[0], y0 + height + bottom_y + offset[1])),
             (top, (x0 - top_x + offset[2], y0 - top_y + offset[3],
                    x0 + width + top_x + offset[2], y0 + height + top_y + offset[3]))]
    for row in range(rows):
        for column in range(columns):
            cx = x0 + column * (cut_x + space_x)
            cy = y0 + row * (cut_y + space_y)
            boxes.append((cut, (cx, cy, cx + cut_x, cy + cut_y)))
    return boxes


class Shapes:
    """Metal2 and Via1 shapes near the spare pins, in buckets, each with the net it belongs to."""

    def __init__(self, wanted):
        self.wanted = wanted
        self.buckets = {}
        self.count = 0

    def add(self, layer, box, owner):
        x0, y0, x1, y1 = box
        hit = False
        for column in range(x0 // BUCKET, x1 // BUCKET + 1):
            for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                if (column, row) in self.wanted:
                    self.buckets.setdefault((column, row), []).append((layer, box, owner))
                    hit = True
        self.count += hit

    def near(self, box):
        x0, y0, x1, y1 = box
        found = {}
        for column in range((x0 - MARGIN) // BUCKET, (x1 + MARGIN) // BUCKET + 1):
            for row in range((y0 - MARGIN) // BUCKET, (y1 + MARGIN) // BUCKET + 1):
                for shape in self.buckets.get((column, row), ()):
                    found[id(shape)] = shape
        return list(found.values())


def segment(start, end, width, net, path):
    """Box of a path segment between two points, each with its extension."""
    (x0, y0, extend0), (x1, y1, extend1) = start, end
    half = width // 2
    if x0 != x1 and y0 != y1:
        raise AccessError(f"{path}: net {net} has a diagonal segment at ( {x0} {y0} )")
    if x0 == x1 and y0 == y1:
        return x0 - half, y0 - half, x0 + half, y0 + half
    if y0 == y1:
        (left, left_extend), (right, right_extend) = sorted([(x0, extend0), (x1, extend1)])
        return left - left_extend, y0 - half, right + right_extend, y0 + half
    (low, low_extend), (high, high_extend) = sorted([(y0, extend0), (y1, extend1)])
    return x0 - half, low - low_extend, x0 + half, high + high_extend


def read_wiring(tokens, start, special, net, widths, default_widths, vias, layers, keep, path):
    """Shapes of one net's wiring from tokens[start] (the layer after ROUTED), and the index after it."""
    index = start
    while index < len(tokens):
        layer = tokens[index]
        if layer not in layers:
            raise AccessError(f"{path}: net {net} has wiring on the unknown layer {layer}")
        index += 1
        width = widths.get(layer, 0)
        taper = False
        if special:
            width = int(tokens[index])
            index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                index += 1
                break
            if token == "+":
                if special and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if token == "TAPER":
                taper = True
                width = default_widths.get(layer, 0)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise AccessError(f"{path}: net {net} has the point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                if last is not None and not virtual:
                    keep(layer, segment(last, (x, y, extension), width, net, path), net)
                last = (x, y, extension)
                index = end + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise AccessError(f"{path}: net {net} has an unparsed RECT")
                keep(layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]), net)
                index += 7
            elif token in vias:
                if last is None:
                    raise AccessError(f"{path}: net {net} has the via {token} before any point")
                for via_layer, box in vias[token]:
                    keep(via_layer, (box[0] + last[0], box[1] + last[1], box[2] + last[0], box[3] + last[1]), net)
                via_layers = [name for name, _ in vias[token] if name in layers]
                routing = sorted({name for name in via_layers if name in widths}, key=layers.index)
                if layer in routing and len(routing) == 2:
                    layer = routing[1] if routing[0] == layer else routing[0]
                    if not special:
                        width = (default_widths if taper else widths).get(layer, 0)
                index += 1
            else:
                raise AccessError(f"{path}: net {net} has the unparsed wiring item '{token}'")
    return index


def read_layout(path, dbu_lef, layers, widths, tech_vias, cells, spares, tie_nets_of):
    """Placement, pin connections and the Metal2 and Via1 shapes around the spares of a DEF."""
    text = readable(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise AccessError(f"{path} has no UNITS")
    if int(units.group(1)) != dbu_lef:
        raise AccessError(f"{path} has {units.group(1)} units a micron, the count reads {dbu_lef}")

    vias = {name: [(layer, box) for layer, *box in via["boxes"]] for name, via in tech_vias.items()}
    for tokens in def_section(text, "VIAS", path, required=False)[1]:
        if tokens[0] != "-":
            raise AccessError(f"{path}: unparsed via statement '{' '.join(tokens[:6])}'")
        vias[tokens[1]] = generated_via(tokens[2:], tokens[1], path)
    rule_widths = {}
    for tokens in def_section(text, "NONDEFAULTRULES", path, required=False)[1]:
        rule = rule_widths.setdefault(tokens[1], dict(widths))
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                rule[tokens[index + 1]] = int(tokens[index + 3])

    declared, statements = def_section(text, "COMPONENTS", path)
    components = {}
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 3:
            raise AccessError(f"{path}: unparsed component statement '{' '.join(tokens[:8])}'")
        status, location, orient = "UNPLACED", None, None
        for index, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[index + 1] in PLACED:
                status = tokens[index + 1]
                location = (int(tokens[index + 3]), int(tokens[index + 4]))
                orient = tokens[index + 6]
        components[tokens[1]] = (tokens[2], status, location, orient)
    if len(components) != declared:
        raise AccessError(f"{path} declares {declared} components and holds {len(components)}")

    # The spares' pins and the buckets around them
    pins = []
    wanted = set()
    for instance, kind, master in spares:
        if instance not in components:
            raise AccessError(f"spare {instance} is not in {path}")
        placed_master, status, location, orient = components[instance]
        if placed_master != master:
            raise AccessError(f"spare {instance} is {placed_master} in {path}, the plan has {master}")
        if status not in PLACED:
            raise AccessError(f"spare {instance} is {status.lower()} in {path}")
        if master not in cells or cells[master]["size"] is None:
            raise AccessError(f"no LEF macro with a size for {master}")
        cell = cells[master]
        for pin, (direction, use, shapes) in cell["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            metal1 = [place(box, location, orient, cell["size"]) for layer, box in shapes if layer == PAD_LAYER]
            if not metal1:
                raise AccessError(f"{master} pin {pin} has no {PAD_LAYER} shape")
            pins.append({"instance": instance, "kind": kind, "master": master, "pin": pin,
                         "direction": direction, "metal1": metal1})
            x0 = min(box[0] for box in metal1) - MARGIN
            y0 = min(box[1] for box in metal1) - MARGIN
            x1 = max(box[2] for box in metal1) + MARGIN
            y1 = max(box[3] for box in metal1) + MARGIN
            for column in range(x0 // BUCKET, x1 // BUCKET + 1):
                for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                    wanted.add((column, row))
    shapes = Shapes(wanted)
    own_metal1 = {}

    # Cells with Metal2 or Via1 of their own
    for instance, (master, status, location, orient) in components.items():
        cell = cells.get(master)
        if cell is None or status not in PLACED or cell["size"] is None:
            continue
        for pin, (direction, use, pin_shapes) in cell["pins"].items():
            for layer, box in pin_shapes:
                if layer in (TOP_LAYER, CUT_LAYER):
                    shapes.add(layer, place(box, location, orient, cell["size"]), f"{instance}/{pin}")
        for layer, box in cell["obs"]:
            if layer in (TOP_LAYER, CUT_LAYER):
                shapes.add(layer, place(box, location, orient, cell["size"]), f"{instance} (obstruction)")

    # Routing obstructions, which a router would keep out of as well
    for tokens in def_section(text, "BLOCKAGES", path, required=False)[1]:
        if tokens[:2] != ["-", "LAYER"]:
            continue
        layer = tokens[2]
        if "POLYGON" in tokens:
            raise AccessError(f"{path}: a blockage on {layer} is a polygon, which this count does not read")
        for index, token in enumerate(tokens):
            if token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 4] + tokens[index + 6:index + 8]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if layer in (TOP_LAYER, CUT_LAYER):
                    shapes.add(layer, box, f"a {layer} blockage")

    # Nets and their wiring
    connections = {}
    routed = set()
    tie_nets = {}
    spare_names = {instance for instance, _, _ in spares}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        declared, statements = def_section(text, section, path, required=not special)
        if len(statements) != declared:
            raise AccessError(f"{path} declares {declared} {section.lower()} and holds {len(statements)}")

        def keep(layer, box, owner):
            if layer == PAD_LAYER:
                if not special:
                    own_metal1.setdefault(owner, []).append(box)
            elif layer in (TOP_LAYER, CUT_LAYER):
                shapes.add(layer, box, owner)

        for tokens in statements:
            if tokens[0] != "-" or len(tokens) < 2:
                raise AccessError(f"{path}: unparsed net statement '{' '.join(tokens[:6])}'")
            net = tokens[1]
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                instance, pin = tokens[index + 1], tokens[index + 2]
                if not special and instance in spare_names:
                    connections[(instance, pin)] = net
                if not special and tie_nets_of(instance, pin):
                    tie_nets[instance] = net
                index = end + 1
            net_widths = widths
            for position, token in enumerate(tokens[:-2]):
                if token == "+" and tokens[position + 1] == "NONDEFAULTRULE":
                    if tokens[position + 2] not in rule_widths:
                        raise AccessError(f"{path}: net {net} names the unknown rule {tokens[position + 2]}")
                    net_widths = rule_widths[tokens[position + 2]]
            while index < len(tokens):
                if tokens[index] != "+":
                    raise AccessError(f"{path}: net {net} has the unparsed item '{tokens[index]}'")
                option = tokens[index + 1] if index + 1 < len(tokens) else ""
                if option in WIRING:
                    routed.add(net)
                    index = read_wiring(tokens, index + 2, special, net, net_widths, widths, vias, layers, keep, path)
                elif option == "RECT" and special:
                    values = [int(value) for value in tokens[index + 4:index + 6] + tokens[index + 8:index + 10]]
                    keep(tokens[index + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3])), net)
                    index += 11
                else:
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
    return pins, connections, routed, tie_nets, shapes, own_metal1


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def free_site(pin, nearby, sites, spacing, own_nets):
    """First free Via1 site of a pin as (via, x, y), or None and the nets that shut it."""
    boxes = pin["metal1"]
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)

    # Pin coverage on the raster, as a summed-area table
    columns, rows = (x1 - x0) // RASTER, (y1 - y0) // RASTER
    covered = np.zeros((columns, rows), dtype=np.int32)
    for bx0, by0, bx1, by1 in boxes:
        covered[(bx0 - x0) // RASTER:(bx1 - x0) // RASTER, (by0 - y0) // RASTER:(by1 - y0) // RASTER] = 1
    table = np.zeros((columns + 1, rows + 1), dtype=np.int32)
    table[1:, 1:] = covered.cumsum(0).cumsum(1)

    xs = np.arange(x0, x1 + 1, STEP)
    ys = np.arange(y0, y1 + 1, STEP)
    others = [shape for shape in nearby if shape[2] not in own_nets]
    blockers = set()
    for site in sites:
        px0, py0, px1, py1 = site["pad"]
        low_x, high_x = (xs + px0 - x0) // RASTER, (xs + px1 - x0) // RASTER
        low_y, high_y = (ys + py0 - y0) // RASTER, (ys + py1 - y0) // RASTER
        fits_x = (low_x >= 0) & (high_x <= columns) & ((xs + px0 - x0) % RASTER == 0) & ((xs + px1 - x0) % RASTER == 0)
        fits_y = (low_y >= 0) & (high_y <= rows) & ((ys + py0 - y0) % RASTER == 0) & ((ys + py1 - y0) % RASTER == 0)
        if not fits_x.any() or not fits_y.any():
            continue
        lx, hx = np.clip(low_x, 0, columns), np.clip(high_x, 0, columns)
        ly, hy = np.clip(low_y, 0, rows), np.clip(high_y, 0, rows)
        area = (hx - lx)[:, None] * (hy - ly)[None, :]
        sums = table[hx][:, hy] - table[lx][:, hy] - table[hx][:, ly] + table[lx][:, ly]
        usable = fits_x[:, None] & fits_y[None, :] & (sums == area) & (area > 0)
        if not usable.any():
            continue
        free = usable.copy()
        parts = [(TOP_LAYER, site["top"], spacing[TOP_LAYER])] + [(CUT_LAYER, cut, spacing[CUT_LAYER])
                                                                   for cut in site["cuts"]]
        for layer, (ax0, ay0, ax1, ay1), space in parts:
            for shape_layer, (bx0, by0, bx1, by1), owner in others:
                if shape_layer != layer:
                    continue
                shut_x = (xs > bx0 - ax1 - space) & (xs < bx1 - ax0 + space)
                shut_y = (ys > by0 - ay1 - space) & (ys < by1 - ay0 + space)
                if not shut_x.any() or not shut_y.any():
                    continue
                shut = shut_x[:, None] & shut_y[None, :]
                if (shut & usable).any():
                    blockers.add(owner)
                free &= ~shut
        if free.any():
            i, j = np.argwhere(free)[0]
            return (site["name"], int(xs[i]), int(ys[j])), None
    return None, sorted(blockers)


def count(plan, layout, tech_lef, cell_lefs):
    """Every counted spare pin with its site or the reason it has none."""
    dbu = 1000
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", readable(layout), re.M)
    if found:
        dbu = int(found.group(1))
    layers, widths, spacing, tech_vias, sites = read_tech(tech_lef, dbu)
    cells = read_cells(cell_lefs, dbu)

    spares = [(row["instance"].replace("\\", ""), row["kind"], row["master"]) for row in plan]
    groups = {row["instance"].replace("\\", ""): row.get("group", "") for row in plan}
    ties = {}
    for instance, kind, master in spares:
        if kind in TIE_KINDS:
            if master not in cells:
                raise AccessError(f"no LEF macro for the tie cell {master}")
            outputs = [pin for pin, (direction, use, _) in cells[master]["pins"].items() if direction == "OUTPUT"]
            ties[instance] = set(outputs)
    if not ties:
        raise AccessError("the plan has no tie cells")
    counted_spares = [spare for spare in spares if spare[1] not in TIE_KINDS]

    pins, connections, routed, tie_nets, shapes, own_metal1 = read_layout(
        layout, dbu, layers, widths, tech_vias, cells, counted_spares,
        lambda instance, pin: pin in ties.get(instance, ()))
    if len(set(tie_nets.values())) != len(ties):
        raise AccessError(f"{len(set(tie_nets.values()))} nets join the plan's {len(ties)} tie cells in {layout}")
    group_ties = {}
    for instance, net in tie_nets.items():
        group_ties.setdefault(groups[instance], set()).add(net)
    unrouted = sorted(set(tie_nets.values()) - routed)
    if unrouted:
        raise AccessError(f"{len(unrouted)} tie nets have no wiring in {layout} ({unrouted[0]} first), "
                          f"so it is not a routed DEF")

    results = []
    for pin in pins:
        net = connections.get((pin["instance"], pin["pin"]))
        if pin["direction"] == "OUTPUT":
            role = "output"
        elif net in tie_nets.values():
            role = "tied input"
        else:
            continue
        pin["net"] = net or ""
        pin["role"] = role
        nearby = shapes.near((min(box[0] for box in pin["metal1"]), min(box[1] for box in pin["metal1"]),
                              max(box[2] for box in pin["metal1"]), max(box[3] for box in pin["metal1"])))
        reused = [box for layer, box, owner in nearby
                  if net and owner == net and layer == CUT_LAYER
                  and inside(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2), pin["metal1"])]
        if reused:
            pin["site"] = "own Via1"
            results.append(pin)
            continue

        # A wired pin with no Via1 of its own net is reached on Metal1, so a
        # change that takes it off its net would have to cut Metal1.
        if net and any(overlaps(box, metal) for box in own_metal1.get(net, ()) for metal in pin["metal1"]):
            pin["site"] = None
            pin["reason"] = f"joined to {net} on {PAD_LAYER} alone"
            results.append(pin)
            continue
        site, blockers = free_site(pin, nearby, sites, spacing, {net})
        if site:
            pin["site"] = f"free {site[0]}"
        else:
            pin["site"] = None
            pin["reason"] = ("shut by " + ", ".join(blockers)) if blockers else "no Via1 fits inside the pin"

            # The 2.2 change routed the tie nets of a group that it used
            # anew, so it could also take a site that only they shut.
            ties_of_group = group_ties.get(groups[pin["instance"]], set())
            pin["free_without_ties"] = bool(ties_of_group & set(blockers)) and \
                free_site(pin, nearby, sites, spacing, {net} | ties_of_group)[0] is not None
        results.append(pin)
    if not results:
        raise AccessError(f"no spare pin to count in {layout}")
    summary = {"spacing": spacing, "sites": [site["name"] for site in sites], "shapes": shapes.count,
               "cells": len(counted_spares)}
    return results, summary


def report_lines(results, summary, dbu=1000):
    """Section of the spare report on pin access."""
    shut = [pin for pin in results if pin["site"] is None]
    roles = {}
    for pin in results:
        roles.setdefault(pin["role"], [0, 0])
        roles[pin["role"]][0] += 1
        roles[pin["role"]][1] += pin["site"] is None
    reused = sum(1 for pin in results if pin["site"] == "own Via1")
    tie_only = sum(1 for pin in shut if pin.get("free_without_ties"))
    spacing = summary["spacing"]
    lines = [
        "Pin access",
        "A metal-only change reaches a spare pin through a Via1, whose Metal1 pad must lie inside the pin's",
        f"Metal1 and whose cut and Metal2 pad must keep {spacing[CUT_LAYER] / dbu:.2f} and {spacing[TOP_LAYER] / dbu:.2f} um"
        " from every other net's wires and vias, from",
        "cell shapes and from routing blockages. Its centre is tried on a grid of"
        f" {STEP / dbu:.2f} um over the pin, with each of",
        f"the {len(summary['sites'])} DEFAULT Via1 definitions of the technology LEF. A pin that already has a Via1"
        " of its own net",
        "(a tie net, or the flop's scan link) keeps that via for the change. Counted are every output and every",
        "tied input of the spare cells; the tie cells and the flops' clock, scan enable and scan data are not.",
        "",
        f"{'role':<12} {'pins':>5} {'without':>8}",
    ]
    for role in sorted(roles):
        lines.append(f"{role:<12} {roles[role][0]:>5} {roles[role][1]:>8}")
    lines.append(f"{'all':<12} {len(results):>5} {len(shut):>8}")
    lines.append("")
    lines.append(f"{reused} pins keep a Via1 of their own net, {len(results) - reused - len(shut)} have a free site"
                 f" and {len(shut)} have none (target none).")
    if shut:
        lines.append(f"{tie_only} of the {len(shut)} would have a site if their group's tie nets were routed anew,"
                     " marked * below.")
        lines.append("")
        lines.append(f"{'pin':<36} {'master':<22} {'role':<12} {'x_um':>9} {'y_um':>9}  reason")
        for pin in shut:
            box = (min(rect[0] for rect in pin["metal1"]), min(rect[1] for rect in pin["metal1"]))
            mark = "* " if pin.get("free_without_ties") else ""
            lines.append(f"{pin['instance'] + '.' + pin['pin']:<36} {pin['master']:<22} {pin['role']:<12} "
                         f"{box[0] / dbu:9.3f} {box[1] / dbu:9.3f}  {mark}{pin['reason']}")
    return lines, shut


def read_plan(path):
    lines = [line for line in readable(path).splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise AccessError(f"{path} is empty")
    header = lines[0].split(",")
    for column in ("instance", "kind", "master"):
        if column not in header:
            raise AccessError(f"{path} has no column {column}")
    rows = [dict(zip(header, line.split(","))) for line in lines[1:]]
    if not rows or any(len(row) != len(header) for row in rows):
        raise AccessError(f"{path} has no rows or a short row")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="spare plan of the spare step")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the vias and spacings")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    parser.add_argument("--out", help="report of the count")
    args = parser.parse_args()

    results, summary = count(read_plan(args.plan), args.layout, args.tech_lef, args.lef)
    lines, shut = report_lines(results, summary)
    if args.out:
        Path(args.out).write_text("\n".join([f"spare pin access of {args.layout}", ""] + lines) + "\n")
    print(f"spare_access: {len(results)} pins of {summary['cells']} spare cells, "
          f"{sum(pin['site'] == 'own Via1' for pin in results)} with a Via1 of their own net, "
          f"{len(shut)} without a Via1 site, {summary['shapes']} shapes read around them")
    for pin in shut:
        print(f"FAIL spare_access {pin['instance']}.{pin['pin']}: no Via1 site ({pin['reason']})")
    if shut:
        print(f"FAIL spare_access: {len(shut)} of {len(results)} spare pins have no Via1 site in {args.layout} "
              f"(target none)")
        sys.exit(1)
    print(f"PASS spare_access: 0 of {len(results)} spare pins without a Via1 site in {args.layout}")


if __name__ == "__main__":
    try:
        main()
    except AccessError as error:
        print(f"FAIL spare_access: {error}")
        sys.exit(1)
