#!/usr/bin/env python3
"""Antenna figures on the signal pins of the block's abstract, from the cells on each port net."""

import argparse
import os
import re
import sys
from collections import Counter
from decimal import ROUND_HALF_EVEN, Decimal

GATE = "ANTENNAGATEAREA"
DIFF = "ANTENNADIFFAREA"
MODEL = "ANTENNAMODEL"

# Order of a pin's antenna statements in the LEF syntax
ANTENNA_ORDER = [
    "ANTENNAPARTIALMETALAREA",
    "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA",
    DIFF,
    MODEL,
    GATE,
    "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
]
RANK = {keyword: rank for rank, keyword in enumerate(ANTENNA_ORDER)}

FIGURE = re.compile(r"^(ANTENNA[A-Z]+)\s+(\d+(?:\.\d+)?)(?:\s+LAYER\s+(\S+))?\s*;$")
ANTENNA_MODEL = re.compile(r"^ANTENNAMODEL\s+(\S+)\s*;$")
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
SIGNAL_USES = {"SIGNAL", "CLOCK"}
SUPPLY_USES = {"POWER", "GROUND"}


class Failure(Exception):
    pass


def unparsed(path, number, text):
    raise Failure(f"cannot parse {path} line {number}: {text.strip()}")


def read_antenna(path, number, text):
    """One antenna statement as (keyword, value, layer)."""
    statement = text.split("#")[0].strip()
    model = ANTENNA_MODEL.match(statement)
    if model:
        if model.group(1) != "OXIDE1":
            raise Failure(f"{path} line {number} uses antenna model {model.group(1)}, only OXIDE1 is known")
        return MODEL, model.group(1), None
    figure = FIGURE.match(statement)
    if not figure or figure.group(1) not in RANK:
        unparsed(path, number, text)
    return figure.group(1), figure.group(2), figure.group(3)


# Kit LEFs

def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.readlines()
        macro = pin = block = None
        for number, text in enumerate(lines, 1):
            words = text.split("#")[0].split()
            if not words:
                continue

            if block:
                if words == ["END", block] or (block in ("PORT", "OBS") and words == ["END"]):
                    block = None
                continue

            if macro is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        unparsed(path, number, text)
                    macro = cells[words[1]] = {"name": words[1], "class": [], "pins": {}}
                elif words[0] == "PROPERTYDEFINITIONS":
                    block = "PROPERTYDEFINITIONS"
                continue

            if pin is None:
                if words[0] == "PIN":
                    pin = macro["pins"][words[1]] = {"name": words[1], "direction": None, GATE: [], DIFF: []}
                elif words[0] == "CLASS":
                    macro["class"] = words[1:]
                elif words[0] == "OBS":
                    block = "OBS"
                elif words == ["END", macro["name"]]:
                    macro = None
                elif words[0] in ("MACRO", "END"):
                    unparsed(path, number, text)
                continue

            if words[0] == "PORT":
                block = "PORT"
            elif words == ["END", pin["name"]]:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0].startswith("ANTENNA"):
                keyword, value, _ = read_antenna(path, number, text)
                if keyword in (GATE, DIFF):
                    pin[keyword].append(Decimal(value))
            elif words[0] in ("MACRO", "END"):
                unparsed(path, number, text)

        if macro is not None or block is not None:
            raise Failure(f"{path} ends inside {macro['name'] if macro else block}")
    return cells


# Routed DEF

def statements(path, lines, start, stop, connections_only=False):
    """Statements of one DEF section as (line number, words), without the ';'."""
    words = []
    first = None
    skipping = False
    for index in range(start, stop):
        for word in lines[index].split():
            if first is None:
                first = index + 1
            if word == ";":
                yield first, words
                words = []
                first = None
                skipping = False
            elif not skipping:
                words.append(word)
                skipping = connections_only and word == "+"
    if words:
        raise Failure(f"cannot parse {path} line {first}: statement without ';'")


