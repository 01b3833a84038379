#!/usr/bin/env python3
"""Where a sign-off power figure goes.

Reads the power table of a sign-off run (every instance's internal, switching
and leakage power), the run's clock groups, its activity annotation and the
hand-off netlist of the same layout, and writes:

- the power by kind (sequential, clock, macro, combinational, hold delay
  cells, ties and spares);
- the power by unit and kind; a cell without a unit in its name takes the
  unit that most of the named cells on its nets have, repeated until no cell
  changes;
- the clock network by tree level (level 1 drives from the clock port);
- each register group's flops, power and activity: the share of cycles in
  which its clock pins see an edge and, from its most active and its mean
  bit, the share of cycles in which it loads a new value;
- the nets whose switching costs most.

Every instance of the netlist must have a row in the table and every table row
an instance, every clock group entry must name an instance, and the table's
total must equal the run's power_mw figure; otherwise the script
stops with exit 1 and says why.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
UNIT = re.compile(r"^(g_lane\[\d+\]|u_\w+?)(?:[.\[]|$)")
SPARE = re.compile(r"^spare_([a-z_]+?)_\d+_")
BIT = re.compile(r"(\\?\[\d+\\?\])?(\$_\w+)?$")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                             "total_w"]:
        fail(f"{path}: not a power table (header {lines[0] if lines else 'missing'})")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        rows[fields[0]] = (fields[1], *values)
    return rows


def read_groups(path):
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            _, kind, name = line.split(" ", 2)
            groups[name] = kind
        elif not (line.startswith("CLOCK ") or line == "SCRIPT FINISHED"):
            fail(f"{path}:{number}: unread line {line[:60]!r}")
    if not groups:
        fail(f"{path}: no clock groups")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    applied = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            # the annotation's own code, which applies the values above, follows
            applied = True
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unread line {line[:60]!r}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not applied or not activity:
        fail(f"{path}: no activity values, or not the annotation's form")
    return activity


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat gate netlist."""
    text = Path(path).read_text()
    instances = {}
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "endmodule", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell, name, ports = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", ports):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\").strip()] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return re.sub(r"\[\d+\]", "", match.group(1)) if match.group(1).startswith("g_lane") else match.group(1)
    match = SPARE.match(name)
    return f"u_{match.group(1)}" if match else None


