#!/usr/bin/env python3
"""Bad copies of the spare plan, release 2.1 and 2.2 layouts and views, and 2.2's record for the spare check."""

import argparse
import os
import re
import sys

GROUP = "spare_lane3_1"
REMOVED = f"{GROUP}_delay"
OPENED = (f"{GROUP}_nand20", "A")
MOVED = f"{GROUP}_oai21"
LOADED = (f"{GROUP}_buf", "X", f"{GROUP}_low")
UNCLOCKED = f"{GROUP}_flop"
METAL1_NET = f"{GROUP}_low"
SITE = 480

# Plan
PLAN_DROPPED = f"{GROUP}_xor2"
PLAN_COPIED = (f"{GROUP}_nand21", f"{GROUP}_nand22")

# Release 2.2, whose change uses spare_pilot_loop_0_and2 and passes over spare_pilot_loop_2_delay
TIED_BACK = ("spare_pilot_loop_0_and2", "A", "spare_pilot_loop_0_high")
UNUSED_LOADED = ("spare_pilot_loop_0_nand20", "Y", "eco2_b_men")
PASSED_OVER = ("spare_pilot_loop_0_delay", "spare_pilot_loop_2_delay")
ABSENT = ("spare_pilot_loop_0_and2", "spare_pilot_loop_4_and2")


def fail(text):
    sys.exit(f"spare_cases: {text}")


def write(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"spare_cases: wrote {path}")


def section(lines, name):
    """First and last line index of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def component_line(lines, name):
    start, end = section(lines, "COMPONENTS")
    found = [i for i in range(start, end) if lines[i].startswith(f"    - {name} ")]
    if len(found) != 1:
        fail(f"{len(found)} components named {name}")
    return found[0]


def net_lines(lines, net):
    """Index of every line of a net's statement."""
    start, end = section(lines, "NETS")
    first = next((i for i in range(start, end) if lines[i].startswith(f"    - {net} ")), None)
    if first is None:
        fail(f"no net {net}")
    last = first
    while not lines[last].rstrip().endswith(";"):
        last += 1
    return list(range(first, last + 1))


def without_pin(lines, instance, pin=None):
    """Lines with the connection of instance (one pin or all) taken out of the nets."""
    start, end = section(lines, "NETS")
    pattern = re.compile(rf"\( {re.escape(instance)} {re.escape(pin) if pin else r'[^ )]+'} \) ?")
    output = list(lines)
    taken = 0
    for index in range(start, end):
        if instance in lines[index]:
            output[index], count = pattern.subn("", lines[index])
            taken += count
    if not taken:
        fail(f"no pin of {instance} in the nets")
    return output


def def_cases(path, out):
    with open(path) as handle:
        lines = handle.readlines()

    # One spare taken out, with its pins
    output = without_pin(lines, REMOVED)
    del output[component_line(lines, REMOVED)]
    start, _ = section(output, "COMPONENTS")
    count = int(output[start].split()[1])
    output[start] = f"COMPONENTS {count - 1} ;\n"
    write(os.path.join(out, "spare_removed.def"), output)

    # One input off its tie net
    write(os.path.join(out, "input_open.def"), without_pin(lines, *OPENED))

    # One spare a site east of its place
    output = list(lines)
    index = component_line(lines, MOVED)
    output[index] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + SITE} {m.group(2)} )", lines[index], 1)
    write(os.path.join(out, "spare_moved.def"), output)

    # One output on the group's low tie net
    output = list(lines)
    instance, pin, net = LOADED
    first = net_lines(lines, net)[0]
    output[first] = lines[first].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)
    write(os.path.join(out, "output_loaded.def"), output)

    # The flop's clock pin on the clock port's own net
    output = without_pin(lines, UNCLOCKED, "CLK")
    first = net_lines(output, "clk")[0]
    output[first] = output[first].replace("- clk ", f"- clk ( {UNCLOCKED} CLK ) ", 1)
    write(os.path.join(out, "flop_unclocked.def"), output)

    # A Metal1 wire of a tie net running 10 um west from its first Via1
    output = list(lines)
    for index in net_lines(lines, METAL1_NET):
        match = re.search(r"NEW Metal1 \( (\d+) (\d+) \) Via1", lines[index])
        if match:
            x, y = int(match.group(1)), int(match.group(2))
            output[index] = lines[index].replace(
                match.group(0), f"NEW Metal1 ( {x - 10000} {y} ) ( {x} * )\n      {match.group(0)}", 1)
            break
    else:
        fail(f"no Via1 on {METAL1_NET}")
    write(os.path.join(out, "metal1_outside.def"), output)


def add_pin(lines, net, instance, pin):
    """Lines with instance.pin put first on a net."""
    output = list(lines)
    first = net_lines(lines, net)[0]
    output[first] = lines[first].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)
    return output