def section(path, lines, name):
    starts = [index for index, text in enumerate(lines) if text.startswith(name + " ")]
    if len(starts) != 1:
        raise Failure(f"{path} has {len(starts)} {name} sections")
    header = lines[starts[0]].split()
    if len(header) != 3 or header[2] != ";" or not header[1].isdigit():
        unparsed(path, starts[0] + 1, lines[starts[0]])
    for index in range(starts[0] + 1, len(lines)):
        if lines[index].split() == ["END", name]:
            return starts[0] + 1, index, int(header[1])
    raise Failure(f"{path} has no END {name}")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()

    start, stop, count = section(path, lines, "COMPONENTS")
    components = {}
    for number, words in statements(path, lines, start, stop):
        if len(words) < 3 or words[0] != "-" or (len(words) > 3 and words[3] != "+"):
            unparsed(path, number, " ".join(words))
        components[words[1]] = words[2]
    if len(components) != count:
        raise Failure(f"{path} holds {len(components)} components where its header says {count}")

    start, stop, count = section(path, lines, "PINS")
    pins = {}
    for number, words in statements(path, lines, start, stop):
        if len(words) < 2 or words[0] != "-" or (len(words) > 2 and words[2] != "+"):
            unparsed(path, number, " ".join(words))
        fields = {words[index + 1]: words[index + 2] if index + 2 < len(words) else None
                  for index, word in enumerate(words) if word == "+" and index + 1 < len(words)}
        pins[words[1]] = {"net": fields.get("NET"), "direction": fields.get("DIRECTION"), "use": fields.get("USE")}
    if len(pins) != count:
        raise Failure(f"{path} holds {len(pins)} pins where its header says {count}")

    # Only the connections are read, never the routing.
    start, stop, count = section(path, lines, "NETS")
    nets = {}
    for number, words in statements(path, lines, start, stop, connections_only=True):
        if len(words) < 2 or words[0] != "-":
            unparsed(path, number, " ".join(words[:8]))
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                unparsed(path, number, " ".join(words[:index + 4]))
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        if words[index:] not in ([], ["+"]):
            unparsed(path, number, " ".join(words[:index + 2]))
        nets[words[1]] = connections
    if len(nets) != count:
        raise Failure(f"{path} holds {len(nets)} nets where its header says {count}")

    return components, pins, nets


# Block abstract

def read_abstract(path):
    with open(path) as lef:
        lines = lef.readlines()

    macros = []
    pins = []
    macro = pin = block = None
    for index, text in enumerate(lines):
        number = index + 1
        words = text.split("#")[0].split()
        if not words:
            continue

        if block == "PORT":
            if words == ["END"]:
                block = None
            elif words[0] == "LAYER":
                if len(words) < 3 or words[-1] != ";":
                    unparsed(path, number, text)
                pin["layers"].append(words[1])
            continue
        if block:
            if words == ["END", block] or (block == "OBS" and words == ["END"]):
                block = None
            continue

        if macro is None:
            if words[0] == "MACRO":
                if len(words) != 2:
                    unparsed(path, number, text)
                macro = words[1]
                macros.append(macro)
            elif words[0] == "PROPERTYDEFINITIONS":
                block = "PROPERTYDEFINITIONS"
            continue

        if pin is None:
            if words[0] == "PIN":
                if len(words) != 2:
                    unparsed(path, number, text)
                pin = {"name": words[1], "start": index, "port": None, "direction": None, "use": "SIGNAL",
                       "layers": [], "antenna": [], "indent": "    "}
                pins.append(pin)
            elif words[0] == "OBS":
                block = "OBS"
            elif words == ["END", macro]:
                macro = None
            elif words[0] in ("MACRO", "END"):
                unparsed(path, number, text)
            continue

        if words[0] == "PORT":
            block = "PORT"
            if pin["port"] is None:
                pin["port"] = index
        elif words == ["END", pin["name"]]:
            pin = None
        elif words[0].startswith("ANTENNA"):
            keyword, value, layer = read_antenna(path, number, text)
            pin["antenna"].append({"index": index, "keyword": keyword, "value": value, "layer": layer})
        elif words[0] in PIN_STATEMENTS and words[-1] == ";":
            if words[0] == "DIRECTION":
                pin["direction"] = " ".join(words[1:-1])
                pin["indent"] = text[:len(text) - len(text.lstrip())]
            elif words[0] == "USE":
                pin["use"] = words[1]
        else:
            unparsed(path, number, text)

    if macro is not None or block is not None:
        raise Failure(f"{path} ends inside {macro or block}")
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros where one is expected")
    return lines, pins