def kind_of(name, cell, group):
    if cell.startswith("RM_"):
        return "macro"
    if group == "clock":
        return "clock"
    if group == "sequential":
        return "sequential"
    if name.startswith("spare_"):
        return "spare"
    if "_tie" in cell:
        return "tie"
    if "dlygate" in cell:
        return "hold delay"
    if "_fill" in cell or "_decap" in cell or "antenna" in cell:
        return "fill"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder (power/, activity/)")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist of the same layout")
    parser.add_argument("--expect-mw", type=float, help="the run's power_mw figure (default: its report.json)")
    parser.add_argument("--clock-hz", type=float, default=160e6)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="", help="the run's name, for the first line")
    args = parser.parse_args()

    run = Path(args.run)
    table = read_table(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = read_netlist(args.netlist)
    if args.expect_mw is None:
        try:
            args.expect_mw = float(json.loads((run / "report.json").read_text())["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{run / 'report.json'}: no power_mw figure ({error})")

    total_mw = sum(row[4] for row in table.values()) * 1e3
    if abs(total_mw - args.expect_mw) > 0.01:
        fail(f"table sums to {total_mw:.3f} mW, the run's figure is {args.expect_mw:.3f} mW")
    named = {name for name in netlist if not netlist[name][0].startswith("sg13g2_fill")}
    in_table = {name for name, row in table.items() if not row[0].startswith("sg13g2_fill")}
    if named - in_table:
        fail(f"{len(named - in_table)} netlist instances have no power row, e.g. {sorted(named - in_table)[0]}")
    if in_table - named:
        fail(f"{len(in_table - named)} power rows name no netlist instance, e.g. {sorted(in_table - named)[0]}")
    if set(groups) - set(table):
        fail(f"clock group names an unknown instance: {sorted(set(groups) - set(table))[0]}")

    # Units: named cells first, then by their nets
    unit = {name: unit_of(name) for name in named}
    nets = collections.defaultdict(list)
    for name in named:
        for pin, net in netlist[name][1].items():
            nets[net].append(name)
    for _ in range(20):
        changed = 0
        for name in named:
            if unit[name] is not None or groups.get(name) == "clock":
                continue
            votes = collections.Counter()
            for net in netlist[name][1].values():
                if len(nets[net]) > 64:
                    continue
                for other in nets[net]:
                    if other != name and unit[other] is not None and groups.get(other) != "clock":
                        votes[unit[other]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for name in named:
        if unit[name] is None:
            unit[name] = "clock tree" if groups.get(name) == "clock" else "(none)"

    kinds = {name: kind_of(name, table[name][0], groups.get(name)) for name in named}
    out = []
    w = out.append
    w(f"Power breakdown of {run.name}: {total_mw:.3f} mW in {len(named)} instances")
    w(f"Written by scripts/power_breakdown.py from the sign-off run {args.source or run}")
    w("")
    w("By kind (mW): internal, switching, leakage, total, share")
    by_kind = collections.defaultdict(lambda: [0.0] * 4)
    for name in named:
        for index in range(4):
            by_kind[kinds[name]][index] += table[name][index + 1] * 1e3
    for kind, values in sorted(by_kind.items(), key=lambda item: -item[1][3]):
        w(f"  {kind:14s} {values[0]:8.3f} {values[1]:8.3f} {values[2]:8.4f} {values[3]:8.3f} {100 * values[3] / total_mw:5.1f}%")

    w("")
    w("By unit and kind (mW total)")
    kinds_order = ["sequential", "clock", "combinational", "macro", "hold delay", "spare", "tie"]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in named:
        by_unit[unit[name]][kinds[name]] += table[name][4] * 1e3
    w("  " + f"{'unit':16s}" + "".join(f"{kind:>14s}" for kind in kinds_order) + f"{'total':>10s}")
    for name, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        w("  " + f"{name:16s}" + "".join(f"{values.get(kind, 0.0):14.3f}" for kind in kinds_order)
          + f"{sum(values.values()):10.3f}")

    # Clock tree levels: level 1 is driven from the clock port's net
    driver = {}
    for name in named:
        for pin, net in netlist[name][1].items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    level = {}
    for name in named:
        if groups.get(name) != "clock" and table[name][0].find("slgcp") < 0:
            continue
        depth, here, seen = 0, name, set()
        while here is not None and here not in seen:
            seen.add(here)
            cell, pins = netlist[here]
            net = pins.get("A") or pins.get("CLK")
            depth += 1
            here = driver.get(net)
            if here is not None and groups.get(here) != "clock" and "slgcp" not in netlist[here][0]:
                here = None
        level[name] = depth
    w("")
    w("Clock network by tree level (mW; level 1 is fed by the clock port)")
    by_level = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, depth in level.items():
        by_level[depth][0] += 1
        by_level[depth][1] += table[name][4] * 1e3
        by_level[depth][2] += table[name][2] * 1e3
    for depth in sorted(by_level):
        count, power, switching = by_level[depth]
        w(f"  level {depth:2d}: {count:5d} cells {power:8.3f} mW (switching of their nets {switching:7.3f})")

    # Register groups
    clock_rate = 2 * args.clock_hz
    registers = collections.defaultdict(list)
    for name in named:
        if kinds[name] == "sequential" and not table[name][0].startswith("sg13g2_slgcp"):
            registers[BIT.sub("", name)].append(name)
    w("")
    w("Register groups: flops, power (mW), clock edge share, load share (most active bit, mean bit)")
    w("  load share = the bit's output changes per clock cycle; the group loads a new value in at least the most")
    w("  active bit's share of cycles")
    rows = []
    for group, members in registers.items():
        power = sum(table[member][4] for member in members) * 1e3
        edges = [activity.get(f"{member}.CLK", (None,))[0] for member in members]
        changes = [activity.get(f"{member}.Q", (None,))[0] for member in members]
        if None in edges or None in changes:
            fail(f"register group {group}: a flop has no activity on CLK or Q")
        clock_share = max(edges) / clock_rate
        loads = [change / args.clock_hz for change in changes]
        rows.append((power, group, len(members), clock_share, max(loads), sum(loads) / len(loads)))
    for power, group, count, clock_share, peak, mean in sorted(rows, reverse=True):
        w(f"  {group:70s} {count:4d} {power:7.3f} {clock_share:6.3f} {peak:7.4f} {mean:7.4f}")

    w("")
    w("Nets that switch most (mW of their drivers' switching power)")
    net_power = []
    for name in named:
        for pin, net in netlist[name][1].items():
            if pin in OUTPUT_PINS and table[name][2] > 0:
                net_power.append((table[name][2] * 1e3, net, name, kinds[name]))
    for power, net, name, kind in sorted(net_power, reverse=True)[:40]:
        w(f"  {power:7.4f} {net:60s} {kind}")

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"PASS power_breakdown: {total_mw:.3f} mW in {len(named)} instances -> {args.out}")


if __name__ == "__main__":
    main()
