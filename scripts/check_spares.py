#!/usr/bin/env python3
"""Spare cells against the release 2.1 plan, the specification and a change's record, in a DEF, netlist or GDS."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

SHOWN = 10
TOP = "nembus_aoa"
PLAN_FIELDS = "group,unit,registers,centre_x_um,centre_y_um,instance,kind,master,x_um,y_um,orient".split(",")
RECORD_FIELDS = "instance,kind,master,role,pin,net".split(",")
TIE_PINS = {"tiehi": "L_HI", "tielo": "L_LO"}
FLOP = "flop"
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"

# The plan writes the database's orientation names, the DEF its own.
PLAN_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Kit GDS layer (layer, datatype)
GDS_METAL1 = (8, 0)

# Buffers between port clk and a leaf, at most
TREE_DEPTH = 64

# The specification's table of the spare group
SPEC_SECTION = ("Release 2.1", "-")
SPEC_SUBSECTION = ("The spare group", "~")
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8,
           "nine": 9, "ten": 10, "eleven": 11, "twelve": 12}


class Failure(Exception):
    """An input that cannot be read or parsed."""


class Report:
    def __init__(self):
        self.failures = Counter()

    def info(self, text):
        print(f"INFO {text}")

    def fail(self, check, text):
        self.failures[check] += 1
        if self.failures[check] <= SHOWN:
            print(f"FAIL {check} {text}")

    def hidden(self):
        for check, count in sorted(self.failures.items()):
            if count > SHOWN:
                self.info(f"{check}: {count - SHOWN} more failures not shown")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {what} {path}: {error}") from None


# Plan

class Spare:
    def __init__(self, fields, where):
        values = dict(zip(PLAN_FIELDS, fields))
        self.group = values["group"]
        self.unit = values["unit"]
        self.instance = values["instance"]
        self.kind = values["kind"]
        self.master = values["master"]
        try:
            self.registers = int(values["registers"])
            self.centre = (float(values["centre_x_um"]), float(values["centre_y_um"]))
            self.x_um = float(values["x_um"])
            self.y_um = float(values["y_um"])
        except ValueError as error:
            raise Failure(f"{where}: {error}") from None
        if values["orient"] not in PLAN_ORIENTS:
            raise Failure(f"{where}: unknown orientation {values['orient']}")
        self.orient = PLAN_ORIENTS[values["orient"]]

    def location(self, units):
        return round(self.x_um * units), round(self.y_um * units)


def read_plan(path):
    spares = []
    header = None
    for number, line in enumerate(read_text(path, "plan").splitlines(), 1):
        where = f"{path} line {number}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.strip().split(",")
        if header is None:
            if fields != PLAN_FIELDS:
                raise Failure(f"{where}: header is not {','.join(PLAN_FIELDS)}")
            header = fields
            continue
        if len(fields) != len(PLAN_FIELDS):
            raise Failure(f"{where}: {len(fields)} fields, expected {len(PLAN_FIELDS)}")
        spares.append(Spare(fields, where))
    if header is None or not spares:
        raise Failure(f"plan {path} holds no spares")

    # Names carry the unit and group: spare_<unit>_<n>, then _<kind> or _<kind><i>
    seen = set()
    groups = defaultdict(list)
    masters = {}
    for spare in spares:
        if not re.fullmatch(rf"spare_{re.escape(spare.unit)}_\d+", spare.group):
            raise Failure(f"plan: group {spare.group} is not named for unit {spare.unit}")
        if not re.fullmatch(rf"{re.escape(spare.group)}_{re.escape(spare.kind)}\d*", spare.instance):
            raise Failure(f"plan: {spare.instance} is not named for group {spare.group} and kind {spare.kind}")
        if spare.instance in seen:
            raise Failure(f"plan: {spare.instance} is listed twice")
        seen.add(spare.instance)
        if masters.setdefault(spare.kind, spare.master) != spare.master:
            raise Failure(f"plan: kind {spare.kind} has masters {masters[spare.kind]} and {spare.master}")
        groups[spare.group].append(spare)
    return spares, groups, masters


def check_composition(groups):
    composition = None
    for group, members in groups.items():
        first = members[0]
        if any((m.unit, m.registers, m.centre) != (first.unit, first.registers, first.centre) for m in members):
            raise Failure(f"plan: the lines of {group} differ in unit, registers or centre")
        kinds = Counter(m.kind for m in members)
        if kinds["tiehi"] != 1 or kinds["tielo"] != 1:
            raise Failure(f"plan: {group} needs exactly one tiehi and one tielo")
        if composition is None:
            composition = kinds
        elif kinds != composition:
            raise Failure(f"plan: {group} holds other cells than {next(iter(groups))}")


# Specification

def number(word, where):
    if word.isdigit():
        return int(word)
    if word.lower() not in NUMBERS:
        raise Failure(f"{where}: {word!r} is not a number")
    return NUMBERS[word.lower()]


def section_lines(lines, title, underline, where):
    """Lines of the section under a title with the given underline, up to the next title of that level or above."""
    levels = {mark for mark in "=-~" if "=-~".index(mark) <= "=-~".index(underline)}

    def heading(index):
        if index + 1 >= len(lines) or not lines[index].strip():
            return None
        below = lines[index + 1].rstrip()
        if below and len(set(below)) == 1 and below[0] in "=-~" and len(below) >= len(lines[index].rstrip()):
            return below[0]
        return None

    starts = [i for i, line in enumerate(lines) if line.rstrip() == title and heading(i) == underline]
    if len(starts) != 1:
        raise Failure(f"{where}: {len(starts)} sections titled {title!r}")
    end = next((i for i in range(starts[0] + 2, len(lines)) if heading(i) in levels), len(lines))
    return lines[starts[0] + 2:end]


def list_table(lines, where):
    """Rows of the first list-table in lines, each a list of its cells' text."""
    start = next((i for i, line in enumerate(lines) if line.strip() == ".. list-table::"), None)
    if start is None:
        raise Failure(f"{where}: no list-table")
    rows = []
    for line in lines[start + 1:]:
        text = line.strip()
        if not text or text.startswith(":"):
            if rows and not text:
                break
            continue
        if not line.startswith(" "):
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise Failure(f"{where}: cannot parse {text!r}")
    return rows


def read_specification(path):
    """Kit cells of one spare group with their counts, and the stated numbers of groups and cells."""
    lines = read_text(path, "specification").splitlines()
    where = f"{path}, {SPEC_SECTION[0]}, {SPEC_SUBSECTION[0]}"
    section = section_lines(lines, *SPEC_SECTION, path)
    subsection = section_lines(section, *SPEC_SUBSECTION, f"{path}, {SPEC_SECTION[0]}")
    rows = list_table(subsection, where)
    if len(rows) < 2 or [cell.lower() for cell in rows[0][:2]] != ["cells", "kit cell"]:
        raise Failure(f"{where}: the table does not begin with the columns cells and kit cell")
    counts = Counter()
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise Failure(f"{where}: row {row[0]!r} has {len(row)} cells, the header {len(rows[0])}")
        kit_cells = re.findall(r"``(sg13g2_\w+)``", row[1])
        parts = row[0].split(" and ")
        if not kit_cells or len(parts) != len(kit_cells):
            raise Failure(f"{where}: cannot pair the counts of {row[0]!r} with the kit cells of {row[1]!r}")
        for part, kit_cell in zip(parts, kit_cells):
            if kit_cell in counts:
                raise Failure(f"{where}: {kit_cell} is in two rows")
            counts[kit_cell] = number(part.split()[0], where)
    text = " ".join(line.strip() for line in subsection)
    per_group = re.search(r"That is (\w+) cells", text)
    total = re.search(r"The (\w+) groups are ([\d,]+) cells", text)
    if not per_group or not total:
        raise Failure(f"{where}: no stated number of cells per group or of groups")
    per_group = number(per_group.group(1), where)
    group_count = number(total.group(1), where)
    cell_count = int(total.group(2).replace(",", ""))
    if sum(counts.values()) != per_group or per_group * group_count != cell_count:
        raise Failure(f"{where}: the table holds {sum(counts.values())} cells, the text {per_group} per group "
                      f"and {cell_count} in {group_count} groups")
    return counts, group_count