# Figures of one port net

def net_figures(pin, def_pins, components, nets, cells, used):
    """Gate and diffusion area summed over the cell pins on the pin's net."""
    name = pin["name"]
    placed = def_pins.get(name)
    if placed is None:
        raise Failure(f"{name} is not a pin of the DEF")
    if placed["direction"] != pin["direction"]:
        raise Failure(f"{name} is {pin['direction']} in the abstract and {placed['direction']} in the DEF")
    net = placed["net"]
    if net is None or net not in nets:
        raise Failure(f"{name} net {net} is not in the DEF")
    if ("PIN", name) not in nets[net]:
        raise Failure(f"{name} net {net} does not reach the pin")

    areas = {GATE: Decimal(0), DIFF: Decimal(0)}
    drivers = 0
    for instance, terminal in nets[net]:
        if instance == "PIN":
            if terminal != name:
                raise Failure(f"{name} net {net} also reaches pin {terminal}")
            continue
        cell = components.get(instance)
        if cell is None:
            raise Failure(f"{name} net {net} reaches {instance}, which is not a component of the DEF")
        if cell not in cells:
            raise Failure(f"{name} net {net} reaches {instance} of cell {cell}, which no kit LEF holds")
        figures = cells[cell]["pins"].get(terminal)
        if figures is None:
            raise Failure(f"{name} net {net} reaches {instance} pin {terminal}, which cell {cell} lacks")

        # An antenna diode's input offers diffusion, not gate.
        if figures["direction"] == "INPUT":
            keyword = DIFF if "ANTENNACELL" in cells[cell]["class"] else GATE
        elif figures["direction"] == "OUTPUT":
            keyword = DIFF
            drivers += 1
        else:
            raise Failure(f"{name} net {net} reaches {cell} pin {terminal} of direction {figures['direction']}")
        if len(figures[keyword]) != 1:
            raise Failure(f"{name} net {net} reaches {cell} pin {terminal}, "
                          f"which has {len(figures[keyword])} {keyword} figures in the kit LEF")
        areas[keyword] += figures[keyword][0]
        used[(cell, terminal)] += 1

    if pin["direction"] == "INPUT" and drivers:
        raise Failure(f"{name} net {net} is driven inside the block")
    if pin["direction"] == "INPUT" and not areas[GATE]:
        raise Failure(f"{name} net {net} reaches no gate")
    if pin["direction"] == "OUTPUT" and not drivers:
        raise Failure(f"{name} net {net} has no driver")
    return net, {keyword: area for keyword, area in areas.items() if area}


