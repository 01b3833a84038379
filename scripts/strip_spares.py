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
    parser.add_argument("--expect", type=int, required=True, help="number of spare cells the netlist must hold")
    args = parser.parse_args()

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
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(2).startswith(args.prefix) and match.group(1) not in ("module", "wire", "input", "output"):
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

    count = sum(removed.values())
    if count != args.expect:
        sys.exit(f"FAIL strip_spares: {count} spare cells in {args.netlist}, expected {args.expect}")
    Path(args.out).write_text(";".join(kept))
    kinds = ", ".join(f"{master} {number}" for master, number in sorted(removed.items()))
    print(f"strip_spares: {count} spare cells taken out of {args.netlist} ({kinds})")


if __name__ == "__main__":
    main()
