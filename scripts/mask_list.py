#!/usr/bin/env python3
"""Layers that differ between two GDS files of one top cell, against the layers a metal-only change may touch."""

import argparse
import os
import re
import sys
import time
from collections import Counter
from xml.etree import ElementTree

TOP = "nembus_aoa"

# Layers and purposes that a metal-only change may touch. The other purposes of
# these layers (filler, nofill, res) must stay equal because the change keeps
# the released fill and cells. Via1 pins are streamed on Via1 drawing.
ALLOWED_LAYERS = ("Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
ALLOWED_PURPOSES = ("drawing", "pin", "text")
ALLOWED_TEXT = "Via1 to Metal4 (drawing, pin, text)"

# Purposes that are drawn on the mask, as against pins and labels
MASK_PURPOSES = ("drawing", "filler")


class Failure(Exception):
    """An input that cannot be read or compared."""


class LayerName:
    def __init__(self, layer, datatype, name=None, purpose=None, order=None):
        self.number = (layer, datatype)
        self.name = name
        self.purpose = purpose
        self.order = order

    def __str__(self):
        layer, datatype = self.number
        if self.name is None:
            return f"unnamed {layer}/{datatype}"
        return f"{self.name} {self.purpose} {layer}/{datatype}"

    def allowed(self):
        return self.name in ALLOWED_LAYERS and self.purpose in ALLOWED_PURPOSES

    def sort_key(self):
        return (self.order is None, self.order or 0, self.number)


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer names {path}: {error}") from None
    names = {}
    for element in tree.iter():
        name = element.findtext("name")
        source = element.findtext("source")
        if not name or not source:
            continue
        number = re.match(r"(\d+)/(\d+)", source)
        if number is None:
            continue
        layer, datatype = int(number.group(1)), int(number.group(2))
        layer_name, _, purpose = name.partition(".")
        names.setdefault((layer, datatype), LayerName(layer, datatype, layer_name, purpose or "drawing", len(names)))
    if not names:
        raise Failure(f"{path} names no GDS layers")
    for layer_name in ALLOWED_LAYERS:
        if not any(entry.name == layer_name and entry.purpose == "drawing" for entry in names.values()):
            raise Failure(f"{path} has no {layer_name} drawing layer")
    return names


def read_gds(db, path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        found = ", ".join(tops) if tops else "none"
        raise Failure(f"top cell of {path} is {found}, not {top_name}")
    return layout


def flat_labels(db, layout, layer_index):
    if layer_index is None:
        return Counter()
    texts = db.Texts(layout.top_cell().begin_shapes_rec(layer_index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def xor_area(db, before, after, number, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = before.dbu
    info = db.LayerInfo(*number)

    # The processor does not own an input region, so the empty one is held here until it has run.
    empty = db.Region()
    for name, layout in (("before", before), ("after", after)):
        index = layout.find_layer(info)
        processor.input(name, empty if index is None else layout.top_cell().begin_shapes_rec(index))

    class AreaSum(db.TileOutputReceiver):
        area = 0

        def put(self, column, row, tile, area, dbu, clip):
            self.area += area

    total = AreaSum()
    processor.output("total", total)

    # Each tile clips both layers to itself, so the tiles' areas add up exactly.
    # A layer whose shapes all fit in one tile is given no tile at all.
    processor.queue("_output(total, _tile ? ((before & _tile) ^ (after & _tile)).area : (before ^ after).area)")
    try:
        processor.execute(f"XOR of {number[0]}/{number[1]}")
    except RuntimeError as error:
        raise Failure(f"XOR of {number[0]}/{number[1]} failed: {error}") from None
    return total.area * before.dbu ** 2


def compare(db, before, after, names, threads, tile_um):
    if before.dbu != after.dbu:
        raise Failure(f"database units differ ({before.dbu} and {after.dbu} um)")
    numbers = {(info.layer, info.datatype) for layout in (before, after)
               for info in (layout.get_info(index) for index in layout.layer_indexes())}
    rows = []
    for number in numbers:
        info = db.LayerInfo(*number)
        label_change = flat_labels(db, before, before.find_layer(info))
        label_change.subtract(flat_labels(db, after, after.find_layer(info)))
        labels = sum(abs(count) for count in label_change.values())
        name = names.get(number) or LayerName(*number)
        rows.append((name, xor_area(db, before, after, number, threads, tile_um), labels))
    rows.sort(key=lambda row: row[0].sort_key())
    return len(numbers), rows


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("before", help="GDS of the released layout")
    arguments.add_argument("after", help="GDS of the changed layout")
    arguments.add_argument("--top", default=TOP)
    arguments.add_argument("--layer-names", required=True, help="the kit's KLayout layer properties (.lyp)")
    arguments.add_argument("--threads", type=int, default=4)
    arguments.add_argument("--tile-um", type=float, default=100.0)
    arguments.add_argument("--report", help="file for the table and the verdict")
    options = arguments.parse_args()
    started = time.monotonic()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        try:
            import klayout.db as db
        except ImportError as error:
            raise Failure(f"cannot import klayout ({error}); run under the layout viewer's Python") from None
        names = read_layer_names(options.layer_names)
        before = read_gds(db, options.before, options.top)
        after = read_gds(db, options.after, options.top)
        say(f"mask_list: before {options.before}")
        say(f"mask_list: after {options.after}")
        compared, rows = compare(db, before, after, names, options.threads, options.tile_um)
    except Failure as error:
        say(f"FAIL mask_list: {error}")
        write_report(options.report, lines)
        return 1

    differing = [row for row in rows if row[1] > 0 or row[2] > 0]
    say("")
    say(f"{'Layer':<26} {'XOR area (um2)':>15} {'Labels differing':>17}  Allowed")
    for name, area, labels in differing:
        say(f"{str(name):<26} {area:>15.4f} {labels:>17}  {'yes' if name.allowed() else 'no'}")
    if not differing:
        say("(no layer differs)")
    say("")
    masks = []
    for name, area, _ in differing:
        if area > 0 and name.purpose in MASK_PURPOSES and name.name not in masks:
            masks.append(name.name)
    say(f"mask_list: masks with changed shapes: {', '.join(masks) if masks else 'none'}")
    elapsed = time.monotonic() - started
    say(f"mask_list: {compared} layers compared in {elapsed:.1f} s with {options.threads} threads")

    outside = [str(name) for name, _, _ in differing if not name.allowed()]
    count = len(differing)
    if outside:
        verb = "is" if len(outside) == 1 else "are"
        say(f"FAIL mask_list: {len(outside)} of {count} differing layers {verb} outside {ALLOWED_TEXT}: "
            f"{', '.join(outside)}")
        status = 1
    else:
        say(f"PASS mask_list: {count} layer{'' if count == 1 else 's'} differ{'s' if count == 1 else ''}, "
            f"all among {ALLOWED_TEXT}")
        status = 0
    write_report(options.report, lines)
    return status


def write_report(path, lines):
    if path:
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
