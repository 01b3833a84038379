#!/usr/bin/env python3
"""Bad copies of a routed DEF for the spare pin-access count."""

import argparse
import re
import sys
from pathlib import Path

# A spare output with a free Via1 site in release 2.1, shut here by a Metal2
# blockage over its whole cell as a routing obstruction left behind would be
BLOCKED = "spare_lane3_1_buf"


def fail(text):
    sys.exit(f"spare_access_cases: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="folder of the copies")
    args = parser.parse_args()
    try:
        lines = Path(args.layout).read_text().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {args.layout}: {error}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Blockage over one spare
    place = next((line for line in lines if line.startswith(f"    - {BLOCKED} ")), None)
    found = place and re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", place)
    if not found:
        fail(f"{BLOCKED} is not placed in {args.layout}")
    x, y = int(found.group(1)), int(found.group(2))
    rect = f"    - LAYER Metal2 RECT ( {x} {y} ) ( {x + 3000} {y + 3780} ) ;\n"
    start = next((i for i, line in enumerate(lines) if re.match(r"BLOCKAGES \d+ ;", line)), None)
    if start is None:
        index = next((i for i, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
        if index is None:
            fail(f"{args.layout} has no SPECIALNETS section")
        copy = lines[:index] + ["BLOCKAGES 1 ;\n", rect, "END BLOCKAGES\n"] + lines[index:]
    else:
        count = int(lines[start].split()[1])
        copy = lines[:start] + [f"BLOCKAGES {count + 1} ;\n", rect] + lines[start + 1:]
    (out / "blocked.def").write_text("".join(copy))
    print(f"spare_access_cases: wrote {out / 'blocked.def'}, Metal2 blockage over {BLOCKED}")

    # Cut off inside the nets
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if end is None:
        fail(f"{args.layout} has no NETS section")
    (out / "truncated.def").write_text("".join(lines[:end - 1000]))
    print(f"spare_access_cases: wrote {out / 'truncated.def'}, cut 1000 lines before END NETS")


if __name__ == "__main__":
    main()