def check_specification(report, groups, counts, group_count):
    """Every group of the plan holds exactly the specification's kit cells, and there are as many groups."""
    if len(groups) != group_count:
        report.fail("spec", f"groups: the plan has {len(groups)}, the specification {group_count}")
    for group, members in groups.items():
        held = Counter(spare.master for spare in members)
        for kit_cell in sorted(set(held) | set(counts)):
            if held[kit_cell] != counts[kit_cell]:
                report.fail("spec", f"{group}: {held[kit_cell]} {kit_cell}, the specification's group holds "
                            f"{counts[kit_cell]}")


# Record of the spares that a change uses

class Used:
    def __init__(self, kind, master, role):
        self.kind = kind
        self.master = master
        self.role = role
        self.pins = {}


def read_record(path, spares, cells):
    """Used spares by instance, each with the net of every signal pin."""
    planned = {spare.instance: spare for spare in spares}
    used = {}
    header = None
    for line_number, fields in enumerate(csv.reader(read_text(path, "record").splitlines()), 1):
        where = f"{path} line {line_number}"
        if not fields or not "".join(fields).strip() or fields[0].startswith("#"):
            continue
        fields = [field.strip() for field in fields]
        if header is None:
            if fields != RECORD_FIELDS:
                raise Failure(f"{where}: header is not {','.join(RECORD_FIELDS)}")
            header = fields
            continue
        if len(fields) != len(RECORD_FIELDS) or not all(fields):
            raise Failure(f"{where}: expected {len(RECORD_FIELDS)} fields, none empty")
        instance, kind, master, role, pin, net = fields
        spare = planned.get(instance)
        if spare is None:
            raise Failure(f"{where}: {instance} is not a spare of the plan")
        if (kind, master) != (spare.kind, spare.master):
            raise Failure(f"{where}: {instance} is {kind} {master}, the plan has {spare.kind} {spare.master}")
        if kind in TIE_PINS:
            raise Failure(f"{where}: {instance} is a tie cell, which ties the rest of its group")
        entry = used.setdefault(instance, Used(kind, master, role))
        if entry.role != role:
            raise Failure(f"{where}: {instance} has two roles")
        if pin not in cells[master].signals("INPUT") + cells[master].signals("OUTPUT"):
            raise Failure(f"{where}: {master} has no signal pin {pin}")
        if pin in entry.pins:
            raise Failure(f"{where}: {instance}.{pin} is listed twice")
        entry.pins[pin] = net
    if header is None or not used:
        raise Failure(f"record {path} holds no spares")
    for instance, entry in used.items():
        cell = cells[entry.master]
        missing = sorted(set(cell.signals("INPUT") + cell.signals("OUTPUT")) - set(entry.pins))
        if missing:
            raise Failure(f"record {path}: {instance} lacks the pins {', '.join(missing)}")
    return used


# Cell and technology LEF

class Cell:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.shapes = defaultdict(list)

    def signals(self, direction):
        return [pin for pin, (kind, use) in self.pins.items() if kind == direction and use not in ("POWER", "GROUND")]

    def passes(self):
        return len(self.signals("INPUT")) == 1 and len(self.signals("OUTPUT")) == 1

    def inverting(self):
        return re.search(r"_(clk)?inv_", self.name) is not None

    def is_buffer(self):
        return self.passes() and not self.inverting()

    def is_register(self):
        outputs = self.signals("OUTPUT")
        return "CLK" in self.signals("INPUT") and ("Q" in outputs or "Q_N" in outputs)

    def is_scan_flop(self):
        return self.is_register() and {"SCD", "SCE"} <= set(self.signals("INPUT"))


def read_lef(path, cells, vias, widths):
    """Macros with their pins, and the technology's vias and wire widths."""
    macro = None
    pin = None
    layer = None
    via = None
    in_layer = None
    for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0].upper()
        try:
            if keyword == "MACRO":
                macro = cells.setdefault(words[1], Cell(words[1]))
            elif macro is not None:
                if keyword == "END" and len(words) > 1 and words[1] == macro.name:
                    if macro.size is None:
                        raise Failure(f"{path} line {number}: macro {macro.name} has no SIZE")
                    macro = None
                elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise Failure(f"{path} line {number}: macro {macro.name} has its origin off (0, 0)")
                elif keyword == "SIZE" and pin is None:
                    macro.size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    macro.pins[pin] = [None, "SIGNAL"]
                elif keyword == "DIRECTION" and pin is not None:
                    macro.pins[pin][0] = words[1]
                elif keyword == "USE" and pin is not None:
                    macro.pins[pin][1] = words[1]
                elif keyword == "LAYER" and pin is not None:
                    layer = words[1]
                elif keyword == "RECT" and pin is not None and layer == "Metal1":
                    macro.shapes[pin].append(tuple(float(value) for value in words[1:5]))
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                    layer = None
            elif keyword == "LAYER" and via is None and len(words) == 2:
                in_layer = words[1]
                layer_type = None
                layer_width = None
            elif in_layer is not None and keyword == "TYPE":
                layer_type = words[1]
            elif in_layer is not None and keyword == "WIDTH" and layer_width is None:
                layer_width = float(words[1])
            elif in_layer is not None and keyword == "END" and len(words) > 1 and words[1] == in_layer:
                if layer_type == "ROUTING":
                    if layer_width is None:
                        raise Failure(f"{path} line {number}: routing layer {in_layer} has no WIDTH")
                    widths[in_layer] = layer_width
                in_layer = None
            elif keyword == "VIA" and in_layer is None:
                via = vias.setdefault(words[1], {})
                layer = None
            elif via is not None:
                if keyword == "END":
                    via = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer is not None:
                    via.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number}: cannot parse {line.strip()!r}") from None
    for cell in cells.values():
        for name, (direction, use) in cell.pins.items():
            if direction is None:
                raise Failure(f"{path}: pin {name} of {cell.name} has no DIRECTION")


# Placement geometry, in the layout's units

def outline(x, y, orient, size):
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def place_point(px, py, x, y, orient, size):
    """A point of a cell's own frame in the layout, for a cell placed at (x, y)."""
    width, height = size
    return {
        "N": (x + px, y + py),
        "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py),
        "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px),
        "E": (x + py, y + width - px),
        "FW": (x + py, y + px),
        "FE": (x + height - py, y + width - px),
    }[orient]


