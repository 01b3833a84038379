#!/usr/bin/env python3
"""Compare the block abstract of two releases: outline, pins and antenna figures must match."""

import argparse
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
# The antenna model applies to the gate figures that follow it.
MODEL_FIGURES = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
SHOWN = 20


class Failure(Exception):
    pass


def number(where, word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise Failure(f"{where}: {word} is not a number") from None
    if not value.is_finite():
        raise Failure(f"{where}: {word} is not a number")
    return value


def values(words):
    """Words of a statement, with the numbers as numbers."""
    output = []
    for word in words:
        try:
            output.append(Decimal(word))
        except InvalidOperation:
            output.append(word)
    return tuple(output)


def statements(path):
    """Every statement as (line number, words) without its ';'. A RECT or POLYGON may run over lines."""
    try:
        with open(path) as lef:
            lines = lef.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}") from None

    pending = None
    for index, text in enumerate(lines, 1):
        words = text.split("#")[0].replace(";", " ; ").split()
        if pending:
            pending[1].extend(words)
        elif words and words[0] in ("RECT", "POLYGON") and words[-1] != ";":
            pending = (index, words)
        elif words:
            yield index, words[:-1] if words[-1] == ";" else words
        if pending and pending[1][-1] == ";":
            yield pending[0], pending[1][:-1]
            pending = None
    if pending:
        raise Failure(f"{path} line {pending[0]}: {pending[1][0]} without ';'")


def shape(where, words, dbu):
    """A RECT or POLYGON as (kind, mask, coordinates), the RECT with its corners ordered."""
    mask = None
    coordinates = words[1:]
    if coordinates[:1] == ["MASK"]:
        if len(coordinates) < 2:
            raise Failure(f"{where}: cannot parse {' '.join(words)}")
        mask = coordinates[1]
        coordinates = coordinates[2:]
    points = [number(where, word) for word in coordinates]
    for value in points:
        if (value * dbu) % 1:
            raise Failure(f"{where}: {value} is off the {dbu} per um database grid")
    if words[0] == "RECT":
        if len(points) != 4:
            raise Failure(f"{where}: cannot parse {' '.join(words)}")
        left, right = sorted(points[0::2])
        bottom, top = sorted(points[1::2])
        return "RECT", mask, (left, bottom, right, top)
    if len(points) < 6 or len(points) % 2:
        raise Failure(f"{where}: cannot parse {' '.join(words)}")
    return "POLYGON", mask, tuple(points)


def read_lef(path, name):
    macro = None
    dbu = None
    skip = None
    pin = None
    block = None
    layer = None
    model = "OXIDE1"

    for line, words in statements(path):
        where = f"{path} line {line}"
        text = " ".join(words)

        # Outside the macro
        if macro is None or skip:
            if skip:
                skip = None if words == ["END", skip] else skip
            elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                dbu = number(where, words[2])
            elif words[0] == "MACRO" and len(words) == 2:
                if words[1] != name:
                    skip = words[1]
                elif dbu is None:
                    raise Failure(f"{path} gives no DATABASE MICRONS before MACRO {name}")
                else:
                    macro = {"dbu": dbu, "outline": {}, "pins": {}, "obs": Counter()}
            continue

        # Pin and obstruction geometry
        if block:
            if words == ["END"]:
                block = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                figure = (layer,) + shape(where, words, dbu)
                (pin["shapes"] if block == "PORT" else macro["obs"])[figure] += 1
            else:
                raise Failure(f"{where}: cannot parse {text} in {block}")
            continue

        # Pin statements
        if pin:
            if words == ["END", pin["name"]]:
                pin = None
            elif words == ["PORT"]:
                block = "PORT"
                layer = None
                pin["ports"] += 1
            elif words[0] in PIN_STATEMENTS and len(words) >= 2 and words[0] not in pin["statements"]:
                pin["statements"][words[0]] = tuple(words[1:])
            elif words[0] == "ANTENNAMODEL" and len(words) == 2:
                model = words[1]
            elif words[0].startswith("ANTENNA") and len(words) in (2, 4) and words[2:3] in ([], ["LAYER"]):
                scope = model if words[0] in MODEL_FIGURES else None
                on_layer = words[3] if len(words) == 4 else None
                pin["antenna"][(words[0], scope, on_layer)].append(number(where, words[1]))
            else:
                raise Failure(f"{where}: cannot parse {text} in PIN {pin['name']}")
            continue

        # Macro statements
        if words == ["END", name]:
            return macro
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise Failure(f"{where}: PIN {words[1]} is given twice")
            pin = macro["pins"][words[1]] = {"name": words[1], "statements": {}, "antenna": defaultdict(list),
                                            "shapes": Counter(), "ports": 0}
            model = "OXIDE1"
        elif words == ["OBS"]:
            block = "OBS"
            layer = None
        elif words[0] in OUTLINE and len(words) >= 2 and words[0] not in macro["outline"]:
            macro["outline"][words[0]] = values(words[1:])
        else:
            raise Failure(f"{where}: cannot parse {text} in MACRO {name}")

    if macro:
        raise Failure(f"{path} ends inside MACRO {name}")
    raise Failure(f"{path} has no MACRO {name}")


