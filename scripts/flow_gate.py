#!/usr/bin/env python3
"""Hold a routed stage's slack and router violations to signoff/pending"""
import fnmatch
import re
import sys
from pathlib import Path

name = "puffbird_cpe"
stage = sys.argv[1] if len(sys.argv) > 1 else "6_route"
reports = Path(sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports")
pending_file = Path(sys.argv[3] if len(sys.argv) > 3 else "signoff/pending")

# Read the rows of this stage
# The gate's keys start with the stage, as in 6_route/puffbird_cpe:slack:hold/func/ff/seg_clk. Sign-off reads
# only rows under the design's own name, so these rows never excuse or go stale in sign-off.
prefix = f"{stage}/{name}:".lower()
pending = []
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0].lower()
        if not key.startswith(prefix):
            continue
        check, _, item = key[len(prefix):].partition(":")
        if not check or "*" in check or not item or item.startswith("*"):
            sys.exit(f"FAIL: {pending_file}: {key} must name one check and its item")
        pending.append(key)
used = set()


def listed(key):
    rows = [pattern for pattern in pending if fnmatch.fnmatchcase(key.lower(), pattern)]
    used.update(rows)
    return bool(rows)


misses = []
unlisted = []


def judge(key, text):
    key = f"{stage}/{name}:{key}"
    misses.append(text)
    if listed(key):
        print(f"listed   {key}: {text}")
    else:
        print(f"UNLISTED {key}: {text}")
        unlisted.append(key)


# Judge setup and hold slack by mode, corner and clock
slack_file = reports / f"{stage}.slack"
if not slack_file.exists():
    sys.exit(f"FAIL: no slack table {slack_file}")
rows = 0
for line in slack_file.read_text().splitlines()[1:]:
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 9:
        sys.exit(f"FAIL: cannot read slack line: {line!r}")
    mode, corner, clock = fields[:3]
    setup_wns, setup_tns, setup_ends, hold_wns, hold_tns, hold_ends = map(float, fields[3:])
    rows += 1
    if setup_wns < 0:
        judge(f"slack:setup/{mode}/{corner}/{clock}",
              f"setup WNS {setup_wns:.1f} ps, TNS {setup_tns / 1000:.1f} ns, {int(setup_ends)} endpoints")
    if hold_wns < 0:
        judge(f"slack:hold/{mode}/{corner}/{clock}",
              f"hold WNS {hold_wns:.1f} ps, TNS {hold_tns / 1000:.1f} ns, {int(hold_ends)} endpoints")
if rows == 0:
    sys.exit(f"FAIL: empty slack table {slack_file}")

# Judge the router's violations
drc_file = reports / "route_drc.rpt"
if not drc_file.exists():
    sys.exit(f"FAIL: no router violation report {drc_file}")
markers = len(re.findall(r"^\s*violation type", drc_file.read_text(), re.M))
if markers:
    judge("routing:rules/router", f"{markers} router violations in {drc_file}")

# Judge antenna violations
antenna_file = reports / "antenna.rpt"
if antenna_file.exists():
    text = antenna_file.read_text()
    found = re.search(r"Found (\d+) net violations", text)
    if found and int(found.group(1)) > 0:
        judge("antenna:nets", f"{found.group(1)} antenna net violations")

# Report rows that no miss needs
for key in pending:
    if key not in used:
        print(f"note: the row {key} of {pending_file} matches no miss of {stage} and should be removed")

print(f"{rows} slack rows read, {len(misses)} misses, {len(unlisted)} not listed in {pending_file}")
sys.exit(1 if unlisted else 0)
