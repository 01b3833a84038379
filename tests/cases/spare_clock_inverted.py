#!/usr/bin/env python3
"""A copy of a routed DEF with the net on one spare flop's clock or scan-enable pin driven by the other polarity."""

import argparse
import re
import sys

# Buffer and inverter of the same drive, with their output pins
SWAPS = {"sg13g2_buf_": ("sg13g2_inv_", "X", "Y"), "sg13g2_inv_": ("sg13g2_buf_", "Y", "X")}


def fail(text):
    sys.exit(f"spare_clock_inverted: {text}")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i in range(start or 0, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def statement(lines, start, end, index):
    """First and last line of the net statement that holds line index."""
    first = index
    while first > start and not lines[first].startswith("    - "):
        first -= 1
    last = index
    while last < end and not lines[last].rstrip().endswith(";"):
        last += 1
    return first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--pin", default="CLK", choices=("CLK", "SCE"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {args.path}: {error.strerror}")

    # The flop's clock net and its driver
    net_start, net_end = section(lines, "NETS")
    flop_pin = f"( {args.flop} {args.pin} )"
    found = [i for i in range(net_start, net_end) if flop_pin in lines[i]]
    if len(found) != 1:
        fail(f"{args.flop} {args.pin} is on {len(found)} nets")
    first, last = statement(lines, net_start, net_end, found[0])
    text = "".join(lines[first:last + 1])
    net = text.split()[1]
    connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    drivers = [(instance, pin) for instance, pin in connections if pin in ("X", "Y") and instance != "PIN"]
    if len(drivers) != 1:
        fail(f"{net} has {len(drivers)} buffer or inverter outputs")
    driver, output = drivers[0]

    # The driver swapped for the cell of the other polarity and the same drive
    component_start, component_end = section(lines, "COMPONENTS")
    placed = [i for i in range(component_start, component_end) if lines[i].startswith(f"    - {driver} ")]
    if len(placed) != 1:
        fail(f"{len(placed)} components named {driver}")
    master = lines[placed[0]].split()[2]
    prefix = next((p for p in SWAPS if master.startswith(p) and master[len(p):].isdigit()), None)
    if prefix is None or SWAPS[prefix][1] != output:
        fail(f"{driver} is a {master} driving {net} from {output}, not a buffer or inverter of the kit")
    other, _, other_output = SWAPS[prefix]
    swapped = other + master[len(prefix):]
    output_lines = list(lines)
    output_lines[placed[0]] = lines[placed[0]].replace(f" {master} ", f" {swapped} ", 1)
    pin = f"( {driver} {output} )"
    changed = 0
    for index in range(first, last + 1):
        if pin in lines[index]:
            output_lines[index] = lines[index].replace(pin, f"( {driver} {other_output} )")
            changed += 1
    if changed != 1:
        fail(f"{driver} {output} appears on {changed} lines of {net}")

    with open(args.out, "w") as handle:
        handle.writelines(output_lines)
    print(f"spare_clock_inverted: {args.flop} {args.pin} on {net}, whose driver {driver} is now {swapped} for {master}; "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