def values_text(words):
    if words is None:
        return "none"
    return " ".join(str(word) for word in words)


def changed(old, new):
    return f"{values_text(old)} before, {values_text(new)} after"


def show(figure):
    layer, kind, mask, points = figure
    return " ".join([layer, kind] + (["MASK", mask] if mask else []) + [str(value) for value in points])


def outline_box(macro, path):
    size = macro["outline"].get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY" or isinstance(size[0], str) or isinstance(size[2], str):
        raise Failure(f"{path} gives no SIZE for its macro")
    origin = macro["outline"].get("ORIGIN", (Decimal(0), Decimal(0)))
    if len(origin) != 2 or any(isinstance(value, str) for value in origin):
        raise Failure(f"{path} has an ORIGIN that cannot be read")
    return -origin[0], -origin[1], size[0] - origin[0], size[2] - origin[1]


def keepout_shapes(macro, path, size, layers):
    """Pin and OBS shapes that overlap the north-east keep-out by a positive area."""
    right, top = outline_box(macro, path)[2:]
    box = (right - size, top - size, right, top)
    found = []
    sources = [("OBS", macro["obs"])] + [(f"PIN {name}", pin["shapes"]) for name, pin in macro["pins"].items()]
    for source, shapes in sources:
        for figure in shapes:
            if figure[0] not in layers:
                continue
            # Polygons are tested by their bounding box, which may flag one that only comes near.
            xs, ys = figure[3][0::2], figure[3][1::2]
            if min(xs) < box[2] and max(xs) > box[0] and min(ys) < box[3] and max(ys) > box[1]:
                found.append((source, figure))
    return box, found


