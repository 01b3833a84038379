#!/usr/bin/env python3
"""Altered copies of the hand-off LEF for the release comparison."""

import argparse
import os
from decimal import Decimal

MOVED_PIN = "sin_data[2]"
GRID_STEP = Decimal("0.005")
CHANGED_PIN = "sout_data[2]"
CHANGED_FIGURE = "ANTENNADIFFAREA"
SWAPPED_PINS = ("sin_data[0]", "sin_data[1]")
REWRITTEN_PIN = "clk"
KEEPOUT_UM = Decimal(120)
UNKNOWN_STATEMENT = "    MUSTJOIN sin_data[3] ;\n"


def pin_block(lines, pin):
    """First and last line of one PIN block."""
    first = lines.index(f"  PIN {pin}\n")
    return first, lines.index(f"  END {pin}\n", first)


def obs_layer(lines, layer):
    """Index of the LAYER line of one layer in the OBS section."""
    start = next(index for index, text in enumerate(lines) if text.split() == ["OBS"])
    return next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["LAYER", layer])


def rect_text(values, indent=5):
    return " " * indent + "RECT  " + " ".join(str(value) for value in values) + " ;\n"


def pin_moved(lines):
    """The stream pin's shape one manufacturing grid step north."""
    output = list(lines)
    first, last = pin_block(lines, MOVED_PIN)
    index = next(index for index in range(first, last) if lines[index].split()[:1] == ["RECT"])
    words = lines[index].split()
    left, bottom, right, top = (Decimal(word) for word in words[1:5])
    output[index] = rect_text([left, bottom + GRID_STEP, right, top + GRID_STEP], indent=8)
    return output


def antenna_changed(lines):
    """One antenna figure up by one in its last printed digit."""
    output = list(lines)
    first, last = pin_block(lines, CHANGED_PIN)
    index = next(index for index in range(first, last) if lines[index].split()[:1] == [CHANGED_FIGURE])
    value = lines[index].split()[1]
    step = Decimal(1).scaleb(Decimal(value).as_tuple().exponent)
    output[index] = lines[index].replace(value, str(Decimal(value) + step), 1)
    return output


def keepout_metal3(lines):
    """A 1 um square Metal3 obstruction in the middle of the north-east keep-out."""
    size = next(text.split() for text in lines if text.split()[:1] == ["SIZE"])
    x = Decimal(size[1]) - KEEPOUT_UM / 2
    y = Decimal(size[3]) - KEEPOUT_UM / 2
    output = list(lines)
    output.insert(obs_layer(lines, "Metal3") + 1, rect_text([x, y, x + 1, y + 1]))
    return output


def obs_changed(lines):
    """The first Metal2 obstruction replaced by one near the south-west corner, two
    pins in the other order and one pin's numbers written with trailing zeros."""
    output = list(lines)
    index = obs_layer(lines, "Metal2") + 1
    output[index] = rect_text([Decimal(10), Decimal(20), Decimal(11), Decimal(21)])

    first, last = pin_block(output, REWRITTEN_PIN)
    for index in range(first, last + 1):
        words = output[index].split()
        if words and (words[0] == "RECT" or words[0].startswith("ANTENNA")):
            padded = [word + ("00" if "." in word else ".000") if word[0].isdigit() else word for word in words]
            output[index] = output[index].replace(output[index].strip(), " ".join(padded))

    spans = sorted(pin_block(output, pin) for pin in SWAPPED_PINS)
    (first_start, first_end), (second_start, second_end) = spans
    return (output[:first_start] + output[second_start:second_end + 1] + output[first_end + 1:second_start]
            + output[first_start:first_end + 1] + output[second_end + 1:])


def unknown_statement(lines):
    output = list(lines)
    first, _ = pin_block(lines, MOVED_PIN)
    output.insert(first + 1, UNKNOWN_STATEMENT)
    return output


def no_pins(lines):
    output = []
    inside = None
    for text in lines:
        words = text.split()
        if inside is None and words[:1] == ["PIN"]:
            inside = words[1]
        if inside is None:
            output.append(text)
        elif words == ["END", inside]:
            inside = None
    return output


def macro_renamed(lines):
    name = next(text.split()[1] for text in lines if text.split()[:1] == ["MACRO"])
    renamed = {f"MACRO {name}\n": f"MACRO {name}_renamed\n", f"END {name}\n": f"END {name}_renamed\n"}
    return [renamed.get(text, text) for text in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.readlines()

    for case in (pin_moved, antenna_changed, keepout_metal3, obs_changed, unknown_statement, no_pins, macro_renamed):
        with open(os.path.join(arguments.out, case.__name__ + ".lef"), "w") as handle:
            handle.writelines(case(lines))


if __name__ == "__main__":
    main()
