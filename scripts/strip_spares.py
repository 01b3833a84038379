#!/usr/bin/env python3
"""Copy of a flat gate netlist without its spare cells, for the equivalence proof."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--expect", type=int, required=True, help="number of spare cells taken out")
    parser.add_argument("--keep", metavar="RECORD",
                        help="record of the spares that a change uses, named in its first column; they stay")
    args = parser.parse_args()

    # Used spares
    keep = set()
    if args.keep:
        try:
            lines = Path(args.keep).read_text().splitlines()
        except OSError as error:
            sys.exit(f"FAIL strip_spares: cannot read {args.keep}: {error}")
        rows = [line.split(",") for line in lines if line.strip() and not line.startswith("#")]
        if not rows or rows[0][0].strip() != "instance":
            sys.exit(f"FAIL strip_spares: {args.keep} does not begin with the header instance,...")
        keep = {row[0].strip() for row in rows[1:]}
        if not keep:
            sys.exit(f"FAIL strip_spares: {args.keep} names no spare")

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        sys.exit(f"FAIL strip_spares: cannot read {args.netlist}: {error}")

    # Statements end at ';', and no name or comment in a written netlist holds one.
    # A spare flop sits on a scan chain, so its output net takes its scan input's
    # net in its place, and the chain stays driven without it.
    kept = []
    removed = {}
    bridges = []
    held = set()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) in ("module", "wire", "input", "output"):
            match = None
        if match and match.group(2) in keep:
            held.add(match.group(2))
        elif match and match.group(2).startswith(args.prefix):
            removed[match.group(1)] = removed.get(match.group(1), 0) + 1
            pins = dict(PIN.findall(statement))
            if "Q" in pins:
                if "SCD" not in pins:
                    sys.exit(f"FAIL strip_spares: spare flop {match.group(2)} has no scan input")
                bridges.append(f"\n assign {pins['Q']} = {pins['SCD']} ")
            continue
        kept.append(statement)
    if not kept or not kept[-1].strip().startswith("endmodule"):
        sys.exit(f"FAIL strip_spares: {args.netlist} does not end with endmodule")
    kept[-1:-1] = bridges

    absent = sorted(keep - held)
    if absent:
        sys.exit(f"FAIL strip_spares: {len(absent)} of the spares in {args.keep} not in {args.netlist}, "
                 f"such as {absent[0]}")

    count = sum(removed.values())
    if count != args.expect and keep:
        sys.exit(f"FAIL strip_spares: {count} spare cells to take out of {args.netlist} besides the {len(held)} "
                 f"kept, expected {args.expect}")
    if count != args.expect:
        sys.exit(f"FAIL strip_spares: {count} spare cells in {args.netlist}, expected {args.expect}")
    Path(args.out).write_text(";".join(kept))
    kinds = ", ".join(f"{master} {number}" for master, number in sorted(removed.items()))
    print(f"strip_spares: {count} spare cells taken out of {args.netlist} ({kinds})")
    if keep:
        print(f"strip_spares: {len(held)} used spares of {args.keep} kept: {', '.join(sorted(held))}")


if __name__ == "__main__":
    main()
