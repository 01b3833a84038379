"""Stream the routed nembus_aoa DEF with the kit's cell and RAM layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
args = parser.parse_args()

# DEF with every LEF named in full
# The reader would otherwise look for LEFs beside the DEF, and a DEF read
# without the technology LEF loses its signal vias with a warning only.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False

merged = db.Layout()
merged.read(args.def_file, options)
top = merged.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# Cell layouts
# The cells that the DEF reader built from LEF abstracts are emptied, and the
# kit's GDS fills them by name. The vias that the reader made stay.
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    merged.read(gds)

# Only the design's own tree goes into the output.
layout = db.Layout()
layout.dbu = merged.dbu
layout.create_cell(args.top).copy_tree(merged.cell(args.top))

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1

# Pins and labels
# The kit's LVS deck takes pin shapes on datatype 2 and their names on
# datatype 25 of each metal layer, which the layer map gives the DEF's pins.
labels = set()
pin_shapes = 0
out_top = layout.cell(args.top)
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for shape in out_top.shapes(layer_index).each():
        if info.datatype == 25 and shape.is_text():
            labels.add(shape.text_string)
        elif info.datatype == 2 and not shape.is_text():
            pin_shapes += 1
ports = set()
with open(args.def_file) as def_text:
    in_pins = False
    for line in def_text:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                ports.add(match.group(1).replace("\\", ""))
missing = sorted(ports - labels)
print(f"gds: {len(ports)} ports, {len(labels)} labels, {pin_shapes} pin shapes at the top")
if missing:
    print(f"gds: {len(missing)} ports without a label, such as {missing[0]}")
    errors += 1

if errors:
    sys.exit(1)

# No time stamps, so that the same layout gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: wrote {args.out}")
