#!/usr/bin/env python3
"""Design file list"""
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
part = sys.argv[1] if len(sys.argv) > 1 else "rtl"

# Print the requested file list
if part == "rtl":
    names = design["files"]
elif part == "bench":
    names = design["bench"]["files"]
else:
    sys.exit(f"unknown part {part}")
print(" ".join(names))