def plan_cases(path, out):
    with open(path) as handle:
        lines = handle.readlines()

    # One group without its XOR
    dropped = [line for line in lines if line.split(",")[5:6] == [PLAN_DROPPED]]
    if len(dropped) != 1:
        fail(f"{len(dropped)} plan lines of {PLAN_DROPPED}")
    write(os.path.join(out, "plan_missing_type.csv"), [line for line in lines if line not in dropped])

    # One group with a third NAND, a site east of the second
    source, copy = PLAN_COPIED
    found = [line for line in lines if line.split(",")[5:6] == [source]]
    if len(found) != 1 or any(line.split(",")[5:6] == [copy] for line in lines):
        fail(f"cannot copy {source} to {copy}")
    fields = found[0].rstrip("\n").split(",")
    fields[5] = copy
    fields[8] = f"{float(fields[8]) + SITE / 1000:.2f}"
    write(os.path.join(out, "plan_extra_cell.csv"), lines + [",".join(fields) + "\n"])


def eco_def_cases(path, out):
    with open(path) as handle:
        lines = handle.readlines()

    # A used spare's input back on its group's tie net
    instance, pin, net = TIED_BACK
    write(os.path.join(out, "used_on_tie.def"), add_pin(without_pin(lines, instance, pin), net, instance, pin))

    # An unused spare's output on the net of a used one
    instance, pin, net = UNUSED_LOADED
    if any(f"( {instance} {pin} )" in line for line in lines):
        fail(f"{instance}.{pin} is already connected")
    write(os.path.join(out, "unused_loaded.def"), add_pin(lines, net, instance, pin))


def record_cases(path, out):
    with open(path) as handle:
        lines = handle.readlines()

    # The record also names a spare that the change passed over, and one that no plan holds
    for name, (source, copy) in (("record_untouched.csv", PASSED_OVER), ("record_absent.csv", ABSENT)):
        copied = [line.replace(source, copy, 1) for line in lines if line.startswith(source + ",")]
        if not copied:
            fail(f"no record lines of {source}")
        write(os.path.join(out, name), lines + copied)


def netlist_cases(path, out):
    with open(path) as handle:
        lines = handle.readlines()

    # One spare taken out
    first = [i for i, line in enumerate(lines) if re.match(rf"\s*\S+ {re.escape(REMOVED)} \(", line)]
    if len(first) != 1:
        fail(f"{len(first)} instances named {REMOVED}")
    last = first[0]
    while not lines[last].rstrip().endswith(";"):
        last += 1
    write(os.path.join(out, "spare_removed.v"), lines[:first[0]] + lines[last + 1:])

    # One input left open
    instance, pin = OPENED
    first = [i for i, line in enumerate(lines) if re.match(rf"\s*\S+ {re.escape(instance)} \(", line)]
    if len(first) != 1:
        fail(f"{len(first)} instances named {instance}")
    output = list(lines)
    index = first[0]
    while True:
        output[index], count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", lines[index])
        if count or lines[index].rstrip().endswith(";"):
            break
        index += 1
    if not count:
        fail(f"no pin {pin} on {instance}")
    write(os.path.join(out, "input_open.v"), output)


def gds_cases(path, out):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # One spare reference taken out; the merge names each reference after its instance.
    removed = [instance for instance in top.each_inst() if instance.property(1) == REMOVED]
    if len(removed) != 1:
        fail(f"{len(removed)} references named {REMOVED}")
    place = removed[0].trans
    removed[0].delete()
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(os.path.join(out, "spare_removed.gds"), save)
    print(f"spare_cases: wrote {os.path.join(out, 'spare_removed.gds')} without the reference at {place}")

    # A Metal1 bar of a tie net 10 um long, west of the group
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    group = [instance.bbox() for instance in top.each_inst() if str(instance.property(1) or "").startswith(GROUP + "_")]
    if not group:
        fail(f"no references of {GROUP}")
    left = min(box.left for box in group)
    bottom = min(box.bottom for box in group)
    metal1 = layout.layer(8, 0)
    bar = db.Box(left - 10000, bottom + 1000, left, bottom + 1200)
    properties = layout.properties_id([[1, METAL1_NET]])
    top.shapes(metal1).insert(bar, properties)
    layout.write(os.path.join(out, "metal1_outside.gds"), save)
    print(f"spare_cases: wrote {os.path.join(out, 'metal1_outside.gds')} with {METAL1_NET} Metal1 at {bar}")


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--def", dest="def_file")
    arguments.add_argument("--netlist")
    arguments.add_argument("--gds")
    arguments.add_argument("--plan")
    arguments.add_argument("--eco-def", help="routed DEF of a change that uses spares")
    arguments.add_argument("--record", help="record of the spares that the change uses")
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()
    inputs = (options.def_file, options.netlist, options.gds, options.plan, options.eco_def, options.record)
    if not any(inputs):
        fail("give --def, --netlist, --gds, --plan, --eco-def or --record")
    os.makedirs(options.out, exist_ok=True)
    if options.def_file:
        def_cases(options.def_file, options.out)
    if options.netlist:
        netlist_cases(options.netlist, options.out)
    if options.gds:
        gds_cases(options.gds, options.out)
    if options.plan:
        plan_cases(options.plan, options.out)
    if options.eco_def:
        eco_def_cases(options.eco_def, options.out)
    if options.record:
        record_cases(options.record, options.out)


if __name__ == "__main__":
    main()
