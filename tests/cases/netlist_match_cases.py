#!/usr/bin/env python3
"""Altered copies of a routed netlist for the netlist comparison."""

import argparse
import os
import re

CHANGED_MASTER = ("sg13g2_nand2_1", "sg13g2_nand2_2")
MOVED_MASTER = "sg13g2_nand2_1"
REMOVED_MASTER = "sg13g2_nor2_1"
ESCAPED_NET = "_00001_"


def statements(lines):
    """First and last line of every instance statement, by instance name."""
    found = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", lines[index])
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            last = index
            while not lines[last].rstrip().endswith(";"):
                last += 1
            found[match.group(2)] = (match.group(1), index, last)
            index = last + 1
        else:
            index += 1
    return found


def first_of(lines, master):
    """Name, first and last line of the first instance of one master."""
    for name, (kind, first, last) in statements(lines).items():
        if kind == master:
            return name, first, last
    raise SystemExit(f"no instance of {master}")


def master_changed(lines):
    """The first two-input NAND of drive 1 given drive 2."""
    output = list(lines)
    _, first, _ = first_of(lines, CHANGED_MASTER[0])
    output[first] = lines[first].replace(CHANGED_MASTER[0], CHANGED_MASTER[1], 1)
    return output


def pin_moved(lines):
    """Input A of the first two-input NAND moved onto the net of its input B."""
    output = list(lines)
    _, first, last = first_of(lines, MOVED_MASTER)
    statement = "".join(lines[first:last + 1])
    net_b = re.search(r"\.B\((\\\S+ |[^()\s]+)\)", statement).group(1)
    for index in range(first, last + 1):
        output[index] = re.sub(r"\.A\((\\\S+ |[^()\s]+)\)", lambda _: f".A({net_b})", lines[index])
    if output == lines:
        raise SystemExit(f"no pin A on the first {MOVED_MASTER}")
    return output


def cell_removed(lines):
    """The first two-input NOR taken out."""
    _, first, last = first_of(lines, REMOVED_MASTER)
    return lines[:first] + lines[last + 1:]


def unparsed_statement(lines):
    """A register declaration, which a routed netlist never holds."""
    end = max(index for index, text in enumerate(lines) if text.strip() == "endmodule")
    return lines[:end] + [" reg spare_state;\n"] + lines[end:]


def rewritten(lines):
    """The same netlist written differently: the first two-input NAND moved to
    the end with its pins in reverse order, one net written as an escaped name
    and comments added."""
    _, first, last = first_of(lines, MOVED_MASTER)
    statement = "".join(lines[first:last + 1])
    head = statement.split("(", 1)[0]
    pins = re.findall(r"\.\w+\((?:\\\S+ |[^()]*)\)", statement)
    moved = [f"{head}({', '.join(reversed(pins))}); // pins reversed\n"]
    end = max(index for index, text in enumerate(lines) if text.strip() == "endmodule")
    output = lines[:first] + ["/* moved\n   to the end */\n"] + lines[last + 1:end] + moved + lines[end:]
    escaped = re.compile(rf"(?<![\w\\$]){re.escape(ESCAPED_NET)}(?![\w$])")
    return [escaped.sub(lambda _: f"\\{ESCAPED_NET} ", text) for text in output]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()

    for case in (master_changed, pin_moved, cell_removed, unparsed_statement, rewritten):
        with open(os.path.join(arguments.out, case.__name__ + ".v"), "w") as handle:
            handle.writelines(case(lines))


if __name__ == "__main__":
    main()