def place_rect(rect, x, y, orient, size):
    ax, ay = place_point(rect[0], rect[1], x, y, orient, size)
    bx, by = place_point(rect[2], rect[3], x, y, orient, size)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def uncovered(rect, boxes):
    """The parts of rect outside every box."""
    pieces = [rect]
    for bx0, by0, bx1, by1 in boxes:
        remaining = []
        for x0, y0, x1, y1 in pieces:
            if bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
                remaining.append((x0, y0, x1, y1))
                continue
            if y0 < by0:
                remaining.append((x0, y0, x1, by0))
            if y1 > by1:
                remaining.append((x0, by1, x1, y1))
            middle0, middle1 = max(y0, by0), min(y1, by1)
            if x0 < bx0:
                remaining.append((x0, middle0, bx0, middle1))
            if x1 > bx1:
                remaining.append((bx1, middle0, x1, middle1))
        pieces = remaining
    return pieces


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlapping(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Connectivity

class Design:
    """Instances with their pins' nets, and the nets' pins and ports."""

    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.pins = defaultdict(dict)
        self.places = {}
        self.net_pins = defaultdict(list)
        self.port_nets = {}
        self.port_directions = {}
        self.routing = {}
        self.net_rules = {}
        self.units = None
        self.ports_on = None
        self.aliases = {}

    def canonical(self, net):
        """The name under which the view holds a net that may be joined to others by assigns."""
        return self.aliases.get(net, net)

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.net_pins[net].append((instance, pin))

    def net_ports(self, net):
        if self.ports_on is None:
            self.ports_on = defaultdict(list)
            for port, port_net in self.port_nets.items():
                self.ports_on[port_net].append(port)
        return self.ports_on.get(net, [])


def tokens_of(text):
    for match in re.finditer(r"\S+", text):
        yield match.group()


def statements(text):
    """Token lists of the statements of a DEF section, each ended by ';'."""
    current = []
    for token in tokens_of(text):
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Failure(f"statement not closed: {' '.join(current[:8])}")


def def_name(name):
    return name.replace("\\", "")


def read_def(path, wanted_pins):
    """Components, pins and nets of a DEF, with the routing of the nets that touch wanted_pins."""
    text = read_text(path, "DEF")
    design = Design(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Failure(f"{path}: no END DESIGN, the file is cut short")

    def section(name, required=True):
        match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            if required:
                raise Failure(f"{path}: no {name} section")
            return 0, ""
        return int(match.group(1)), match.group(2)

    known = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
             "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "END",
             "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "STYLES", "HISTORY", "COMPONENTMASKSHIFT"}
    depth = None
    for number, line in enumerate(text.splitlines(), 1):
        if depth is None and line and not line[0].isspace():
            keyword = line.split()[0]
            if keyword not in known:
                raise Failure(f"{path} line {number}: cannot parse {line[:40]!r}")
            if keyword in ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                           "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS", "STYLES"):
                depth = keyword
        elif depth is not None and line.startswith(f"END {depth}"):
            depth = None

    # Vias and wire rules of the DEF itself
    design.vias = {}
    _, vias_text = section("VIAS", required=False)
    for statement in statements(vias_text):
        design.vias[statement[1]] = def_via(path, statement)
    design.rule_widths = defaultdict(dict)
    _, rules_text = section("NONDEFAULTRULES", required=False)
    for statement in statements(rules_text):
        for at, token in enumerate(statement):
            if token == "LAYER" and statement[at + 2] == "WIDTH":
                design.rule_widths[statement[1]][statement[at + 1]] = int(statement[at + 3])

    # Components
    declared, components = section("COMPONENTS")
    count = 0
    for statement in statements(components):
        if len(statement) < 3 or statement[0] != "-":
            raise Failure(f"{path}: cannot parse component {' '.join(statement[:6])}")
        name = def_name(statement[1])
        design.masters[name] = statement[2]
        for at, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[at - 1] == "+":
                if statement[at + 1] != "(" or statement[at + 4] != ")":
                    raise Failure(f"{path}: cannot parse the place of {name}")
                design.places[name] = (token, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
        count += 1
    if count != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, holds {count}")

    # Ports
    declared, pins = section("PINS")
    count = 0
    for statement in statements(pins):
        if len(statement) < 2 or statement[0] != "-":
            raise Failure(f"{path}: cannot parse pin {' '.join(statement[:6])}")
        port = def_name(statement[1])
        for at, token in enumerate(statement[:-1]):
            if token == "NET" and statement[at - 1] == "+":
                design.port_nets[port] = def_name(statement[at + 1])
            elif token == "DIRECTION" and statement[at - 1] == "+":
                design.port_directions[port] = statement[at + 1]
        if port not in design.port_nets or port not in design.port_directions:
            raise Failure(f"{path}: pin {port} has no NET or DIRECTION")
        count += 1
    if count != declared:
        raise Failure(f"{path}: PINS declares {declared}, holds {count}")

    # Nets: the pin list of every net, the routing of the wanted ones
    declared, nets = section("NETS")
    count = 0
    for statement in statements(nets):
        if len(statement) < 2 or statement[0] != "-":
            raise Failure(f"{path}: cannot parse net {' '.join(statement[:6])}")
        net = def_name(statement[1])
        at = 2
        keep = False
        while at < len(statement) and statement[at] == "(":
            close = statement.index(")", at)
            entry = statement[at + 1:close]
            if len(entry) == 4 and entry[2:] == ["+", "SYNTHESIZED"]:
                entry = entry[:2]
            if len(entry) != 2 or entry[0] == "*":
                raise Failure(f"{path}: cannot parse the pins of net {net}")
            if entry[0] == "PIN":
                if design.port_nets.get(def_name(entry[1])) != net:
                    raise Failure(f"{path}: net {net} names pin {entry[1]} of another net")
            else:
                instance = def_name(entry[0])
                design.connect(instance, entry[1], net)
                keep = keep or (instance, entry[1]) in wanted_pins
            at = close + 1
        if keep:
            design.routing[net] = statement[at:]
        count += 1
    if count != declared:
        raise Failure(f"{path}: NETS declares {declared}, holds {count}")
    strangers = sorted(set(design.pins) - set(design.masters))
    if strangers:
        raise Failure(f"{path}: nets name {len(strangers)} components that COMPONENTS lacks, such as {strangers[0]}")
    return design


def def_via(path, statement):
    """Rectangles of a DEF via by layer, in DEF units: fixed shapes or a via rule's cut array."""
    name = statement[1]
    shapes = defaultdict(list)
    fields = defaultdict(list)
    key = None
    at = 2
    while at < len(statement):
        token = statement[at]
        if token == "+":
            key = statement[at + 1]
            at += 2
            if key == "RECT":
                layer = statement[at]
                x0, y0, x1, y1 = (int(statement[at + i]) for i in (2, 3, 6, 7))
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                at += 9
            continue
        fields[key].append(token)
        at += 1
    if "VIARULE" in fields:
        try:
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise Failure(f"{path}: cannot parse via {name}") from None
        if "PATTERN" in fields:
            raise Failure(f"{path}: via {name} has a cut pattern, which is not read")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (ex, ey), (dx, dy) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                          (top, (top_x, top_y), offsets[2:4])):
            cx, cy = origin_x + dx, origin_y + dy
            shapes[layer].append((cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey))
    elif not shapes:
        raise Failure(f"{path}: cannot parse via {name}")
    return dict(shapes)


def routing_shapes(path, net, tokens, width_of, via_shapes, metal_layers):
    """(layer, rectangle, what) for every wire, patch and via of a net's routing, in DEF units."""
    shapes = []
    at = 0

    def fail(text):
        raise Failure(f"{path}: routing of {net}: {text}")

    while at < len(tokens):
        if tokens[at] != "+":
            fail(f"cannot parse {tokens[at]!r}")
        key = tokens[at + 1]
        at += 2
        if key not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            # Keywords other than routing take one value (USE SIGNAL, NONDEFAULTRULE name, ...)
            if key not in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "SHIELDNET"):
                fail(f"cannot parse + {key}")
            at += 1
            continue
        first = True
        while at < len(tokens) and tokens[at] != "+":
            if not first:
                if tokens[at] != "NEW":
                    fail(f"expected NEW, found {tokens[at]!r}")
                at += 1
            first = False
            layer = tokens[at]
            at += 1
            while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE"):
                at += 1 if tokens[at] == "TAPER" else 2
            point = None
            while at < len(tokens) and tokens[at] not in ("NEW", "+"):
                token = tokens[at]
                if token == "MASK":
                    at += 2
                    continue
                if token == "(":
                    close = tokens.index(")", at)
                    values = tokens[at + 1:close]
                    if len(values) not in (2, 3):
                        fail("cannot parse a point")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                    if point is not None:
                        width = width_of(layer)
                        half = width // 2
                        start = point[2] if point[2] is not None else half
                        end = extension if extension is not None else half
                        if y == point[1]:
                            low, high = sorted(((point[0], start), (x, end)))
                            shapes.append((layer, (low[0] - low[1], y - half, high[0] + high[1], y + half), "wire"))
                        elif x == point[0]:
                            low, high = sorted(((point[1], start), (y, end)))
                            shapes.append((layer, (x - half, low[0] - low[1], x + half, high[0] + high[1]), "wire"))
                        else:
                            fail("a diagonal wire")
                    point = (x, y, extension)
                    at = close + 1
                elif token == "RECT":
                    if point is None or tokens[at + 1] != "(" or tokens[at + 6] != ")":
                        fail("cannot parse RECT")
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[at + 2:at + 6])
                    shapes.append((layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1), "patch"))
                    at += 7
                elif token == "VIRTUAL":
                    close = tokens.index(")", at)
                    point = None
                    at = close + 1
                else:
                    if point is None:
                        fail(f"via {token} without a point")
                    if token not in via_shapes:
                        fail(f"via {token} has no definition")
                    at += 1
                    if at < len(tokens) and tokens[at] in PLAN_ORIENTS.values():
                        if tokens[at] != "N":
                            fail(f"via {token} turned {tokens[at]}, which is not read")
                        at += 1
                    for via_layer, rects in via_shapes[token].items():
                        for x0, y0, x1, y1 in rects:
                            shapes.append((via_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1),
                                           f"via {token}"))

                    # Wires after a via run on its other metal
                    metals = [name for name in via_shapes[token] if name in metal_layers]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1 - metals.index(layer)]
    return shapes


