#!/usr/bin/env python3
"""SLVT share of cells"""
import re
import sys

LIMIT = 0.32


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py LAYOUT.def")
    path = sys.argv[1]
    print(f"slvt: reading {path}")
    counts = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            # Count cells as sign-off does, without fill, decap and taps
            if re.match(r"(FILLER|DECAP|TAPCELL)", master):
                continue
            flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            key = flavor.group(1) if flavor else "macro"
            counts[key] = counts.get(key, 0) + 1
    cells = sum(count for key, count in counts.items() if key != "macro")
    if cells == 0:
        sys.exit("FAIL no standard cells found")
    share = counts.get("SL", 0) / cells
    for key in ("R", "L", "SL"):
        print(f"{key:>3} {counts.get(key, 0):8d} {100 * counts.get(key, 0) / cells:6.2f}%")
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} SLVT {100 * share:.2f}% of {cells} cells, limit {100 * LIMIT:.0f}%")
    sys.exit(0 if share <= LIMIT else 1)


main()
