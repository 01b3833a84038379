#!/usr/bin/env python3
"""Put the ECO's changed nets into the start DEF and keep every other line of it."""

import argparse
import re
import sys
from pathlib import Path

NETS_HEADER = re.compile(r"^NETS (\d+) ;$")


def fail(text):
    sys.exit(f"FAIL eco2 splice: {text}")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def nets_section(lines, path):
    """Index of the NETS line, of END NETS, and the entries between by name."""
    start = next((i for i, line in enumerate(lines) if NETS_HEADER.match(line.strip())), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    name = None
    body = []
    for line in lines[start + 1:end]:
        if name is None:
            if not line.lstrip().startswith("- "):
                fail(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
            name = line.split()[1]
            body = []
        body.append(line)
        if line.rstrip().endswith(";"):
            if name in entries:
                fail(f"{path}: net {name} twice")
            entries[name] = body
            order.append(name)
            name = None
    if name is not None:
        fail(f"{path}: net {name} does not end")
    declared = int(NETS_HEADER.match(lines[start].strip()).group(1))
    if declared != len(order):
        fail(f"{path}: NETS says {declared}, {len(order)} found")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed start database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in read_lines(args.nets) if line.strip()]
    if not changed:
        fail(f"{args.nets} names no net")
    start_lines = read_lines(args.start)
    routed_lines = read_lines(args.routed)
    start, end, start_entries, start_order = nets_section(start_lines, args.start)
    _, _, routed_entries, _ = nets_section(routed_lines, args.routed)

    # Every changed net comes from the scratch session, in the start's order,
    # and new nets follow the last one.
    replaced = 0
    added = []
    for name in changed:
        if name not in routed_entries:
            fail(f"changed net {name} is not among the routed DEF's nets")
        if "+ ROUTED" not in "".join(routed_entries[name]):
            fail(f"changed net {name} has no routing in {args.routed}")
        if name in start_entries:
            replaced += 1
        else:
            added.append(name)
    body = []
    for name in start_order:
        body.extend(routed_entries[name] if name in changed else start_entries[name])
    for name in added:
        body.extend(routed_entries[name])
    count = len(start_order) + len(added)

    # Outside NETS the start's lines stay as they are.
    out = start_lines[:start] + [f"NETS {count} ;\n"] + body + start_lines[end:]
    Path(args.out).write_text("".join(out))
    print(f"eco2 splice: {replaced} nets replaced and {len(added)} added in {args.out}, "
          f"{len(start_order) - replaced} nets as in {args.start}")


if __name__ == "__main__":
    main()