# Flat netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<integer>[0-9]+)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)


def read_netlist(path):
    text = read_text(path, "netlist")
    tokens = []
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path} line {line}: cannot parse {text[position:position + 30].splitlines()[0]!r}")
        if match.lastgroup not in ("space", "comment"):
            value = match.group()
            tokens.append((match.lastgroup, value[1:] if match.lastgroup == "escaped" else value, position))
        position = match.end()

    design = Design(path)
    at = 0
    widths = {}
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    def where():
        offset = tokens[min(at, len(tokens) - 1)][2]
        return f"{path} line {text.count(chr(10), 0, offset) + 1}"

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            raise Failure(f"{path}: unexpected end of file")
        kind, value, _ = tokens[at]
        if expected is not None and value != expected:
            raise Failure(f"{where()}: expected {expected!r}, found {value!r}")
        at += 1
        return value

    def peek():
        return tokens[at][1] if at < len(tokens) else None

    def bit_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression():
        if peek() == "{":
            take()
            bits = expression()
            while peek() == ",":
                take()
                bits += expression()
            take("}")
            return bits
        kind = tokens[at][0]
        value = take()
        if kind == "constant":
            width = re.match(r"(\d*)'", value).group(1)
            return [f"constant {value}"] * int(width or 1)
        if kind not in ("name", "escaped"):
            raise Failure(f"{where()}: cannot parse {value!r}")
        if peek() == "[":
            take()
            index = int(take())
            if peek() == ":":
                raise Failure(f"{where()}: part select of {value}")
            take("]")
            return [f"{value}[{index}]"]
        if value in widths and widths[value] is not None:
            msb, lsb = widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    take("module")
    if take() != TOP:
        raise Failure(f"{path}: the module is not {TOP}")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")
    instances = []
    assigns = []
    directions = {}
    while peek() != "endmodule":
        keyword = peek()
        if keyword in ("input", "output", "inout", "wire"):
            take()
            bits = bit_range() if peek() == "[" else None
            while True:
                name = take()
                widths[name] = bits
                if keyword != "wire":
                    directions[name] = keyword
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif keyword == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{where()}: assign of unequal widths")
            assigns.extend(zip(left, right))
        elif tokens[at][0] in ("name", "escaped") and keyword not in ("module", "reg", "always", "initial"):
            master = take()
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            instances.append((master, name, pins))
        else:
            raise Failure(f"{where()}: cannot parse {keyword!r}")
    take("endmodule")
    if at != len(tokens):
        raise Failure(f"{where()}: text after endmodule")

    for left, right in assigns:
        parent[find(left)] = find(right)
    design.aliases = {bit: find(bit) for bit in parent}
    for port, direction in directions.items():
        bits = widths[port]
        names = [port] if bits is None else [f"{port}[{index}]" for index in range(min(bits), max(bits) + 1)]
        for bit in names:
            design.port_nets[bit] = find(bit)
            design.port_directions[bit] = direction.upper()
    for master, name, pins in instances:
        if name in design.masters:
            raise Failure(f"{path}: instance {name} appears twice")
        design.masters[name] = master
        for pin, bits in pins.items():
            for offset, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                if bit.startswith("constant "):
                    design.pins[name][pin_bit] = bit
                else:
                    design.connect(name, pin_bit, find(bit))
    return design


# Checks on connectivity

