#!/usr/bin/env python3
"""Altered copies of a hand-off LEF for the comparison of a new outline."""

import argparse
import os
from decimal import Decimal

from lef_compare_cases import keepout_metal3, pin_block, rect_text
from lef_new_layout_cases import pin_order_changed

EDGE_PIN = "mbist_we"
MISSING_PIN = "res_first"
PARTNER_PIN = "sout_data[2]"
GRID_STEP = Decimal("0.005")
WIDENED_PIN = "sum_data[3]"
RELAYERED_PIN = "mbist_addr[0]"
LAYER_SWAP = {"Metal2": "Metal4", "Metal4": "Metal2"}


def rect_line(lines, pin):
    first, last = pin_block(lines, pin)
    found = [index for index in range(first, last) if lines[index].split()[:1] == ["RECT"]]
    if len(found) != 1:
        raise SystemExit(f"{pin} must have one shape")
    return found[0], [Decimal(word) for word in lines[found[0]].split()[1:5]]


def pin_on_other_edge(lines):
    """A south pin, with its layer and size, moved to the north edge above its place."""
    output = list(lines)
    height = Decimal(next(text.split() for text in lines if text.split()[:1] == ["SIZE"])[3])
    index, (left, bottom, right, top) = rect_line(lines, EDGE_PIN)
    if bottom != 0:
        raise SystemExit(f"{EDGE_PIN} is not on the south edge")
    output[index] = rect_text([left, height - (top - bottom), right, height], indent=8)
    return output


def pin_missing(lines):
    """One result pin taken out."""
    first, last = pin_block(lines, MISSING_PIN)
    return lines[:first] + lines[last + 1:]


def partner_moved(lines):
    """An east stream pin one grid step north of its west partner."""
    output = list(lines)
    index, (left, bottom, right, top) = rect_line(lines, PARTNER_PIN)
    output[index] = rect_text([left, bottom + GRID_STEP, right, top + GRID_STEP], indent=8)
    return output


def pin_widened(lines):
    """One south pin a grid step wider."""
    output = list(lines)
    index, (left, bottom, right, top) = rect_line(lines, WIDENED_PIN)
    output[index] = rect_text([left, bottom, right + GRID_STEP, top], indent=8)
    return output


def pin_relayered(lines):
    """One south pin on the other of its edge's two layers."""
    output = list(lines)
    first, last = pin_block(lines, RELAYERED_PIN)
    index = next(index for index in range(first, last) if lines[index].split()[:1] == ["LAYER"])
    layer = lines[index].split()[1]
    output[index] = lines[index].replace(layer, LAYER_SWAP[layer], 1)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF in the new outline")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.readlines()

    for case in (pin_order_changed, pin_on_other_edge, pin_missing, partner_moved, pin_widened, pin_relayered,
                 keepout_metal3):
        with open(os.path.join(arguments.out, case.__name__ + ".lef"), "w") as handle:
            handle.writelines(case(lines))


if __name__ == "__main__":
    main()
