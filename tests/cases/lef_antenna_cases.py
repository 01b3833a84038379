#!/usr/bin/env python3
"""Bad abstracts and a small DEF for the antenna figure check, cut from the real views."""

import argparse
import os

SMALL_PINS = ["clk", "rst_n", "sin_valid", "sin_data[0]", "sout_valid", "sout_data[0]", "res_data[0]"]
LOST_NET = "sin_valid"
CHANGED_PIN = "sin_data[5]"
CHANGED_AREA = "0.400000"
REMOVED_PIN = "mbist_we"


def pin_blocks(lines):
    """Each PIN block of a macro as (name, first line, last line)."""
    blocks = []
    name = None
    for index, text in enumerate(lines):
        words = text.split()
        if name is None and len(words) == 2 and words[0] == "PIN":
            name = words[1]
            first = index
        elif name is not None and words == ["END", name]:
            blocks.append((name, first, index))
            name = None
    return blocks


def edit_pin(lines, pin, keyword, replace):
    """The LEF with one antenna line of one pin replaced, or dropped where replace is None."""
    output = list(lines)
    for name, first, last in pin_blocks(lines):
        if name != pin:
            continue
        for index in range(first, last):
            words = output[index].split()
            if words and words[0] == keyword:
                output[index] = None if replace is None else output[index].replace(words[1], replace, 1)
                return [text for text in output if text is not None]
    raise SystemExit(f"{pin} has no {keyword}")


def small_lef(lines, keep):
    """The abstract with only the kept pins and without its obstructions."""
    dropped = set()
    for name, first, last in pin_blocks(lines):
        if name not in keep:
            dropped.update(range(first, last + 1))
    obstruction = False
    output = []
    for index, text in enumerate(lines):
        words = text.split()
        if words == ["OBS"]:
            obstruction = True
        if index not in dropped and not obstruction:
            output.append(text)
        if obstruction and words == ["END"]:
            obstruction = False
    return output


def def_statements(lines, name):
    """The statements of one DEF section, each a list of lines."""
    start = next(index for index, text in enumerate(lines) if text.startswith(name + " "))
    statements = []
    for text in lines[start + 1:]:
        words = text.split()
        if words == ["END", name]:
            return statements
        if words and words[0] == "-":
            statements.append([])
        statements[-1].append(text)
    raise SystemExit(f"no END {name}")


def small_def(lines, keep, lost):
    """A DEF with the kept pins, their nets' connections and the cells on them."""
    pins = [statement for statement in def_statements(lines, "PINS") if statement[0].split()[1] in keep]
    nets = []
    instances = set()
    for statement in def_statements(lines, "NETS"):
        words = statement[0].split()
        if words[1] not in keep or words[1] == lost:
            continue
        if "+" not in words:
            raise SystemExit(f"net {words[1]} has connections on more than one line")
        connections = words[:words.index("+")]
        nets.append(" ".join(connections) + " ;\n")
        instances.update(connections[3::4])
    instances.discard("PIN")
    components = [statement for statement in def_statements(lines, "COMPONENTS")
                  if statement[0].split()[1] in instances]

    header = [text for text in lines[:20] if text.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"],
                                                                  ["DESIGN"], ["UNITS"], ["DIEAREA"])]
    output = list(header)
    output.append(f"COMPONENTS {len(components)} ;\n")
    output.extend(text for statement in components for text in statement)
    output.append("END COMPONENTS\n")
    output.append(f"PINS {len(pins)} ;\n")
    output.extend(text for statement in pins for text in statement)
    output.append("END PINS\n")
    output.append(f"NETS {len(nets)} ;\n")
    output.extend("    " + net for net in nets)
    output.append("END NETS\nEND DESIGN\n")
    return output


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--lef", required=True, help="hand-off LEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.abstract) as handle:
        abstract = handle.readlines()
    with open(arguments.lef) as handle:
        handoff = handle.readlines()
    with open(arguments.def_path) as handle:
        routed = handle.readlines()

    write(arguments.out, "stripped.lef", [text for text in abstract if not text.lstrip().startswith("ANTENNA")])
    write(arguments.out, "gate_changed.lef", edit_pin(handoff, CHANGED_PIN, "ANTENNAGATEAREA", CHANGED_AREA))
    write(arguments.out, "gate_removed.lef", edit_pin(handoff, REMOVED_PIN, "ANTENNAGATEAREA", None))
    write(arguments.out, "small.lef", small_lef(abstract, SMALL_PINS))
    write(arguments.out, "small.def", small_def(routed, SMALL_PINS, None))
    write(arguments.out, "lost_net.def", small_def(routed, SMALL_PINS, LOST_NET))


if __name__ == "__main__":
    main()