class Checker:
    def __init__(self, design, cells, spares, groups, report, used=None):
        self.design = design
        self.cells = cells
        self.spares = spares
        self.groups = groups
        self.report = report
        self.used = used or {}
        self.planned = {spare.instance: spare for spare in spares}
        self.found = set()

    def cell(self, instance):
        return self.cells.get(self.design.masters.get(instance))

    def direction(self, instance, pin):
        cell = self.cell(instance)
        if cell is None or pin not in cell.pins:
            return None
        return cell.pins[pin][0]

    def drivers(self, net):
        """Pins that drive a net: outputs of known cells, input ports, and every pin of an unknown one."""
        found = [(instance, pin) for instance, pin in self.design.net_pins.get(net, [])
                 if self.direction(instance, pin) in (None, "OUTPUT", "INOUT")]
        found += [("PIN", port) for port in self.design.net_ports(net)
                  if self.design.port_directions.get(port) in ("INPUT", "INOUT")]
        return found

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.net_pins.get(net, [])
                if self.direction(instance, pin) == "INPUT"]

    def net_of(self, instance, pin):
        return self.design.pins.get(instance, {}).get(pin)

    # Presence, masters and kinds
    def presence(self):
        present = Counter()
        for spare in self.spares:
            master = self.design.masters.get(spare.instance)
            if master is None:
                self.report.fail("missing", f"{spare.instance}: {spare.master} of {spare.unit} is not in the view")
            elif master != spare.master:
                self.report.fail("master", f"{spare.instance}: {master}, the plan has {spare.master}")
            else:
                present[spare.kind] += 1
                self.found.add(spare.instance)
        extra = sorted(name for name in self.design.masters if name.startswith("spare_") and name not in self.planned)
        for name in extra:
            self.report.fail("extra", f"{name}: a spare that the plan does not hold")
        return present

    # Tie nets of a group, each driven by its own tie cell alone and reaching only the group's cells
    def tie_nets(self, group):
        nets = {}
        members = {spare.instance for spare in self.groups[group]}
        for spare in self.groups[group]:
            if spare.kind not in TIE_PINS or spare.instance not in self.design.masters:
                continue
            net = self.net_of(spare.instance, TIE_PINS[spare.kind])
            if net is None:
                self.report.fail("tie", f"{spare.instance}.{TIE_PINS[spare.kind]}: open")
                continue
            drivers = self.drivers(net)
            if drivers != [(spare.instance, TIE_PINS[spare.kind])]:
                others = [f"{i}.{p}" for i, p in drivers if (i, p) != (spare.instance, TIE_PINS[spare.kind])]
                self.report.fail("tie", f"{net}: driven also by {', '.join(others[:3])}")
                continue
            outsiders = [f"{i}.{p}" for i, p in self.design.net_pins[net] if i not in members]
            outsiders += [f"port {port}" for port in self.design.net_ports(net)]
            if outsiders:
                self.report.fail("tie", f"{net}: reaches {len(outsiders)} pins outside {group}, such as {outsiders[0]}")
                continue
            nets[spare.kind] = net
        return nets

    def combinational(self, spare, ties):
        cell = self.cells.get(spare.master)
        tied = 0
        for pin in cell.signals("INPUT"):
            net = self.net_of(spare.instance, pin)
            if net is None:
                self.report.fail("tie", f"{spare.instance}.{pin}: open")
            elif net not in ties.values():
                self.report.fail("tie", f"{spare.instance}.{pin}: on {net}, not a tie net of {spare.group}")
            else:
                tied += 1
        for pin in cell.signals("OUTPUT"):
            net = self.net_of(spare.instance, pin)
            if net is None:
                continue
            others = [f"{i}.{p}" for i, p in self.design.net_pins.get(net, []) if (i, p) != (spare.instance, pin)]
            others += [f"port {port}" for port in self.design.net_ports(net)]
            if others:
                self.report.fail("open", f"{spare.instance}.{pin}: drives {net} with {len(others)} pins, such as {others[0]}")
        return tied

    # A used spare: every pin on the record's net, each input driven by one other pin and
    # each output the only driver of a net that reaches at least one other pin
    def used_spare(self, spare):
        record = self.used[spare.instance]
        direction = self.cells[spare.master].pins
        notes = []
        for pin, net in record.pins.items():
            name = f"{spare.instance}.{pin}"
            actual = self.net_of(spare.instance, pin)
            if actual is None:
                self.report.fail("used", f"{name}: open, the record has {net}")
                continue
            if actual != self.design.canonical(net):
                self.report.fail("used", f"{name}: on {actual}, the record has {net}")
                continue
            drivers = self.drivers(actual)
            others = [f"{i}.{p}" for i, p in self.design.net_pins.get(actual, []) if (i, p) != (spare.instance, pin)]
            others += [f"port {port}" for port in self.design.net_ports(actual)]
            if direction[pin][0] == "OUTPUT":
                if drivers != [(spare.instance, pin)]:
                    sources = [f"{i}.{p}" for i, p in drivers if (i, p) != (spare.instance, pin)]
                    self.report.fail("used", f"{name}: {net} has {len(drivers)} drivers, such as {sources[0]}")
                elif not others:
                    self.report.fail("used", f"{name}: {net} reaches no other pin")
                else:
                    plural = "s" if len(others) > 1 else ""
                    notes.append(f"{pin} on {net} to {len(others)} pin{plural}, such as {others[0]}")
            elif len(drivers) != 1 or drivers[0][0] == spare.instance:
                sources = [f"{i}.{p}" for i, p in drivers] or ["none"]
                self.report.fail("used", f"{name}: {net} has {len(drivers)} drivers ({', '.join(sources[:3])}), "
                                 "expected one other than the spare")
            else:
                notes.append(f"{pin} on {net} from {'.'.join(drivers[0])}")
        self.report.info(f"used {spare.instance} {spare.master} ({record.role}): "
                         + (", ".join(notes) if notes else "no pin as the record gives it"))

    # Clock-tree leaf: a net driven by one buffer or inverter whose input reaches port clk through
    # buffers and inverters, an even number of inverters in all, and that drives no further cell of
    # the tree. A tree built with bounded clusters can give a spare flop a leaf of its own.
    def clock_leaf(self, instance):
        net = self.net_of(instance, "CLK")
        if net is None:
            return None, "CLK is open"
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return None, f"CLK is on {net}, which has {len(drivers)} drivers"
        if drivers[0][0] == "PIN":
            return None, f"CLK is on {net}, driven by port {drivers[0][1]}, not by a buffer of the tree"
        buffer = drivers[0][0]
        loads = self.loads(net)
        if any(self.cell(i).passes() for i, p in loads if self.cell(i) is not None):
            return None, f"CLK is on {net}, which drives further buffers of the tree"
        registers = [i for i, p in loads if p == "CLK" and i not in self.planned and self.cell(i).is_register()]
        current = buffer
        inverters = 0
        for _ in range(TREE_DEPTH):
            cell = self.cell(current)
            if cell is None or not cell.passes():
                return None, f"CLK is on {net}, behind {current} ({self.design.masters.get(current)}), not a buffer"
            if cell.inverting():
                inverters += 1
            source = self.net_of(current, cell.signals("INPUT")[0])
            upstream = self.drivers(source) if source else []
            if len(upstream) != 1:
                return None, f"CLK is on {net}, whose tree breaks at {source}"
            if upstream[0] == ("PIN", CLOCK_PORT):
                if inverters % 2:
                    return None, f"CLK is on {net}, behind {inverters} inverters from {CLOCK_PORT}, inverted"
                return net, f"{net} from {buffer} with {len(registers)} other registers"
            if upstream[0][0] == "PIN":
                return None, f"CLK is on {net}, which comes from port {upstream[0][1]}"
            current = upstream[0][0]
        return None, f"CLK is on {net}, more than {TREE_DEPTH} buffers from {CLOCK_PORT}"

    def scan_enable_nets(self):
        """{net: inverters from scan_en}, through buffers and inverters."""
        nets = {}
        start = self.design.port_nets.get(SCAN_ENABLE_PORT)
        pending = [(start, 0)] if start else []
        while pending:
            net, inverters = pending.pop()
            if net in nets:
                continue
            nets[net] = inverters
            for instance, pin in self.loads(net):
                cell = self.cell(instance)
                if cell is not None and cell.passes():
                    output = self.net_of(instance, cell.signals("OUTPUT")[0])
                    if output:
                        pending.append((output, inverters + (1 if cell.inverting() else 0)))
        return nets

    # Scan chains from scan_in[k] through SCD and Q, and through cells of one input and one output
    def chains(self):
        positions = {}
        problems = []
        ports = sorted((int(m.group(1)), port) for port in self.design.port_nets
                       for m in [re.fullmatch(r"scan_in\[(\d+)\]", port)] if m)
        if not ports:
            problems.append("the view has no scan_in port")
        for chain, port in ports:
            target = f"scan_out[{chain}]"
            net = self.design.port_nets[port]
            length = 0
            while True:
                flops, ends = self.successors(net)
                if len(flops) == 1 and target not in ends:
                    flop = flops[0]
                    if flop in positions:
                        problems.append(f"chain {chain} reaches {flop} again")
                        break
                    length += 1
                    positions[flop] = (chain, length)
                    net = self.net_of(flop, "Q")
                    if net is None:
                        problems.append(f"chain {chain} stops at {flop}, whose Q is open")
                        break
                elif not flops and target in ends:
                    break
                else:
                    problems.append(f"chain {chain} forks or stops after {length} flops")
                    break
        return positions, problems, len(ports)

    def successors(self, net):
        flops = []
        ends = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ends += [port for port in self.design.net_ports(current)
                     if self.design.port_directions.get(port) == "OUTPUT"]
            for instance, pin in self.loads(current):
                cell = self.cell(instance)
                if pin == "SCD" and cell.is_scan_flop():
                    flops.append(instance)
                elif cell.passes():
                    output = self.net_of(instance, cell.signals("OUTPUT")[0])
                    if output:
                        pending.append(output)
        return flops, ends

    def flop(self, spare, ties, enables, positions):
        notes = []
        leaf, text = self.clock_leaf(spare.instance)
        if leaf is None:
            self.report.fail("flop", f"{spare.instance}: {text}")
        else:
            notes.append(f"clock {text}")
        for pin, kind, level in (("D", "tielo", "low"), ("RESET_B", "tiehi", "high")):
            net = self.net_of(spare.instance, pin)
            if net is None or net != ties.get(kind):
                self.report.fail("flop", f"{spare.instance}.{pin}: on {net or 'no net'}, not the {level} tie net of {spare.group}")
        # The repairs may buffer scan_en through pairs of inverters.
        net = self.net_of(spare.instance, "SCE")
        if net is None or net not in enables:
            self.report.fail("flop", f"{spare.instance}.SCE: on {net or 'no net'}, not reached from {SCAN_ENABLE_PORT}")
        elif enables[net] % 2:
            self.report.fail("flop", f"{spare.instance}.SCE: on {net}, behind {enables[net]} inverters from "
                                     f"{SCAN_ENABLE_PORT}, inverted")
        if spare.instance in positions:
            chain, position = positions[spare.instance]
            notes.append(f"chain {chain} position {position}")
        else:
            self.report.fail("chain", f"{spare.instance}: on no chain from scan_in to scan_out")
        return notes

    def run(self, extra_group_check=None):
        report = self.report
        present = self.presence()
        if SCAN_ENABLE_PORT not in self.design.port_nets or CLOCK_PORT not in self.design.port_nets:
            raise Failure(f"{self.design.source}: no port {SCAN_ENABLE_PORT} or {CLOCK_PORT}")
        enables = self.scan_enable_nets()
        positions, problems, chain_count = self.chains()
        for problem in problems:
            report.fail("chain", problem)
        report.info(f"chains: {chain_count} traced, {len(positions)} flops on them")

        for group, members in self.groups.items():
            ties = self.tie_nets(group)
            tied = 0
            notes = []
            found = 0
            used = 0
            for spare in members:
                if self.design.masters.get(spare.instance) != spare.master:
                    continue
                found += 1
                if spare.instance in self.used:
                    used += 1
                    self.used_spare(spare)
                elif spare.kind == FLOP:
                    notes += self.flop(spare, ties, enables, positions)
                elif spare.kind not in TIE_PINS:
                    tied += self.combinational(spare, ties)
            if extra_group_check:
                notes += extra_group_check(group, members, ties)
            if used:
                notes.insert(0, f"{used} used")
            report.info(f"group {group} {members[0].unit}: {found}/{len(members)} cells, {tied} inputs tied"
                        + "".join(f", {note}" for note in notes))
        return present, self.found