def edge_order(macro, path):
    """Signal pins by the outline edge that they touch, in order along it:
    south to north on the west and east edges, west to east on the others."""
    left, bottom, right, top = outline_box(macro, path)
    edges = defaultdict(list)
    for name, pin in macro["pins"].items():
        if pin["statements"].get("USE", ("SIGNAL",))[0] in ("POWER", "GROUND"):
            continue
        points = [figure[3] for figure in pin["shapes"]]
        if not points:
            raise Failure(f"{path}: pin {name} has no shape")
        xs = [value for values in points for value in values[0::2]]
        ys = [value for values in points for value in values[1::2]]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if min(xs) <= left:
            edges["west"].append((centre[1], name))
        elif max(xs) >= right:
            edges["east"].append((centre[1], name))
        elif min(ys) <= bottom:
            edges["south"].append((centre[0], name))
        elif max(ys) >= top:
            edges["north"].append((centre[0], name))
        else:
            edges["inside"].append((centre, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def plain(value):
    return Decimal(format(value.normalize(), "f"))


def footprint(figure):
    """A shape without its place: layer, kind, mask, width and height."""
    layer, kind, mask, points = figure
    xs, ys = points[0::2], points[1::2]
    return layer, kind, mask, plain(max(xs) - min(xs)), plain(max(ys) - min(ys))


def supply_widths(shapes):
    """Layers and stripe widths of a supply pin, whose stripe count follows the outline."""
    return {(layer, kind, mask, min(width, height)) for layer, kind, mask, width, height in map(footprint, shapes)}


def show_footprint(key):
    layer, kind, mask, *sizes = key
    return " ".join([layer, kind] + (["MASK", mask] if mask else []) + [" x ".join(str(value) for value in sizes)])


def stream_pairs(macro, path, edges):
    """West stream inputs (sin_*) against their east outputs (sout_*): the same
    offset from the south edge, layer and shape, as neighbours abut."""
    bottom = outline_box(macro, path)[1]
    east = set(edges.get("east", []))
    pairs = []
    faults = []
    for name in edges.get("west", []):
        if not name.startswith("sin_"):
            continue
        partner = "sout_" + name[len("sin_"):]
        if partner not in east:
            faults.append(f"{name} has no partner {partner} on the east edge")
            continue
        places = []
        for pin in (name, partner):
            places.append(sorted((show_footprint(footprint(figure)), plain(min(figure[3][1::2]) - bottom),
                                  plain(max(figure[3][1::2]) - bottom)) for figure in macro["pins"][pin]["shapes"]))
        if places[0] != places[1]:
            where = [", ".join(f"{text} from {low} to {high} um" for text, low, high in place) for place in places]
            faults.append(f"{partner} ({where[1]}) is not at {name}'s offset ({where[0]})")
            continue
        pairs.append(name)
    return pairs, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--keepout-um", type=Decimal, required=True,
                        help="side of the square keep-out at the north-east corner")
    parser.add_argument("--keepout-layers", default="Metal1,Metal2,Metal3,Metal4")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--new-layout", action="store_true",
                       help="after is a new layout of the same block: compare the pins' order along each edge "
                            "and leave the antenna figures, which follow its own cells and wires")
    modes.add_argument("--new-outline", action="store_true",
                       help="after is the same block in another outline: as --new-layout, but the SIZE and the "
                            "pins' offsets may change, while every pin keeps its layers and widths, and the west "
                            "stream pins must meet their east partners")
    arguments = parser.parse_args()
    new_layout = arguments.new_layout or arguments.new_outline

    differences = []

    def differ(topic, text):
        differences.append(topic)
        print(f"DIFF {text}")

    try:
        before = read_lef(arguments.before, arguments.macro)
        after = read_lef(arguments.after, arguments.macro)
        for path, macro in ((arguments.before, before), (arguments.after, after)):
            if not macro["pins"]:
                raise Failure(f"{path} has no pins in MACRO {arguments.macro}")
        if before["dbu"] != after["dbu"]:
            raise Failure(f"DATABASE MICRONS is {before['dbu']} before and {after['dbu']} after")
        if new_layout:
            for path, macro in ((arguments.before, before), (arguments.after, after)):
                uses = {pin["statements"].get("USE", ("SIGNAL",))[0] for pin in macro["pins"].values()}
                for use in ("POWER", "GROUND"):
                    if use not in uses:
                        raise Failure(f"{path} has no {use} pin in MACRO {arguments.macro}")

        # Outline
        for keyword in OUTLINE:
            old = before["outline"].get(keyword)
            new = after["outline"].get(keyword)
            if old != new and arguments.new_outline and keyword == "SIZE":
                print(f"INFO {keyword} {changed(old, new)}")
            elif old != new:
                differ("outline", f"{keyword} {changed(old, new)}")

        # Pins
        for name in before["pins"].keys() - after["pins"].keys():
            differ(f"pin {name}", f"pin {name}: only in before")
        for name in after["pins"].keys() - before["pins"].keys():
            differ(f"pin {name}", f"pin {name}: only in after")
        common = [name for name in before["pins"] if name in after["pins"]]
        shapes = antenna = moved_pins = 0
        for name in common:
            old = before["pins"][name]
            new = after["pins"][name]
            for keyword in PIN_STATEMENTS:
                pair = old["statements"].get(keyword), new["statements"].get(keyword)
                if pair[0] != pair[1]:
                    differ(f"pin {name}", f"pin {name}: {keyword} {changed(*pair)}")
            if old["ports"] != new["ports"]:
                differ(f"shapes of {name}", f"pin {name}: PORT count {old['ports']} before, {new['ports']} after")
            if arguments.new_outline:
                shapes += sum(old["shapes"].values())
                if old["statements"].get("USE", ("SIGNAL",))[0] in ("POWER", "GROUND"):
                    for key in sorted(supply_widths(old["shapes"]) ^ supply_widths(new["shapes"]), key=str):
                        side = "before" if key in supply_widths(old["shapes"]) else "after"
                        differ(f"shapes of {name}", f"pin {name}: stripe {show_footprint(key)} only in {side}")
                    continue
                old_sizes = Counter(footprint(figure) for figure in old["shapes"].elements())
                new_sizes = Counter(footprint(figure) for figure in new["shapes"].elements())
                for key in sorted(old_sizes - new_sizes, key=str):
                    differ(f"shapes of {name}", f"pin {name}: {show_footprint(key)} only in before")
                for key in sorted(new_sizes - old_sizes, key=str):
                    differ(f"shapes of {name}", f"pin {name}: {show_footprint(key)} only in after")
                if old["shapes"] != new["shapes"]:
                    moved_pins += 1
                continue
            for figure in sorted(old["shapes"] - new["shapes"], key=str):
                differ(f"shapes of {name}", f"pin {name}: {show(figure)} only in before")
            for figure in sorted(new["shapes"] - old["shapes"], key=str):
                differ(f"shapes of {name}", f"pin {name}: {show(figure)} only in after")
            shapes += sum(old["shapes"].values())

            if arguments.new_layout:
                continue
            for figure in sorted(old["antenna"].keys() | new["antenna"].keys(), key=str):
                keyword, model, layer = figure
                label = " ".join(word for word in (keyword, model, layer and f"LAYER {layer}") if word)
                pair = old["antenna"].get(figure), new["antenna"].get(figure)
                if pair[0] != pair[1]:
                    differ(f"antenna figures of {name}", f"pin {name}: {label} {changed(*pair)}")
                antenna += len(pair[0] or [])

        # Pin order, as information
        after_common = [name for name in after["pins"] if name in before["pins"]]
        order = {name: position for position, name in enumerate(after_common)}
        moved = [(position, name, order[name]) for position, name in enumerate(common) if order[name] != position]
        for position, name, new_position in moved[:SHOWN]:
            print(f"INFO pin {name} is pin {position + 1} of the common pins before and {new_position + 1} after")
        if len(moved) > SHOWN:
            print(f"INFO {len(moved) - SHOWN} more pins changed their order")

        if arguments.new_outline:
            signals = sum(1 for name in common
                          if before["pins"][name]["statements"].get("USE", ("SIGNAL",))[0] not in ("POWER", "GROUND"))
            print(f"INFO {moved_pins} of {signals} signal pins have new offsets")

        # Pin order along each edge
        if new_layout:
            old_edges = edge_order(before, arguments.before)
            new_edges = edge_order(after, arguments.after)
            for edge in ("west", "east", "south", "north", "inside"):
                old_order = old_edges.get(edge, [])
                new_order = new_edges.get(edge, [])
                if old_order == new_order:
                    if old_order:
                        print(f"INFO {edge} edge: {len(old_order)} pins in the same order")
                    continue
                position = next((index for index, pair in enumerate(zip(old_order, new_order))
                                 if pair[0] != pair[1]), min(len(old_order), len(new_order)))
                names = [order[position] if position < len(order) else "none" for order in (old_order, new_order)]
                differ(f"pin order on the {edge} edge",
                       f"pin order on the {edge} edge: {len(old_order)} pins before, {len(new_order)} after, "
                       f"pin {position + 1} is {names[0]} before and {names[1]} after")

        # Stream pins, west against east, in the new outline
        if arguments.new_outline:
            pairs, faults = stream_pairs(after, arguments.after, new_edges)
            for fault in faults:
                differ("stream pin pairs", f"stream pins after: {fault}")
            streams = len(pairs) + len(faults)
            if not streams:
                differ("stream pin pairs", "stream pins after: no sin_ pin on the west edge")
            print(f"INFO stream pins: {len(pairs)} of {streams} west pins meet their east partners")

        # Keep-out, in both abstracts
        layers = arguments.keepout_layers.split(",")
        for label, path, macro in (("before", arguments.before, before), ("after", arguments.after, after)):
            box, found = keepout_shapes(macro, path, arguments.keepout_um, layers)
            for source, figure in found:
                differ(f"keep-out on {figure[0]} {label}",
                       f"keep-out {label}: {source} {show(figure)} lies inside {values_text(box)}")

        # Obstructions, as information
        removed = before["obs"] - after["obs"]
        added = after["obs"] - before["obs"]
        removed_by_layer = Counter()
        added_by_layer = Counter()
        for figure, count in removed.items():
            removed_by_layer[figure[0]] += count
        for figure, count in added.items():
            added_by_layer[figure[0]] += count
        for layer in sorted(removed_by_layer.keys() | added_by_layer.keys()):
            print(f"INFO OBS {layer}: {removed_by_layer[layer]} removed, {added_by_layer[layer]} added")

    except Failure as failure:
        print(f"FAIL lef_compare: {failure}")
        return 1

    antenna_text = "not compared" if new_layout else f"{antenna} compared"
    print(f"lef_compare: pins {len(before['pins'])} before {len(after['pins'])} after, {len(common)} compared, "
          f"pin shapes {shapes} compared, antenna figures {antenna_text}, "
          f"OBS shapes {sum(before['obs'].values())} before {sum(after['obs'].values())} after "
          f"{sum(removed.values()) + sum(added.values())} differing")
    if differences:
        topics = list(dict.fromkeys(differences))
        more = f" and {len(topics) - 5} more" if len(topics) > 5 else ""
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"FAIL lef_compare: {count} in {', '.join(topics[:5])}{more}")
        return 1
    if arguments.new_outline:
        print(f"PASS lef_compare: {arguments.macro} in the outline {values_text(after['outline'].get('SIZE'))}, "
              f"{len(common)} pins with their directions, uses, layers, widths and order along each edge match, "
              f"{len(pairs)} stream pin pairs meet, antenna figures not compared, keep-out clear on {', '.join(layers)}")
        return 0
    if arguments.new_layout:
        print(f"PASS lef_compare: {arguments.macro} outline, {len(common)} pins and their order along each edge "
              f"match, antenna figures not compared, keep-out clear on {', '.join(layers)}")
        return 0
    print(f"PASS lef_compare: {arguments.macro} outline, {len(common)} pins and their antenna figures match, "
          f"keep-out clear on {', '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