def agrees(printed, area):
    """The area rounded to the printed figure's precision equals it."""
    written = Decimal(printed)
    return area.quantize(Decimal(1).scaleb(written.as_tuple().exponent), ROUND_HALF_EVEN) == written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--abstract", help="abstract LEF to complete")
    source.add_argument("--check", metavar="LEF", help="hand-off LEF whose figures are only checked")
    parser.add_argument("--out", help="completed LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--cells", action="append", required=True, help="kit cell or RAM LEF")
    parser.add_argument("--figures", help="table of every signal pin's gate and diffusion figure")
    arguments = parser.parse_args()
    if arguments.abstract and not arguments.out:
        parser.error("--abstract needs --out")

    lef_path = arguments.abstract or arguments.check
    lines, pins = read_abstract(lef_path)
    cells = read_cells(arguments.cells)
    components, def_pins, nets = read_def(arguments.def_path)

    problems = []
    insertions = []
    table = []
    count = Counter()
    used = Counter()
    signal_names = set()
    for pin in pins:
        name = pin["name"]
        if pin["use"] in SUPPLY_USES:
            continue
        signal_names.add(name)
        try:
            if pin["use"] not in SIGNAL_USES:
                raise Failure(f"{name} has USE {pin['use']}")
            if pin["direction"] not in ("INPUT", "OUTPUT"):
                raise Failure(f"{name} has DIRECTION {pin['direction']}")
            count[pin["direction"]] += 1
            net, areas = net_figures(pin, def_pins, components, nets, cells, used)
        except Failure as failure:
            problems.append(str(failure))
            continue

        written = {keyword: [line for line in pin["antenna"] if line["keyword"] == keyword] for keyword in (GATE, DIFF)}
        for keyword in (GATE, DIFF):
            if keyword not in areas:
                if written[keyword]:
                    problems.append(f"{name} has {keyword} but no cell on net {net} gives one")
                continue
            area = areas[keyword]
            if len(written[keyword]) > 1:
                problems.append(f"{name} has {len(written[keyword])} {keyword} statements")
                continue
            if written[keyword]:
                printed = written[keyword][0]["value"]
                if not agrees(printed, area):
                    problems.append(f"{name} {keyword} {printed} differs from {area} on net {net}")
                    continue
                count["checked"] += 1
                table.append(f"{name} {pin['direction']} {keyword} {printed}")
                continue
            if arguments.check:
                problems.append(f"{name} has no {keyword}")
                continue

            # Missing figure, inserted on the pin's own layer
            layers = sorted(set(pin["layers"]))
            if len(layers) != 1:
                problems.append(f"{name} has shapes on {len(layers)} layers, so the figure has no layer")
                continue
            printed = f"{area:.6f}"
            added_lines = [(RANK[keyword], f"{pin['indent']}{keyword} {printed} LAYER {layers[0]} ;\n")]
            models = [line for line in pin["antenna"] if line["keyword"] == MODEL]
            if keyword == GATE and not models:
                added_lines.insert(0, (RANK[MODEL], f"{pin['indent']}{MODEL} OXIDE1 ;\n"))
            later = [line["index"] for line in pin["antenna"] if RANK[line["keyword"]] > added_lines[-1][0]]
            if later:
                position = min(later)
            elif pin["antenna"]:
                position = max(line["index"] for line in pin["antenna"]) + 1
            elif pin["port"] is not None:
                position = pin["port"]
            else:
                problems.append(f"{name} has no PORT")
                continue
            insertions.extend((position, rank, text) for rank, text in added_lines)
            count["added"] += 1
            table.append(f"{name} {pin['direction']} {keyword} {printed}")

    for name, placed in sorted(def_pins.items()):
        if placed["use"] not in SUPPLY_USES and name not in signal_names:
            problems.append(f"{name} is a signal pin of the DEF but not of the abstract")

    if problems:
        for problem in problems:
            print(f"FAIL lef_antenna: {problem}")
        return 1

    cell_summary = ", ".join(f"{cell} {terminal} {number}" for (cell, terminal), number in sorted(used.items()))
    print(f"lef_antenna: cell pins on the port nets: {cell_summary}")
    if arguments.figures:
        with open(arguments.figures, "w") as handle:
            handle.write("".join(line + "\n" for line in table))

    if arguments.check:
        print(f"PASS lef_antenna: {count['checked']} figures on {len(signal_names)} signal pins agree with their cells")
        return 0

    inserted = {}
    for position, _, text in sorted(insertions):
        inserted.setdefault(position, []).append(text)
    output = []
    for index, text in enumerate(lines):
        output.extend(inserted.get(index, []))
        output.append(text)
    partial = arguments.out + ".partial"
    with open(partial, "w") as handle:
        handle.writelines(output)
    os.replace(partial, arguments.out)
    print(f"lef_antenna: {count['INPUT']} inputs, {count['OUTPUT']} outputs, "
          f"{count['checked']} figures checked, {count['added']} added")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f"FAIL lef_antenna: {failure}")
        sys.exit(1)