# DEF only: places and Metal1 of the tie nets

class DefChecker(Checker):
    def __init__(self, *arguments, vias, widths):
        super().__init__(*arguments)
        self.via_shapes = {}
        units = self.design.units
        for name, layers in vias.items():
            self.via_shapes[name] = {layer: [tuple(round(v * units) for v in rect) for rect in rects]
                                     for layer, rects in layers.items()}
        self.via_shapes.update(self.design.vias)
        self.widths = {layer: round(width * units) for layer, width in widths.items()}
        self.metal1 = Counter()

    def box_of(self, instance):
        _, x, y, orient = self.design.places[instance]
        size = tuple(round(v * self.design.units) for v in self.cell(instance).size)
        return outline(x, y, orient, size)

    def places(self):
        for spare in self.spares:
            if self.design.masters.get(spare.instance) != spare.master:
                continue
            place = self.design.places.get(spare.instance)
            x, y = spare.location(self.design.units)
            if place is None:
                self.report.fail("place", f"{spare.instance}: not placed")
            elif place[0] != "FIXED":
                self.report.fail("place", f"{spare.instance}: {place[0]}, not FIXED")
            elif place[1:] != (x, y, spare.orient):
                self.report.fail("place", f"{spare.instance}: at ({place[1]} {place[2]}) {place[3]}, "
                                 f"the plan has ({x} {y}) {spare.orient}")

    def width_of(self, net):
        rule = self.design.rule_widths.get(self.design.net_rules.get(net), {})

        def width(layer):
            if layer in rule:
                return rule[layer]
            if layer not in self.widths:
                raise Failure(f"{self.design.source}: no wire width for {layer}")
            return self.widths[layer]
        return width

    # A tie net leaves each Metal1 pin through a Via1 on that pin. Every Metal1 shape of the net
    # (wire, patch or the lower plate of a Via1) must lie inside the outlines of the cells on the
    # net, and every Via1 must sit on a Metal1 pin shape of a pin on the net.
    def tie_metal1(self, group, members, ties):
        notes = []
        for kind, net in sorted(ties.items()):
            tokens = self.design.routing.get(net)
            if not tokens or "ROUTED" not in tokens and "FIXED" not in tokens:
                self.report.fail("metal1", f"{net}: not routed")
                continue
            for at, token in enumerate(tokens[:-1]):
                if token == "+" and tokens[at + 1] == "NONDEFAULTRULE":
                    self.design.net_rules[net] = tokens[at + 2]
            shapes = routing_shapes(self.design.source, net, tokens, self.width_of(net), self.via_shapes, self.widths)
            pins = self.design.net_pins[net]
            boxes = [self.box_of(instance) for instance, _ in pins]
            pin_shapes = []
            for instance, pin in pins:
                _, x, y, orient = self.design.places[instance]
                cell = self.cell(instance)
                size = tuple(round(v * self.design.units) for v in cell.size)
                for rect in cell.shapes.get(pin, []):
                    scaled = tuple(round(v * self.design.units) for v in rect)
                    pin_shapes.append(place_rect(scaled, x, y, orient, size))
            vias = 0
            for layer, rect, what in shapes:
                if layer != "Metal1":
                    continue
                self.metal1[what.split()[0]] += 1
                outside = uncovered(rect, boxes)
                if outside:
                    x0, y0, x1, y1 = outside[0]
                    self.report.fail("metal1", f"{net}: Metal1 {what} at ({x0} {y0}) ({x1} {y1}) is outside its cells")
                if what.startswith("via"):
                    vias += 1
                    centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                    if not any(inside(centre, shape) for shape in pin_shapes):
                        self.report.fail("metal1", f"{net}: {what} at ({centre[0]} {centre[1]}) is on no pin of the net")
            self.metal1["tie nets"] += 1
            notes.append(f"{kind} {vias} Via1")
        return notes

    # A change reaches a used spare's pin from Metal2, through a Via1 on the pin whose Metal1
    # plate stays inside the cell. No Metal1 wire or patch of the pin's net may run into the
    # cell, since a metal-only change keeps Metal1.
    def used_metal1(self):
        counted = Counter()
        for instance, record in sorted(self.used.items()):
            spare = self.planned[instance]
            if self.design.masters.get(instance) != spare.master or instance not in self.design.places:
                continue
            box = self.box_of(instance)
            _, x, y, orient = self.design.places[instance]
            cell = self.cell(instance)
            size = tuple(round(v * self.design.units) for v in cell.size)
            for pin, net in sorted(record.pins.items()):
                counted["pins"] += 1
                if self.net_of(instance, pin) != net:
                    continue
                tokens = self.design.routing.get(net)
                if not tokens or "ROUTED" not in tokens and "FIXED" not in tokens:
                    self.report.fail("metal1", f"{net}: not routed, the record puts {instance}.{pin} on it")
                    continue
                for at, token in enumerate(tokens[:-1]):
                    if token == "+" and tokens[at + 1] == "NONDEFAULTRULE":
                        self.design.net_rules[net] = tokens[at + 2]
                shapes = routing_shapes(self.design.source, net, tokens, self.width_of(net), self.via_shapes,
                                        self.widths)
                pin_shapes = [place_rect(tuple(round(v * self.design.units) for v in rect), x, y, orient, size)
                              for rect in cell.shapes.get(pin, [])]
                on_pin = 0
                for layer, rect, what in shapes:
                    if layer != "Metal1" or not overlapping(rect, box):
                        continue
                    if not what.startswith("via"):
                        self.report.fail("metal1", f"{net}: Metal1 {what} at ({rect[0]} {rect[1]}) "
                                         f"({rect[2]} {rect[3]}) runs into the used spare {instance}")
                        continue
                    counted["plates"] += 1
                    centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                    if any(inside(centre, shape) for shape in pin_shapes):
                        on_pin += 1
                    if uncovered(rect, [box]):
                        self.report.fail("metal1", f"{net}: Metal1 of {what} at ({centre[0]} {centre[1]}) reaches "
                                         f"out of the used spare {instance}")
                if not on_pin:
                    self.report.fail("used", f"{instance}.{pin}: no Via1 of {net} on the pin")
                else:
                    counted["on pin"] += 1
        return counted


