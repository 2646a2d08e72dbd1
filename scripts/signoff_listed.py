#!/usr/bin/env python3
"""Sign-off run with listed misses"""

# Usage: signoff_listed.py PREFIX COMMAND...
# Runs COMMAND (a signoff run), prints its output, and passes when the run passes, or when it fails
# only on items that signoff/pending lists as PREFIX/CHECK/ITEM. Anything else fails: an unlisted
# item, a failed check whose items are not shown, a verdict line that names other checks, or no
# verdict at all.

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def pending_rows():
    rows = {}
    path = ROOT / "signoff" / "pending"
    if path.exists():
        for line in path.read_text().splitlines():
            parts = line.split(None, 1)
            if parts:
                rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff_listed.py PREFIX COMMAND...")
    prefix = sys.argv[1]
    run = subprocess.run(sys.argv[2:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="", flush=True)
    if run.returncode == 0:
        return 0

    # Collect the failed checks and their failed items
    failed = {}
    current = None
    verdict = None
    for line in run.stdout.splitlines():
        check = re.match(r"^(PASS|FAIL|N/A)\s+(\S+)\s", line)
        if check:
            current = check.group(2) if check.group(1) == "FAIL" else None
            if current:
                failed[current] = []
            continue
        item = re.match(r"^\s+fail (\S+?):", line)
        if item and current:
            failed[current].append(item.group(1))
            continue
        named = re.match(r"^SIGNOFF \S+ .*failed: ([^;]+)", line)
        if named:
            verdict = sorted(name.strip() for name in named.group(1).split(","))

    if verdict is None:
        print(f"signoff_listed: FAIL no verdict line naming the failed checks (exit {run.returncode})")
        return 1
    if verdict != sorted(failed):
        print(f"signoff_listed: FAIL the verdict names {verdict}, the check lines {sorted(failed)}")
        return 1

    rows = pending_rows()
    unlisted = 0
    for check, items in failed.items():
        if not items:
            print(f"signoff_listed: FAIL {check} failed with no item shown")
            unlisted += 1
        for item in items:
            key = f"{prefix}/{check}/{item}"
            if key in rows:
                print(f"listed {key}: {rows[key]}")
            else:
                print(f"signoff_listed: FAIL {key} is not listed in signoff/pending")
                unlisted += 1
    if unlisted:
        return 1
    print(f"signoff_listed: every failed item is listed ({sum(len(i) for i in failed.values())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
