#!/usr/bin/env python3
"""Altered copies of the hand-off LEF for the comparison of a new layout."""

import argparse
import os
from decimal import Decimal, ROUND_HALF_EVEN

from lef_compare_cases import pin_block, pin_moved

SWAPPED_PINS = ("sin_data[0]", "sin_data[1]")
ANTENNA_SCALE = Decimal("1.25")
DROPPED_FIGURE_PIN = "clk"
ADDED_FIGURE_PIN = "sout_data[2]"
ADDED_FIGURE = "    ANTENNAPARTIALMETALAREA 0.412000 LAYER Metal4 ;\n"
SUPPLY_PIN = "VDD"


def rect_lines(lines, pin):
    first, last = pin_block(lines, pin)
    return [index for index in range(first, last) if lines[index].split()[:1] == ["RECT"]]


def pin_order_changed(lines):
    """Two neighbouring west pins exchange their places."""
    output = list(lines)
    first, second = (rect_lines(lines, pin) for pin in SWAPPED_PINS)
    if len(first) != 1 or len(second) != 1:
        raise SystemExit(f"{' and '.join(SWAPPED_PINS)} must have one shape each")
    output[first[0]], output[second[0]] = lines[second[0]], lines[first[0]]
    return output


def antenna_rerouted(lines):
    """Every antenna figure a quarter larger, one pin with a figure fewer and
    another with one more, as a new routing of the port nets gives."""
    output = []
    for text in lines:
        words = text.split()
        if words[:1] and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
            value = Decimal(words[1])
            scaled = (value * ANTENNA_SCALE).quantize(value, rounding=ROUND_HALF_EVEN)
            text = text.replace(words[1], str(scaled), 1)
        output.append(text)

    first, last = pin_block(output, DROPPED_FIGURE_PIN)
    dropped = next(index for index in range(first, last) if output[index].split()[:1] == ["ANTENNAPARTIALMETALAREA"])
    del output[dropped]
    first, _ = pin_block(output, ADDED_FIGURE_PIN)
    output.insert(first + 3, ADDED_FIGURE)
    return output


def supply_missing(lines):
    """The power pin taken out."""
    first, last = pin_block(lines, SUPPLY_PIN)
    return lines[:first] + lines[last + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.readlines()

    for case in (pin_moved, pin_order_changed, antenna_rerouted, supply_missing):
        with open(os.path.join(arguments.out, case.__name__ + ".lef"), "w") as handle:
            handle.writelines(case(lines))


if __name__ == "__main__":
    main()