# GDS

def check_gds(path, spares, groups, cells, report, used=None):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Failure(f"cannot import klayout ({error}); run under the layout viewer's Python") from None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read GDS {path}: {error}") from None
    top = layout.cell(TOP)
    if top is None:
        raise Failure(f"{path}: no cell {TOP}")
    units = round(1 / layout.dbu)
    codes = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
             "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}

    # The merge places a cell so that its LEF outline, turned, has its lower left corner at the
    # DEF location, which for FS puts the origin at the top edge.
    def expected(spare):
        x, y = spare.location(units)
        rotation, mirror = codes[spare.orient]
        width, height = (round(v * units) for v in cells[spare.master].size)
        turned = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, width, height)
        return db.Trans(rotation, mirror, x - turned.left, y - turned.bottom)

    spare_masters = {spare.master for spare in spares}
    references = defaultdict(list)
    named = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in spare_masters:
            continue
        label = instance.property(1)
        if instance.is_complex():
            report.fail("place", f"{label or name}: a reference scaled or turned off the grid")
            continue
        for element in instance.cell_inst.each_trans():
            references[(name, str(element))].append(label)
        if label is not None:
            named[str(label)] = name
    for master in sorted(spare_masters):
        cell = layout.cell(master)
        if cell is not None and cell.is_empty():
            report.fail("master", f"{master}: the cell has no layout")

    planned = {spare.instance for spare in spares}
    present = Counter()
    found = set()
    for spare in spares:
        key = (spare.master, str(expected(spare)))
        labels = references.get(key, [])
        if not labels:
            report.fail("missing", f"{spare.instance}: no {spare.master} at {expected(spare)}")
            continue
        if len(labels) > 1:
            report.fail("place", f"{spare.instance}: {len(labels)} references of {spare.master} at {expected(spare)}")
        wrong = [str(label) for label in labels if label is not None and str(label) != spare.instance]
        if wrong:
            report.fail("place", f"{spare.instance}: the reference there is named {wrong[0]}")
            continue
        present[spare.kind] += 1
        found.add(spare.instance)
    for label in sorted(set(named) - planned):
        if label.startswith("spare_"):
            report.fail("extra", f"{label}: a spare that the plan does not hold")

    # Metal1 of the tie nets
    # Top-cell shapes carry their net's name, which the merge takes from the DEF. A tie net's
    # Metal1 is its own Metal1 shapes and the lower plates of vias joined to its named shapes
    # (through stacked vias too), and must lie inside the outlines of its group's cells.
    metal1 = layout.find_layer(*GDS_METAL1)
    if metal1 is None:
        raise Failure(f"{path}: no Metal1 layer {GDS_METAL1[0]}/{GDS_METAL1[1]}")
    unnamed = sum(1 for shape in top.shapes(metal1).each() if shape.property(1) is None)
    if unnamed:
        report.fail("metal1", f"{path}: {unnamed} top-cell Metal1 shapes carry no net name")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    shapes_by_net = defaultdict(list)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            label = shape.property(1)
            if label is not None and not shape.is_text():
                shapes_by_net[str(label).replace("\\", "")].append((layers[index], shape.bbox(), shape.polygon))
    checked_shapes = 0
    checked_vias = 0
    via_plates = {}

    def plates_of(instance):
        index = instance.cell_index
        if index not in via_plates:
            found = defaultdict(list)
            for layer_index in layout.layer_indexes():
                for shape in instance.cell.shapes(layer_index).each():
                    found[layers[layer_index]].append(shape.bbox())
            via_plates[index] = found
        return {layer: [box.transformed(instance.trans) for box in boxes]
                for layer, boxes in via_plates[index].items()}

    def join(joined, vias):
        """The vias joined to the shapes, directly or through other vias."""
        attached = []
        remaining = list(vias)
        changed = True
        while changed:
            changed = False
            for plates in list(remaining):
                if any(layer in plates and any(box.overlaps(plate) for plate in plates[layer])
                       for layer, box in joined):
                    attached.append(plates)
                    remaining.remove(plates)
                    joined += [(layer, plate) for layer, items in plates.items() for plate in items]
                    changed = True
        return attached

    tie_plates = defaultdict(list)

    for group, members in groups.items():
        boxes = []
        for spare in members:
            width, height = (round(v * units) for v in cells[spare.master].size)
            boxes.append(expected(spare) * db.Box(0, 0, width, height))
        outlines = db.Region(boxes)
        for level in ("high", "low"):
            net = f"{group}_{level}"
            named_shapes = shapes_by_net.get(net, [])
            if not named_shapes:
                report.fail("metal1", f"{net}: no shapes of the net in the GDS")
                continue
            area = outlines.bbox()
            for _, box, _ in named_shapes:
                area += box
            vias = [plates_of(instance) for instance in top.each_overlapping_inst(area.enlarged(units, units))
                    if instance.cell.name.startswith("VIA_")]
            attached = join([(layer, box) for layer, box, _ in named_shapes], vias)
            for layer, box, polygon in named_shapes:
                if layer == GDS_METAL1:
                    checked_shapes += 1
                    if not (db.Region(polygon) - outlines).is_empty():
                        report.fail("metal1", f"{net}: Metal1 shape {box} is outside the group's cells")
            for plates in attached:
                for plate in plates.get(GDS_METAL1, []):
                    checked_vias += 1
                    tie_plates[group].append((net, plate))
                    if not (db.Region(plate) - outlines).is_empty():
                        report.fail("metal1", f"{net}: Metal1 of a via at {plate.center()} is outside the group's cells")
    report.info(f"metal1 gds: {checked_shapes} named Metal1 shapes and {checked_vias} via plates of the tie nets, "
                "checked against their group's cell outlines")
    report.info("metal1 gds: tie nets found by the net names of top-cell shapes and the vias joined to them; "
                "a via stack joined to no named shape is not seen")
    for group, members in groups.items():
        count = sum(1 for spare in members if references.get((spare.master, str(expected(spare)))))
        report.info(f"group {group} {members[0].unit}: {count}/{len(members)} references")

    # Used spares
    # Each used pin is reached through a via joined to its net's named shapes, with the via's
    # Metal1 plate on the pin and inside the cell, and no via of its group's tie nets lands on
    # it. The record's nets may not run on Metal1 into a used spare.
    by_name = {spare.instance: spare for spare in spares}
    pins_on = 0
    for instance, record in sorted((used or {}).items()):
        spare = by_name[instance]
        if instance not in found:
            continue
        place = expected(spare)
        width, height = (round(v * units) for v in cells[spare.master].size)
        box = place * db.Box(0, 0, width, height)
        area = box.enlarged(units, units)
        vias = [plates_of(reference) for reference in top.each_overlapping_inst(area)
                if reference.cell.name.startswith("VIA_")]
        for pin, net in sorted(record.pins.items()):
            name = f"{spare.instance}.{pin}"
            named_shapes = shapes_by_net.get(net, [])
            if not named_shapes:
                report.fail("used", f"{name}: no shapes of {net} in the GDS")
                continue
            pin_boxes = [place * db.Box(*(round(v * units) for v in rect))
                         for rect in cells[spare.master].shapes.get(pin, [])]
            attached = join([(layer, shape) for layer, shape, _ in named_shapes if shape.overlaps(area)], vias)
            on_pin = 0
            for plates in attached:
                for plate in plates.get(GDS_METAL1, []):
                    if not plate.overlaps(box):
                        continue
                    if any(pin_box.contains(plate.center()) for pin_box in pin_boxes):
                        on_pin += 1
                    if not (db.Region(plate) - db.Region(box)).is_empty():
                        report.fail("metal1", f"{net}: Metal1 of a via at {plate.center()} reaches out of the used "
                                    f"spare {spare.instance}")
            for layer, shape, _ in named_shapes:
                if layer == GDS_METAL1 and shape.overlaps(box):
                    report.fail("metal1", f"{net}: Metal1 shape {shape} runs into the used spare {spare.instance}")
            if not on_pin:
                report.fail("used", f"{name}: no via of {net} on the pin")
            else:
                pins_on += 1
            for tie_net, plate in tie_plates[spare.group]:
                if tie_net != net and any(pin_box.contains(plate.center()) for pin_box in pin_boxes):
                    report.fail("used", f"{name}: a via of the tie net {tie_net} lands on the pin")
    if used:
        pins = sum(len(record.pins) for record in used.values())
        report.info(f"used gds: {pins_on} of {pins} pins of the used spares reached through a via of the record's "
                    "net on the pin, with no Metal1 of those nets running into the cells")
    return present, found


# Report and main

def summary(report, present, spares, masters):
    planned = Counter(spare.kind for spare in spares)
    for kind in sorted(planned):
        line = f"type {kind} {masters[kind]}: {present[kind]} in the view, {planned[kind]} in the plan"
        report.info(line)
        if present[kind] != planned[kind]:
            report.fail("count", line)


def used_summary(report, found, spares, used):
    """Counts of the used spares and of the untouched ones, which are all the others."""
    used_found = sum(1 for instance in used if instance in found)
    untouched = len(found) - used_found
    expected = len(spares) - len(used)
    report.info(f"used: {used_found} of the record's {len(used)} spares in the view")
    report.info(f"untouched: {untouched} spares in the view, expected {expected} "
                f"({len(spares)} less {len(used)} used)")
    if untouched != expected:
        report.fail("count", f"untouched: {untouched} spares in the view, expected {expected}")
    return untouched


def default_lef(name):
    home = os.environ.get("FLOW_HOME")
    return os.path.join(home, "platforms", "ihp-sg13g2", "lef", name) if home else None


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--plan", required=True, help="spares.csv of the spare step")
    view = arguments.add_mutually_exclusive_group(required=True)
    view.add_argument("--def", dest="def_file")
    view.add_argument("--netlist")
    view.add_argument("--gds")
    arguments.add_argument("--lef", action="append",
                           help="cell and RAM LEFs (default: the kit's standard cells only, so that a RAM pin "
                                "on a traced net fails)")
    arguments.add_argument("--tech-lef", help="technology LEF for vias and widths (default: the kit's)")
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    arguments.add_argument("--spec", default=os.path.join(checkout, "doc", "spec.rst"),
                           help="specification with the table of the spare group (default: the checkout's)")
    arguments.add_argument("--used", metavar="RECORD",
                           help="record of the spares that a change uses (instance,kind,master,role,pin,net)")
    options = arguments.parse_args()
    view_file = options.def_file or options.netlist or options.gds
    report = Report()

    try:
        lefs = options.lef or [default_lef("sg13g2_stdcell.lef")]
        tech = options.tech_lef or default_lef("sg13g2_tech.lef")
        if None in lefs or tech is None:
            raise Failure("FLOW_HOME is not set and no LEF is given")
        spares, groups, masters = read_plan(options.plan)
        report.info(f"plan: {len(spares)} spares in {len(groups)} groups, {len(masters)} kinds")

        # The plan against the specification's group, before its own groups are compared
        counts, group_count = read_specification(options.spec)
        report.info(f"specification: {group_count} groups of {sum(counts.values())} cells, "
                    f"{len(counts)} kit cells, from {SPEC_SECTION[0]}, {SPEC_SUBSECTION[0]}")
        check_specification(report, groups, counts, group_count)
        if report.failures["spec"]:
            count = report.failures["spec"]
            raise Failure(f"plan {options.plan}: {count} difference{'s' if count > 1 else ''} from the "
                          "specification's spare group")
        check_composition(groups)

        cells = {}
        vias = {}
        widths = {}
        read_lef(tech, cells, vias, widths)
        for lef in lefs:
            read_lef(lef, cells, vias, widths)
        missing = sorted(set(masters.values()) - set(cells))
        if missing:
            raise Failure(f"the cell LEFs lack {', '.join(missing)}")
        used = read_record(options.used, spares, cells) if options.used else {}
        if used:
            pins = sum(len(record.pins) for record in used.values())
            report.info(f"record: {len(used)} used spares with {pins} pins in {options.used}")

        if options.gds:
            present, found = check_gds(options.gds, spares, groups, cells, report, used)
        elif options.def_file:
            wanted = {(spare.instance, TIE_PINS[spare.kind]) for spare in spares if spare.kind in TIE_PINS}
            wanted |= {(instance, pin) for instance, record in used.items() for pin in record.pins}
            design = read_def(options.def_file, wanted)
            checker = DefChecker(design, cells, spares, groups, report, used, vias=vias, widths=widths)
            present, found = checker.run(checker.tie_metal1)
            checker.places()
            counted = checker.metal1
            report.info(f"metal1 def: {counted['tie nets']} tie nets routed, {counted['via']} Via1, "
                        f"{counted['wire']} Metal1 wires and {counted['patch']} Metal1 patches, "
                        "each held to the outlines of the net's cells")
            if used:
                counted = checker.used_metal1()
                report.info(f"used def: {counted['on pin']} of {counted['pins']} pins of the used spares reached "
                            f"through a Via1 of the record's net on the pin, {counted['plates']} Via1 plates "
                            "held to the cells' outlines, Metal1 wires and patches of those nets held out of the cells")
        else:
            design = read_netlist(options.netlist)
            present, found = Checker(design, cells, spares, groups, report, used).run()
        summary(report, present, spares, masters)
        untouched = used_summary(report, found, spares, used) if used else None
    except Failure as error:
        print(f"FAIL spares: {error}")
        return 1

    report.hidden()
    total = sum(report.failures.values())
    if total:
        counts = ", ".join(f"{check} {count}" for check, count in sorted(report.failures.items()))
        print(f"FAIL spares: {total} failure{'s' if total > 1 else ''} ({counts}) in {view_file}")
        return 1
    if used:
        print(f"PASS spares: {len(spares)} spares in {len(groups)} groups as planned, {len(used)} used as "
              f"{options.used} gives them and {untouched} untouched, in {view_file}")
    else:
        print(f"PASS spares: {len(spares)} spares in {len(groups)} groups as planned in {view_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
